# Physical flow settings, by stage

# Paths
set out_dir $::env(DRS_OUT)
set kit_dir $::env(DRS_KIT)
set sdc_file $::env(DRS_SDC)
set report_dir $out_dir/reports
file mkdir $report_dir

set pdk_dir $::env(PDK_ROOT)/sky130A
set cell_dir $pdk_dir/libs.ref/sky130_fd_sc_hd
set rules_dir $pdk_dir/libs.tech/openlane

set top_module drs_top
set stage_start [clock seconds]

# Views
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
# The kit's cell LEF gives the diode cells' pin a gate area as well as its diffusion, so every
# antenna check that reads it counts a diode as a gate and finds the ratio several times
# smaller than the rule's (net8679 of the first layout after run r03: 517 against 4,262 in a
# sign-off run of its antenna and DRC checks alone). The flow reads a run-time
# copy without those gate areas, as the sign-off's cell LEF has them.
set cell_lef $kit_dir/sky130_fd_sc_hd.lef
set sram_2k sky130_sram_2kbyte_1rw1r_32x512_8
set sram_1k sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $sram_2k $sram_1k]

# The run-time copies of the SRAM views carry antenna gate areas (LEF) and drop the
# 40 ps address pin slew limit (Liberty) that no cell meets at the slow corner.
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $kit_dir/$master.lef
  lappend sram_libs $kit_dir/${master}_TT_1p8V_25C.lib
}
foreach view [concat $sram_lefs $sram_libs [list $cell_lef]] {
  if {![file exists $view]} {
    error "run-time view $view is missing"
  }
}

# Corners
set slow_corner ss_100C_1v60
set typical_corner tt_025C_1v80
set fast_corner ff_n40C_1v95
set corner_rules [dict create $slow_corner max $typical_corner nom $fast_corner min]

# A session that writes a corner's views loads that corner alone (DRS_CORNER).
if {[info exists ::env(DRS_CORNER)]} {
  if {![dict exists $corner_rules $::env(DRS_CORNER)]} {
    error "DRS_CORNER $::env(DRS_CORNER) is none of [dict keys $corner_rules]"
  }
  set corner_rules [dict filter $corner_rules key $::env(DRS_CORNER)]
}

# The SRAMs have a typical view only, so that view is read at every corner.
define_corners {*}[dict keys $corner_rules]
foreach corner [dict keys $corner_rules] {
  read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}

