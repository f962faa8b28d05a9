# Each flip-flop takes its D input only while clock_request is high, as behind the engine's clock gate.
yosys dffunmap
yosys techmap -max_iter 1 -map enable_map.v t:\$dff
yosys tee -q -o gate_enables.txt select -list a:gate_enable
set handle [open gate_enables.txt]
set enables [split [string trim [read $handle]] "\n"]
close $handle
foreach enable $enables {
  yosys connect -set [string range $enable [expr {[string first / $enable] + 1}] end] clock_request
}
yosys log "gate enables: [llength $enables] flip-flops"
