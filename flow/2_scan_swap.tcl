# Scan swap: each flop becomes its scan twin, with SCE on scan_en
source flow/settings.tcl
read_db $out_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Until the chains are stitched by location after global placement, each SCD takes
# its own flop's Q, which keeps the pin timed and pulls on nothing in placement.
set swaps {}
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [$master getName] -> base size]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    if {[$master isSequential] && ![string match *dlclkp* $base]} {
      lappend unswapped "[$inst getName] [$master getName]"
    }
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $base]_$size]
  if {$twin eq "NULL"} {
    lappend unswapped "[$inst getName] [$master getName]"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  dict incr swaps "[$master getName] -> [$twin getName]"
}
global_connect

# Report
set report [open $report_dir/2_scan_swap.rpt w]
set total 0
dict for {swap count} $swaps {
  puts $report [format "%6d  %s" $count $swap]
  incr total $count
}
puts $report [format "%6d  flops swapped" $total]
foreach line $unswapped {
  puts $report "no scan twin: $line"
}
close $report
puts "scan swap: $total flops swapped, [llength $unswapped] sequential cells without a twin"
if {[llength $unswapped] > 0} {
  error "sequential cells without a scan twin, listed in $report_dir/2_scan_swap.rpt"
}

save_stage 2_scan_swap
write_summary 2_scan_swap flops $total
