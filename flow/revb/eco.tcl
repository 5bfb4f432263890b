# Revision B: a functional patch on the spare cells of a routed database
#   DRS_ECO_DB       database to patch
#   DRS_ECO_PATCH    patch from scripts/eco_patch.py
#   DRS_ECO_SPARES   spare map of that database
#   DRS_ECO_RESULT   stem of the database, DEF, netlist and spare map to write
source flow/settings.tcl

read_db $::env(DRS_ECO_DB)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
# The slow corner by the kit's extraction of the routed database, in a session of its own as
# extraction needs, so that the slews and loads of the existing nets are the sign-off's
set base_spef $::env(DRS_ECO_RESULT)_base_$slow_corner.spef
set ::env(DRS_CORNER) $slow_corner
set ::env(DRS_EXTRACT_DB) $::env(DRS_ECO_DB)
set ::env(DRS_EXTRACT_SPEF) $base_spef
exec [info nameofexecutable] -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
unset ::env(DRS_CORNER)
read_spef -corner $slow_corner $base_spef
file delete $base_spef

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set result $::env(DRS_ECO_RESULT)
set key [file tail $result]

# Wire that each spare type drives at most, summed over the net's tree, so that its slew at ss
# stays under about 0.6 ns on the router's extraction. Longer nets take repeaters. An existing
# driver is judged by its own slew and load instead (below).
set drive_span {
  sky130_fd_sc_hd__and2_1 220 sky130_fd_sc_hd__or2_1 220 sky130_fd_sc_hd__sdfxtp_1 180
  sky130_fd_sc_hd__mux2_1 220 sky130_fd_sc_hd__nand2_1 130 sky130_fd_sc_hd__inv_1 170 sky130_fd_sc_hd__nor2_1 100
}
# a load pin counts as this much wire (about 2.5 fF)
set pin_wire 15.0
# A repeater is one non-inverting spare with its data inputs joined (a mux2 keeps its select on
# the tie, so that both of its data inputs pass the same value), or two inverting spares of one
# cluster in series. A pair is slower and weaker, so it counts as if it stood further away.
set repeater_masters {sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__or2_1 sky130_fd_sc_hd__mux2_1}
set repeater_inputs {
  sky130_fd_sc_hd__and2_1 {A B} sky130_fd_sc_hd__or2_1 {A B} sky130_fd_sc_hd__mux2_1 {A0 A1}
  sky130_fd_sc_hd__inv_1 {A} sky130_fd_sc_hd__nand2_1 {A B} sky130_fd_sc_hd__nor2_1 {A B}
}
set repeater_outputs {
  sky130_fd_sc_hd__and2_1 X sky130_fd_sc_hd__or2_1 X sky130_fd_sc_hd__mux2_1 X
  sky130_fd_sc_hd__inv_1 Y sky130_fd_sc_hd__nand2_1 Y sky130_fd_sc_hd__nor2_1 Y
}
# pairs as first stage and driving stage, the strongest driver first
set repeater_pairs {
  {sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_1} {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__inv_1}
  {sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__nand2_1} {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__nand2_1}
}
# On the base of release 1.4 a mux2_1 repeater stage took 1.06 to 1.29 ns at ss, an and2_1 or
# or2_1 0.64 to 0.97 ns and a nor2_1 and inv_1 pair 0.75 ns, so a pair counts only a little
# further away than a single gate, and a mux2 as far as an and2 or or2.
set pair_penalty 40.0
set repeater_penalty {sky130_fd_sc_hd__and2_1 60.0 sky130_fd_sc_hd__or2_1 60.0 sky130_fd_sc_hd__mux2_1 60.0}

# Spare map
set channel [open $::env(DRS_ECO_SPARES)]
gets $channel header
set spare_rows {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set used [expr {[llength $fields] > 5 ? [join [lrange $fields 5 end] ,] : ""}]
  lappend spare_rows [list {*}[lrange $fields 0 4] $used]
}
close $channel

# A spare is free while every input but its clock sits on a tie cell's output.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::tie_cell} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

set free {}
set used_by {}
set cluster_of {}
foreach row $spare_rows {
  lassign $row cluster name master x y used
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of the map is not in the database"
  }
  dict set cluster_of $name $cluster
  if {$used ne ""} {
    dict set used_by $name $used
  } elseif {[is_free $inst]} {
    dict lappend free $master $inst
  }
}
puts "eco: [llength $spare_rows] spare cells in the map"

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest free spare of a master to a point, taken off the free list
proc take_spare {master point} {
  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    error "no free spare $master is left"
  }
  set best ""
  set best_distance 1e12
  foreach inst [dict get $::free $master] {
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

# Nets: existing ones by name, new ones created, constants from the nearest cluster's tie
set touched {}
set new_loads {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc net_named {name {near {}}} {
  if {$name eq "1'b0" || $name eq "1'b1"} {
    set tie [take_tie $near]
    set pin [expr {$name eq "1'b0" ? "LO" : "HI"}]
    set iterm [$tie findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $::block "[$tie getName]_[string tolower $pin]"]
    }
    return [$iterm getNet]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "net $name is not in the database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc take_tie {point} {
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::tie_cell || ![string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# Places of the pins that a net already has
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
  }
  return $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lindex [net_points $net] end]
  }
  return ""
}

# Spare cells and their tie nets are dont_touch, which is lifted for the edit alone.
proc connect {iterm net} {
  if {[$iterm isInputSignal] && [llength [$net getBTerms]] > 0} {
    error "patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] would load port net [$net getName]"
  }
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    lappend held $old
  }
  set lifted {}
  foreach object $held {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $lifted {
    $object setDoNotTouch 1
  }
  touch $net
  if {[$iterm isInputSignal]} {
    dict lappend ::new_loads [$net getName] $iterm
  }
}

# Patch
set gates {}
set flops {}
set moves {}
set channel [open $::env(DRS_ECO_PATCH)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    gate { lappend gates [lrange $line 1 end] }
    flop { lappend flops [lrange $line 1 end] }
    move { lappend moves [lrange $line 1 end] }
    default { error "patch: unknown record [lindex $line 0]" }
  }
}
close $channel
puts "eco: [llength $gates] gates, [llength $flops] flops, [llength $moves] load moves in the patch"

global_route -start_incremental

