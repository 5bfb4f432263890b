# Revision B: the spare flops of the reorder and backlog steps stitched into clk_core chains
#   DRS_ECO_DB       database of the backlog step
#   DRS_ECO_SPARES   its spare map
#   DRS_ECO_RESULT   stem of the database, DEF, netlist, spare map and edit list to write
#   DRS_SCAN_ORDER   the base's chain order
#   DRS_SCAN_REPORT  the base's chain report
source flow/settings.tcl

read_db $::env(DRS_ECO_DB)
set block [ord::get_db_block]
set result $::env(DRS_ECO_RESULT)
set key [file tail $result]

# Spare map
set channel [open $::env(DRS_ECO_SPARES)]
gets $channel header
set spare_rows {}
set used_by {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set used [join [lrange $fields 5 end] ,]
  lappend spare_rows [list {*}[lrange $fields 0 4] $used]
  if {$used ne ""} {
    dict set used_by [lindex $fields 1] $used
  }
}
close $channel

set flops {}
foreach row $spare_rows {
  lassign $row cluster name master x y used
  if {$master eq $spare_flop && [regexp {^register (\S+)$} $used -> register]} {
    lappend flops [list $register [$block findInst $name]]
  }
}
puts "stitch: [llength $flops] spare flops of the patch to stitch"
if {[llength $flops] == 0} {
  error "stitch: the spare map names no register on a spare flop"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Wire of a net's tree, as a spanning tree over its pins' cells
proc mst_length {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set total 0.0
  while {[llength $outside] > 0} {
    set best ""
    set best_index 0
    set index 0
    foreach point $outside {
      foreach other $inside {
        set d [distance $point $other]
        if {$best eq "" || $d < $best} {
          set best $d
          set best_index $index
        }
      }
      incr index
    }
    set total [expr {$total + $best}]
    lappend inside [lindex $outside $best_index]
    set outside [lreplace $outside $best_index $best_index]
  }
  return $total
}

proc net_points {net {skip {}}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip} {
      lappend points [centre [$iterm getInst]]
    }
  }
  return $points
}

# Chains of clk_core from the base's report and order
set core_chains {}
set channel [open $::env(DRS_SCAN_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)} $line -> chain domain length] && $domain eq "clk_core"} {
    dict set core_chains $chain {}
  }
}
close $channel
set channel [open $::env(DRS_SCAN_ORDER)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name] && [dict exists $core_chains $chain]} {
    dict lappend core_chains $chain $name
  }
}
close $channel
puts "stitch: [dict size $core_chains] clk_core chains, [join [lmap c [dict keys $core_chains] {llength [dict get $core_chains $c]}] {, }] flops"

# Links: A's Q, through any hold buffers, to B's SCD. The pin that leaves A's Q net toward B
# is the one that moves to the new flop's Q.
set links {}
set missing 0
dict for {chain names} $core_chains {
  for {set index 0} {$index + 1 < [llength $names]} {incr index} {
    set a [$block findInst [lindex $names $index]]
    set b [$block findInst [lindex $names $index+1]]
    if {$a eq "NULL" || $b eq "NULL"} {
      error "stitch: chain $chain names [lindex $names $index] or [lindex $names $index+1], which the database lacks"
    }
    set a_q [$a findITerm Q]
    set pin [$b findITerm SCD]
    set buffers {}
    while {1} {
      set net [$pin getNet]
      set source [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$source eq ""} {
        break
      }
      if {$source eq $a_q} {
        break
      }
      # a buffer that also drives function is not the link's own, and would carry it to F
      set inst [$source getInst]
      if {![is_buffer $inst] || [llength $buffers] > 4 || [llength [net_loads $net]] != 1} {
        set source ""
        break
      }
      lappend buffers [$inst getName]
      set pin [input_of $inst]
    }
    if {$source eq ""} {
      if {[incr missing] <= 3} {
        puts "stitch: the link from [$a getName] to [$b getName] runs through more than buffers of its own"
      }
      continue
    }
    lappend links [list $chain $index $a $b $pin [$a_q getNet] [lreverse $buffers]]
  }
}
puts "stitch: [llength $links] links on clk_core chains, $missing more through logic or shared buffers and not taken"

