# Revision B: a functional patch on the spare cells of a routed database
#   DRS_ECO_DB       database to patch
#   DRS_ECO_PATCH    patch from scripts/eco_patch.py
#   DRS_ECO_SPARES   spare map of that database
#   DRS_ECO_RESULT   stem of the database, DEF, netlist and spare map to write
source flow/settings.tcl

read_db $::env(DRS_ECO_DB)
read_sdc $sdc_file
set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set result $::env(DRS_ECO_RESULT)
set key [file tail $result]

# A spare repeater drives at most this much wire, which keeps its slew at ss near 0.6 ns. A weak
# driver, and an existing net that gains loads further away than the shorter span, take a repeater
# beside the driver, so that the base path sees one more pin only.
set repeater_span 200.0
set weak_span 60.0
set weak_drivers {sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_1}
# An existing net that gains this many loads takes them behind a repeater of its own.
set fanout_buffered 99
set repeater_masters {sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__or2_1}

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

# Where each new net is wanted: the cells whose loads move onto it
set wanted_at {}
foreach move $moves {
  lassign $move instance pin from to
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "patch: instance $instance is not in the database"
  }
  dict lappend wanted_at $to [centre $inst]
}

# Spare flops first, as their outputs feed the gates. A flop is placed by what its Q drives: the
# loads that move onto it and the existing nets read by the gates within two levels after it. Its D
# cone then has the whole cycle to reach it, however far away the cone's inputs are.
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

set placed_at {}
set flop_d {}
foreach flop $flops {
  lassign $flop register d q
  set points [expr {[dict exists $wanted_at $q] ? [dict get $wanted_at $q] : {}}]
  set front [list $q]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach gate $gates {
      lassign $gate master out_pin out_name inputs
      set reads 0
      foreach {pin name} $inputs {
        if {$name in $front} {
          set reads 1
        }
      }
      if {$out_name eq $d || !$reads} {
        continue
      }
      foreach {pin name} $inputs {
        if {[existing_driver $name] ne ""} {
          lappend points [existing_driver $name]
        }
      }
      if {[dict exists $wanted_at $out_name]} {
        lappend points {*}[dict get $wanted_at $out_name]
      }
      lappend next $out_name
    }
    set front $next
  }
  if {[llength $points] == 0} {
    foreach gate $gates {
      lassign $gate master out_pin out_name inputs
      if {$out_name eq $d} {
        foreach {pin name} $inputs {
          if {[existing_driver $name] ne ""} {
            lappend points [existing_driver $name]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "patch: register $register has no place to go by"
  }
  set inst [take_spare $spare_flop [mean_point $points]]
  connect [$inst findITerm Q] [net_named $q]
  dict set placed_at $q [centre $inst]
  dict set used_by [$inst getName] "register $register"
  dict set flop_d [$inst getName] $d
  puts "eco: $register on [$inst getName] at [centre $inst]"
}

# Gates: each first on the free spare nearest to the pins that it joins, in the patch's order,
# which puts a gate after those that drive it. A few passes then move each gate to the spare
# nearest to its inputs' drivers and its loads, so that a cone spread over clusters draws together.
# A spare flop's D does not pull its cone, which stays by its inputs.
set consumers {}
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
  foreach {pin name} $inputs {
    dict lappend consumers $name $out_name
  }
}
dict for {name d} $flop_d {
  dict lappend consumers $d "flop:$name"
}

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
foreach gate $gates {
  lassign $gate master out_pin out_name inputs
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
# A spare AND2 or OR2 with both inputs joined serves as a repeater. An existing net that gains
# several loads takes them behind a repeater at their centre, so that its driver sees one more
# pin. A net whose pins span more than the limit gets a chain of repeaters spaced along the way
# to its far loads, the first beside a weak driver.
proc take_repeater {point} {
  set best ""
  foreach master $::repeater_masters {
    if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
      continue
    }
    foreach inst [dict get $::free $master] {
      set d [distance [centre $inst] $point]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $master $d]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare is left for a repeater"
  }
  return [take_spare [lindex $best 0] $point]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc add_repeater {feed point name} {
  set inst [take_repeater $point]
  set out [odb::dbNet_create $::block $name]
  connect [$inst findITerm A] $feed
  connect [$inst findITerm B] $feed
  connect [$inst findITerm X] $out
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} short
  dict set ::used_by [$inst getName] "repeater $short -> $name"
  incr ::repeaters
  return $out
}

proc along {from to fraction} {
  return [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
    [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
}

# Loads in groups that one repeater can reach, the farthest first
proc load_groups {iterms source} {
  set left [lsort -command [list by_distance $source] -decreasing $iterms]
  set groups {}
  while {[llength $left] > 0} {
    set seed [centre [[lindex $left 0] getInst]]
    set group {}
    set rest {}
    foreach iterm $left {
      if {[distance [centre [$iterm getInst]] $seed] <= $::repeater_span / 2} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

proc by_distance {source a b} {
  set d [expr {[distance [centre [$a getInst]] $source] - [distance [centre [$b getInst]] $source]}]
  return [expr {$d < 0 ? -1 : ($d > 0 ? 1 : 0)}]
}

set repeaters 0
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
  set added_points [lmap iterm $added {centre [$iterm getInst]}]
  set target [mean_point $added_points]
  set existing [expr {![string match eco_* $name]}]
  if {$existing && [llength $added] >= $fanout_buffered} {
    regsub -all {[][\\]+} $name _ clean
    set out [add_repeater $net $target eco_[string trimright $clean _]]
    foreach iterm $added {
      connect $iterm $out
    }
    lappend queue [$out getName]
    continue
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set beside [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] in $weak_drivers}]
  set limit [expr {$beside ? $weak_span : $repeater_span}]
  if {[span [concat [list $source] $added_points]] <= $limit} {
    continue
  }
  set far {}
  foreach iterm $added {
    if {$beside || [distance [centre [$iterm getInst]] $source] > $repeater_span / 2} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  regsub -all {[][\\]+} $name _ clean
  set stem [string trimright [expr {[string match eco_* $clean] ? $clean : "eco_$clean"}] _]
  set chain 0
  foreach group [load_groups $far $source] {
    set target [mean_point [lmap iterm $group {centre [$iterm getInst]}]]
    set segments [expr {max(1, int(ceil([distance $source $target] / $repeater_span)))}]
    set feed $net
    incr chain
    set suffix [expr {$chain > 1 ? "_$chain" : ""}]
    for {set stage [expr {!$beside}]} {$stage < $segments} {incr stage} {
      set feed [add_repeater $feed [along $source $target [expr {double($stage) / $segments}]] \
        ${stem}_rep[expr {$stage + $beside}]$suffix]
    }
    foreach iterm $group {
      connect $iterm $feed
    }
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
