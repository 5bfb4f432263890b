# Picture of a stage: macros, cells and pins, without the supply wiring
source flow/settings.tcl
set stage $::env(DRS_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $out_dir/$stage.def

# DRS_AREA (x0 y0 x1 y1 in um) draws a part of the block, named by DRS_PICTURE
set area [expr {[info exists ::env(DRS_AREA)] ? [list -area $::env(DRS_AREA)] : {}}]
set name [expr {[info exists ::env(DRS_PICTURE)] ? $::env(DRS_PICTURE) : $stage}]
save_image -width 2400 {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Misc/Instances/Names false} \
  $report_dir/$name.png
