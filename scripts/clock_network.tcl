# The clock network of a port, shared by make report-clock and make report-grt-timing

# Return the clock network of a port: every pin from the port to the register and macro clock pins
proc clock_network {port} {
  set pins {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend pins $iterm
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match *DFF* $master] || [string match SDF* $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins $output
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}
