# CORE_CLK SKEW SCHEDULE AT 1.000 NS
# Latencies at SS, late side with the 5% derate, in ps. Every sink not in a group is in the base group.
set base_latency 250
set base_skew 80
set max_latency 350
set group_tolerance 15

# group, offset from the base group's mean, sinks: the clock pins of these macro masters or instances
# The offsets are release 1.0's: at 1.000 ns the read paths keep 830 ps behind the macro's 240 ps, and hold at
# the macro inputs needs the same 58 ps at FF as before.
set skew_groups {
  sram -105 {masters fakeram_256x128}
  line -80  {masters fakeram_256x64}
}
