# PORT GROUPS
# name, direction, port patterns, modes; every group that a mode's constraints budget or bound
set port_groups {
  rx_axis      input  {rx_axis_*}                                             {func shift}
  ptp_time_ns  input  {ptp_time_ns*}                                          {func shift}
  ppi_ready    input  {ppi_tx_ready_hs*}                                      {func shift}
  apb_in       input  {apb_p*}                                                {func shift}
  resets       input  {*_rst_n}                                               {func shift}
  scan_in      input  {scan_in*}                                              {shift}
  ppi_out      output {ppi_tx_data_hs* ppi_tx_valid_hs* ppi_tx_request_hs*}  {func shift}
  apb_out      output {apb_p*}                                                {func shift}
  irq          output {irq}                                                   {func shift}
  scan_out     output {scan_out*}                                             {func shift}
}

# Figures of each direction: worst setup and hold slack from inputs, and at outputs the same slacks with the latest
# and earliest clock-to-output. The resets and the scan outputs in functional mode have no hold check, by their
# false paths.
proc group_figures {group direction mode} {
  set figures [expr {$direction eq "input" ? "setup hold" : "setup hold output_max output_min"}]
  if {$group eq "resets" || ($group eq "scan_out" && $mode eq "func")} {
    set figures [lsearch -all -inline -not -regexp $figures {hold|min}]
  }
  return $figures
}

proc group_ports {patterns direction} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq $direction} { lappend ports $port }
    }
  }
  return $ports
}

# Worst figure over the group's constrained paths, in ps, with the number of paths read; empty where none.
proc group_figure {ports figure} {
  set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  switch $figure {
    setup      { set ends [find_timing_paths $side $ports -path_delay max -group_path_count 1000000] }
    hold       { set ends [find_timing_paths $side $ports -path_delay min -group_path_count 1000000] }
    output_max { set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] }
    output_min { set ends [find_timing_paths -to $ports -path_delay min -group_path_count 1000000 -endpoint_path_count 1] }
  }
  set worst ""
  foreach end $ends {
    if {$figure in {setup hold}} {
      set value [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $value < $worst} { set worst $value }
    } elseif {$figure eq "output_max"} {
      set value [expr {[$end data_arrival_time] * 1e12}]
      if {$worst eq "" || $value > $worst} { set worst $value }
    } else {
      set value [expr {[$end data_arrival_time] * 1e12}]
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
  }
  return [list $worst [llength $ends]]
}

proc write_group_table {path mode} {
  file mkdir [file dirname $path]
  set handle [open $path w]
  foreach {group direction patterns modes} $::port_groups {
    if {$mode ni $modes} continue
    set ports [group_ports $patterns $direction]
    foreach figure [group_figures $group $direction $mode] {
      if {![llength $ports]} {
        puts $handle [join [list $group $figure none 0 0] "\t"]
        continue
      }
      lassign [group_figure $ports $figure] worst paths
      set value none
      if {$worst ne ""} { set value [format %.2f $worst] }
      puts $handle [join [list $group $figure $value [llength $ports] $paths] "\t"]
    }
  }
  close $handle
}
