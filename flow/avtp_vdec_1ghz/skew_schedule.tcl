# CORE_CLK SKEW SCHEDULE
# Latencies at SS, late side with the 5% derate, in ps. Every sink not in a group is in the base group.
set base_latency 250
set base_skew 80
set max_latency 350
set group_tolerance 15

# group, offset from the base group's mean, sinks: the clock pins of these macro masters or instances
set skew_groups {
  sram -105 {masters fakeram_256x128}
  line -80  {masters fakeram_256x64}
}
