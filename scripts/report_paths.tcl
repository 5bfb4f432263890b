# Worst path of each class at one corner in one mode, timed as the sign-off times it
set corner $::env(DRS_CORNER)
set mode $::env(DRS_MODE)
set out_dir $::env(DRS_OUT)
set signoff_dir $::env(DRS_SIGNOFF)
set top_module drs_top
set mode_sdc [dict create func $::env(DRS_FUNC_SDC) shift $::env(DRS_SHIFT_SDC)]
set corner_role [dict create ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast]
if {![dict exists $corner_role $corner] || ![dict exists $mode_sdc $mode]} {
  error "paths: no session for corner $corner in mode $mode"
}

# A placed stage (DRS_PLACED, such as 6_detail_place) is timed on the flow's own wire estimates
# with ideal clocks, from the flow tree that the session runs in, and has no sign-off figures to
# compare with. The routed block is timed on the sign-off's parasitics.
set placed [expr {[info exists ::env(DRS_PLACED)] && $::env(DRS_PLACED) ne ""}]
# The stricter reading of an output budget (DRS_READING strict) captures at the reference pin's
# early arrival for setup and credits the tree it shares with the launching register, as the
# router's timer does; the sign-off's reading (the default) takes the late arrival and no credit.
# DRS_CLASSES, a glob, limits a session to the classes whose names match it.
set strict [expr {[info exists ::env(DRS_READING)] && $::env(DRS_READING) eq "strict"}]
if {[info exists ::env(DRS_READING)] && $::env(DRS_READING) ni {strict signoff}} {
  error "paths: DRS_READING $::env(DRS_READING) is neither strict nor signoff"
}
set class_glob [expr {[info exists ::env(DRS_CLASSES)] && $::env(DRS_CLASSES) ne "" ? $::env(DRS_CLASSES) : "*"}]
# From the clock tree stage (7_cts) on, a stage's clocks are propagated through its tree.
set ideal [expr {$placed && [scan $::env(DRS_PLACED) %d] < 7}]
set spef $signoff_dir/parasitics/$corner.spef
set figures_file $signoff_dir/report.json
set spare_map $out_dir/views/${top_module}_spares.csv
set inputs [expr {$placed ? [list $out_dir/$::env(DRS_PLACED).odb flow/settings.tcl] : [list $out_dir/final.odb $spef $figures_file]}]
foreach file $inputs {
  if {![file exists $file]} {
    error "paths: $file is missing; run the [expr {$placed ? {stage} : {sign-off}}] first"
  }
}

# A test adds a class that must fail (DRS_EXTRA_CLASS, as an entry of the class table).
set extra [expr {[info exists ::env(DRS_EXTRA_CLASS)] && $::env(DRS_EXTRA_CLASS) ne ""}]
set report_dir $out_dir/reports
file mkdir $report_dir
set report $report_dir/paths_[expr {$placed ? "$::env(DRS_PLACED)_" : ""}]${mode}_$corner[expr {$strict ? {_strict} : {}}][expr {$extra ? {_bad_input} : {}}].txt

# libraries as the sign-off reads them
# The SRAMs come from the kit's own typical views, read at every corner.
# A placed stage reads the flow's settings for this one corner (DRS_CORNER), its libraries and wire RC.
if {$placed} {
  source flow/settings.tcl
  read_db $out_dir/$::env(DRS_PLACED).odb
  set_corner_rc
}
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
if {!$placed} {
  read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach master $::env(DRS_SRAMS) {
    read_liberty $kit_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  }
  read_db $out_dir/final.odb
}
if {[info exists ::env(DRS_TIMER_HOOK)] && $::env(DRS_TIMER_HOOK) ne ""} {
  source $::env(DRS_TIMER_HOOK)
}

# constraints as the sign-off reads them
# Its timer reads the SPEF before and again after the SDC, since loads set later are timed
# wrongly until it is read again, and sees these variables.
if {!$placed} {
  read_spef $spef
}
if {!$ideal} {
  set ::clock_tree_built 1
}
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $corner_role $corner] SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}

# output delays that count from a reference pin
set referenced_outputs {}
rename set_output_delay sdc_set_output_delay
proc set_output_delay {args} {
  if {"-reference_pin" in $args} {
    lappend ::referenced_outputs $args
  }
  sdc_set_output_delay {*}$args
}
source [dict get $mode_sdc $mode]
rename set_output_delay {}
rename sdc_set_output_delay set_output_delay