# Arrival of the existing nets that the patch reads, taken before any edit
proc existing_driver {name} {
  if {[string match 1'b* $name] || [string match eco_* $name]} {
    return ""
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return ""
  }
  return [driver_point $net]
}

set arrival {}
foreach gate $gates {
  foreach {pin name} [lindex $gate 3] {
    if {[dict exists $arrival $name] || [existing_driver $name] eq ""} {
      continue
    }
    set time 0.0
    set sta_net [get_nets -quiet $name]
    foreach sta_pin [expr {$sta_net eq "" ? {} : [get_pins -quiet -of_objects $sta_net]}] {
      if {[get_property $sta_pin direction] eq "output"} {
        set time [get_property $sta_pin arrival_max]
      }
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set time [get_property $port arrival_max]
    }
    dict set arrival $name [expr {$time eq "" ? 0.0 : $time}]
  }
}

# Slew at the driver and load of each existing net that gains loads, before any edit
set wire_cap [expr {0.000132 * 1.2}]
set pin_cap 0.0025
set slew_target 0.6
set base_load {}
proc note_base_net {name} {
  if {[dict exists $::base_load $name] || [string match 1'b* $name] || [string match eco_* $name]} {
    return
  }
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    return
  }
  set slew 0.0
  foreach sta_pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $sta_pin direction] eq "output"} {
      set slew [expr {max($slew, [get_property $sta_pin slew_max])}]
    }
  }
  dict set ::base_load $name [list $slew [get_property $sta_net capacitance]]
}
foreach gate $gates {
  foreach {pin name} [lindex $gate 3] {
    note_base_net $name
  }
}
foreach move $moves {
  note_base_net [lindex $move 3]
}

set gate_of {}
set consumers {}
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  dict set gate_of $out_name $gate
  foreach {pin name} $inputs {
    dict lappend consumers $name $out_name
  }
}

# Gate levels from each input of a cone to its output
proc cone_inputs {name level result} {
  upvar $result levels
  if {![dict exists $::gate_of $name]} {
    if {![dict exists $levels $name] || [dict get $levels $name] < $level} {
      dict set levels $name $level
    }
    return
  }
  foreach {pin input} [lindex [dict get $::gate_of $name] 3] {
    cone_inputs $input [expr {$level + 1}] levels
  }
}

proc cone_gates {name} {
  if {![dict exists $::gate_of $name]} {
    return {}
  }
  set found [list $name]
  foreach {pin input} [lindex [dict get $::gate_of $name] 3] {
    foreach inner [cone_gates $input] {
      if {$inner ni $found} {
        lappend found $inner
      }
    }
  }
  return $found
}

# A register pin has a clock pin beside it on its cell.
proc on_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Where each new net is wanted: the cells whose loads move onto it, and by when each must be
# reached there: its arrival on the net that it leaves plus its slack, in the base
set wanted_at {}
set wanted_by {}
foreach move $moves {
  lassign $move instance pin from to
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "patch: instance $instance is not in the database"
  }
  set required ""
  set full [string map {\\ {}} "[$inst getName]/$pin"]
  set sta_net [get_nets -quiet $from]
  foreach sta_pin [expr {$sta_net eq "" ? {} : [get_pins -quiet -of_objects $sta_net]}] {
    if {[string map {\\ {}} [get_full_name $sta_pin]] eq $full} {
      set slack [get_property $sta_pin slack_max]
      set time [get_property $sta_pin arrival_max]
      if {[string is double -strict $slack] && [string is double -strict $time] && abs($slack) < 1e6} {
        set required [expr {$time + $slack}]
      }
    }
  }
  puts "eco: load $full moves to $to, [expr {$required eq "" ? "untimed" : [format "wanted by %.2f ns" $required]}]"
  dict lappend wanted_at $to [centre $inst]
  dict lappend wanted_by $to [list [centre $inst] $required]
}

# Spare flops first, as their outputs feed the gates. Each goes to the free spare flop where the
# worse of its two sides has the most time to spare: its D, by the arrivals of the existing
# inputs of its cone, against the capture edge; its Q, by its launch, against the time by which
# each moved load or new flop that it reaches wants it. The estimate counts a stage a gate, and a
# repeater stage a hop of wire. The spare gates are small: on the base of release 1.4 the reorder
# step's mux2_1 stages took 1.06 to 1.29 ns a hop of 150 to 190 um at ss, and the first estimate
# of 0.6 ns a gate and 0.8 ns a hop put its flop 1.2 mm from the select, 4.9 ns short at D.
set stage_delay 1.0
set hop_span 150.0
set hop_delay 1.1
set clock_to_q 0.8
set setup_allowance 1.0
set place_margin 1.5
set period [get_property [lindex [all_clocks] 0] period]
foreach clock [all_clocks] {
  if {[get_full_name $clock] eq "clk_core"} {
    set period [get_property $clock period]
  }
}
set placed_at {}
set flop_d {}
set d_of_q {}
foreach flop $flops {
  dict set d_of_q [lindex $flop 2] [lindex $flop 1]
}

proc wire_delay {a b} {
  return [expr {[distance $a $b] / $::hop_span * $::hop_delay}]
}

# Places that a Q reaches, with the gate levels on the way and the time wanted there (empty for
# another new flop, whose capture edge counts): moved loads and other new flops
proc q_targets {q} {
  set targets {}
  set front [list [list $q 0]]
  set seen {}
  while {[llength $front] > 0} {
    lassign [lindex $front 0] name level
    set front [lrange $front 1 end]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    if {[dict exists $::wanted_by $name]} {
      foreach entry [dict get $::wanted_by $name] {
        lassign $entry point required
        if {$required ne ""} {
          lappend targets [list $point $level $required]
        }
      }
    }
    foreach {other d} $::d_of_q {
      if {$d eq $name && $other ne $q} {
        lappend targets [list $other $level ""]
      }
    }
    if {[dict exists $::consumers $name]} {
      foreach consumer [dict get $::consumers $name] {
        lappend front [list $consumer [expr {$level + 1}]]
      }
    }
  }
  return $targets
}

# the rising edge's arrival at a flop's clock pin (arrival_max takes the later, falling edge)
proc clock_arrival {inst} {
  set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  return [expr {$time eq "" ? 0.0 : $time}]
}

# Flops that other new flops read go first, as their places are then known.
set ordered {}
set later {}
foreach flop $flops {
  set reads_new 0
  set levels {}
  cone_inputs [lindex $flop 1] 0 levels
  foreach name [dict keys $levels] {
    if {[dict exists $d_of_q $name] && $name ne [lindex $flop 2]} {
      set reads_new 1
    }
  }
  if {$reads_new} {
    lappend later $flop
  } else {
    lappend ordered $flop
  }
}