set dont_use_cells {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Floorplan
set core_utilization 0.45

# The check of a placed DEF allows for the buffers that placement and repair add.
set utilization_tolerance 0.02
set core_margin 10.0
set site_name unithd
set macro_halo 10.0
set outer_channel 40.0
set band_height 230.0

# macro rows, west to east
set north_row {cdf0 cdf1 fs0 fs1}
set north_orient R0
set north_start 600.0
set north_gap 60.0
set south_row {l6 l7 l8 l9}
set south_orient MX
set south_start 1500.0
set south_gap 100.0
# Share of each south channel's height kept free of logic in global placement. On release 1.4's
# base, with the outer half free, global route overflowed by one track at the mouths of the L6 to
# L7 and L7 to L8 channels, where repair had packed buffers up to the band, as on F85's first
# layout, and F85's fix of the whole height serves here too.
set south_channel_free 1.0
set east_reserve 300.0

# Each macro is found among the SRAMs by a pattern on its instance name, whichever
# hierarchy separator the netlist uses.
set macro_patterns {
  cdf0 *g_table*0*u_cdf?u_macro
  cdf1 *g_table*1*u_cdf?u_macro
  fs0 *g_state*0*u_fs?u_macro
  fs1 *g_state*1*u_fs?u_macro
  l6 *u_l6?u_macro
  l7 *u_l7?u_macro
  l8 *u_l8?u_macro
  l9 *u_l9?u_macro
}

# Each SRAM's top edge goes 0.8 um above a multiple of 6.9 um from the die origin,
# where the macro's pins meet the routing grid cleanly.
set macro_top_grid 6.9
set macro_top_offset 0.8

# Pins, by interface
set pin_edges {
  desc_ north
  clk_core north
  tag_ south
  head_ south
  rel_ south
  ring_in_ west
  ring_out_ west
  scan_ west
  test_mode west
  clk_ring west
  rst_ west
}
set pin_corner_keepout 20.0
set pin_macro_clearance 20.0
set root_pin_span 600.0

# Taps and power grid
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set rail_width 0.48
set strap_width 1.6
set strap_pitch 100.0
set strap_offset 50.0

# The met5 straps are the chip grid over the block and the block's supply pins.
# Pitch and offsets count from the die origin, for VPWR and VGND alike.
set chip_grid_width 3.2
set chip_grid_pitch 40.0
set chip_grid_vpwr_offset 15.0
set chip_grid_vgnd_offset 35.0

# Global placement
set place_density 0.45
set tie_cell sky130_fd_sc_hd__conb_1
set tie_padding 1

# Cells whose NPC shapes leave a notch under 0.27 um (npc.2) against some neighbours when they
# abut: the tie cell, and o21ai_0 beside and2_0, a pair that left the one marker of run r03 in
# the band. Each gets one free site on both sides in every legalization.
set npc_padded_masters [list $tie_cell sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0]
proc pad_npc_cells {} {
  set_placement_padding -masters $::npc_padded_masters -left $::tie_padding -right $::tie_padding
}

# Scan
set scan_chains 8
set scan_domains {clk_core 7 clk_ring 1}
set scan_twins {
  dfxtp sdfxtp
  dfxbp sdfxbp
  dfrtp sdfrtp
  dfrtn sdfrtn
  dfrbp sdfrbp
  dfstp sdfstp
  dfsbp sdfsbp
  dfbbp sdfbbp
  dfbbn sdfbbn
  edfxtp sedfxtp
  edfxbp sedfxbp
}
set sync_modules {drs_sync drs_reset_sync}

# Spare cells
set spare_prefix spare_
set spare_pitch 140.0
set spare_reach 150.0
# Stage 5 placed every flop of release 1.4's first base within 149.9 um of a cluster, and the
# routed block had one at 150.2 um.
set spare_reach_margin 4.0
# Revision B's patches take most of their inputs from these flops in the register unit and the
# jitter unit's profile select. On release 1.4's first base the register unit had six clusters
# beside it, and the reorder and backlog steps ran out of spare gates there: the backlog step
# missed setup by 0.9 to 2.0 ns, and slew by up to 0.6 ns where no free repeater was left within
# reach.
set spare_respin_groups {
  {^u_regs\.g_profile.*\.word\\\[20\\\]}
  {^u_regs\.overdue_seen}
  {^u_jitter\.previous_profile}
}
set spare_share 0.03
# The share counts against the final cell area, but the clusters are sized on the cell area
# after scan stitching. The final area was 1.17 times that in run r03 (365,312 against
# 311,715 um2 in the chains' stage), where a share sized without it ended as 2.56%.
set spare_area_growth 1.17
set spare_gates {
  sky130_fd_sc_hd__nand2_1
  sky130_fd_sc_hd__nor2_1
  sky130_fd_sc_hd__and2_1
  sky130_fd_sc_hd__or2_1
  sky130_fd_sc_hd__xor2_1
}
set spare_inverter sky130_fd_sc_hd__inv_1
set spare_mux sky130_fd_sc_hd__mux2_1
set spare_tie $tie_cell
set spare_flop sky130_fd_sc_hd__sdfxtp_1

# Repair, detailed placement and reports
set port_buffer sky130_fd_sc_hd__buf_2
set sram_pin_buffer sky130_fd_sc_hd__buf_2
set setup_margin 0.0
set worst_paths 20
set congestion_adjustment 0.3

# Clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set pad_buffer sky130_fd_sc_hd__clkbuf_2
set clock_taps 8
set leaf_skew 0.1
set leaf_cap_derate 0.09
set pad_rounds 4
set held_ports {scan_en test_mode}
set port_buffer_reach 40.0

# Limits on the tree: clock pin slew at the typical corner, and the port registers' offset
# from the mean arrival (3% of the period, the tighter of the specification's two)
set clock_slew_limit 0.150
set port_register_window 0.385

# Repair with the clock tree
set repair_case_ports test_mode
set tree_setup_margin 0.1
set tree_hold_margin 0.1

# Global route
# The band's level buses make horizontal tracks the scarce ones, and every met4 strap's via
# stacks take a met3 track at each rail it crosses. So met3 and met4 keep their full capacity,
# and the reserve for pin access sits on met1 and met2.
set layer_adjustments {met1 0.1 met2 0.2 met3 0.0 met4 0.0}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 50
set antenna_rounds 3
set route_setup_margin 0.05
set route_hold_margin 0.05
set route_slew_margin 40
# The ECO after routing repairs on extracted wires, so smaller margins serve there. Its
# extraction read the worst hold at ff 10 ps above the sign-off's on one layout (+0.097
# against +0.087 ns in run r04), which the hold margin covers.
set eco_slew_margin 10
set eco_hold_margin 0.02
set eco_setup_margin 0.05

# Detailed route and finish
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Wire RC per corner
# Values per micron come from the kit's extraction rules: a wire of minimum width over
# the substrate with a neighbour one free track away on each side. Rule layer 1 is li1.
proc read_rule_layer {rules_file rule_layer spacing} {
  set channel [open $rules_file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines "Metal $rule_layer OVER 0"]
  set rows {}
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[string match END* $line]} {
      break
    }
    lappend rows $line
  }
  set previous [lindex $rows 0]
  foreach row $rows {
    if {[lindex $row 0] >= $spacing} {
      break
    }
    set previous $row
  }
  lassign $previous distance_a coupling_a fringe_a resistance
  lassign $row distance_b coupling_b fringe_b
  set weight [expr {$distance_b > $distance_a ? ($spacing - $distance_a) / ($distance_b - $distance_a) : 0.0}]
  set weight [expr {min(max($weight, 0.0), 1.0)}]
  set coupling [expr {$coupling_a + $weight * ($coupling_b - $coupling_a)}]
  set fringe [expr {$fringe_a + $weight * ($fringe_b - $fringe_a)}]
  return [list $resistance [expr {2.0 * ($coupling + $fringe)}]]
}

