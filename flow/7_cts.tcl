# Clock trees, then repair with propagated clocks
source flow/settings.tcl
open_stage 6_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
pad_npc_cells
estimate_parasitics -placement

# Band between the macro rows
set south_top 0.0
set north_bottom 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq $south_orient} {
    set south_top [expr {max($south_top, [$box yMax] / double($units))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($units))}]
  }
}
set band_y [expr {($south_top + $north_bottom) / 2}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]

# Input buffers beside their pins
# Timing repair in placement left some input buffers up to 400 um inside, so a long met4
# wire ends on one small gate and breaks the antenna rule, which the router's own check
# does not see on the top layer. Each such buffer goes back beside its pin and is kept there.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$buffer getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  lassign [centre $buffer] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_buffer_reach} {
    continue
  }
  set x [expr {min(max($pin_x, $core_left + 2.0), $core_right - 10.0)}]
  set y [expr {min(max($pin_y, $core_bottom + 2.0), $core_top - 5.0)}]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setDoNotTouch 1
  incr moved
}
puts "ports: $moved input buffers moved beside their pins"

proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# clk_core trunk
# The clock drops from its pin through the gap between CDF1 and FS0 to two arm buffers in
# the middle of the band. Each arm runs along the band to the taps of its half, and each
# tap drives the sinks of its column of the core.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set drop [add_clock_buffer clock_root $trunk_buffer $entry_x [expr {$core_top - 10.0}] $port_net]
set west_arm [add_clock_buffer clock_arm_west $trunk_buffer [expr {$entry_x - 5.0}] $band_y $drop]
set east_arm [add_clock_buffer clock_arm_east $trunk_buffer [expr {$entry_x + 5.0}] $band_y $drop]

set column_width [expr {($core_right - $core_left) / $clock_taps}]
set tap_nets {}
for {set index 0} {$index < $clock_taps} {incr index} {
  set x [expr {$core_left + ($index + 0.5) * $column_width}]
  set arm [expr {$x < $entry_x ? $west_arm : $east_arm}]
  lappend tap_nets [add_clock_buffer clock_tap_$index $trunk_buffer $x $band_y $arm]
}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set column [expr {min($clock_taps - 1, max(0, int(($x - $core_left) / $column_width)))}]
  $iterm connect [lindex $tap_nets $column]
}
puts [format "trunk: %d taps %.1f um apart at y %.1f, entry at x %.1f" $clock_taps $column_width $band_y $entry_x]
detailed_placement

# Leaf trees
# Trees are built from the leaves up, so that each tap's tree sees the delay behind the
# clock gates below it and balances the gated flops against the others. Each tree cell drives
# at most a tenth of its capacitance limit, since a clkbuf_16 with 0.13 pF already gives
# 150 ps of slew at the typical corner.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $trunk_buffer -clk_nets $gate_nets -max_skew $leaf_skew \
  -sink_buffer_max_cap_derate $leaf_cap_derate
