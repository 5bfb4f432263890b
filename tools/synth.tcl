# Synthesis of the block at the slow corner

set out $env(DRS_OUT)
set kit $env(DRS_KIT)
set reports $out/reports
file mkdir $reports
set_thread_count $env(DRS_THREADS)

# libraries
# Scan flops, enable flops, latches and clock gates stay out of mapping. Scan flops are swapped in
# after the floorplan, the scan twin of an enable flop is slow, and the only clock gates wanted are
# those that the RTL instantiates.
set cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
}
foreach sram $env(DRS_SRAMS) {
    read_liberty $kit/${sram}_TT_1p8V_25C.lib
}
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef
foreach sram $env(DRS_SRAMS) {
    read_lef $kit/$sram.lef
}

# design
set includes {}
foreach folder $env(DRS_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $env(DRS_TOP) {*}$includes {*}$env(DRS_RTL)
set_reset_inputs {rst_core_n rst_ring_n}

# Registers keep their names, values and polarity, so that the netlist pairs with the RTL
# register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units stay grouped, so that cells can be counted by module, with logic free to cross.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $env(DRS_FUNC_SDC)

# SRAM to SRAM
# Read data comes half a cycle before the next macro's address is due, and the floorplan puts up
# to 1.4 mm of wire and a buffer at the pin on that path, which the estimate does not see. Those
# paths are built 1.2 ns shorter to leave room for them.
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *]
set_path_margin 1.2 -from [get_pins -of_objects $srams -filter "name =~ clk*"] \
    -to [get_pins -of_objects $srams -filter "direction == input"]

# resets
# Reset trees are built and timed in layout, against the crossing bound. Synthesis would time the
# reset pins through each synchronizer's bypass mux, which case analysis cuts in the functional
# mode, and would aim the whole design at that path, so it drops them.
set_false_path -from [get_ports {rst_core_n rst_ring_n}]

# An enable that is always on would let a gate go, and scan needs every one.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]

synthesize -effort high -stages $out/synth_stages

# reports
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v

# Standard cells by unit, from the paths in the flat netlist
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sky130_fd_sc_hd__\S+)\s+\\?(\S+)\s+\(} $line -> master name]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    if {![info exists count($unit)]} {
        set count($unit) 0
        set flops($unit) 0
        set area($unit) 0.0
    }
    if {![info exists master_area($master)]} {
        set master_area($master) [get_property [lindex [get_lib_cells */$master] 0] area]
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + $master_area($master)}]
    if {[regexp {__s?e?df} $master]} { incr flops($unit) }
}
close $netlist

set table [open $reports/synth_units.txt w]
puts $table [format "%-10s %8s %8s %12s" unit cells flops area_um2]
set total {0 0 0.0}
foreach unit [lsort [array names count]] {
    puts $table [format "%-10s %8d %8d %12.1f" $unit $count($unit) $flops($unit) $area($unit)]
    set total [list [expr {[lindex $total 0] + $count($unit)}] [expr {[lindex $total 1] + $flops($unit)}] [expr {[lindex $total 2] + $area($unit)}]]
}
puts $table [format "%-10s %8d %8d %12.1f" total {*}$total]
close $table

# result
report_results
set table [open $reports/synth_units.txt]
puts [read $table]
close $table
