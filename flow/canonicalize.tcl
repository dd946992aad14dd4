# Register arrays as flip-flops

# Map each register array to flip-flops word by word, as the RTL reads, before the memory
# passes of synthesis can widen an array or copy its address registers into read ports. Both
# leave flip-flops whose names the RTL does not have.
yosys proc
memory_collect

# Refuse an array over the memory limit, which belongs in a macro
foreach memory [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
  set slash [string first "/" $memory]
  set module [string range $memory 0 [expr {$slash - 1}]]
  set cell [string range $memory [expr {$slash + 1}] end]
  set bits [expr {[rtlil::get_param -uint $module $cell WIDTH] * [rtlil::get_param -uint $module $cell SIZE]}]
  if {$bits > $::env(SYNTH_MEMORY_MAX_BITS)} {
    error "register array $memory has $bits bits, over SYNTH_MEMORY_MAX_BITS ($::env(SYNTH_MEMORY_MAX_BITS))"
  }
  puts "Mapping register array $memory ($bits bits) to flip-flops"
}
memory_map
