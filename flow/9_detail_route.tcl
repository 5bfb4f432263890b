# Detailed route, filler cells and the final views
source flow/settings.tcl
open_clocked_stage 8_global_route

set block [ord::get_db_block]
pad_npc_cells

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
proc route_in_detail {} {
  file delete $::report_dir/9_drc.rpt
  detailed_route -output_drc $::report_dir/9_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
  set markers 0
  if {[file exists $::report_dir/9_drc.rpt]} {
    set channel [open $::report_dir/9_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "route: $markers markers after detailed routing"
  return $markers
}
set markers [route_in_detail]

# Antennas on the routed wires
# The repair after global routing judges estimated wires. Nets still over a ratio once they
# are routed in detail get diodes at their gates and are routed again, a few rounds at most.
set antenna_nets [check_antennas -report_file $report_dir/9_antenna.rpt]
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < $antenna_rounds} {
  incr antenna_round
  puts "route: antenna round $antenna_round for $antenna_nets nets"
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  set markers [route_in_detail]
  set antenna_nets [check_antennas -report_file $report_dir/9_antenna.rpt]
}
puts "route: $antenna_nets nets break the antenna rule after $antenna_round rounds of repair"

# Fillers and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 9_detail_route
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v
write_spare_map $report_dir/9_spares.csv

# Timing and clocks on routed estimates
# The views are written first, since the sign-off extracts its own parasitics from them.
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max -corner $slow_corner]
set setup_tns [sta::total_negative_slack -max -corner $slow_corner]
set hold_slow [sta::worst_slack -min -corner $slow_corner]
set hold_fast [sta::worst_slack -min -corner $fast_corner]
report_checks -path_delay max -scenes $slow_corner -group_path_count $worst_paths -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $report_dir/9_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $report_dir/9_hold_ff.rpt
set figures [dict get [report_clock_figures $report_dir/9_clocks.rpt] clk_core]

set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr wire [[$net getWire] getLength]
  }
}
set wire_um [expr {$wire / double([$block getDbUnitsPerMicron])}]

puts [format "route: setup WNS %.3f ns, TNS %.3f ns at %s" $setup_wns $setup_tns $slow_corner]
puts [format "route: hold %.3f ns at %s, %.3f ns at %s" $hold_slow $slow_corner $hold_fast $fast_corner]
write_summary 9_detail_route \
  wns_ns [format %.3f $setup_wns] tns_ns [format %.3f $setup_tns] \
  hold_ss_ns [format %.3f $hold_slow] hold_ff_ns [format %.3f $hold_fast] \
  drc_markers $markers antenna_nets $antenna_nets wire_um [format %.0f $wire_um] \
  latency_ss_ns [format %.3f [dict get $figures $slow_corner mean]] \
  spread_ss_ns [format %.3f [dict get $figures $slow_corner spread]]
if {$markers > 0} {
  error "detailed routing left $markers markers, listed in $report_dir/9_drc.rpt"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after routing, listed in $report_dir/9_antenna.rpt"
}