if {!$ideal} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$placed} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# Each output delay with a reference pin is set again against the clock's edge, less the pin's
# clock arrival on the path's own side (late for setup, early for hold). The sign-off's timer
# reads it so, with no reconvergence credit. The router's timer takes the other side and credits
# the shared tree, which made output ports up to 0.38 ns tighter than the sign-off at ss.
set reference_latency [dict create]
foreach call [expr {$strict ? {} : $referenced_outputs}] {
  set ports [lindex $call end]
  set delay [lindex $call end-1]
  set options [lrange $call 0 end-2]
  set at [lsearch -exact $options -reference_pin]
  set pin [lindex $options $at+1]
  set options [lreplace $options $at [expr {$at + 1}]]
  if {"-add_delay" in $options} {
    error "paths: an output delay against [get_full_name $pin] has -add_delay, which is not handled"
  }
  set sides {}
  foreach side {max min} {
    if {"-$side" in $options} {
      lappend sides $side
    }
  }
  set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
  set clock [lindex [get_clocks [lindex $options [expr {[lsearch -exact $options -clock] + 1}]]] 0]
  set edge [expr {"-clock_fall" in $options ? "fall" : "rise"}]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set latency [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]
    set_output_delay {*}$options -$side [expr {$delay - $latency}] $ports
    foreach port $ports {
      dict set reference_latency [get_full_name $port] $side $latency
    }
  }
}

set channel [open $report w]
proc say {line} {
  puts $::channel $line
  puts $line
}
set failed 0

