# Hand-off views of the routed block
#
# One session writes one part, named by DRS_VIEW:
#   abstract   the LEF abstract
#   CORNER     the SPEF and the Liberty timing view at that corner, with that corner alone loaded
#              (DRS_CORNER), so that the view carries that corner's delays only
#   MODE       the SDC of mode func or shift, as the timer reads it on the routed block
source flow/settings.tcl

set view $::env(DRS_VIEW)
set view_dir $out_dir/views
file mkdir $view_dir
set mode_sdc [dict create func $::env(DRS_FUNC_SDC) shift $::env(DRS_SHIFT_SDC)]

read_db $out_dir/final.odb

# Parasitics by the kit's extraction rules for the corner's RC: max at ss, nom at tt, min at ff
proc extract_corner {corner} {
  set rules $::rules_dir/rules.openrcx.sky130A.[dict get $::corner_rules $corner].calibre
  extract_parasitics -ext_model_file $rules
  write_spef $::view_dir/${::top_module}_$corner.spef
  puts "views: wrote $::view_dir/${::top_module}_$corner.spef from [file tail $rules]"
}

# The constraints as sign-off reads them on the routed block: clocks propagated, and the
# port budgets counted from the mean clock arrival. The SPEF is read again after the SDC,
# since loads set later are timed wrongly until it is.
proc read_mode {mode spef} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [dict get $::mode_sdc $mode]
  set_propagated_clock [all_clocks]
  read_spef $spef
}

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
  puts "views: wrote $view_dir/$top_module.lef"
} elseif {[dict exists $corner_rules $view]} {
  if {[dict size $corner_rules] != 1} {
    error "the $view views need a session with that corner alone (DRS_CORNER)"
  }
  extract_corner $view
  # The view's inputs have no driving cell: the block's user drives them with its own cells.
  set ::drs_views 1
  read_mode func $view_dir/${top_module}_$view.spef
  write_timing_model -library_name ${top_module}_$view -cell_name $top_module $view_dir/${top_module}_$view.lib
  puts "views: wrote $view_dir/${top_module}_$view.lib"
} elseif {[dict exists $mode_sdc $view]} {
  set corner [lindex [dict keys $corner_rules] 0]
  set spef $view_dir/${top_module}_$corner.spef
  if {![file exists $spef]} {
    error "views: $spef is missing; the corner's views come first"
  }
  read_mode $view $spef
  write_sdc -digits 4 $view_dir/${top_module}_$view.sdc
  puts "views: wrote $view_dir/${top_module}_$view.sdc"
} else {
  error "views: DRS_VIEW $view is none of abstract, [dict keys $corner_rules], [dict keys $mode_sdc]"
}
