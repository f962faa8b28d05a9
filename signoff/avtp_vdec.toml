include = "signoff/avtp_vdec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/netlist.v"
def = "build/flow/stages/placed.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/avtp_vdec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avtp_vdec.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# POWER
[power]
workload = "test=workload"