# worst slack against the sign-off's figures
set tolerance 0.003
if {$strict} {
  say "stricter reading of the output budgets: capture at the reference pin's early arrival, with the shared tree credited"
}
if {$placed} {
  say "placed stage $::env(DRS_PLACED): [expr {$ideal ? {ideal} : {propagated}}] clocks and estimated wires, no sign-off figures to compare"
} else {
  set json [read [set figures [open $figures_file]]]
  close $figures
}
foreach {side figure} [expr {$placed || $strict ? {} : {max setup min hold}}] {
  if {![regexp "\"${figure}_slack_${mode}_${corner}_ns\":\\s*(\[-0-9.eE+\]+)" $json -> signoff_slack]} {
    error "paths: $figures_file gives no $figure slack for $mode at $corner"
  }
  set slack [sta::worst_slack -$side]
  set status [expr {abs($slack - $signoff_slack) <= $tolerance ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    set failed 1
  }
  say [format "%s %-5s %-13s %-5s worst %+.4f ns, sign-off %+.4f ns, off by %+.4f ns" \
    $status $mode $corner $figure $slack $signoff_slack [expr {$slack - $signoff_slack}]]
}

# Classes
# name, modes, checks, from, to, through. An end is a list of {kind pattern}, kind being
# cells, data (the D, DE and clock-gate enable pins of those cells), pins, ports or clocks,
# or one of the words flops (every such data pin), registers (every register clock pin)
# and launches (registers and inputs). SRAM pins are in none of the three words.
set sram [dict create \
  CDF0 u_delay.g_table\[0\].u_cdf.u_macro CDF1 u_delay.g_table\[1\].u_cdf.u_macro \
  FS0 u_jitter.g_state\[0\].u_fs.u_macro FS1 u_jitter.g_state\[1\].u_fs.u_macro \
  L6 u_heap.u_l6.u_macro L7 u_heap.u_l7.u_macro L8 u_heap.u_l8.u_macro L9 u_heap.u_l9.u_macro]

# D4 (DRS_CONFIG p4) has no CDF1, and its reorder bit is in the RTL, so it has classes of its
# own for that bit and none of the base's respin touch points. F85 (f85) has every macro and the
# reorder bit in the RTL.
set config [expr {[info exists ::env(DRS_CONFIG)] ? $::env(DRS_CONFIG) : "base"}]
if {$config ni {base p4 f85}} {
  error "paths: DRS_CONFIG $config is none of base, p4 and f85"
}
if {$config eq "p4"} {
  set sram [dict remove $sram CDF1]
}

set classes {}
proc class {name modes checks from to {through {}}} {
  lappend ::classes [list $name $modes $checks $from $to $through]
}

# heap, SRAM levels
foreach level {6 7 8 9} {
  set macro [dict get $sram L$level]
  class "L$level read to level [expr {$level - 1}] stage" {func shift} {max min} [list cells $macro] flops
}
foreach level {6 7 8 9} {
  set macro [dict get $sram L$level]
  class "L$level address" {func shift} {max min} {} [list pins $macro/addr*]
  class "L$level write data" {func shift} {max min} {} [list pins $macro/din0*]
  class "L$level write enable, selects" {func shift} {max min} {} [list pins $macro/web0 pins $macro/csb*]
}

# heap, flop levels
# A level's cycle loads its own nodes and the stage registers of the level below.
class "level 0 compare, select" {func shift} {max min} launches {data u_heap.root_*_q* data u_heap.g_stage\[1\].u_stage.*}
foreach level {1 2 3 4} {
  class "level $level compare, select" {func shift} {max min} launches [list \
    data u_heap.g_flop_level\[$level\].u_nodes.* data u_heap.g_stage\[[expr {$level + 1}]\].u_stage.*]
}
class "level 5 compare, select" {func shift} {max min} launches \
  {data u_heap.u_level5_nodes.* data u_heap.u_level5_counts.* data u_heap.g_stage\[6\].u_stage.*}

# root and release
class "root due to rel_valid" {func shift} {max min} {cells u_heap.u_schedule.sched_q* cells u_heap.root_entry_q*} \
  {data u_heap.rel_valid_q*}
class "release handshake" {func shift} {max min} {cells u_heap.rel_valid_q* ports rel_ready} {}

# delay lookup and flow state
foreach table [lsearch -all -inline [dict keys $sram] CDF*] {
  class "$table read to interpolation" {func shift} {max min} [list cells [dict get $sram $table]] \
    {data u_delay.entry_low* data u_delay.entry_high*}
}
foreach state {FS0 FS1} {
  set macro [dict get $sram $state]
  class "$state read" {func shift} {max min} [list cells $macro] {data u_jitter.normalized_previous* data u_jitter.last_stored*}
  class "$state write" {func shift} {max min} {} [list pins $macro/din0* pins $macro/addr0* pins $macro/web0 pins $macro/csb0]
}
class "forward compare" {func shift} {max min} {} {data u_jitter.forward$*}
class "forward select" {func shift} {max min} {cells u_jitter.forward$*} flops
class "clamp select" {func shift} {max min} {cells u_jitter.order_clamp$*} {}
if {$config in {p4 f85}} {
  class "profile reorder bits to sample" {func shift} {max min} {cells u_regs.g_profile*word\[20\]$*} {data u_jitter.reorder$*}
  class "reorder bit to clamp select" {func shift} {max min} {cells u_jitter.reorder$*} {}
}

# ingress and ports
class "ingress" {func shift} {max min} registers {data u_ingress.*}
foreach group {desc tag head rel ring scan} {
  class "${group}_* in" {func shift} {max min} [list ports ${group}_*] {}
  class "${group}_* out" {func shift} {max min} {} [list ports ${group}_*]
}
class "scan chains" {func shift} {max min} registers {pins */SCD}

# crossings and resets, under the 12 ns bound, and the synchronized resets
class "clk_core to clk_ring" {func shift} max {clocks clk_core} {clocks clk_ring}
class "clk_ring to clk_core" {func shift} max {clocks clk_ring} {clocks clk_core}
# The tester holds both resets high while it shifts.
class "reset inputs" func max {ports rst_*} {}
class "reset release" {func shift} {max min} {cells *reset*.stage2$*} {}

if {$extra} {
  lappend classes $::env(DRS_EXTRA_CLASS)
}

# objects of an end
proc macro_pin {pin} {
  return [expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}]
}

proc data_pins {cells} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {D DE GATE} && [get_property $pin direction] eq "input"} {
        lappend found $pin
      }
    }
  }
  return $found
}

