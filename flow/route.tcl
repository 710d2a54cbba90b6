# Hessian-TSA routing

# Read the clock tree in both modes at each corner
set database build/flow/4_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/extra_steps.tcl
run_extra_steps route_start
set_wire_rc -clock -layer M5
set hold_cells [get_lib_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Keep signals on M2 to M7 and clock trunks on M5 to M7
# M1 is left to the cells' own pins, and M8 and M9 carry the power mesh alone.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally, stopping on any overflow
global_route -congestion_report_file build/flow/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "route: global routes"

# Repair setup and hold on the global routes, with the delay cells freed for hold
global_route -start_incremental
repair_timing -setup {*}$::setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "route: repaired global routes"
run_extra_steps route_global_repaired

# Check antennas
# The kit's technology LEF has no antenna rules and no diode cell, so there is nothing to repair and the count
# must stay 0.
set antennas [check_antennas]
if {$antennas != 0} {
    error "route: $antennas antenna violations"
}

# Route in detail
detailed_route -output_drc build/flow/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Time the extracted routes
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_scenes "route: extracted routes"

# Repair what the extracted routes miss, and route the changed nets again
set missed 0
foreach scene {func_slow func_typical func_fast shift_slow shift_typical shift_fast} {
    if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
        set missed 1
    }
}
if {$missed} {
    puts "route: repairing the extracted routes"
    global_route -start_incremental
    repair_timing -setup {*}$::setup_repair_options
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc build/flow/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    report_scenes "route: repaired extracted routes"
}

# Fill the rows, in each threshold's own fill cells
filler_placement {DECAPx* FILLER*}
global_connect

# Fail on a routing violation left with the fill in place
detailed_route -check_only -output_drc build/flow/5_route_drc_final.rpt
if {[file size build/flow/5_route_drc_final.rpt] != 0} {
    error "route: the router's check found violations, listed in build/flow/5_route_drc_final.rpt"
}

# Save the routed design
write_db build/flow/5_route.odb