set capture_of {}
set d_spot {}
foreach flop [concat $ordered $later] {
  lassign $flop register d q
  set levels {}
  cone_inputs $d 0 levels
  set sources {}
  dict for {name level} $levels {
    if {[dict exists $arrival $name]} {
      lappend sources [list [existing_driver $name] [dict get $arrival $name] $level $name]
    }
  }
  set targets [q_targets $q]
  set best ""
  set spots {}
  foreach inst [dict get $free $spare_flop] {
    set spot [centre $inst]
    set capture [clock_arrival $inst]
    set launch [expr {$capture + $clock_to_q}]
    set due [expr {$capture + $period - $setup_allowance}]
    set late -1e9
    # An input port one gate from D needs a hop of wire to the flop, or it misses hold at ff.
    foreach source $sources {
      lassign $source point time level name
      set late [expr {max($late, $time + $level * $stage_delay + [wire_delay $point $spot] - $due)}]
      if {$level <= 1 && [get_ports -quiet $name] ne "" && [distance $point $spot] < $hop_span} {
        set late 1e9
      }
    }
    foreach name [dict keys $levels] {
      if {[dict exists $placed_at $name] && [dict exists $d_of_q $name]} {
        set late [expr {max($late, [dict get $capture_of $name] + $clock_to_q + [dict get $levels $name] * $stage_delay \
          + [wire_delay [dict get $placed_at $name] $spot] - $due)}]
      }
    }
    set q_late -1e9
    foreach target $targets {
      lassign $target where level required
      if {[llength $where] == 1} {
        if {![dict exists $placed_at $where]} {
          continue
        }
        set required [expr {[dict get $capture_of $where] + $period - $setup_allowance}]
        set where [dict get $placed_at $where]
      }
      set q_late [expr {max($q_late, $launch + $level * $stage_delay + [wire_delay $spot $where] - $required)}]
    }
    set worse [expr {max($late, $q_late)}]
    set wire 0.0
    foreach source $sources {
      set wire [expr {$wire + [distance [lindex $source 0] $spot]}]
    }
    foreach target $targets {
      set where [lindex $target 0]
      if {[llength $where] == 1} {
        set where [expr {[dict exists $placed_at $where] ? [dict get $placed_at $where] : $spot}]
      }
      set wire [expr {$wire + [distance $spot $where]}]
    }
    lappend spots [list $inst $worse $late $q_late $wire]
  }
  # Of the spots that leave the margin on both sides, the one with the least wire to its inputs
  # and loads, since each long net takes repeaters; failing that, the one with the most to spare
  foreach spot $spots {
    if {[lindex $spot 1] <= -$place_margin && ($best eq "" || [lindex $spot 4] < [lindex $best 4])} {
      set best $spot
    }
  }
  foreach spot $spots {
    if {$best eq "" || ([lindex $best 1] > -$place_margin && [lindex $spot 1] < [lindex $best 1])} {
      set best $spot
    }
  }
  if {$best eq ""} {
    error "patch: no free spare flop is left for $register"
  }
  set inst [lindex $best 0]
  dict set free $spare_flop [lsearch -all -inline -not -exact [dict get $free $spare_flop] $inst]
  set reason [format "by timing, %.2f ns to spare at D and %.2f ns at its loads by estimate, %.0f um of wire" \
    [expr {-[lindex $best 2]}] [expr {-[lindex $best 3]}] [lindex $best 4]]
  dict set capture_of $q [clock_arrival $inst]
  connect [$inst findITerm Q] [net_named $q]
  dict set placed_at $q [centre $inst]
  dict set d_spot $d [centre $inst]
  dict set used_by [$inst getName] "register $register"
  dict set flop_d [$inst getName] $d
  puts "eco: $register on [$inst getName] at [centre $inst], $reason"
}

# Gates: each first goes to the free spare nearest to the pins that it joins, in the patch's order,
# which puts a gate after those that drive it. A few passes then move each to the spare nearest to
# its inputs' drivers and its loads, a new flop's place counting as the load of the gate that
# drives its D, so that a cone spread over clusters draws together.
proc gate_points {gate with_loads} {
  lassign $gate master out_pin out_name inputs
  set points {}
  foreach {pin name} $inputs {
    if {[dict exists $::placed_at $name]} {
      lappend points [dict get $::placed_at $name]
    } elseif {![string match 1'b* $name]} {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [driver_point $net] ne ""} {
        lappend points [driver_point $net]
      }
    }
  }
  if {[dict exists $::wanted_at $out_name]} {
    lappend points {*}[dict get $::wanted_at $out_name]
  }
  if {$with_loads && [dict exists $::d_spot $out_name]} {
    lappend points [dict get $::d_spot $out_name]
  }
  if {$with_loads && [dict exists $::consumers $out_name]} {
    foreach consumer [dict get $::consumers $out_name] {
      if {[dict exists $::placed_at $consumer]} {
        lappend points [dict get $::placed_at $consumer]
      }
    }
  }
  return $points
}

# A mux2 may also be built from four gates of one cluster, X = A1.S + A0.!S as
# or2(and2(A1, S), nor2(S, inv(A0))), since each cluster has one mux2 only: a mux tree then
# fits in half the clusters. A built mux is slower and takes the and2 and or2 that repeaters and
# later logic want, so it counts as if it stood 1 mm further away: it serves only where no mux2
# is left in reach.
set mux_master sky130_fd_sc_hd__mux2_1
set mux_parts {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__or2_1}
set built_mux_penalty 1000.0

proc take_gate {master point} {
  if {$master ne $::mux_master} {
    return [list [take_spare $master $point]]
  }
  set best ""
  foreach inst [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list [list $inst] $d]
    }
  }
  set by_cluster {}
  foreach part $::mux_parts {
    foreach inst [expr {[dict exists $::free $part] ? [dict get $::free $part] : {}}] {
      dict set by_cluster [dict get $::cluster_of [$inst getName]] $part $inst
    }
  }
  dict for {cluster cells} $by_cluster {
    if {[dict size $cells] == [llength $::mux_parts]} {
      set insts [lmap part $::mux_parts {dict get $cells $part}]
      set d [expr {[distance [centre [lindex $insts end]] $point] + $::built_mux_penalty}]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $insts $d]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left, nor the gates to build one"
  }
  foreach inst [lindex $best 0] {
    set part [[$inst getMaster] getName]
    dict set ::free $part [lsearch -all -inline -not -exact [dict get $::free $part] $inst]
  }
  return [lindex $best 0]
}

proc release_gate {insts} {
  foreach inst $insts {
    dict lappend ::free [[$inst getMaster] getName] $inst
  }
}

