# Liberty of one corner

# The kit RAMs have one typical view, which serves every corner.
switch $::env(HRQ_CORNER) {
  SS {
    set corner_libraries $::env(SLOW_LIB_FILES)
  }
  FF {
    set corner_libraries $::env(FAST_LIB_FILES)
  }
  TT {
    set corner_libraries $::env(TC_NLDM_LIB_FILES)
    foreach library $::env(SLOW_LIB_FILES) {
      if {[string match *fakeram* $library]} {
        lappend corner_libraries $library
      } elseif {[string match *ram_1r1w_64x64_SS.lib $library]} {
        lappend corner_libraries [string map {_SS.lib _TT.lib} $library]
      }
    }
  }
  default {
    error "corner_libs: unknown corner $::env(HRQ_CORNER)"
  }
}
foreach library $corner_libraries {
  read_liberty $library
}
