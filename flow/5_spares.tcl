# Spare-cell clusters on a grid, for the metal-only respin
source flow/settings.tcl
open_stage 4_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Cell area, without taps and macros
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# Keep-outs: macros with their halos, and the soft blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# A cluster needs about 20 um around its point.
set clearance 20.0
proc is_free {x y} {
  lassign $::core_box left bottom right top
  if {$x < $left + $::clearance || $x > $right - $::clearance || $y < $bottom + $::clearance || $y > $top - $::clearance} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $::clearance && $x < $x2 + $::clearance && $y > $y1 - $::clearance && $y < $y2 + $::clearance} {
      return 0
    }
  }
  return 1
}

# A grid point inside a keep-out moves to the nearest free point beside it.
proc free_point {x y} {
  if {[is_free $x $y]} {
    return [list $x $y]
  }
  set best {}
  set best_distance 1e9
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x < $x1 - $::clearance || $x > $x2 + $::clearance || $y < $y1 - $::clearance || $y > $y2 + $::clearance} {
      continue
    }
    set margin [expr {$::clearance + 1.0}]
    foreach candidate [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
                           [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
      lassign $candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance && [is_free $cx $cy]} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

proc add_point {x y} {
  foreach point $::points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) < $::spare_pitch / 2} {
      return 0
    }
  }
  lappend ::points [list $x $y]
  return 1
}

# Grid
set points {}
lassign $core_box left bottom right top
for {set y [expr {$bottom + $spare_pitch / 2}]} {$y < $top} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$left + $spare_pitch / 2}]} {$x < $right} {set x [expr {$x + $spare_pitch}]} {
    set point [free_point $x $y]
    if {$point ne ""} {
      add_point {*}$point
    }
  }
}
set grid_points [llength $points]

# Reach: each flop gets a cluster within spare_reach, adding one at the flop where needed
proc nearest {x y} {
  set best 1e9
  foreach point $::points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
# Later stages move flops by a few um, so the clusters are placed for a shorter reach.
set placed_reach [expr {$spare_reach - $spare_reach_margin}]
set worst 0.0
foreach flop $flops {
  lassign [centre $flop] x y
  set distance [nearest $x $y]
  if {$distance > $placed_reach} {
    set point [free_point $x $y]
    if {$point eq "" || ![add_point {*}$point] || [nearest $x $y] > $placed_reach} {
      lappend points [list $x $y]
    }
    set distance [nearest $x $y]
  }
  set worst [expr {max($worst, $distance)}]
}

# Respin: one more cluster beside each group of flops that a planned respin takes its inputs from,
# at the free point off the grid nearest the group's centre
set half [expr {$spare_pitch / 2}]
foreach pattern $spare_respin_groups {
  set members {}
  foreach flop $flops {
    if {[regexp $pattern [$flop getName]]} {
      lappend members [centre $flop]
    }
  }
  if {[llength $members] == 0} {
    error "spares: no flop matches the respin group $pattern"
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
  set placed 0
  foreach step {0.0 0.5 1.0 1.5 2.0} {
    foreach dx {0 -1 1} {
      foreach dy {0 -1 1} {
        set point [free_point [expr {$cx + $dx * $step * $half}] [expr {$cy + $dy * $step * $half}]]
        if {!$placed && $point ne "" && [add_point {*}$point]} {
          set placed 1
          puts [format "spares: respin cluster at %.0f %.0f for %d flops of %s" {*}$point [llength $members] $pattern]
        }
      }
    }
  }
  if {!$placed} {
    error "spares: no free point beside the respin group $pattern"
  }
}

# Contents: an inverter, a mux, a tie and a flop in each, and two-input gates up to the share
proc area_of {master_name} {
  set master [$::db findMaster $master_name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set clusters [llength $points]
set fixed_area [expr {[area_of $spare_inverter] + [area_of $spare_mux] + [area_of $spare_tie] + [area_of $spare_flop]}]
# The grid's clusters share the budget, and those added for reach or a respin come on top, so that
# a cluster more or less does not change what every cluster holds. The gates are taken in the
# listed order, and the count whose cluster area comes nearest the budget wins, two at least.
set budget [expr {$spare_share * $spare_area_growth * $cell_area / $grid_points}]
set gate_count 2
set best_error 1e9
set area $fixed_area
for {set count 1} {$area < 2 * $budget} {incr count} {
  set area [expr {$area + [area_of [lindex $spare_gates [expr {($count - 1) % [llength $spare_gates]}]]]}]
  if {$count >= 2 && abs($area - $budget) < $best_error} {
    set gate_count $count
    set best_error [expr {abs($area - $budget)}]
  }
}
puts [format "spares: %.1f um2 a cluster budgeted, %d gates" $budget $gate_count]

set contents {}
for {set index 0} {$index < $gate_count} {incr index} {
  lappend contents [lindex $spare_gates [expr {$index % [llength $spare_gates]}]]
}
lappend contents $spare_inverter $spare_mux $spare_flop

# Build
set clock_net [[$block findBTerm clk_core] getNet]
set spare_area 0.0
set spare_cells 0
set cluster 0
foreach point $points {
  lassign $point x y
  set prefix [format "%s%03d_" $spare_prefix $cluster]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}tie]
  set low [odb::dbNet_create $block ${prefix}low]
  [$tie findITerm LO] connect $low
  $tie setDoNotTouch 1
  set cells [list $tie]
  set names {}
  foreach master_name $contents {
    regsub {^sky130_fd_sc_hd__} $master_name {} short
    regsub {_[0-9]+$} $short {} short
    set name ${prefix}$short
    set suffix 1
    while {[lsearch -exact $names $name] >= 0} {
      set name ${prefix}${short}_$suffix
      incr suffix
    }
    lappend names $name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    # The flop stays free, since the clock tree builder refuses a dont_touch sink.
    if {$master_name ne $spare_flop} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  $low setDoNotTouch 1

  # Cells side by side on the point's row, for detailed placement to legalize
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set cursor [expr {round($x * $units) - $width / 2}]
  foreach inst $cells {
    $inst setLocation $cursor [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    incr spare_cells
  }
  incr cluster
}
global_connect

puts [format "spares: %d clusters (%d on the %.0f um grid, %d added for reach or a respin), %d cells each" \
  $clusters $grid_points $spare_pitch [expr {$clusters - $grid_points}] [expr {[llength $contents] + 1}]]
puts [format "spares: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
  $spare_cells $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
puts [format "spares: every flop within %.1f um of a cluster" $worst]
if {$worst > $spare_reach} {
  error "a flop lies [format %.1f $worst] um from the nearest spare cluster"
}

write_spare_map $report_dir/5_spares.csv
save_stage 5_spares
write_summary 5_spares clusters $clusters spare_cells $spare_cells \
  spare_pct [format %.2f [expr {100 * $spare_area / $cell_area}]] flop_reach_um [format %.1f $worst]