set assigned {}
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  set points [gate_points $gate 0]
  if {[llength $points] == 0} {
    error "patch: gate for $out_name has no place to go by"
  }
  set insts [take_gate $master [mean_point $points]]
  dict set assigned $out_name $insts
  dict set placed_at $out_name [centre [lindex $insts end]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach gate $gates {
    lassign $gate master out_pin out_name inputs
    set old [dict get $assigned $out_name]
    release_gate $old
    set insts [take_gate $master [mean_point [gate_points $gate 1]]]
    if {$insts ne $old} {
      incr moved
    }
    dict set assigned $out_name $insts
    dict set placed_at $out_name [centre [lindex $insts end]]
  }
  puts "eco: placement pass [expr {$pass + 1}], $moved gates moved"
  if {$moved == 0} {
    break
  }
}

# Then passes move each gate to the free place, in reach of where it stands, that most shortens
# the nets that it joins, each net counted by the minimum spanning tree of its driver and its new
# loads: gates that share an input, such as the selects of a mux tree, draw together, and fewer
# nets need repeaters.
set wire_reach 350.0

proc mst_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set best [lrepeat $count 1e12]
  set inside [lrepeat $count 0]
  lset best 0 0.0
  set total 0.0
  for {set round 0} {$round < $count} {incr round} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
        set pick $i
      }
    }
    lset inside $pick 1
    set total [expr {$total + [lindex $best $pick]}]
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i]} {
        set d [distance [lindex $points $pick] [lindex $points $i]]
        if {$d < [lindex $best $i]} {
          lset best $i $d
        }
      }
    }
  }
  return $total
}