# scan_en's tree, from the port through buffers and inverters. Only nets of the port's own
# polarity may feed an SCE, and test_mode's tree must not meet it.
proc is_inverter {inst} {
  return [regexp {__(inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}
proc port_tree {port} {
  set front [list [list [[$::block findBTerm $port] getNet] 0]]
  set tree {}
  while {[llength $front] > 0} {
    lassign [lindex $front 0] net parity
    set front [lrange $front 1 end]
    lappend tree [list $net $parity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set flip [is_inverter $inst]
      if {!$flip && ![is_buffer $inst]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend front [list [$out getNet] [expr {$parity ^ $flip}]]
        }
      }
    }
  }
  return $tree
}
set scan_tree [port_tree scan_en]
set test_nets [lmap entry [port_tree test_mode] {lindex $entry 0}]
set port_net [[$block findBTerm scan_en] getNet]
set scan_nets {}
foreach entry $scan_tree {
  lassign $entry net parity
  if {$net in $test_nets} {
    error "stitch: [$net getName] is on both the scan_en and the test_mode tree"
  }
  if {$parity == 0 && $net ne $port_net} {
    lappend scan_nets $net
  }
}
puts "stitch: scan_en drives [llength $scan_tree] nets through buffers and inverters, [llength $scan_nets] of its polarity"

# Choice of links
# Added wire first, with the spare flop's Q kept within its drive span; among the links that add
# no more than the allowance over the shortest, the shortest chain, then the least wire.
set flop_span 180.0
set pin_wire 15.0
set balance_allowance 50.0
set taken {}
set chain_length {}
dict for {chain names} $core_chains {
  dict set chain_length $chain [llength $names]
}
set edits {}
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
# Spare ties and the scan nets are dont_touch, lifted for the edit alone.
proc connect {iterm net} {
  set old [$iterm getNet]
  set lifted {}
  foreach object [list [$iterm getInst] $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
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
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

global_route -start_incremental
set links_by_flop {}
foreach flop $flops {
  lassign $flop register spare
  set spot [centre $spare]
  set q_net [[$spare findITerm Q] getNet]
  set q_points [net_points $q_net]
  set q_before [mst_length $q_points]
  set candidates {}
  foreach link $links {
    lassign $link chain index a b pin a_net buffers
    if {[dict exists $taken "$chain $index"]} {
      continue
    }
    set to [centre [$pin getInst]]
    set added [expr {[distance [centre $a] $spot] + [distance $spot $to]}]
    set q_wire [expr {[mst_length [concat $q_points [list $to]]] + $pin_wire * ([llength $q_points] + 1)}]
    lappend candidates [list $chain $index $a $b $pin $a_net $buffers $added $q_wire]
  }
  foreach candidate [lrange [lsort -real -index 7 $candidates] 0 4] {
    lassign $candidate chain index a b pin a_net buffers added q_wire
    puts [format "stitch:   %s: chain %d at %d, %.0f um added, A at %s, B at %s, Q tree %.0f um" $register $chain $index \
      $added [centre $a] [centre $b] $q_wire]
  }
  set least_tree [lindex [lsort -real -index 8 $candidates] 0 8]
  set tree_limit [expr {max($flop_span, $least_tree + $balance_allowance)}]
  if {$least_tree > $flop_span} {
    puts [format "stitch: %s's Q tree is %.0f um at least, beyond the span of %.0f um, so trees up to %.0f um serve" \
      $register $least_tree $flop_span $tree_limit]
  }
  set fitting {}
  foreach candidate $candidates {
    if {[lindex $candidate 8] <= $tree_limit} {
      lappend fitting $candidate
    }
  }
  set shortest [lindex [lsort -real -index 7 $fitting] 0 7]
  set best ""
  foreach candidate $fitting {
    if {[lindex $candidate 7] > $shortest + $balance_allowance} {
      continue
    }
    set length [dict get $chain_length [lindex $candidate 0]]
    if {$best eq "" || $length < [lindex $best 0] || ($length == [lindex $best 0] && [lindex $candidate 7] < [lindex $best 1 7])} {
      set best [list $length $candidate]
    }
  }
  lassign [lindex $best 1] chain index a b pin a_net buffers added q_wire
  dict set taken "$chain $index" 1
  dict incr chain_length $chain

  # the cut, the new scan input and output
  set scd [$spare findITerm SCD]
  set sce [$spare findITerm SCE]
  set sce_net ""
  set nearest ""
  foreach net $scan_nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        set d [distance [centre [$iterm getInst]] $spot]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
          set sce_net $net
        }
      }
    }
  }
  if {$sce_net eq ""} {
    error "stitch: the scan_en tree has no net behind a buffer"
  }
  lappend edits [format "link %s %s chain %d after %s before %s added_um %.1f q_wire_um %.1f sce_um %.1f" \
    $register [$spare getName] $chain [$a getName] [$b getName] $added $q_wire $nearest]
  foreach {iterm net} [list $scd $a_net $pin $q_net $sce $sce_net] {
    lappend edits "pin [pin_name $iterm] [net_name $iterm] [$net getName]"
    connect $iterm $net
  }
  if {[llength $buffers] > 0} {
    lappend edits "hold_buffer [lindex $buffers 0] moves to the link from [$spare getName] to [$b getName]"
  }
  dict set links_by_flop $register [list $spare $a $b $pin $chain]
  puts [format "stitch: %s (%s) into chain %d between %s and %s, %.0f um added, Q tree %.0f um, SCE from %s at %.0f um" \
    $register [$spare getName] $chain [$a getName] [$b getName] $added $q_wire [$sce_net getName] $nearest]
}

