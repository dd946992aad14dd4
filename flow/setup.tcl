# Sibuyan-HRQ flow setup

# macro masters
set ::hrq_column_master fakeram_256x128
set ::hrq_wide_master fakeram7_64x256
set ::hrq_free_master fakeram_256x64
set ::hrq_qst_master ram_1r1w_64x64

# grid pitches in um
set ::hrq_row_height 0.270
set ::hrq_site_width 0.054

# Return the macro instances of one master whose names start with a unit, in index order.
proc hrq_macros {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match "${unit}*" [$inst getName]]} continue
    lappend found [list [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Return the flip-flop that drives a net, looking back through buffers and inverters.
proc hrq_driving_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
      return $inst
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Round a length in um down to a pitch.
proc hrq_snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
