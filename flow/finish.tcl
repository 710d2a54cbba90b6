# Hessian-TSA final views

# Read the routed design in both modes at each corner
set database build/flow/5_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# Fail on an illegal placement, a broken supply or a routing violation
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc build/flow/6_final_drc.rpt
if {[file size build/flow/6_final_drc.rpt] != 0} {
    error "finish: the router's check found violations, listed in build/flow/6_final_drc.rpt"
}

# Count the cells that hold repair left, by master
# Hold repair names its buffers hold*, and it may also have resized port buffers into delay cells.
set block [ord::get_db_block]
set hold_cells {}
set delay_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]]} {
        dict incr hold_cells $master
    }
    if {[string match HB* $master]} {
        incr delay_cells
    }
}
set total 0
dict for {master count} $hold_cells {
    puts "finish: $count hold buffers of $master"
    incr total $count
}
puts "finish: $total hold buffers, $delay_cells delay cells in all"

# Write the database, the DEF and the netlist without fill, decaps and taps
write_db build/flow/6_final.odb
write_def build/flow/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} build/flow/6_final.v

# Report timing on extracted wires in each scene
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_scenes "finish: extracted routes"
foreach scene {func_slow func_typical func_fast shift_slow shift_typical shift_fast} {
    report_checks -path_delay max -scene $scene -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > build/flow/6_final_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > build/flow/6_final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/6_final_limits.rpt
