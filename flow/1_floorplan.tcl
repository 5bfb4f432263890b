# Floorplan: die, macros, pins, taps and power grid
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $out_dir/synth.v
link_design $top_module

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Areas from the netlist
# Flops are counted at the size of their scan twin, and the spare cells at their share,
# so that the utilization holds once both are in.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [$master getName] -> base size]
      && [dict exists $scan_twins $base]} {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $base]_$size]
    if {$twin ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $units / $units}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set planned_cells [expr {$cell_area * (1 + $spare_share)}]

# Core size
# The height is the macro stack. The width follows from the utilization, where taps
# take one site in every tap pitch of the rows outside the macros and their halos.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set tap [$db findMaster $tap_master]
set tap_share [expr {double([$tap getWidth]) / $units / (2 * $tap_distance)}]

set master_2k [$db findMaster $sram_2k]
set height_2k [expr {double([$master_2k getHeight]) / $units}]

# The core starts on the site and row grid, so that no row is lost to snapping.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]

# Each row moves up to the next top-edge grid line, by 6.9 um at most.
proc top_on_grid {top} {
  return [expr {$::macro_top_grid * ceil(($top - $::macro_top_offset) / $::macro_top_grid) + $::macro_top_offset}]
}
set south_top [top_on_grid [expr {$core_bottom + $outer_channel + $macro_halo + $height_2k}]]
set north_top [top_on_grid [expr {$south_top + 2 * $macro_halo + $band_height + $height_2k}]]
set north_bottom [expr {$north_top - $height_2k}]
set stack [expr {$north_top + $macro_halo + $outer_channel - $core_bottom}]
set core_height [expr {ceil($stack / $row_height) * $row_height}]
set core_top [expr {$core_bottom + $core_height}]

set halo_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $units + 2 * $macro_halo}]
  set height [expr {double([$master getHeight]) / $units + 2 * $macro_halo}]
  set halo_area [expr {$halo_area + $width * $height}]
}
set core_area [expr {($planned_cells + $macro_area - $tap_share * $halo_area) / ($core_utilization - $tap_share)}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set core_right [expr {$core_left + $core_width}]

puts "floorplan: cells after scan swap       [format %10.0f $cell_area] um2"
puts "floorplan: with spares at [expr {100 * $spare_share}]%         [format %10.0f $planned_cells] um2"
puts "floorplan: macros ([llength $macros])                [format %10.0f $macro_area] um2"
puts "floorplan: macros with halos           [format %10.0f $halo_area] um2"
puts "floorplan: tap share of free rows      [format %10.4f $tap_share]"
puts "floorplan: core area = (cells + macros - tap share x halo area) / (utilization - tap share)"
puts "floorplan:           = [format %.0f $core_area] um2 at [expr {100 * $core_utilization}]%"
puts [format "floorplan: core height %.2f um: channel %.1f, halo %.1f, SRAM %.2f, halo, band %.2f, halo, SRAM %.2f, halo %.1f, channel %.1f, on the grids" \
  $core_height $outer_channel $macro_halo $height_2k [expr {$north_bottom - $south_top - 2 * $macro_halo}] \
  $height_2k $macro_halo [expr {$core_top - $north_top - $macro_halo}]]
puts [format "floorplan: core width %.2f um, aspect %.2f" $core_width [expr {$core_width / $core_height}]]

set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
puts [format "floorplan: die %.2f x %.2f um, core at (%.2f, %.2f)" $die_width $die_height $core_left $core_bottom]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks

# Macros
proc find_macro {key} {
  set pattern [dict get $::macro_patterns $key]
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern for $key matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_row {keys orient x_start gap y_for_master} {
  set x [expr {$::core_left + $x_start}]
  foreach key $keys {
    set inst [find_macro $key]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $::units}]
    set height [expr {double([$master getHeight]) / $::units}]
    set x [expr {ceil(($x - $::core_left) / $::site_width) * $::site_width + $::core_left}]
    set y [{*}$y_for_master $height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set ::macro_boxes $key [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "floorplan: %-5s %-40s %s x %9.3f y %9.3f  to %9.3f %9.3f" $key [$inst getName] $orient \
      $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set x [expr {$x + $width + $gap}]
  }
}

# The south row lines up its band faces (top edges), the north row its bottom edges.
proc south_y {height} { return [expr {$::south_top - $height}] }
proc north_y {height} { return $::north_bottom }

set macro_boxes {}
place_row $north_row $north_orient $north_start $north_gap north_y
place_row $south_row $south_orient $south_start $south_gap south_y

set band [expr {$north_bottom - $south_top}]
puts [format "floorplan: band %.2f um between rows (%.2f inside halos)" $band [expr {$band - 2 * $macro_halo}]]
puts [format "floorplan: outer channel north %.2f um, south %.2f um (outside halos)" \
  [expr {$core_top - $north_top - $macro_halo}] [expr {$south_top - $height_2k - $core_bottom - $macro_halo}]]
set east_end [lindex [dict get $macro_boxes [lindex $south_row end]] 2]
if {$core_right - $east_end < $east_reserve} {
  error "core width [format %.1f $core_width] leaves less than $east_reserve um east of the south row"
}

# Taps
# Rows are cut at the halos, so no cell sits inside a keep-out.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages
# The north row's gaps carry the west-face pins of the macros, and each south channel
# carries the outer-face read buses up to the band, so both stay free of logic in global
# placement (the south channels over the share of their height that the settings give).
proc box_of {key} { return [dict get $::macro_boxes $key] }
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
  set left [expr {[lindex [box_of $west] 2] + $macro_halo}]
  set right [expr {[lindex [box_of $east] 0] - $macro_halo}]
  create_blockage -region [list $left $north_bottom $right $north_top] -soft
}
set south_middle [expr {$south_top - $height_2k * (1.0 - $south_channel_free)}]
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
  set left [expr {[lindex [box_of $west] 2] + $macro_halo}]
  set right [expr {[lindex [box_of $east] 0] - $macro_halo}]
  create_blockage -region [list $left $core_bottom $right $south_middle] -soft
}

