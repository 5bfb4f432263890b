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

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set result $::env(DRS_ECO_RESULT)
set key [file tail $result]

# Wire that each spare type drives at most, so that its slew at ss stays under about 0.6 ns on the
# router's extraction. Longer nets take repeaters. An existing driver gains one pin only: new loads
# go behind a repeater in the nearest cluster, unless they are one or two pins in reach of it.
set drive_span {
  sky130_fd_sc_hd__and2_1 200 sky130_fd_sc_hd__or2_1 200 sky130_fd_sc_hd__sdfxtp_1 200
  sky130_fd_sc_hd__mux2_1 200 sky130_fd_sc_hd__nand2_1 120 sky130_fd_sc_hd__inv_1 120 sky130_fd_sc_hd__nor2_1 90
}
set near_span 160.0
set repeater_masters {sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__or2_1}
set repeater_inputs {sky130_fd_sc_hd__and2_1 {A B} sky130_fd_sc_hd__or2_1 {A B}}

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

# Where each new net is wanted: the cells whose loads move onto it
set wanted_at {}
set moved_to {}
foreach move $moves {
  lassign $move instance pin from to
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "patch: instance $instance is not in the database"
  }
  dict lappend wanted_at $to [centre $inst]
  dict lappend moved_to $to $inst
}

# Whether a new register's Q reaches existing logic other than register inputs in the same cycle
proc feeds_logic {name seen} {
  if {[dict exists $::moved_to $name]} {
    foreach inst [dict get $::moved_to $name] {
      if {![on_register $inst]} {
        return 1
      }
    }
  }
  if {[dict exists $::consumers $name]} {
    foreach consumer [dict get $::consumers $name] {
      if {$consumer ni $seen && [feeds_logic $consumer [concat $seen [list $consumer]]]} {
        return 1
      }
    }
  }
  return 0
}

# Spare flops first, as their outputs feed the gates. A flop whose Q feeds existing logic sits by
# those loads, and its D cone has the whole cycle to reach it. Any other flop goes to the free
# spare flop where the later of its D and its Q loads is reached earliest. That estimate counts
# the existing inputs' arrivals, a stage a gate, and a repeater stage a hop of wire.
set stage_delay 0.6
set hop_span 150.0
set hop_delay 0.8
set placed_at {}
set flop_d {}
set held {}
set d_of_q {}
foreach flop $flops {
  dict set d_of_q [lindex $flop 2] [lindex $flop 1]
}

proc wire_delay {a b} {
  return [expr {[distance $a $b] / $::hop_span * $::hop_delay}]
}

