include = "signoff/avtp_vdec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/netlist.v"
def = "build/flow/stages/final.def"
gds = "build/flow/stages/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/avtp_vdec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avtp_vdec.shift.sdc"]

# TIMING
[timing]
max_delay_ns = 10.0            # longest bound: the APB crossings and the scan outputs in functional mode

# PORTS WITHOUT A FUNCTIONAL BUDGET
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# Scan data gets 30% of the 10 ns shift period on each side of the block.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SHIFT MODE
# The functional ports keep their functional budgets under the shift clock.
[[timing.port]]
name = "rx_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ppi_tx_ready_hs*"
modes = ["shift"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ppi_tx_*"
modes = ["shift"]
output_ns = [0.0, 1.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ptp_time_ns*"
modes = ["shift"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# POWER
[power]
workload = "test=workload"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# FAULTS
# Completion stuck low turns every due row into fill lines, which the workload must catch.
[[fault]]
patch = "tests/faults/completion_stuck_low.patch"
fails = "bench"
