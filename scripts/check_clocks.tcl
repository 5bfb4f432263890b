# Clock trees of the routed block at one corner in one mode: insertion delay and skew of the
# flops, the SRAM clock pins against the flops, and the slew at every pin of the tree against
# the mode's SDC limit. Own check; fails where a slew is over the limit or a figure can't be read.
#
# DRS_CORNER names the corner, loaded alone, and DRS_MODE the mode (func or shift). The SPEF and
# the written SDC come from the hand-off views.
source flow/settings.tcl

set corner $::env(DRS_CORNER)
set mode $::env(DRS_MODE)
set mode_sdc [dict create func $::env(DRS_FUNC_SDC) shift $::env(DRS_SHIFT_SDC)]
set view_dir $out_dir/views
set spef $view_dir/${top_module}_$corner.spef
set written_sdc $view_dir/${top_module}_$mode.sdc
# A test gives another file to read the limit from (DRS_LIMIT_SDC).
set limit_sdc [expr {[info exists ::env(DRS_LIMIT_SDC)] ? $::env(DRS_LIMIT_SDC) : $written_sdc}]
foreach file [list $spef $limit_sdc] {
  if {![file exists $file]} {
    error "clocks: $file is missing; make views first"
  }
}

# The slew limit on clock pins: the smallest set_max_transition that the mode's SDC puts on
# the whole design or on clock paths, as the timer wrote it out.
set limit ""
set channel [open $limit_sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_max_transition\s+(?:-clock_path\s+)?([0-9.eE+-]+)\s+(.*)$} $line -> value objects]} {
    if {[string match {*current_design*} $objects] || [string match {*-clock_path*} $line]} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
}
close $channel
if {$limit eq ""} {
  error "clocks: $limit_sdc sets no slew limit on the design or its clock paths"
}

read_db $out_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
read_spef $spef

# Every pin of a clock tree, from the clock port down through buffers, inverters and clock
# gates: {pin kind}, kind being tree (a buffer's, inverter's or gate's own pin), flop or macro.
proc tree_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend found $pin tree
      continue
    }
    if {[$master isBlock]} {
      lappend found $pin macro
      continue
    }
    set output NULL
    if {[string match *dlclkp* [$master getName]]} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} [$master getName]]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set output $candidate
        }
      }
    }
    if {$output ne "NULL"} {
      lappend found $pin tree
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[tree_pins [$output getNet]]
      }
    } elseif {[$master isSequential]} {
      lappend found $pin flop
    } else {
      lappend found $pin tree
    }
  }
  return $found
}

proc figure {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {![string is double -strict $value]} {
    error "clocks: no $property at $pin ($value)"
  }
  return $value
}

set report $report_dir/clocks_${corner}_$mode[expr {$limit_sdc eq $written_sdc ? {} : {_limit_test}}].rpt
set channel [open $report w]
set failed 0
foreach clock {clk_core clk_ring} {
  set pins [tree_pins [[[ord::get_db_block] findBTerm $clock] getNet]]
  set arrivals {}
  set macro_arrivals {}
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach {pin kind} $pins {
    set slew [figure $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
    if {$slew > $limit} {
      incr over
      puts $channel [format "over  %s %.3f ns at %s" $clock $slew $pin]
    }
    if {$kind eq "flop"} {
      lappend arrivals [figure $pin arrival_max_rise]
    } elseif {$kind eq "macro"} {
      lappend macro_arrivals [figure $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "clocks: no flops found below $clock"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%-8s %-13s %-5s flops %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
    $clock $corner $mode [llength $arrivals] $low $average $high [expr {$high - $low}]]
  if {[llength $macro_arrivals] > 0} {
    append line [format "  SRAM clock pins %+.3f to %+.3f ns from the mean" \
      [expr {[tcl::mathfunc::min {*}$macro_arrivals] - $average}] [expr {[tcl::mathfunc::max {*}$macro_arrivals] - $average}]]
  }
  append line [format "  tree pins %d, worst slew %.3f ns at %s, limit %.3f ns" [expr {[llength $pins] / 2}] \
    $worst_slew $worst_pin $limit]
  set status [expr {$over > 0 ? "FAIL" : "PASS"}]
  puts $channel "$status $line"
  puts "$status $line"
  if {$over > 0} {
    puts "FAIL $clock: $over clock-tree pins over the slew limit, listed in $report"
    set failed 1
  }
}
close $channel
if {$failed} {
  error "clocks: slew over the limit at $corner in mode $mode"
}