# The driver and the new loads of a net that the patch joins
proc patch_net_points {name} {
  set points {}
  if {[dict exists $::placed_at $name]} {
    lappend points [dict get $::placed_at $name]
  } elseif {![string match 1'b* $name] && [existing_driver $name] ne ""} {
    lappend points [existing_driver $name]
  }
  if {[dict exists $::consumers $name]} {
    foreach consumer [dict get $::consumers $name] {
      if {[dict exists $::placed_at $consumer]} {
        lappend points [dict get $::placed_at $consumer]
      }
    }
  }
  if {[dict exists $::d_spot $name]} {
    lappend points [dict get $::d_spot $name]
  }
  if {[dict exists $::wanted_at $name]} {
    lappend points {*}[dict get $::wanted_at $name]
  }
  return $points
}

proc gate_wire {gate} {
  lassign $gate master out_pin out_name inputs
  set total [mst_length [patch_net_points $out_name]]
  foreach {pin name} $inputs {
    if {![string match 1'b* $name]} {
      set total [expr {$total + [mst_length [patch_net_points $name]]}]
    }
  }
  return $total
}

proc gate_options {master point} {
  set options {}
  foreach inst [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
    if {[distance [centre $inst] $point] <= $::wire_reach} {
      lappend options [list $inst]
    }
  }
  if {$master eq $::mux_master} {
    set by_cluster {}
    foreach part $::mux_parts {
      foreach inst [expr {[dict exists $::free $part] ? [dict get $::free $part] : {}}] {
        dict set by_cluster [dict get $::cluster_of [$inst getName]] $part $inst
      }
    }
    dict for {cluster cells} $by_cluster {
      if {[dict size $cells] == [llength $::mux_parts]} {
        set insts [lmap part $::mux_parts {dict get $cells $part}]
        if {[distance [centre [lindex $insts end]] $point] <= $::wire_reach} {
          lappend options $insts
        }
      }
    }
  }
  return $options
}

proc claim_gate {insts} {
  foreach inst $insts {
    set part [[$inst getMaster] getName]
    dict set ::free $part [lsearch -all -inline -not -exact [dict get $::free $part] $inst]
  }
}

# The search: a seeded annealing on the sum of the nets' trees, each weighted by its driver, a
# built mux counted longer. Its moves: a gate to a free place; two gates of one master swapped; a
# gate too weak to reach the next cluster, with the chain of its single consumers up to the first
# strong one, into one cluster; such a gate that drives a new flop's D alone, into the flop's
# cluster. It repeats exactly.
proc slot_cost {insts} {
  return [expr {[llength $insts] > 1 ? $::built_mux_penalty : 0.0}]
}
proc patch_cost {} {
  set names {}
  foreach gate $::gates {
    lassign $gate master out_pin out_name inputs
    dict set names $out_name 1
    foreach {pin name} $inputs {
      if {![string match 1'b* $name]} {
        dict set names $name 1
      }
    }
  }
  set total 0.0
  foreach name [dict keys $names] {
    set points [patch_net_points $name]
    set length [mst_length $points]
    set total [expr {$total + $length * [drive_weight $name]}]
    # a gate's output beyond its span needs a repeater, which may not be free nearby
    if {[dict exists $::gate_of $name]} {
      set master [lindex [dict get $::gate_of $name] 0]
      if {[dict exists $::drive_span $master] && [dict get $::drive_span $master] < $::cluster_pitch && \
          $length + $::pin_wire * ([llength $points] - 1) > [dict get $::drive_span $master]} {
        set total [expr {$total + $::over_span_cost}]
      }
    }
  }
  foreach gate $::gates {
    set total [expr {$total + [slot_cost [dict get $::assigned [lindex $gate 2]]]}]
  }
  return $total
}
# Only a gate too weak to reach the next cluster pays for its net beyond its span.
set over_span_cost 150.0
set cluster_pitch 140.0
# A net's wire counts more behind a weak driver: the square of a strong gate's span over the
# driver's own, and twice behind an existing driver, which has little load to spare.
set existing_weight 2.0
proc drive_weight {name} {
  if {![dict exists $::gate_of $name]} {
    # an existing driver has little to spare
    return [expr {[dict exists $::d_of_q $name] ? 1.0 : $::existing_weight}]
  }
  set master [lindex [dict get $::gate_of $name] 0]
  return [expr {[dict exists $::drive_span $master] ? pow(220.0 / [dict get $::drive_span $master], 2) : 1.0}]
}
proc place_gate {name insts} {
  dict set ::assigned $name $insts
  dict set ::placed_at $name [centre [lindex $insts end]]
}

expr {srand(20261224)}
set options_of {}
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  release_gate [dict get $assigned $out_name]
  dict set options_of $out_name [gate_options $master [centre [lindex [dict get $assigned $out_name] end]]]
  claim_gate [dict get $assigned $out_name]
}
# weak gates with one consumer among the patch's gates
set single_consumer {}
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  if {[dict exists $drive_span $master] && [dict get $drive_span $master] < $cluster_pitch && \
      [dict exists $consumers $out_name] && [llength [dict get $consumers $out_name]] == 1 && \
      ![dict exists $wanted_at $out_name] && ![dict exists $d_spot $out_name]} {
    dict set single_consumer $out_name [lindex [dict get $consumers $out_name] 0]
  }
}
set to_flop {}
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  if {[dict exists $drive_span $master] && [dict get $drive_span $master] < $cluster_pitch && \
      [dict exists $d_spot $out_name] && ![dict exists $consumers $out_name] && ![dict exists $wanted_at $out_name]} {
    dict set to_flop $out_name 1
  }
}
set cost [patch_cost]
set start_cost $cost
set best_cost $cost
set best_assigned $assigned
set steps 12000
for {set step 0} {$step < $steps} {incr step} {
  set temperature [expr {60.0 * pow(0.01, double($step) / $steps)}]
  set gate [lindex $gates [expr {int(rand() * [llength $gates])}]]
  lassign $gate master out_pin out_name inputs
  set old [dict get $assigned $out_name]
  set kind [expr {rand()}]
  if {$kind < 0.3 && [dict exists $to_flop $out_name]} {
    # a weak gate that drives a new flop's D alone, into the flop's cluster
    set spot [dict get $d_spot $out_name]
    set options [lmap inst [concat [dict get $free $master] $old] {
      expr {[distance [centre $inst] $spot] <= 30.0 ? [list $inst] : [continue]}}]
    if {[llength $options] == 0} {
      # the flop's cluster holds a gate of the same master: swap the two
      foreach other $gates {
        set name [lindex $other 2]
        if {[lindex $other 0] eq $master && $name ne $out_name && [llength [dict get $assigned $name]] == 1 && \
            [distance [centre [lindex [dict get $assigned $name] 0]] $spot] <= 30.0} {
          set theirs [dict get $assigned $name]
          place_gate $out_name $theirs
          place_gate $name $old
          set trial [patch_cost]
          if {$trial <= $cost || rand() < exp(($cost - $trial) / $temperature)} {
            set cost $trial
          } else {
            place_gate $out_name $old
            place_gate $name $theirs
          }
          break
        }
      }
      continue
    }
    set option [lindex $options [expr {int(rand() * [llength $options])}]]
    release_gate $old
    claim_gate $option
    place_gate $out_name $option
    set trial [patch_cost]
    if {$trial <= $cost || rand() < exp(($cost - $trial) / $temperature)} {
      set cost $trial
    } else {
      release_gate $option
      claim_gate $old
      place_gate $out_name $old
    }
  } elseif {$kind < 0.3 && [dict exists $single_consumer $out_name]} {
    # a weak gate with the chain of its single consumers, up to the first strong one, into one
    # cluster that has a free cell of each of their masters
    set chain [list $out_name]
    set name $out_name
    while {[dict exists $single_consumer $name] && [llength $chain] < 5} {
      set name [dict get $single_consumer $name]
      if {$name in $chain} {
        break
      }
      lappend chain $name
      set next_master [lindex [dict get $gate_of $name] 0]
      if {![dict exists $drive_span $next_master] || [dict get $drive_span $next_master] >= $cluster_pitch} {
        break
      }
    }
    set masters [lmap name $chain {lindex [dict get $gate_of $name] 0}]
    set olds [lmap name $chain {dict get $assigned $name}]
    if {[llength [lsort -unique $masters]] != [llength $masters] || [lsearch -not [lmap o $olds {llength $o}] 1] >= 0} {
      continue
    }
    set here [centre [lindex [lindex $olds end] 0]]
    set by_cluster {}
    foreach master_name [lsort -unique $masters] {
      foreach inst [concat [dict get $free $master_name] [lmap o $olds {lindex $o 0}]] {
        if {[[$inst getMaster] getName] eq $master_name && [distance [centre $inst] $here] <= $wire_reach} {
          dict set by_cluster [dict get $cluster_of [$inst getName]] $master_name $inst
        }
      }
    }
    set clusters {}
    dict for {cluster cells} $by_cluster {
      if {[dict size $cells] == [llength $masters]} {
        lappend clusters $cluster
      }
    }
    if {[llength $clusters] == 0} {
      continue
    }
    set cluster [lindex $clusters [expr {int(rand() * [llength $clusters])}]]
    set news [lmap m $masters {list [dict get $by_cluster $cluster $m]}]
    foreach o $olds {
      release_gate $o
    }
    foreach n $news name $chain {
      claim_gate $n
      place_gate $name $n
    }
    set trial [patch_cost]
    if {$trial <= $cost || rand() < exp(($cost - $trial) / $temperature)} {
      set cost $trial
    } else {
      foreach n $news {
        release_gate $n
      }
      foreach o $olds name $chain {
        claim_gate $o
        place_gate $name $o
      }
    }
  } elseif {$kind < 0.65} {
    # swap with another gate of the master
    set others [lmap other $gates {expr {[lindex $other 0] eq $master && [lindex $other 2] ne $out_name ? [lindex $other 2] : [continue]}}]
    if {[llength $others] == 0} {
      continue
    }
    set other [lindex $others [expr {int(rand() * [llength $others])}]]
    set theirs [dict get $assigned $other]
    place_gate $out_name $theirs
    place_gate $other $old
    set trial [patch_cost]
    if {$trial <= $cost || rand() < exp(($cost - $trial) / $temperature)} {
      set cost $trial
    } else {
      place_gate $out_name $old
      place_gate $other $theirs
    }
  } else {
    set options [dict get $options_of $out_name]
    if {[llength $options] == 0} {
      continue
    }
    set option [lindex $options [expr {int(rand() * [llength $options])}]]
    set taken 0
    foreach inst $option {
      set part [[$inst getMaster] getName]
      if {[lsearch -exact [dict get $free $part] $inst] < 0 && $inst ni $old} {
        set taken 1
      }
    }
    if {$taken} {
      continue
    }
    release_gate $old
    claim_gate $option
    place_gate $out_name $option
    set trial [patch_cost]
    if {$trial <= $cost || rand() < exp(($cost - $trial) / $temperature)} {
      set cost $trial
    } else {
      release_gate $option
      claim_gate $old
      place_gate $out_name $old
    }
  }
  if {$cost < $best_cost - 1e-6} {
    set best_cost $cost
    set best_assigned $assigned
  }
}
# back to the best assignment seen
foreach gate $gates {
  release_gate [dict get $assigned [lindex $gate 2]]
}
foreach gate $gates {
  set name [lindex $gate 2]
  claim_gate [dict get $best_assigned $name]
  place_gate $name [dict get $best_assigned $name]
}
puts [format "eco: wire search, %.0f um of patch nets before and %.0f um after" $start_cost $best_cost]

