# Detailed route, antennas and filler cells
source flow/settings.tcl
open_clocked_stage 8_global_route

pad_npc_cells
set markers [route_in_detail 9]
lassign [repair_routed_antennas 9 $markers] markers antenna_nets

# Fillers and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 9_detail_route
report_routed_stage 9_detail_route $markers $antenna_nets
