# Global route, repair on routed estimates and antenna repair
source flow/settings.tcl
open_clocked_stage 7_cts

set block [ord::get_db_block]
pad_npc_cells

proc congested_gcells {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Layer capacities
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its report only where gcells overflow, so no file means none.
file delete $report_dir/8_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/8_congestion.rpt -verbose
set congested [congested_gcells $report_dir/8_congestion.rpt]
puts "route: $congested congested gcells after the first global route"
if {$congested > 0} {
  save_stage 8_global_route_congested
  error "global route overflows in $congested gcells, listed in $report_dir/8_congestion.rpt"
}

# Antennas
# Diodes and repeaters go in ahead of the repair, so that it sees their loads. The margin is
# wide because this repair judges global routes, and the detailed routes of long met4 nets
# come out longer; the detailed-route stage checks and repairs again.
repair_antennas $diode_cell -ratio_margin $antenna_margin

# Repair on routed estimates
# As after the tree, test_mode's case analysis is lifted for the electrical repair. The
# sign-off's extraction read up to 1.7 times the estimated slew on long nets of the band, so
# the repair keeps a wide margin below the limit.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports $repair_case_ports]
repair_design -case_ports -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports $repair_case_ports]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion.rpt

# Antennas left after the repair
set antenna_nets [check_antennas -report_file $report_dir/8_antenna.rpt]
set congested [congested_gcells $report_dir/8_congestion.rpt]
check_placement -verbose

# Timing on routed estimates
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max -corner $slow_corner]
set setup_tns [sta::total_negative_slack -max -corner $slow_corner]
set hold_slow [sta::worst_slack -min -corner $slow_corner]
set hold_fast [sta::worst_slack -min -corner $fast_corner]
report_checks -path_delay max -scenes $slow_corner -group_path_count $worst_paths -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $report_dir/8_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $report_dir/8_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_electrical.rpt

puts [format "route: setup WNS %.3f ns, TNS %.3f ns at %s" $setup_wns $setup_tns $slow_corner]
puts [format "route: hold %.3f ns at %s, %.3f ns at %s" $hold_slow $slow_corner $hold_fast $fast_corner]
puts "route: $congested congested gcells, $antenna_nets nets break the antenna rule"

save_stage 8_global_route
write_summary 8_global_route \
  wns_ns [format %.3f $setup_wns] tns_ns [format %.3f $setup_tns] \
  hold_ss_ns [format %.3f $hold_slow] hold_ff_ns [format %.3f $hold_fast] \
  congested_gcells $congested antenna_nets $antenna_nets
if {$congested > 0} {
  error "global route overflows in $congested gcells after repair, listed in $report_dir/8_congestion.rpt"
}
