# ECO on the routed block: repair of slew, load and fanout on extracted parasitics
#
# Routing repair judges estimated wires. The sign-off extracts the routed ones, and on a few
# long nets of the band it read more slew than the estimate: in the first whole sign-off of
# run r04, two pins at ss_100C_1v60 were 8 and 9 ps over the 0.75 ns limit, at the ends of
# 1 mm nets from repair inverters (u_jitter._1883_/B1 and u_jitter._1886_/A2). This stage
# extracts the routed block at each corner by the kit's rules, repairs against those
# parasitics with a margin, and routes again only the nets that changed. Cells that were
# there and keep their size stay where they are.
source flow/settings.tcl
open_clocked_stage 9_detail_route

set block [ord::get_db_block]
pad_npc_cells

# Parasitics, one session a corner
foreach corner [dict keys $corner_rules] {
  set spef $out_dir/10_eco_$corner.spef
  set ::env(DRS_CORNER) $corner
  set ::env(DRS_EXTRACT_DB) $out_dir/9_detail_route.odb
  set ::env(DRS_EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  unset ::env(DRS_CORNER)
  read_spef -corner $corner $spef
}

proc slew_violators {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}
set before [slew_violators $report_dir/10_electrical_extracted.rpt]
puts "eco: $before slew, load or fanout violations on the extracted wires"

# The cells and connections as routed
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [pins_of $net]
}

# Repair
# As after the tree, test_mode's case analysis is lifted for the electrical repair. The delay
# cells of hold repair keep their size: on its first run this repair swapped one behind
# desc_data[43] for a buffer, for its slew, and took that port's hold to -0.032 ns at ff by
# the flow's extraction.
# Hold is repaired again afterwards on the extracted wires all the same.
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[string match *__dly* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
unset_case_analysis [get_ports $repair_case_ports]
repair_design -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports $repair_case_ports]
foreach inst $held {
  $inst setDoNotTouch 0
}
# Setup paths that the extracted wires leave short are repaired before hold, with a margin.
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# New and resized cells find legal places; the others are locked where they are.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed_cells] cells added or resized"
set changed_names {}
foreach inst $changed_cells {
  dict set changed_names [$inst getName] 1
}

# Nets whose pins changed, or that reach a cell that moved or changed, lose their wires.
set rerouted 0
foreach net [$block getNets] {
  set changed [expr {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [pins_of $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
foreach corner [dict keys $corner_rules] {
  file delete $out_dir/10_eco_$corner.spef
}

set markers [route_in_detail 10]
lassign [repair_routed_antennas 10 $markers] markers antenna_nets

# Fillers and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 10_eco
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v
write_spare_map $report_dir/10_spares.csv
report_routed_stage 10_eco $markers $antenna_nets eco_cells [llength $changed_cells] \
  extracted_violations $before