set built_muxes 0
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  set insts [dict get $assigned $out_name]
  regsub {^sky130_fd_sc_hd__} $master {} short
  if {[llength $insts] == 1} {
    set inst [lindex $insts 0]
    set point [centre $inst]
    foreach {pin name} $inputs {
      connect [$inst findITerm $pin] [net_named $name $point]
    }
    connect [$inst findITerm $out_pin] [net_named $out_name]
    dict set used_by [$inst getName] "gate $short -> $out_name"
    continue
  }
  lassign $insts inv_cell nor_cell and_cell or_cell
  set point [centre $or_cell]
  set a0 [net_named [dict get $inputs A0] $point]
  set a1 [net_named [dict get $inputs A1] $point]
  set select [net_named [dict get $inputs S] $point]
  set a0_low [odb::dbNet_create $block ${out_name}_a0n]
  set low [odb::dbNet_create $block ${out_name}_lo]
  set high [odb::dbNet_create $block ${out_name}_hi]
  connect [$inv_cell findITerm A] $a0
  connect [$inv_cell findITerm Y] $a0_low
  connect [$nor_cell findITerm A] $select
  connect [$nor_cell findITerm B] $a0_low
  connect [$nor_cell findITerm Y] $low
  connect [$and_cell findITerm A] $a1
  connect [$and_cell findITerm B] $select
  connect [$and_cell findITerm X] $high
  connect [$or_cell findITerm A] $high
  connect [$or_cell findITerm B] $low
  connect [$or_cell findITerm X] [net_named $out_name]
  foreach inst $insts {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} part
    dict set used_by [$inst getName] "gate $short -> $out_name by $part"
  }
  incr built_muxes
}
puts "eco: $built_muxes mux2 gates built from four gates of a cluster"

foreach name [dict keys $flop_d] {
  set inst [$block findInst $name]
  connect [$inst findITerm D] [net_named [dict get $flop_d $name] [centre $inst]]
}

# Load moves
foreach move $moves {
  lassign $move instance pin from to
  set iterm [[$block findInst $instance] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} {
    error "patch: $instance/$pin is not on $from"
  }
  connect $iterm [net_named $to]
}

# Repeaters
# Each choice is {cells distance}: the cells from the one that the feed drives to the one that
# drives the loads, and the distance from the point asked for, a pair's counted longer.
proc repeater_choices {} {
  set choices {}
  foreach master $::repeater_masters {
    if {[dict exists $::free $master]} {
      foreach inst [dict get $::free $master] {
        lappend choices [list $inst]
      }
    }
  }
  set by_cluster {}
  foreach master {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1} {
    if {[dict exists $::free $master]} {
      foreach inst [dict get $::free $master] {
        dict set by_cluster [dict get $::cluster_of [$inst getName]] $master $inst
      }
    }
  }
  dict for {cluster cells} $by_cluster {
    foreach pair $::repeater_pairs {
      lassign $pair first last
      if {[dict exists $cells $first] && [dict exists $cells $last]} {
        lappend choices [list [dict get $cells $first] [dict get $cells $last]]
        break
      }
    }
  }
  return $choices
}

proc choice_spot {cells} {
  return [centre [lindex $cells end]]
}

proc choice_span {cells} {
  set master [[[lindex $cells end] getMaster] getName]
  return [expr {[dict exists $::drive_span $master] ? [dict get $::drive_span $master] : 80.0}]
}

proc choice_penalty {cells} {
  if {[llength $cells] > 1} {
    return $::pair_penalty
  }
  set master [[[lindex $cells 0] getMaster] getName]
  return [expr {[dict exists $::repeater_penalty $master] ? [dict get $::repeater_penalty $master] : 0.0}]
}

proc choice_distance {cells point} {
  return [expr {[distance [choice_spot $cells] $point] + [choice_penalty $cells]}]
}

proc nearest_repeater {point} {
  set best ""
  foreach cells [repeater_choices] {
    set d [choice_distance $cells $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $cells $d]
    }
  }
  if {$best eq ""} {
    error "no free spare is left for a repeater"
  }
  return $best
}

# Connects a repeater to the feed and returns its output net. The input pins that now load the
# feed are left in ::repeater_loads.
proc add_repeater {feed point {choice ""}} {
  set cells [lindex [expr {$choice eq "" ? [nearest_repeater $point] : $choice}] 0]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  }
  regsub -all {[][\\]+} [$feed getName] _ clean
  set stem [string trimright [expr {[string match eco_* $clean] ? $clean : "eco_$clean"}] _]
  regsub {_rep[0-9]+$} $stem {} stem
  dict incr ::repeater_count $stem
  set name ${stem}_rep[dict get $::repeater_count $stem]
  set ::repeater_loads {}
  set input $feed
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    foreach pin [dict get $::repeater_inputs $master] {
      connect [$inst findITerm $pin] $input
      if {$input eq $feed} {
        lappend ::repeater_loads [$inst findITerm $pin]
      }
    }
    set output [odb::dbNet_create $::block [expr {$inst eq [lindex $cells end] ? $name : "${name}_n"}]]
    connect [$inst findITerm [dict get $::repeater_outputs $master]] $output
    regsub {^sky130_fd_sc_hd__} $master {} short
    dict set ::used_by [$inst getName] "repeater $short -> [$output getName]"
    set input $output
  }
  incr ::repeaters
  return $input
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Slew at an existing driver with more wire and pins, scaled by its load from before the edits
proc predicted_slew {name extra_wire pins} {
  if {![dict exists $::base_load $name]} {
    return 1e9
  }
  lassign [dict get $::base_load $name] slew load
  if {$load <= 0.0} {
    return 1e9
  }
  return [expr {$slew * ($load + $extra_wire * $::wire_cap + $pins * $::pin_cap) / $load}]
}

proc copy_driver {net toward} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  # a register is never copied: a second flop would be a new register
  if {[on_register $inst] || ![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    return ""
  }
  # the spare of that type on the way from the driver to the new loads, least out of the way
  set spare ""
  foreach candidate [dict get $::free $master] {
    set d [expr {[distance [centre $candidate] [centre $inst]] + [distance [centre $candidate] $toward]}]
    if {$spare eq "" || $d < [lindex $spare 1]} {
      set spare [list $candidate $d]
    }
  }
  set spare [lindex $spare 0]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $spare]
  regsub -all {[][\\]+} [$net getName] _ clean
  set out [odb::dbNet_create $::block [string trimright "eco_$clean" _]_copy]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [$iterm getNet]
    note_base_net [$input getName]
    connect [$spare findITerm [[$iterm getMTerm] getName]] $input
    puts [format "eco: %s/%s of the copy loads %s, %.2f ns by estimate" [$spare getName] [[$iterm getMTerm] getName] \
      [$input getName] [predicted_slew [$input getName] [distance [centre $spare] [centre $inst]] 1]]
  }
  connect [$spare findITerm [[$driver getMTerm] getName]] $out
  regsub {^sky130_fd_sc_hd__} $master {} short
  dict set ::used_by [$spare getName] "repeater $short copy of [$inst getName] -> [$out getName]"
  incr ::repeaters
  puts "eco: [$net getName] is at its limit; [$spare getName] copies [$inst getName] for its new loads"
  return $out
}

