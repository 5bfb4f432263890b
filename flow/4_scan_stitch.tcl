# Scan chains stitched by location, one clock domain each
source flow/settings.tcl
open_stage 3_global_place

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Clock root: the port reached from a CLK pin back through buffers and clock gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [single_input $inst]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

# Source of a data pin, seen through buffers
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      return $driver
    }
    set input [single_input [$driver getInst]]
    if {$input eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [$input getNet]
  }
  return NULL
}

# Scan flops and their domains
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $scan_domains $root]} {
    error "scan flop [$inst getName] has clock root '$root', outside the scan domains"
  }
  lappend flops $inst
  dict set domains $inst $root
}

# First stages of synchronizers: a D from a tie cell, or from a flop of another domain.
# Where the netlist keeps its modules, only flops inside the synchronizer modules count.
set first_stages {}
set module_names [expr {[llength [$block getModInsts]] > 0}]
foreach flop $flops {
  set source [data_source [$flop findITerm D]]
  if {$module_names} {
    set module [[$flop getModule] getName]
    set is_sync 0
    foreach sync $sync_modules {
      if {$module eq $sync || [string match ${sync}_* $module]} {
        set is_sync 1
      }
    }
    if {!$is_sync} {
      continue
    }
  }
  if {$source eq "NULL" || [string match *dbBTerm $source]} {
    continue
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[string match *conb* $source_master]
      || ([$source_inst findITerm CLK] ne "NULL" && [dict exists $domains $source_inst]
          && [dict get $domains $source_inst] ne [dict get $domains $flop])} {
    dict set first_stages $flop 1
  }
}

# Order
# Each domain is cut into horizontal bands of equal flop count, one per chain. A chain
# runs east along the upper half of its band and back west along the lower half, so
# both ends lie near the scan pins on the west edge. Within a half it sweeps columns.
proc sweep {insts eastward} {
  set count [llength $insts]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set column [expr {max(10.0, sqrt(3.0 * $width * $height / $count))}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set index [expr {int(floor($x / $column))}]
    if {!$eastward} {
      set index [expr {-$index}]
    }
    set rising [expr {$index % 2 == 0}]
    lappend keyed [list $index [expr {$rising ? $y : -$y}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc by_y {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] 1] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

set chains {}
set chain_domains {}
dict for {domain count} $scan_domains {
  set members {}
  foreach flop $flops {
    if {[dict get $domains $flop] eq $domain} {
      lappend members $flop
    }
  }
  set members [by_y $members]
  set total [llength $members]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set slice [lrange $members $first $last]
    set half [expr {[llength $slice] / 2}]
    set lower [lrange $slice 0 [expr {$half - 1}]]
    set upper [lrange $slice $half end]
    set order [concat [sweep $upper 1] [sweep $lower 0]]

    # A chain must not end on a synchronizer's first stage: move the last other flop to the end.
    if {[dict exists $first_stages [lindex $order end]]} {
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $order $index]]} {
          break
        }
      }
      if {$index < 0} {
        error "chain in $domain holds synchronizer first stages only"
      }
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }
    lappend chains $order
    lappend chain_domains $domain
  }
}
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains built, $scan_chains expected"
}

# Stitch
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc output_net {flop} {
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $::block [$flop getName]_q]
  }
  return [$output getNet]
}

set order_file [open $report_dir/4_scan_order.txt w]
set lines [list [format "%-5s %-9s %6s %10s  %s" chain domain length wire_um "first flop -> last flop"]]
set index 0
foreach order $chains domain $chain_domains {
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $previous
  }
  lassign [centre [lindex $order 0]] last_x last_y
  set wire 0.0
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop]
    lassign [centre $flop] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $order_file "$index [$flop getName]"
  }

  # scan_out is tied low in the netlist, so its tie goes and the port joins the last Q.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_dead_driver $tied
  }
  $scan_out connect $previous

  lappend lines [format "%-5d %-9s %6d %10.0f  %s -> %s" $index $domain [llength $order] $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
lappend lines "synchronizer first stages: [dict size $first_stages]"
close $order_file
set report [open $report_dir/4_scan_chains.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage 4_scan_stitch
write_summary 4_scan_stitch chains [llength $chains] flops [llength $flops]
