# Picture of a stage: macros, cells and pins, without the supply wiring
source flow/settings.tcl
set stage $::env(DRS_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $out_dir/$stage.def

save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Misc/Instances/Names false} \
  $report_dir/$stage.png
