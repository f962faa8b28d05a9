# Each flip-flop gets a check that its next value is its value while gate_closed is high.
yosys dffunmap
yosys techmap -max_iter 1 -map hold_map.v t:\$dff
yosys tee -q -o hold_checks.txt select -list a:hold_check
set handle [open hold_checks.txt]
set checks [split [string trim [read $handle]] "\n"]
close $handle
foreach check $checks {
  yosys add -assert [string range $check [expr {[string first / $check] + 1}] end] -if gate_closed
}
yosys log "hold checks: [llength $checks] flip-flops"