proc set_corner_rc {} {
  set tech [[ord::get_db] getTech]
  set units [$tech getDbUnitsPerMicron]
  set rule_layer 1
  foreach layer_name {li1 met1 met2 met3 met4 met5} {
    set layer [$tech findLayer $layer_name]
    set pitch [expr {double([$layer getPitch]) / $units}]
    set width [expr {double([$layer getWidth]) / $units}]
    dict for {corner rules} $::corner_rules {
      set rc [read_rule_layer $::rules_dir/rules.openrcx.sky130A.$rules.calibre $rule_layer [expr {2 * $pitch - $width}]]
      set_layer_rc -corner $corner -layer $layer_name -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
      dict set ::layer_rc $corner $layer_name $rc
    }
    incr rule_layer
  }

  # Estimates take the mean of the two routing directions.
  dict for {corner layers} $::layer_rc {
    set signal_r [expr {([lindex [dict get $layers met2] 0] + [lindex [dict get $layers met3] 0]) / 2}]
    set signal_c [expr {([lindex [dict get $layers met2] 1] + [lindex [dict get $layers met3] 1]) / 2}]
    set clock_r [expr {([lindex [dict get $layers met3] 0] + [lindex [dict get $layers met4] 0]) / 2}]
    set clock_c [expr {([lindex [dict get $layers met3] 1] + [lindex [dict get $layers met4] 1]) / 2}]
    set_wire_rc -corner $corner -signal -resistance $signal_r -capacitance $signal_c
    set_wire_rc -corner $corner -clock -resistance $clock_r -capacitance $clock_c
    puts [format "wire rc %s: signal %.4g kohm/um %.4g pF/um, clock %.4g kohm/um %.4g pF/um" \
      $corner $signal_r $signal_c $clock_r $clock_c]
  }
}