# Routing of the touched nets alone
proc route_touched {} {
  dict for {name net} $::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  set drc_report $::report_dir/${::key}_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  return $markers
}
set markers [route_touched]

# Hold in shift at ff and ss and slew at every corner on the new links, on the kit's extraction
proc time_links {} {
  set database $::out_dir/${::key}_timing.odb
  write_db $database
  foreach corner [dict keys $::corner_rules] {
    set spef $::out_dir/${::key}_$corner.spef
    set ::env(DRS_CORNER) $corner
    set ::env(DRS_EXTRACT_DB) $database
    set ::env(DRS_EXTRACT_SPEF) $spef
    exec [info nameofexecutable] -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
    unset ::env(DRS_CORNER)
  }
  set ::clock_tree_built 1
  read_sdc $::env(DRS_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  foreach corner [dict keys $::corner_rules] {
    read_spef -corner $corner $::out_dir/${::key}_$corner.spef
  }
  set figures {}
  dict for {register link} $::links_by_flop {
    lassign $link spare a b pin chain
    set moved "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set captures [list [list into [$spare getName]/SCD [$spare getName]/SCD] [list out_of [$b getName]/SCD $moved]]
    foreach capture $captures {
      lassign $capture side endpoint name
      set hold {}
      foreach corner [list $::fast_corner $::slow_corner] {
        set paths [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $corner -group_path_count 1]
        if {[llength $paths] == 0} {
          error "stitch: no hold path ends at $endpoint in shift at $corner"
        }
        lappend hold [get_property [lindex $paths 0] slack]
      }
      dict set figures "$register $side" [list $name {*}$hold]
    }
  }

  # Slews with scan_en and test_mode free, since a constant pin has none
  unset_case_analysis [get_ports {scan_en test_mode}]
  dict for {register link} $::links_by_flop {
    lassign $link spare a b pin chain
    set moved "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    foreach {side name} [list into [$spare getName]/SCD out_of $moved] {
      set slew 0.0
      foreach corner [dict keys $::corner_rules] {
        foreach slew_pin [list $name [$spare getName]/SCE] {
          with_output_to_variable text [list report_slews -scenes $corner -digits 4 [get_pins $slew_pin]]
          foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
            if {[string is double $value]} {
              set slew [expr {max($slew, $value)}]
            }
          }
        }
      }
      dict lappend figures "$register $side" $slew
    }
  }
  foreach corner [dict keys $::corner_rules] {
    file delete $::out_dir/${::key}_$corner.spef
  }
  file delete $database
  return $figures
}