set tap_names [lmap net $tap_nets {$net getName}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $trunk_buffer -clk_nets [concat $tap_names clk_ring] \
  -max_skew $leaf_skew -sink_buffer_max_cap_derate $leaf_cap_derate
set_propagated_clock [all_clocks]
detailed_placement

# Tap balance
# The columns differ in load, so each early tap gets a chain of small clock buffers ahead of
# it, as many as bring its flops nearest the latest tap's mean at the slow corner. The delay
# of one link is guessed for the first round and measured on the links added in it after.
proc tap_means {} {
  set means {}
  foreach net $::tap_nets {
    set times {}
    foreach {pin kind} [clock_sinks $net] {
      if {$kind eq "flop"} {
        set time [clock_arrival $pin $::slow_corner clk_core]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    lappend means [expr {[llength $times] > 0 ? [mean $times] : 0.0}]
  }
  return $means
}

set chain_heads {}
set pad_counts {}
for {set index 0} {$index < $clock_taps} {incr index} {
  dict set chain_heads $index [$block findInst clock_tap_$index]
  dict set pad_counts $index 0
}
proc add_pads {index count} {
  set head [dict get $::chain_heads $index]
  lassign [centre $head] x y
  for {set link 0} {$link < $count} {incr link} {
    dict incr ::pad_counts $index
    set number [dict get $::pad_counts $index]
    set input [$head findITerm A]
    set arm [$input getNet]
    $input disconnect
    set name clock_pad_${index}_$number
    $input connect [add_clock_buffer $name $::pad_buffer [expr {$x - 3.0 * $number}] $y $arm]
    set head [$::block findInst $name]
  }
  dict set ::chain_heads $index $head
}

set link_delay 0.17
set added {}
set target ""
for {set round 1} {$round <= $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set means [tap_means]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$means]
  }
  if {[llength $added] > 0} {
    set delays {}
    foreach {index before count} $added {
      lappend delays [expr {([lindex $means $index] - $before) / $count}]
    }
    set link_delay [mean $delays]
  }
  puts [format "trunk: round %d, link %.3f ns, tap means %s" $round $link_delay [lmap value $means {format %.3f $value}]]
  set added {}
  for {set index 0} {$index < $clock_taps} {incr index} {
    set count [expr {int(round(($target - [lindex $means $index]) / $link_delay))}]
    if {$count > 0} {
      add_pads $index $count
      lappend added $index [lindex $means $index] $count
    }
  }
  if {[llength $added] == 0} {
    break
  }
  detailed_placement
}

set channel [open $report_dir/7_clock_taps.rpt w]
puts $channel [format "%-4s %9s %6s %5s %10s" tap x_um flops links mean_ns]
foreach net $tap_nets mean $means index [lsort -integer [dict keys $pad_counts]] {
  set flops 0
  foreach {pin kind} [clock_sinks $net] {
    if {$kind eq "flop"} {
      incr flops
    }
  }
  puts $channel [format "%-4d %9.1f %6d %5d %10.3f" $index [lindex [centre [$block findInst clock_tap_$index]] 0] \
    $flops [dict get $pad_counts $index] $mean]
}
close $channel

# Timing with the tree
# The port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures $report_dir/7_clocks_before_repair.rpt

# Electrical repair
# test_mode's inverted copy reaches every SRAM and reset bypass. Under case analysis the
# timer gives that net no slew, so repair would leave it alone while the sign-off reads
# 1.3 ns on it. The case analysis is lifted for this repair alone.
unset_case_analysis [get_ports $repair_case_ports]
repair_design -case_ports
set_case_analysis 0 [get_ports $repair_case_ports]
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set setup_wns [sta::worst_slack -max -corner $slow_corner]
set setup_tns [sta::total_negative_slack -max -corner $slow_corner]
set hold_slow [sta::worst_slack -min -corner $slow_corner]
set hold_fast [sta::worst_slack -min -corner $fast_corner]
report_checks -path_delay max -scenes $slow_corner -group_path_count $worst_paths -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $report_dir/7_setup_paths.rpt
report_checks -path_delay min -scenes $slow_corner -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $report_dir/7_hold_ss.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $report_dir/7_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_electrical.rpt
with_output_to_variable skew {
  foreach corner [dict keys $corner_rules] {
    report_clock_skew -scenes $corner -digits 3
  }
}
set channel [open $report_dir/7_clock_skew.rpt w]
puts $channel $skew
close $channel
set figures [report_clock_figures $report_dir/7_clocks.rpt]

puts [format "tree: setup WNS %.3f ns, TNS %.3f ns at %s" $setup_wns $setup_tns $slow_corner]
puts [format "tree: hold %.3f ns at %s, %.3f ns at %s" $hold_slow $slow_corner $hold_fast $fast_corner]

save_stage 7_cts
set core_figures [dict get $figures clk_core]
set port_offset [tcl::mathfunc::max {*}[lmap corner [dict keys $core_figures] {dict get $core_figures $corner port}]]
set clock_slew [tcl::mathfunc::max {*}[lmap clock [dict keys $figures] {dict get $figures $clock $typical_corner slew}]]
write_summary 7_cts \
  wns_ns [format %.3f $setup_wns] tns_ns [format %.3f $setup_tns] \
  hold_ss_ns [format %.3f $hold_slow] hold_ff_ns [format %.3f $hold_fast] \
  latency_ss_ns [format %.3f [dict get $core_figures $slow_corner mean]] \
  spread_ss_ns [format %.3f [dict get $core_figures $slow_corner spread]] \
  port_offset_ns [format %.3f $port_offset] clock_slew_tt_ns [format %.3f $clock_slew]

# Tree limits
# Port registers must sit within the window of the mean arrival at every corner, and the
# clock pins' slew at the typical corner within its limit. A tree that misses either stops here.
if {$port_offset > $port_register_window || $clock_slew > $clock_slew_limit} {
  error [format "clock tree misses its limits: port registers within %.3f ns (limit %.3f), clock pin slew %.3f ns (limit %.3f)" \
    $port_offset $port_register_window $clock_slew $clock_slew_limit]
}