# Places that a Q reaches, with the gate levels on the way: moved loads and other new flops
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
    if {[dict exists $::wanted_at $name]} {
      foreach point [dict get $::wanted_at $name] {
        lappend targets [list $point $level]
      }
    }
    foreach {other d} $::d_of_q {
      if {$d eq $name && $other ne $q} {
        lappend targets [list $other $level]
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

proc clock_arrival {inst} {
  set time [get_property [get_pins [$inst getName]/CLK] arrival_max]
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

foreach flop [concat $ordered $later] {
  lassign $flop register d q
  set points {}
  set pack 0
  set choice ""
  if {[feeds_logic $q [list $q]]} {
    set front [list $q]
    set seen {}
    while {[llength $front] > 0} {
      set name [lindex $front 0]
      set front [lrange $front 1 end]
      if {$name in $seen} {
        continue
      }
      lappend seen $name
      if {[dict exists $wanted_at $name]} {
        lappend points {*}[dict get $wanted_at $name]
      }
      if {[dict exists $consumers $name]} {
        lappend front {*}[dict get $consumers $name]
      }
    }
    set reason "by its loads"
  } else {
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
    foreach inst [dict get $free $spare_flop] {
      set spot [centre $inst]
      set launch [expr {[clock_arrival $inst] + $stage_delay}]
      set cost 0.0
      # An input port one gate from D needs a hop of wire to the flop, or it misses hold at ff.
      foreach source $sources {
        lassign $source point time level name
        set cost [expr {max($cost, $time + $level * $stage_delay + [wire_delay $point $spot])}]
        if {$level <= 1 && [get_ports -quiet $name] ne "" && [distance $point $spot] < $hop_span} {
          set cost 1e9
        }
      }
      foreach name [dict keys $levels] {
        if {[dict exists $placed_at $name] && [dict exists $d_of_q $name]} {
          set cost [expr {max($cost, $launch + [dict get $levels $name] * $stage_delay + [wire_delay [dict get $placed_at $name] $spot])}]
        }
      }
      foreach target $targets {
        lassign $target where level
        if {[llength $where] == 1 && [dict exists $placed_at $where]} {
          set where [dict get $placed_at $where]
        } elseif {[llength $where] != 2} {
          continue
        }
        set cost [expr {max($cost, $launch + $level * $stage_delay + [wire_delay $spot $where])}]
      }
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $inst $cost]
      }
    }
    if {$best ne ""} {
      set choice [lindex $best 0]
      set reason [format "by timing, its later side reached by %.2f ns" [lindex $best 1]]
      set pack 1
    }
  }
  if {$choice eq "" && [llength $points] == 0} {
    foreach {pin name} [expr {[dict exists $gate_of $d] ? [lindex [dict get $gate_of $d] 3] : {}}] {
      if {[existing_driver $name] ne ""} {
        lappend points [existing_driver $name]
      }
    }
    set reason "by its inputs"
  }
  if {$choice eq "" && [llength $points] == 0} {
    error "patch: register $register has no place to go by"
  }
  if {$choice ne ""} {
    set inst $choice
    dict set free $spare_flop [lsearch -all -inline -not -exact [dict get $free $spare_flop] $inst]
  } else {
    set inst [take_spare $spare_flop [mean_point $points]]
  }
  connect [$inst findITerm Q] [net_named $q]
  dict set placed_at $q [centre $inst]
  if {$pack} {
    foreach name [cone_gates $d] {
      if {![dict exists $held $name]} {
        dict set held $name [centre $inst]
      }
    }
  }
  dict set used_by [$inst getName] "register $register"
  dict set flop_d [$inst getName] $d
  puts "eco: $register on [$inst getName] at [centre $inst], $reason"
}

# Gates: the cone of a flop placed by its D goes to the free spares nearest to that flop, the
# gate that drives D first. Every other gate first goes to the free spare nearest to the pins that
# it joins, in the patch's order, which puts a gate after those that drive it. A few passes then
# move each of those to the spare nearest to its inputs' drivers and its loads, so that a cone
# spread over clusters draws together. A spare flop's D does not pull its cone, which stays by its
# inputs.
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
  if {$with_loads && [dict exists $::consumers $out_name]} {
    foreach consumer [dict get $::consumers $out_name] {
      if {[dict exists $::placed_at $consumer]} {
        lappend points [dict get $::placed_at $consumer]
      }
    }
  }
  return $points
}

set assigned {}
dict for {name point} $held {
  set master [lindex [dict get $gate_of $name] 0]
  set inst [take_spare $master $point]
  dict set assigned $name $inst
  dict set placed_at $name [centre $inst]
}
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  if {[dict exists $held $out_name]} {
    continue
  }
  set points [gate_points $gate 0]
  if {[llength $points] == 0} {
    error "patch: gate for $out_name has no place to go by"
  }
  set inst [take_spare $master [mean_point $points]]
  dict set assigned $out_name $inst
  dict set placed_at $out_name [centre $inst]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach gate $gates {
    lassign $gate master out_pin out_name inputs
    if {[dict exists $held $out_name]} {
      continue
    }
    set old [dict get $assigned $out_name]
    dict lappend free $master $old
    set inst [take_spare $master [mean_point [gate_points $gate 1]]]
    if {$inst ne $old} {
      incr moved
    }
    dict set assigned $out_name $inst
    dict set placed_at $out_name [centre $inst]
  }
  puts "eco: placement pass [expr {$pass + 1}], $moved gates moved"
  if {$moved == 0} {
    break
  }
}

foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  set inst [dict get $assigned $out_name]
  set point [centre $inst]
  foreach {pin name} $inputs {
    connect [$inst findITerm $pin] [net_named $name $point]
  }
  connect [$inst findITerm $out_pin] [net_named $out_name]
  regsub {^sky130_fd_sc_hd__} $master {} short
  dict set used_by [$inst getName] "gate $short -> $out_name"
}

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
# A spare AND2 or OR2 with both inputs joined serves as a repeater.
proc nearest_repeater {point} {
  set best ""
  foreach master $::repeater_masters {
    if {![dict exists $::free $master]} {
      continue
    }
    foreach inst [dict get $::free $master] {
      set d [distance [centre $inst] $point]
      if {$best eq "" || $d < [lindex $best 2]} {
        set best [list $master $inst $d]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare is left for a repeater"
  }
  return $best
}

# The free repeater in reach of a far load that comes nearest to the driver
proc repeater_toward {far_point source limit} {
  set best ""
  set reach [distance $far_point $source]
  foreach master $::repeater_masters {
    if {![dict exists $::free $master]} {
      continue
    }
    foreach inst [dict get $::free $master] {
      set spot [centre $inst]
      set left [distance $spot $source]
      if {[distance $spot $far_point] <= $limit && $left < $reach - 10.0 && ($best eq "" || $left < [lindex $best 2])} {
        set best [list $master $inst $left]
      }
    }
  }
  return $best
}

# Failing that, the free repeater nearest a span's way along from the far load, if it is a fair
# step nearer to the driver
proc repeater_along {far_point source limit} {
  set reach [distance $far_point $source]
  set choice [nearest_repeater [along $far_point $source [expr {min(1.0, $limit / max($reach, 1.0))}]]]
  set spot [centre [lindex $choice 1]]
  if {[distance $spot $source] > $reach - $limit / 3 || [distance $spot $far_point] > 1.5 * $limit} {
    return ""
  }
  return $choice
}

proc add_repeater {feed point {choice ""}} {
  lassign [expr {$choice eq "" ? [nearest_repeater $point] : $choice}] master inst
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  regsub -all {[][\\]+} [$feed getName] _ clean
  set stem [string trimright [expr {[string match eco_* $clean] ? $clean : "eco_$clean"}] _]
  regsub {_rep[0-9]+$} $stem {} stem
  dict incr ::repeater_count $stem
  set out [odb::dbNet_create $::block ${stem}_rep[dict get $::repeater_count $stem]]
  foreach pin [dict get $::repeater_inputs $master] {
    connect [$inst findITerm $pin] $feed
  }
  connect [$inst findITerm X] $out
  regsub {^sky130_fd_sc_hd__} $master {} short
  dict set ::used_by [$inst getName] "repeater $short -> [$out getName]"
  incr ::repeaters
  return $out
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc along {from to fraction} {
  return [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
    [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Existing nets first hand their new loads to one repeater beside the driver. Each new net is
# then split, its farthest loads first: a group of loads in reach of each other takes a
# repeater at its centre, and a lone far load one at the span from it, until the driver's own
# wire fits its span.
set repeaters 0
set repeater_count {}
set queue [dict keys $new_loads]
set visited {}
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  set source [driver_point $net]
  if {[$net getSigType] ne "SIGNAL" || $source eq "" || [dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  set added [lsearch -all -inline -exact -not [lmap iterm [dict get $new_loads $name] {
    expr {[$iterm getNet] eq $net ? $iterm : ""}}] ""]
  if {[llength $added] == 0} {
    continue
  }
  if {![string match eco_* $name]} {
    set reach 0.0
    foreach iterm $added {
      set reach [expr {max($reach, [distance [centre [$iterm getInst]] $source])}]
    }
    if {[llength $added] <= 2 && $reach <= $near_span} {
      continue
    }
    set out [add_repeater $net $source]
    foreach iterm $added {
      connect $iterm $out
    }
    lappend queue [$out getName]
    continue
  }
  set driver [driver_iterm $net]
  set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
  set limit [expr {[dict exists $drive_span $master] ? [dict get $drive_span $master] : 80.0}]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  for {set round 0} {$round < 24} {incr round} {
    set points [concat [list $source] [lmap iterm $loads {centre [$iterm getInst]}]]
    if {[span $points] <= $limit} {
      break
    }
    set far ""
    foreach iterm $loads {
      set d [distance [centre [$iterm getInst]] $source]
      if {$far eq "" || $d > [lindex $far 1]} {
        set far [list $iterm $d]
      }
    }
    set far_point [centre [[lindex $far 0] getInst]]
    set group {}
    foreach iterm $loads {
      if {[distance [centre [$iterm getInst]] $far_point] <= 0.75 * $limit} {
        lappend group $iterm
      }
    }
    if {[llength [lsort -unique [lmap iterm $group {$iterm getInst}]]] > 1} {
      set target [mean_point [lmap iterm $group {centre [$iterm getInst]}]]
      set choice [nearest_repeater $target]
      # A repeater far from the group, or no nearer to the driver than its loads, would only add
      # wire, so the group is then served from the spare nearest the driver in reach of it.
      set spot [centre [lindex $choice 1]]
      if {[distance $spot $target] > 0.6 * $limit || [distance $spot $source] >= [lindex $far 1] - 10.0} {
        set choice [repeater_toward $far_point $source $limit]
      }
    } else {
      set target $far_point
      set choice [repeater_toward $far_point $source $limit]
    }
    if {$choice eq ""} {
      set choice [repeater_along $far_point $source $limit]
    }
    if {$choice eq ""} {
      break
    }
    set out [add_repeater $net $target $choice]
    set repeater [[lindex [$out getITerms] 0] getInst]
    foreach iterm $group {
      connect $iterm $out
    }
    set loads [concat [lmap iterm $loads {expr {$iterm in $group ? [continue] : $iterm}}] \
      [lmap pin [dict get $repeater_inputs [[$repeater getMaster] getName]] {$repeater findITerm $pin}]]
    lappend queue [$out getName]
  }
}
puts "eco: $repeaters repeaters on long nets"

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