# Buffering by cover: while the driver cannot reach all that it drives within its span (the tree
# of its pins plus a share for each pin), the farthest item is taken, and with it the most items
# that one free repeater, nearer to the driver, reaches within its own span; the repeater's
# inputs then stand in for them. Every repeater stands where a free one is, so each stage keeps
# to its span as placed.
proc items_length {source items} {
  set points [concat [list $source] [lmap item $items {lindex $item 1}]]
  set pins 0
  foreach item $items {
    incr pins [lindex $item 2]
  }
  return [expr {[mst_length $points] + $::pin_wire * $pins}]
}

# A repeater in a cluster with fewer than five free cells left counts 25 um further for each cell
# short, so that clusters keep some cells for the logic of a later step.
set crowd_free 5
set unreached_cost 300.0
set crowd_cost 25.0
proc free_by_cluster {} {
  set counts {}
  foreach row $::spare_rows {
    dict set counts [lindex $row 0] 0
  }
  dict for {master insts} $::free {
    foreach inst $insts {
      dict incr counts [dict get $::cluster_of [$inst getName]]
    }
  }
  return $counts
}
proc cover_net {net} {
  set driver [driver_iterm $net]
  set source [driver_point $net]
  set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
  set limit [expr {[dict exists $::drive_span $master] ? [dict get $::drive_span $master] : 80.0}]
  # items: {iterms point pins}
  set items [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list [list $iterm] [centre [$iterm getInst]] 1] : [continue]}}]
  for {set round 0} {$round < 40} {incr round} {
    if {[llength $items] == 0 || [items_length $source $items] <= $limit} {
      break
    }
    set far ""
    foreach item $items {
      set d [distance [lindex $item 1] $source]
      if {$far eq "" || $d > [lindex $far 1]} {
        set far [list $item $d]
      }
    }
    lassign $far far_item far_distance
    set far_point [lindex $far_item 1]
    set best ""
    set closest ""
    set free_now [free_by_cluster]
    foreach cells [repeater_choices] {
      set spot [choice_spot $cells]
      set span [choice_span $cells]
      set group [list $far_item]
      set over [expr {[items_length $spot $group] - $span}]
      if {$over > 0.0} {
        # the repeater that would leave its own stage least beyond its span
        if {$far_distance - [distance $spot $source] > 10.0 && ($closest eq "" || $over < [lindex $closest 1])} {
          set closest [list $cells $over $group]
        }
        continue
      }
      # a cluster with few free cells left is kept for the logic that comes later
      set left [dict get $free_now [dict get $::cluster_of [[lindex $cells 0] getName]]]
      set others [lsort -real -index 0 [lmap item $items {
        expr {$item eq $far_item ? [continue] : [list [distance [lindex $item 1] $spot] $item]}}]]
      foreach entry $others {
        set trial [concat $group [list [lindex $entry 1]]]
        if {[items_length $spot $trial] <= $span} {
          set group $trial
        }
      }
      set progress [expr {$far_distance - [distance $spot $source]}]
      set score [expr {40.0 * [llength $group] + $progress - [choice_penalty $cells] - $::crowd_cost * max(0, $::crowd_free - $left) \
        - [history_cost [dict get $::cluster_of [[lindex $cells 0] getName]]]}]
      if {$progress > 10.0 && ($best eq "" || $score > [lindex $best 1])} {
        set best [list $cells $score $group]
      }
    }
    set excess [expr {[items_length $source $items] - $limit}]
    if {$best eq "" && $closest ne "" && [lindex $closest 1] < $excess} {
      # None reaches the farthest item within its span: the one that falls least short serves,
      # if it falls shorter than the driver does, and its stage counts as left beyond reach.
      lassign $closest cells over group
      lappend ::far_repeaters [list "[$net getName] by [[lindex $cells end] getName]" $over $source $far_point $far_distance short]
      set best [list $cells 0.0 $group]
    }
    if {$best eq ""} {
      lappend ::far_repeaters [list [$net getName] $excess $source $far_point $far_distance none]
      break
    }
    lassign $best cells score group
    set out [add_repeater $net [choice_spot $cells] [list $cells 0.0]]
    foreach item $group {
      foreach iterm [lindex $item 0] {
        connect $iterm $out
      }
    }
    set inputs $::repeater_loads
    set items [concat [lmap item $items {expr {$item in $group ? [continue] : $item}}] \
      [list [list $inputs [centre [lindex $cells 0]] [llength $inputs]]]]
  }
}

