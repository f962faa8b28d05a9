# Failures among the warnings of check_setup -verbose. The spare flops' clocks are tied by design, so an
# unclocked pin fails only where it is not a spare's.
proc setup_warnings {text} {
  set failures {}
  set warning ""
  set listed {}
  foreach line [concat [split $text "\n"] [list "Warning: end"]] {
    if {[string match Warning* $line]} {
      if {[string match "*unclocked register/latch pins*" $warning]} {
        set others [lsearch -all -inline -not -glob $listed spare_*]
        if {![llength $listed] || [llength $others]} { lappend failures "timing: $warning [lrange $others 0 4]" }
      } elseif {$warning ne ""} {
        lappend failures "timing: $warning"
      }
      set warning [expr {$line eq "Warning: end" ? "" : $line}]
      set listed {}
    } elseif {[string trim $line] ne ""} {
      lappend listed [string trim $line]
    }
  }
  return $failures
}
