# Timing of a revision B database on the router's extraction, with the sign-off's functional
# constraints, over the whole block and through the nets that the patch touched
#   DRS_ECO_RESULT   stem of the database; its _touched.txt lists the nets
source flow/settings.tcl

set result $::env(DRS_ECO_RESULT)
set key [file tail $result]
read_db $result.odb
set_corner_rc

# Parasitics, one session a corner
foreach corner [dict keys $corner_rules] {
  set spef $out_dir/${key}_$corner.spef
  set ::env(DRS_CORNER) $corner
  set ::env(DRS_EXTRACT_DB) $result.odb
  set ::env(DRS_EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  unset ::env(DRS_CORNER)
  read_spef -corner $corner $spef
}

# As the sign-off reads them: clocks propagated and port budgets from the mean clock arrival.
# The SPEF is read again after the constraints, since loads set later are timed wrongly until it is.
set ::clock_tree_built 1
read_sdc $::env(DRS_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner [dict keys $corner_rules] {
  read_spef -corner $corner $out_dir/${key}_$corner.spef
}

set channel [open ${result}_touched.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set nets [get_nets $names]
if {[llength $nets] != [llength $names]} {
  error "timing: [expr {[llength $names] - [llength $nets]}] touched nets are not in the database"
}

set report [open ${result}_timing.txt w]
proc note {text} {
  puts $::report $text
  puts $text
}

# Whole block
note [format "block: setup WNS %.3f ns, TNS %.3f ns at %s" \
  [sta::worst_slack -max -corner $slow_corner] [sta::total_negative_slack -max -corner $slow_corner] $slow_corner]
note [format "block: hold %.3f ns at %s, %.3f ns at %s" \
  [sta::worst_slack -min -corner $slow_corner] $slow_corner [sta::worst_slack -min -corner $fast_corner] $fast_corner]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
note "block: [regexp -all -line {\(VIOLATED\)} $text] slew, load or fanout violations"
puts $report $text

# Touched nets: worst paths through each, and the largest slew at their pins
note [format "%-44s %9s %9s %9s %9s" net setup_ss hold_ss hold_ff slew_ss]
set worst {setup 1e9 hold_ss 1e9 hold_ff 1e9 slew 0.0}
foreach net $nets {
  set name [get_full_name $net]
  set figures {}
  foreach {label delay corner} [list setup max $slow_corner hold_ss min $slow_corner hold_ff min $fast_corner] {
    set paths [find_timing_paths -through $net -path_delay $delay -scenes $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
    lappend figures $slack
    if {$slack ne "inf" && $slack < [dict get $worst $label]} {
      dict set worst $label $slack
    }
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    with_output_to_variable text [list report_slews -scenes $slow_corner -digits 4 $pin]
    foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      if {[string is double $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
  }
  dict set worst slew [expr {max([dict get $worst slew], $slew)}]
  set row [list $name]
  foreach figure $figures {
    lappend row [expr {$figure eq "inf" ? "-" : [format %.3f $figure]}]
  }
  note [format "%-44s %9s %9s %9s %9.3f" {*}$row $slew]
}
note [format "touched nets: worst setup %.3f ns, hold %.3f ns at ss and %.3f ns at ff, slew %.3f ns at ss" \
  [dict get $worst setup] [dict get $worst hold_ss] [dict get $worst hold_ff] [dict get $worst slew]]

# The worst path through the new nets in full
set new_nets [get_nets -quiet eco_*]
if {[llength $new_nets] > 0} {
  with_output_to_variable text {report_checks -through $new_nets -path_delay max -scenes $slow_corner \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3}
  puts $report $text
}
close $report
foreach corner [dict keys $corner_rules] {
  file delete $out_dir/${key}_$corner.spef
}
