# Repair, detailed placement and placed timing
source flow/settings.tcl
open_stage 5_spares

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
pad_npc_cells
estimate_parasitics -placement

# SRAM address and mask pins
# Each switching pin gets a buffer of its own just outside the halo on the pin's face,
# kept by dont_touch, so that the slew at the pin stays small whatever repair does.
set pin_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin] || $net eq "NULL"} {
      continue
    }
    set constant 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {$constant} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
    set faces [dict create \
      west [expr {$x - [$box xMin] / double($units)}] east [expr {[$box xMax] / double($units) - $x}] \
      south [expr {$y - [$box yMin] / double($units)}] north [expr {[$box yMax] / double($units) - $y}]]
    set face [lindex [lsort -real -stride 2 -index 1 $faces] 0]
    set step [expr {$macro_halo + 2.0}]
    switch $face {
      west { set x [expr {[$box xMin] / double($units) - $step - 2.0}] }
      east { set x [expr {[$box xMax] / double($units) + $step}] }
      south { set y [expr {[$box yMin] / double($units) - $step - 3.0}] }
      north { set y [expr {[$box yMax] / double($units) + $step}] }
    }
    set name sram_pin_buffer_[incr pin_buffers]
    set load [get_pins [$macro getName]/[string map {[ \\[ ] \\]} $pin]]
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins $load -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        [$driver getInst] setDoNotTouch 1
      }
    }
  }
}
puts "buffer: $pin_buffers SRAM address and mask pins get a buffer beside them"

# Port buffers
# buffer_ports passes over inputs under case analysis and ports that placement repair
# has already given a repeater. Where that repeater is an inverter, or an input drives
# more than one pin, a buffer goes in by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc is_buffer {iterm} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [is_buffer [lindex $iterms 0]])} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    if {[llength $iterms] > 1 || ![is_buffer [lindex $iterms 0]]} {
      puts "buffer: output [$bterm getName] has no port buffer"
    }
    continue
  }
  set buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts "buffer: [$bterm getName] gets $buffer_name"
}

# Electrical repair, then setup repair with ideal clocks
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
set setup_wns [sta::worst_slack -max -corner $slow_corner]
set setup_tns [sta::total_negative_slack -max -corner $slow_corner]
set hold_slow [sta::worst_slack -min -corner $slow_corner]
set hold_fast [sta::worst_slack -min -corner $fast_corner]

report_checks -path_delay max -scenes $slow_corner -group_path_count $worst_paths -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $report_dir/6_setup_paths.rpt
report_checks -path_delay min -scenes $slow_corner -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $report_dir/6_hold_ss.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $report_dir/6_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_electrical.rpt

# Wire lengths along the worst paths (net bounding boxes)
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The path's pins run from its end back to the clock source, and the data part
# begins after the launching clock pin.
set channel [open $report_dir/6_path_wires.rpt w]
set rank 1
foreach path_end [lrange [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count $worst_paths \
                            -endpoint_path_count 1 -sort_by_slack] 0 [expr {$worst_paths - 1}]] {
  set pins [lsearch -all -inline -not -exact [lreverse [[$path_end path] pins]] NULL]
  set first 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[get_property [lindex $pins $index] is_register_clock]} {
      set first [expr {$index + 1}]
    }
  }
  set pins [lrange $pins $first end]
  puts $channel [format "path %d: %s -> %s, slack %.3f ns" $rank [get_full_name [lindex $pins 0]] \
    [get_full_name [lindex $pins end]] [sta::time_sta_ui [$path_end slack]]]
  set total 0.0
  set seen {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} {
      continue
    }
    set length [net_length $db_net]
    set total [expr {$total + $length}]
    puts $channel [format "  %9.1f um  %3d pins  %s" $length [llength [$db_net getITerms]] $name]
  }
  puts $channel [format "  %9.1f um  total" $total]
  incr rank
}
close $channel

puts [format "placed: setup WNS %.3f ns, TNS %.3f ns at %s" $setup_wns $setup_tns $slow_corner]
puts [format "placed: hold %.3f ns at %s, %.3f ns at %s (ideal clocks)" $hold_slow $slow_corner $hold_fast $fast_corner]
puts [format "placed: utilization %.2f%%" [expr {100 * [utilization]}]]
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "placed: scan_en port net drives $scan_enable_loads pins"

write_spare_map $report_dir/6_spares.csv
save_stage 6_detail_place

# Congestion, from a global route that is not kept
# The router writes the report only where gcells overflow, so no file means none.
set_global_routing_layer_adjustment $signal_layers $congestion_adjustment
file delete $report_dir/6_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/6_congestion.rpt
set congested 0
if {[file exists $report_dir/6_congestion.rpt]} {
  set channel [open $report_dir/6_congestion.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match *violation* $line]} {
      incr congested
    }
  }
  close $channel
}

write_summary 6_detail_place \
  wns_ns [format %.3f $setup_wns] tns_ns [format %.3f $setup_tns] \
  hold_ss_ns [format %.3f $hold_slow] hold_ff_ns [format %.3f $hold_fast] congested_gcells $congested