# Stage database
proc open_stage {stage} {
  read_db $::out_dir/$stage.odb
  read_sdc $::sdc_file
  set_corner_rc
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# After the tree, the constraints are read with the clocks propagated and wires estimated, so
# that the port budgets take a register at the mean clock arrival as their reference.
proc open_clocked_stage {stage} {
  read_db $::out_dir/$stage.odb
  set_corner_rc
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  write_db $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
}

# Detailed routing on the signal layers. Returns the markers left, which the stage's
# report KEY_drc.rpt lists (KEY is the stage's number).
proc route_in_detail {key} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  set report $::report_dir/${key}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "route: $markers markers after detailed routing"
  return $markers
}

# Antennas on the routed wires
# The repair after global routing judges estimated wires. Nets still over a ratio once they
# are routed in detail get diodes at their gates and are routed again, a few rounds at most.
# Returns {markers nets}: the router's markers and the nets still over, which KEY_antenna.rpt lists.
proc repair_routed_antennas {key markers} {
  set report $::report_dir/${key}_antenna.rpt
  set nets [check_antennas -report_file $report]
  set round 0
  while {$nets > 0 && $round < $::antenna_rounds} {
    incr round
    puts "route: antenna round $round for $nets nets"
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
    set markers [route_in_detail $key]
    set nets [check_antennas -report_file $report]
  }
  puts "route: $nets nets break the antenna rule after $round rounds of repair"
  return [list $markers $nets]
}

# Figures of a routed stage on routed estimates: timing, clocks and wire length, into the
# stage's reports and summary; fails on router markers or antenna nets left.
proc report_routed_stage {stage markers antenna_nets args} {
  set key [lindex [split $stage _] 0]
  set block [ord::get_db_block]
  estimate_parasitics -global_routing
  set setup_wns [sta::worst_slack -max -corner $::slow_corner]
  set setup_tns [sta::total_negative_slack -max -corner $::slow_corner]
  set hold_slow [sta::worst_slack -min -corner $::slow_corner]
  set hold_fast [sta::worst_slack -min -corner $::fast_corner]
  report_checks -path_delay max -scenes $::slow_corner -group_path_count $::worst_paths -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $::report_dir/${key}_setup_paths.rpt
  report_checks -path_delay min -scenes $::fast_corner -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $::report_dir/${key}_hold_ff.rpt
  set figures [dict get [report_clock_figures $::report_dir/${key}_clocks.rpt] clk_core]
  set wire 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      incr wire [[$net getWire] getLength]
    }
  }
  set wire_um [expr {$wire / double([$block getDbUnitsPerMicron])}]
  puts [format "route: setup WNS %.3f ns, TNS %.3f ns at %s" $setup_wns $setup_tns $::slow_corner]
  puts [format "route: hold %.3f ns at %s, %.3f ns at %s" $hold_slow $::slow_corner $hold_fast $::fast_corner]
  write_summary $stage \
    wns_ns [format %.3f $setup_wns] tns_ns [format %.3f $setup_tns] \
    hold_ss_ns [format %.3f $hold_slow] hold_ff_ns [format %.3f $hold_fast] \
    drc_markers $markers antenna_nets $antenna_nets wire_um [format %.0f $wire_um] \
    latency_ss_ns [format %.3f [dict get $figures $::slow_corner mean]] \
    spread_ss_ns [format %.3f [dict get $figures $::slow_corner spread]] {*}$args
  if {$markers > 0} {
    error "detailed routing left $markers markers, listed in $::report_dir/${key}_drc.rpt"
  }
  if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rule after routing, listed in $::report_dir/${key}_antenna.rpt"
  }
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Utilization: cells, taps and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / $core_area}]
}