set registers {}
foreach pin [all_registers -clock_pins] {
  if {![macro_pin $pin]} {
    lappend registers $pin
  }
}
set flops [data_pins [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ *dlclkp*" *]]]
set launches [concat $registers [all_inputs]]

proc objects {end} {
  if {$end in {flops registers launches}} {
    return [set ::$end]
  }
  set found {}
  foreach {kind pattern} $end {
    if {$kind eq "data"} {
      set matched [data_pins [get_cells -quiet $pattern]]
    } else {
      set matched [get_$kind -quiet $pattern]
    }
    if {[llength $matched] == 0} {
      error "$kind $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return $found
}

# Launch edge time and clock latency. The path's tag names the launching clock and edge,
# as in "0 default ^max clk_core v crpr_pin null"; an input counts from its reference register.
proc launch_latency {path_end side} {
  if {![regexp {\S+\s+\S+\s+\S+\s+(\S+)\s+([\^v])} [[$path_end path] tag] -> clock mark]} {
    error "no launching clock in the path tag [[$path_end path] tag]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  # Ideal clocks, on a placed stage, arrive at their edge.
  if {$::ideal} {
    return [list $edge_time 0.0]
  }
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    set clock_pin [dict get $::references $clock]
  } elseif {[macro_pin $start]} {
    regexp {dout(\d)} [get_property $start lib_pin_name] -> port
    set clock_pin [get_pins -of_objects [$start instance] -filter "lib_pin_name == clk$port"]
  } else {
    set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock"]
  }
  return [list $edge_time [expr {[get_property $clock_pin arrival_${side}_$edge] - $edge_time}]]
}

# Where the time of a path goes, in ns: cells, wires, SRAM arcs (a read's clock-to-output,
# and the setup or hold time at an SRAM pin), clock skew (capture minus launch latency) and
# the port's outside delay. A bound set with -ignore_clock_latency has no skew.
proc breakdown {path_end side} {
  set points [get_property $path_end points]
  set start [get_property $path_end startpoint]
  set bound [$path_end is_path_delay]
  lassign {0.0 0.0} edge_time launch
  if {!$bound} {
    lassign [launch_latency $path_end $side] edge_time launch
  }
  set cells 0.0
  set wires 0.0
  set sram 0.0
  set outside 0.0
  set first [expr {[get_property [lindex $points 0] arrival] - $edge_time - $launch}]
  if {[$start is_top_level_port]} {
    set outside $first
  } elseif {[macro_pin $start]} {
    set sram $first
  } else {
    set cells $first
  }
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  set read $sram
  set end [get_property $path_end endpoint]
  set reference 0.0
  if {[dict exists $::reference_latency [get_full_name $end] $side]} {
    set reference [dict get $::reference_latency [get_full_name $end] $side]
  }
  if {[$end is_top_level_port]} {
    set outside [expr {$outside + [$path_end margin] * 1e9 + ($side eq "max" ? $reference : -$reference)}]
  } elseif {[macro_pin $end]} {
    set sram [expr {$sram + [$path_end margin] * 1e9}]
  }
  set skew ""
  if {!$bound} {
    set skew [format %+.3f [expr {[$path_end target_clk_delay] * 1e9 + $reference - $launch}]]
  }
  return [dict create slack [expr {[$path_end slack] * 1e9}] cells $cells wires $wires sram $sram read $read skew $skew \
    outside $outside start [get_full_name $start] end [get_full_name $end]]
}

set references [dict create]
foreach clock {clk_core clk_ring} {
  dict set references $clock [lindex [at_mean_arrival $clock] end]
}

proc worst_path {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  return [lindex $ends 0]
}

# class table
set sides {}
if {[dict get $corner_role $corner] eq "slow"} {
  lappend sides max
}
if {[dict get $corner_role $corner] eq "fast" || $mode eq "func"} {
  lappend sides min
}
say ""
say [format "%-4s %-30s %-5s %8s %7s %7s %7s %7s %7s  %s" "" class check slack cells wires skew sram port "start -> end"]
set rows {}
foreach entry $classes {
  if {![string match $class_glob [lindex $entry 0]]} {
    continue
  }
  lassign $entry name modes checks from to through
  if {$mode ni $modes} {
    continue
  }
  foreach side $sides {
    if {$side ni $checks} {
      continue
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {[catch {
      set options {}
      foreach {option end} [list -from $from -through $through -to $to] {
        if {$end ne ""} {
          lappend options $option [objects $end]
        }
      }
      set path_end [worst_path $side {*}$options]
      if {$path_end eq ""} {
        error "no timed path"
      }
      set row [breakdown $path_end $side]
    } message]} {
      say [format "FAIL %-30s %-5s %s" $name $check $message]
      set failed 1
      continue
    }
    lappend rows [list $name $side $row]
    say [format "PASS %-30s %-5s %+8.3f %7.3f %7.3f %7s %7.3f %7.3f  %s -> %s" $name $check \
      [dict get $row slack] [dict get $row cells] [dict get $row wires] [dict get $row skew] [dict get $row sram] \
      [dict get $row outside] [dict get $row start] [dict get $row end]]
  }
}

# the path behind the worst figure
foreach side $sides {
  set path_end [worst_path $side]
  set row [breakdown $path_end $side]
  set owners {}
  foreach entry $rows {
    lassign $entry name class_side class_row
    if {$class_side eq $side && abs([dict get $class_row slack] - [dict get $row slack]) < 0.0005} {
      lappend owners $name
    }
  }
  say [format "worst %-5s %+.3f ns  %s -> %s  class: %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [dict get $row slack] [dict get $row start] [dict get $row end] [expr {[llength $owners] ? [join $owners {, }] : "none"}]]
}

# Respin touch points and SRAM read margin, at the slow corner in mode func
if {$mode eq "func" && [dict get $corner_role $corner] eq "slow" && $class_glob eq "*"} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]

  proc centre {name} {
    set box [[sta::sta_to_db_inst [lindex [get_cells $name] 0]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
  }

  proc worst_setup {args} {
    set path_end [worst_path max {*}$args]
    if {$path_end eq ""} {
      error "no timed path"
    }
    return [breakdown $path_end max]
  }

  if {$config eq "base"} {
    # spare clusters, each at the mean of its cells' centres
    if {![file exists $spare_map]} {
      error "paths: $spare_map is missing; make views first"
    }
    set spare_cells [dict create]
    set map [open $spare_map]
    gets $map
    while {[gets $map line] >= 0} {
      lassign [split $line ,] cluster instance
      dict lappend spare_cells $cluster [centre $instance]
    }
    close $map
    set clusters [dict create]
    dict for {cluster points} $spare_cells {
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      dict set clusters $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    if {[dict size $clusters] == 0} {
      error "paths: $spare_map lists no spare cluster"
    }

    proc distance {a b} {
      return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
    }

    # {distance cluster}, nearest first
    proc ranked_clusters {place} {
      set ranked {}
      dict for {cluster centre} $::clusters {
        lappend ranked [list [distance $place $centre] $cluster]
      }
      return [lsort -real -index 0 $ranked]
    }

    # root_due has no net of its own after synthesis: its driver is the last pin that the worst
    # paths from the scheduler time into rel_valid_q and into status bit 2 share.
    set due_sources [concat [get_cells u_heap.u_schedule.sched_q*] [get_cells u_heap.root_entry_q*]]
    set shared {}
    set pin_lists {}
    foreach sink {u_heap.rel_valid_q* u_regs.register_read_data\[2\]*} {
      set path_end [worst_path max -from $due_sources -to [data_pins [get_cells $sink]]]
      if {$path_end eq ""} {
        error "paths: no path from the scheduler time to $sink"
      }
      lappend pin_lists [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
    }
    foreach pin [lindex $pin_lists 0] {
      if {$pin in [lindex $pin_lists 1] && [get_property [get_pins $pin] direction] eq "output"} {
        set shared $pin
      }
    }
    if {$shared eq ""} {
      error "paths: the paths into rel_valid_q and status bit 2 share no pin"
    }

    # name, place, the pin whose arrival a tap sees, worst setup path
    set rel_ready_box [[[ord::get_db_block] findBTerm rel_ready] getBBox]
    set status_flop [get_cells u_regs.register_read_data\[3\]$*]
    set touch_points [list \
      "clamp select" [centre u_jitter.order_clamp$*] [get_pins u_jitter.order_clamp$*/Q] \
        [worst_setup -from [get_cells u_jitter.order_clamp$*]] \
      "root_due ($shared)" [centre [file dirname $shared]] [get_pins $shared] [worst_setup -through [get_pins $shared]] \
      "rel_valid_q" [centre u_heap.rel_valid_q$*] [get_pins u_heap.rel_valid_q$*/Q] \
        [worst_setup -through [get_pins u_heap.rel_valid_q$*/Q]] \
      "rel_ready" [list [expr {([$rel_ready_box xMin] + [$rel_ready_box xMax]) / 2.0 / $units}] \
        [expr {([$rel_ready_box yMin] + [$rel_ready_box yMax]) / 2.0 / $units}]] [get_ports rel_ready] \
        [worst_setup -from [get_ports rel_ready]] \
      "status bit 3" [centre $status_flop] [data_pins $status_flop] [worst_setup -to [data_pins $status_flop]]]

    say ""
    say "respin touch points at $corner, mode $mode (place in um, distance to a cluster's centre, latest arrival in ns)"
    say [format "%-34s %8s %8s %18s %8s %9s  %s" "touch point" slack arrival place cluster distance "worst path"]
    foreach {name place pin row} $touch_points {
      lassign [lindex [ranked_clusters $place] 0] nearest cluster
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      say [format "%-34s %+8.3f %8.3f %8.1f, %7.1f %8s %9.1f  %s -> %s" $name [dict get $row slack] $arrival {*}$place \
        $cluster $nearest [dict get $row start] [dict get $row end]]
    }

    # reorder select: an 8:1 mux of the profile words' bit 20 takes seven mux2, one a cluster
    set reorder_places {}
    for {set profile 0} {$profile < 8} {incr profile} {
      lappend reorder_places [centre u_regs.g_profile\[$profile\].g_word.word\[20\]$*]
    }
    set centroid [list \
      [expr {[tcl::mathop::+ {*}[lmap place $reorder_places {lindex $place 0}]] / 8.0}] \
      [expr {[tcl::mathop::+ {*}[lmap place $reorder_places {lindex $place 1}]] / 8.0}]]
    set spread [tcl::mathfunc::max {*}[lmap place $reorder_places {distance $place $centroid}]]
    set ranked [ranked_clusters $centroid]
    if {[llength $ranked] < 7} {
      error "paths: fewer than seven spare clusters"
    }
    say [format "reorder bits (profile word bit 20): centroid %.1f, %.1f um, flops within %.1f um of it" {*}$centroid $spread]
    say [format "  nearest cluster %s at %.1f um, seventh nearest %s at %.1f um, order_clamp %.1f um away" \
      [lindex $ranked 0 1] [lindex $ranked 0 0] [lindex $ranked 6 1] [lindex $ranked 6 0] \
      [distance $centroid [centre u_jitter.order_clamp$*]]]

    set clamp_slack [dict get [lindex $touch_points 3] slack]
    say [format "clamp select: %+.3f ns of setup slack, %s the 1 ns that the respin asks for" $clamp_slack \
      [expr {$clamp_slack >= 1.0 ? "above" : "BELOW"}]]
  }

  # SRAM read margin
  # The largest clock-to-output that still meets setup is the derated one in use plus the
  # worst slack from the macro. The constraints derate the typical view by 10%.
  set sram_derate 1.10
  set views [lsort [glob -nocomplain $kit_dir/sky130_sram_macros/lib/*.lib]]
  if {[llength $views] == 0} {
    error "paths: no SRAM timing view under $kit_dir/sky130_sram_macros/lib"
  }
  set view_range [dict create]
  foreach view $views {
    set text [read [set file [open $view]]]
    close $file
    set values {}
    foreach {-> table} [regexp -all -inline {timing_type\s*:\s*falling_edge\s*;\s*cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(([^)]*)\)} $text] {
      lappend values {*}[regexp -all -inline {[0-9]+\.[0-9]+} $table]
    }
    if {[llength $values] == 0} {
      error "paths: no read clock-to-output in $view"
    }
    dict set view_range [file tail $view] [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  say ""
  say "SRAM read margin at $corner, mode $mode (estimate; the read starts at the falling edge)"
  say [format "%-5s %8s %8s %9s %9s  %s" macro "c2q now" slack "most c2q" "view c2q" "views whose c2q is over the most"]
  foreach {name macro} [dict get $sram] {
    set row [worst_setup -from [get_cells $macro]]
    set most [expr {[dict get $row read] + [dict get $row slack]}]
    set most_view [expr {$most / $sram_derate}]
    set missed {}
    dict for {view range} $view_range {
      if {[lindex $range 0] > $most_view} {
        lappend missed $view
      } elseif {[lindex $range 1] > $most_view} {
        lappend missed "$view (at its heavier loads)"
      }
    }
    say [format "%-5s %8.3f %+8.3f %9.3f %9.3f  %s" $name [dict get $row read] [dict get $row slack] $most $most_view \
      [expr {[llength $missed] ? [join $missed {, }] : "none"}]]
  }
  say "views read (read clock-to-output, ns, over their load range):"
  dict for {view range} $view_range {
    say [format "  %-52s %.3f to %.3f" $view {*}$range]
  }
}

close $channel
if {$failed} {
  error "paths: a figure or a class failed at $corner in mode $mode, see $report"
}