# A link still too fast at ff takes a spare two-input gate, both inputs on the link, ahead of its
# capturing pin: the free one nearest to that pin.
set hold_target 0.05
set delay_masters {sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__or2_1}
set delay_outputs {sky130_fd_sc_hd__and2_1 X sky130_fd_sc_hd__or2_1 X}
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

set delay_count 0
for {set round 1} {$round <= 3} {incr round} {
  set figures [time_links]
  set fast {}
  dict for {link figure} $figures {
    lassign $figure name hold_ff hold_ss slew
    puts [format "stitch: round %d, %-40s hold %s ns at ff, %s ns at ss, slew %.3f ns" $round $link $hold_ff $hold_ss $slew]
    if {$hold_ff < $hold_target || $hold_ss < $hold_target} {
      lappend fast $name
    }
  }
  if {[llength $fast] == 0} {
    break
  }
  foreach name $fast {
    lassign [split $name /] inst_name pin_name
    set capture [[$block findInst $inst_name] findITerm $pin_name]
    set spot [centre [$capture getInst]]
    set best ""
    foreach row $spare_rows {
      lassign $row cluster spare_name master
      if {$master ni $delay_masters || [dict exists $used_by $spare_name]} {
        continue
      }
      set inst [$block findInst $spare_name]
      if {![is_free $inst]} {
        continue
      }
      set d [distance [centre $inst] $spot]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $inst $d]
      }
    }
    if {$best eq ""} {
      error "stitch: no free spare gate is left to delay $name"
    }
    set gate [lindex $best 0]
    set master [[$gate getMaster] getName]
    set link_net [$capture getNet]
    set out_net [odb::dbNet_create $block stitch_delay_[incr delay_count]]
    global_route -start_incremental
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend edits "pin [pin_name $iterm] [net_name $iterm] [$link_net getName]"
        connect $iterm $link_net
      }
    }
    set output [$gate findITerm [dict get $delay_outputs $master]]
    lappend edits "pin [pin_name $output] [net_name $output] [$out_net getName]"
    connect $output $out_net
    lappend edits "pin [pin_name $capture] [net_name $capture] [$out_net getName]"
    connect $capture $out_net
    lappend edits "delay [$gate getName] ahead of $name"
    dict set used_by [$gate getName] "scan delay [regsub {^sky130_fd_sc_hd__} $master {}] -> [$out_net getName]"
    puts [format "stitch: %s delays the link into %s, %.0f um away" [$gate getName] $name [lindex $best 1]]
    set markers [route_touched]
  }
}
if {[llength $fast] > 0} {
  puts "stitch: warning: [llength $fast] links still miss the hold target after three rounds"
}

set antenna_report $report_dir/${key}_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "stitch: $markers router markers, $antenna_nets nets over an antenna ratio"
check_placement -verbose

write_db $result.odb
write_def $result.def
write_verilog -remove_cells $filler_cells $result.v

# Edit list, timing of the new links, spare map and touched nets
set channel [open ${result}_stitch.txt w]
puts $channel "# revision B scan stitch: [llength $flops] flops, $delay_count delay gates"
foreach edit $edits {
  puts $channel $edit
}
dict for {link figure} $figures {
  lassign $figure name hold_ff hold_ss slew
  puts $channel "timing $link $name hold_ff $hold_ff hold_ss $hold_ss slew $slew"
}
close $channel

set channel [open ${result}_spares.csv w]
puts $channel "cluster,instance,master,x_um,y_um,used"
foreach row $spare_rows {
  lassign $row cluster name master x y
  set used [expr {[dict exists $used_by $name] ? [dict get $used_by $name] : ""}]
  puts $channel [join [list $cluster $name $master $x $y $used] ,]
}
close $channel

set channel [open ${result}_touched.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
puts "stitch: [dict size $touched] nets touched, $markers router markers"