# Each net that gained loads: an existing driver keeps or copies its signal as above, and every
# new net is buffered by cover.
proc buffer_net {name} {
  set net [$::block findNet $name]
  set source [driver_point $net]
  if {[$net getSigType] ne "SIGNAL" || $source eq ""} {
    return
  }
  set added [lsearch -all -inline -exact -not [lmap iterm [dict get $::new_loads $name] {
    expr {[$iterm getNet] eq $net ? $iterm : ""}}] ""]
  if {[llength $added] == 0} {
    return
  }
  if {![string match eco_* $name]} {
    # The existing driver takes its new loads itself if its slew, scaled by its load, stays in
    # hand; else a repeater, the nearest toward the loads that keeps it so, else the nearest.
    set kept [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && $iterm ni $added ? [centre [$iterm getInst]] : [continue]}}]
    set before [mst_length [concat [list $source] $kept]]
    set with [mst_length [concat [list $source] $kept [lmap iterm $added {centre [$iterm getInst]}]]]
    if {[predicted_slew $name [expr {$with - $before}] [llength $added]] <= $::slew_target} {
      puts [format "eco: %s takes %d new loads itself, %.2f ns by estimate" $name [llength $added] \
        [predicted_slew $name [expr {$with - $before}] [llength $added]]]
      return
    }
    set toward [mean_point [lmap iterm $added {centre [$iterm getInst]}]]
    set choice ""
    set least ""
    set free_now [free_by_cluster]
    foreach cells [repeater_choices] {
      set spot [choice_spot $cells]
      set extra [expr {[mst_length [concat [list $source] $kept [list $spot]]] - $before}]
      set slew [predicted_slew $name $extra [llength [dict get $::repeater_inputs [[[lindex $cells 0] getMaster] getName]]]]
      if {$least eq "" || $slew < [lindex $least 1]} {
        set least [list $cells $slew]
      }
      if {$slew > $::slew_target} {
        continue
      }
      set cluster [dict get $::cluster_of [[lindex $cells 0] getName]]
      set left [dict get $free_now $cluster]
      set d [expr {[distance $spot $toward] + [distance $spot $source] + [choice_penalty $cells] \
        + $::crowd_cost * max(0, $::crowd_free - $left) + [history_cost $cluster]}]
      # a tap that cannot reach its loads within its own span would need a repeater of its own
      set reach [mst_length [concat [list $spot] [lmap iterm $added {centre [$iterm getInst]}]]]
      if {$reach + $::pin_wire * [llength $added] > [choice_span $cells]} {
        set d [expr {$d + $::unreached_cost}]
      }
      if {$choice eq "" || $d < [lindex $choice 1]} {
        set choice [list $cells $d]
      }
    }
    if {$choice eq ""} {
      # A driver at its limit keeps its load: a spare of its own type beside it, on the same
      # inputs, makes a copy of the signal for the new loads.
      set copy [copy_driver $net $toward]
      if {$copy ne ""} {
        foreach iterm $added {
          connect $iterm $copy
        }
        cover_net $copy
        return
      }
      # else the one that loads the driver least
      set choice $least
      puts [format "eco: warning: no repeater keeps the slew of %s in hand; the one that loads it least serves, %.2f ns by estimate" \
        $name [lindex $least 1]]
    }
    set net [add_repeater $net $source $choice]
    foreach iterm $added {
      connect $iterm $net
    }
  }
  cover_net $net
}

# Repeaters are taken first come, first served, so a net buffered late can find the clusters on
# its way used up by earlier nets that had other ways, and be left with a stage beyond its span.
# Such a round is undone, and each cluster that could have served that stage costs more in the
# next round (as routers negotiate congestion): nets with another way then leave it to the net
# that has none. The round with the least wire beyond reach stands: the first with none, else the
# best of six, run again.
# A step under what one more item in a repeater's reach is worth (40) moves a repeater to another
# cluster that reaches as much, rather than into a chain of repeaters that reach less.
set history_step 30.0
set buffer_rounds 6
set cluster_history {}
proc history_cost {cluster} {
  return [expr {[dict exists $::cluster_history $cluster] ? $::history_step * [dict get $::cluster_history $cluster] : 0.0}]
}
# the place of each cluster's repeater cells, used or not
set cluster_spot {}
foreach row $spare_rows {
  lassign $row cluster name master x y
  if {$master eq "sky130_fd_sc_hd__and2_1"} {
    dict set cluster_spot $cluster [list $x $y]
  }
}
proc blame_clusters {source far_point far_distance} {
  dict for {cluster spot} $::cluster_spot {
    if {[distance $spot $far_point] <= [dict get $::drive_span sky130_fd_sc_hd__and2_1] && \
        $far_distance - [distance $spot $source] > 10.0} {
      dict incr ::cluster_history $cluster
    }
  }
}

set patch_state [list $free $used_by $touched $new_loads]
set best_round ""
set last 0
for {set round 1} {1} {incr round} {
  set repeaters 0
  set repeater_count {}
  set far_repeaters {}
  odb::dbDatabase_beginEco $block
  foreach name [dict keys $new_loads] {
    buffer_net $name
  }
  odb::dbDatabase_endEco $block
  set beyond 0.0
  foreach entry $far_repeaters {
    set beyond [expr {$beyond + [lindex $entry 1]}]
  }
  puts [format "eco: buffering round %d, %d nets left beyond reach by %.0f um in all, %d repeaters" \
    $round [llength $far_repeaters] $beyond $repeaters]
  foreach entry $far_repeaters {
    puts [format "eco:   %s, %.1f um beyond" [lindex $entry 0] [lindex $entry 1]]
  }
  if {$best_round eq "" || $beyond < [lindex $best_round 1] - 1e-6} {
    set best_round [list $round $beyond $cluster_history]
  }
  if {$last || [llength $far_repeaters] == 0 || ($round >= $buffer_rounds && [lindex $best_round 0] == $round)} {
    break
  }
  odb::dbDatabase_undoEco $block
  lassign $patch_state free used_by touched new_loads
  if {$round >= $buffer_rounds} {
    set cluster_history [lindex $best_round 2]
    set last 1
    puts "eco: buffering as in round [lindex $best_round 0], the best"
    continue
  }
  foreach entry $far_repeaters {
    blame_clusters {*}[lrange $entry 2 4]
  }
}

puts "eco: $repeaters repeaters on long nets"
foreach entry $far_repeaters {
  lassign $entry net_name beyond source far_point far_distance kind
  if {$kind eq "short"} {
    puts [format "eco: warning: %s: no free repeater reaches %.0f um out within its span; the nearest is %.1f um beyond it" \
      $net_name $far_distance $beyond]
  } else {
    puts [format "eco: warning: %s: no free repeater nearer to its driver reaches %.0f um out, %.1f um beyond its span" \
      $net_name $far_distance $beyond]
  }
}

# Routing of the touched nets alone
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental
# Antennas are cured with metal bridges alone, since a diode or load cell would be a new cell.
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $report_dir/${key}_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -bridge_antennas -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set antenna_report $report_dir/${key}_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "eco: $markers router markers, $antenna_nets nets over an antenna ratio"
check_placement -verbose

write_db $result.odb
write_def $result.def
write_verilog -remove_cells $filler_cells $result.v

# Spare map with what each used cell does
set channel [open ${result}_spares.csv w]
puts $channel "cluster,instance,master,x_um,y_um,used"
foreach row $spare_rows {
  lassign $row cluster name master x y
  set used [expr {[dict exists $used_by $name] ? [dict get $used_by $name] : ""}]
  puts $channel [join [list $cluster $name $master $x $y $used] ,]
}
close $channel

set list [open ${result}_touched.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts [format "eco: %s routed, %d nets again, %d router markers, %d antenna nets, %d repeaters, %d s" \
  $key [dict size $touched] $markers $antenna_nets $repeaters [expr {[clock seconds] - $stage_start}]]
if {$markers > 0} {
  error "detailed routing left $markers markers, listed in $drc_report"
}
