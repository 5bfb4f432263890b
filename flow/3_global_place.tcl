# Global placement, after the checks that CI holds the floorplan to
source flow/settings.tcl

# SDC queries that match nothing
# Each object query is counted while the SDC is read, and put back afterwards.
set empty_queries {}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $sdc_queries {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
open_stage 2_scan_swap
foreach query $sdc_queries {
  rename $query {}
  rename sdc_$query $query
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults {}

foreach query $empty_queries {
  lappend faults "sdc: $query matches nothing"
}

# Unconstrained endpoints
check_setup -verbose > $report_dir/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/3_unconstrained.rpt
set channel [open $report_dir/3_unconstrained.rpt]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne ""} {
  lappend faults "timing: unconstrained endpoints, listed in 3_unconstrained.rpt"
}

# Macros: placed, fixed, inside the core, on the grid, apart, and in their row's orientation
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_orient {}
foreach key $north_row {
  dict set macro_orient $key $north_orient
}
foreach key $south_row {
  dict set macro_orient $key $south_orient
}
set macro_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_insts $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name reaches outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  set expected {}
  dict for {key orient} $macro_orient {
    if {[string match [dict get $macro_patterns $key] $name]} {
      lappend expected $orient
    }
  }
  if {[llength $expected] != 1 || [$inst getOrient] ne [lindex $expected 0]} {
    lappend faults "macro: $name is [$inst getOrient], expected $expected"
  }
}
foreach first $macro_insts {
  foreach second $macro_insts {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# Supply pins: every one on its supply net, and each net joined to its grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VPWR VGND} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend faults "supply: $net_name grid: $message"
  }
}

set channel [open $report_dir/3_checks.rpt w]
foreach fault $faults {
  puts $channel $fault
  puts "check: $fault"
}
close $channel
if {[llength $faults] > 0} {
  error "[llength $faults] floorplan checks failed, listed in $report_dir/3_checks.rpt"
}
puts "check: constraints, macros and supplies pass"

# Timing-driven global placement
# Each tie load gets its own tie cell, beside it.
repair_tie_fanout -separation 2 $tie_cell/LO
repair_tie_fanout -separation 2 $tie_cell/HI
pad_npc_cells
global_placement -timing_driven -density $place_density

# Placement repairs leave their buffers and the tie cells at the pins they serve, some of
# them inside macro halos, so the cells are legalized before the chains are stitched.
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_global_place
write_summary 3_global_place \
  wns_ns [format %.3f [sta::worst_slack -max -corner $slow_corner]] \
  tns_ns [format %.3f [sta::total_negative_slack -max -corner $slow_corner]]