# Pins
proc ports_with_prefix {prefix} {
  set names {}
  foreach port [get_ports -quiet ${prefix}*] {
    lappend names [get_property $port name]
  }
  if {$names eq ""} {
    error "no port starts with $prefix"
  }
  return [lsort -dictionary $names]
}

proc pin_range {prefix edge from to} {
  set names [ports_with_prefix $prefix]
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to]
  set_io_pin_constraint -pin_names $names -group -order
  puts [format "pins: %-10s %-3d %-6s %9.2f to %9.2f um" $prefix [llength $names] $edge $from $to]
}

set cdf0_x [lindex [box_of [lindex $north_row 0]] 0]
set l6_x [lindex [box_of [lindex $south_row 0]] 0]
set l9_x [lindex [box_of [lindex $south_row end]] 2]
set clock_x [expr {([lindex [box_of cdf1] 2] + [lindex [box_of fs0] 0]) / 2}]

# North: the parser link west of CDF0, and the core clock in the gap between CDF1 and FS0
pin_range desc_ top $pin_corner_keepout [expr {$cdf0_x - $pin_macro_clearance}]
pin_range clk_core top [expr {$clock_x - 5}] [expr {$clock_x + 5}]

# South: heads and releases below the heap root west of L6, tagged descriptors east of L9
set root_west [expr {$l6_x - $root_pin_span}]
set root_middle [expr {$l6_x - $root_pin_span / 2}]
pin_range head_ bottom $root_west [expr {$root_middle - 10}]
pin_range rel_ bottom [expr {$root_middle + 10}] [expr {$l6_x - $pin_macro_clearance}]
pin_range tag_ bottom [expr {$l9_x + $pin_macro_clearance}] [expr {$die_width - $pin_corner_keepout}]

# West, south to north: ring outputs, test pins, ring clock and resets, scan, ring inputs
set third [expr {$die_height / 3}]
pin_range ring_out_ left $pin_corner_keepout $third
pin_range test_mode left [expr {$third + 120}] [expr {$third + 140}]
pin_range clk_ring left [expr {$third + 150}] [expr {$third + 160}]
pin_range rst_ left [expr {$third + 170}] [expr {$third + 200}]
pin_range scan_ left [expr {$third + 210}] [expr {2 * $third - 20}]
pin_range ring_in_ left [expr {2 * $third}] [expr {$die_height - $pin_corner_keepout}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout -min_distance 2

# Power grid
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Stripe offsets count from the core edge to the stripe's centre.
set met5_offset [expr {fmod($chip_grid_vpwr_offset - $core_bottom + $chip_grid_pitch, $chip_grid_pitch)}]
set met5_spacing [expr {$chip_grid_vgnd_offset - $chip_grid_vpwr_offset - $chip_grid_width}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer met5 -width $chip_grid_width -pitch $chip_grid_pitch \
  -offset $met5_offset -spacing $met5_spacing -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Every met5 wire must lie on the chip grid, or it could short to a chip strap of the other net.
set grid_faults 0
foreach net_name {VPWR VGND} {
  set offset [expr {$net_name eq "VPWR" ? $chip_grid_vpwr_offset : $chip_grid_vgnd_offset}]
  set stripes 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      set strap_y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $units}]
      set phase [expr {fmod($strap_y - $offset + 100 * $chip_grid_pitch, $chip_grid_pitch)}]
      if {min($phase, $chip_grid_pitch - $phase) > 0.001 || [$wire xMin] > 0 || [$wire xMax] < round($die_width * $units)
          || abs(double([$wire yMax] - [$wire yMin]) / $units - $chip_grid_width) > 0.001} {
        puts [format "grid: %s met5 wire off the chip grid at x %.2f to %.2f, y %.2f" $net_name \
          [expr {double([$wire xMin]) / $units}] [expr {double([$wire xMax]) / $units}] $strap_y]
        incr grid_faults
      }
      incr stripes
    }
  }
  puts "grid: $net_name has $stripes met5 straps"
}
if {$grid_faults > 0} {
  error "$grid_faults met5 wires lie off the chip grid"
}

save_stage 1_floorplan
write_summary 1_floorplan core_um [format %.2fx%.2f $core_width $core_height] \
  die_um [format %.2fx%.2f $die_width $die_height]