# Spare map: one row per spare cell
proc write_spare_map {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set channel [open $file w]
  puts $channel "cluster,instance,master,x_um,y_um"
  foreach inst [$block getInsts] {
    if {![regexp "^${::spare_prefix}(\[0-9\]+)_" [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    puts $channel [format "%s,%s,%s,%.3f,%.3f" $cluster [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  }
  close $channel
}

# One summary line per stage
proc write_summary {stage args} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set line [format "stage=%s seconds=%d cells=%d cell_area_um2=%.0f utilization_pct=%.2f" \
    $stage [expr {[clock seconds] - $::stage_start}] $cells $area [expr {100 * [utilization]}]]
  foreach {key value} $args {
    append line " $key=$value"
  }
  puts $line
  set channel [open $::report_dir/$stage.summary w]
  puts $channel $line
  close $channel
}

# Clock sinks below a net, through buffers, inverters and clock gates: {pin kind} pairs,
# kind being flop, macro or gate, with the pin named as the timer names it.
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend found $pin macro
      continue
    }
    set output [expr {[string match *dlclkp* [$master getName]] ? [$inst findITerm GCLK] : "NULL"}]
    if {$output ne "NULL"} {
      lappend found $pin gate
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          break
        }
      }
    } elseif {[$master isSequential]} {
      lappend found $pin flop
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[clock_sinks [$output getNet]]
    }
  }
  return $found
}

# Clock arrival at a pin for the rising edge, midway between early and late
proc clock_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals at the flops of a clock, by corner: {corner {pin arrival}}
proc flop_arrivals {clock_port} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set found {}
  foreach corner [dict keys $::corner_rules] {
    foreach {pin kind} [clock_sinks $net] {
      if {$kind eq "flop"} {
        set time [clock_arrival $pin $corner $clock_port]
        if {$time ne ""} {
          dict set found $corner $pin $time
        }
      }
    }
  }
  return $found
}

# Clock figures: latency and spread of the flops, SRAM clock pins and port registers
# against the flops' mean, and the largest slew at a clock pin, by corner
proc report_clock_figures {file} {
  set channel [open $file w]
  set figures {}
  set port_registers {}
  set skipped $::held_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_full_name $port] in $skipped} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  foreach clock {clk_core clk_ring} {
    set arrivals [flop_arrivals $clock]
    set sinks [clock_sinks [[[ord::get_db_block] findBTerm $clock] getNet]]
    dict for {corner pins} $arrivals {
      set times [dict values $pins]
      set average [mean $times]
      set port_offset 0.0
      dict for {pin time} $pins {
        if {[dict exists $port_registers [file dirname $pin]]} {
          set port_offset [expr {max($port_offset, abs($time - $average))}]
        }
      }
      set macro_offsets {}
      set slew 0.0
      foreach {pin kind} $sinks {
        with_output_to_variable text [list report_slews -scenes $corner -digits 5 [get_pins $pin]]
        foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
          if {[string is double $value]} {
            set slew [expr {max($slew, $value)}]
          }
        }
        if {$kind eq "macro"} {
          set time [clock_arrival $pin $corner $clock]
          if {$time ne ""} {
            lappend macro_offsets [expr {$time - $average}]
          }
        }
      }
      set line [format "%-8s %-13s flops %5d  mean %6.3f  min %6.3f  max %6.3f  spread %5.3f  port registers within %5.3f  slew %5.3f" \
        $clock $corner [llength $times] $average [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $port_offset $slew]
      if {[llength $macro_offsets] > 0} {
        append line [format "  SRAM clock pins %+6.3f to %+6.3f" [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]]
      }
      puts $channel $line
      puts $line
      dict set figures $clock $corner [dict create mean $average spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
        port $port_offset slew $slew]
    }
  }
  close $channel
  return $figures
}
