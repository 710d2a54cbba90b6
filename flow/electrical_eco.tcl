# Hessian-TSA electrical ECO on the routed design

# Read the routed design in both modes at each corner
set database build/flow/5_route_routed.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# List the cell outputs over their slew, capacitance or fanout limit on the extracted routes
# The SRAM inputs at the ends of the long write data nets are listed too, but the macro's Liberty sets them no
# limit, so only the drivers count.
proc limit_violators {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set pins {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            set object [get_pins $pin]
            if {[get_property $object direction] eq "output"} {
                lappend pins $pin
            }
        }
    }
    close $channel
    return [lsort -unique $pins]
}

# Hold every driver to 300 ps of slew, 20 ps inside the library's limit
# Sign-off's extraction gives a driver about 5 ps more slew than the router's (rebuffer1213/Y of the fix: 315.3
# ps here, 320.5 ps in sign-off).
set_max_transition 300 [current_design]
extract_parasitics -for_timing -ext_model_file $rcx_rules
set violators [limit_violators build/flow/5_eco_limits_before.rpt]
puts "electrical eco: [llength $violators] pins over their limits: $violators"
if {[llength $violators] == 0} {
    error "electrical eco: the routed design has no violation to repair"
}

# Give each violating driver a stronger buffer of its threshold, about two sizes up
set stronger {BUFx2 BUFx4 BUFx4 BUFx6f BUFx3 BUFx6f BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx10 BUFx8 BUFx12 \
    BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f}
remove_fillers
foreach pin $violators {
    set inst_name [file dirname $pin]
    set inst [get_cells $inst_name]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size threshold]} {
        error "electrical eco: $inst_name is a $master, which this stage does not resize"
    }
    if {![dict exists $stronger $size]} {
        error "electrical eco: $inst_name is already the strongest buffer, $master"
    }
    set new_master [dict get $stronger $size]_ASAP7_75t_$threshold
    replace_cell $inst $new_master
    puts "electrical eco: $inst_name from $master to $new_master"
}

# Legalize around the larger cells and route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc build/flow/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Fail on a violation left on the extracted routes
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_scenes "electrical eco: extracted routes"
set left [limit_violators build/flow/5_eco_limits_after.rpt]
if {[llength $left] != 0} {
    error "electrical eco: [llength $left] pins still over their limits: $left"
}

# Fill the rows again and check the routing with the fill in place
filler_placement {DECAPx* FILLER*}
global_connect
detailed_route -check_only -output_drc build/flow/5_eco_drc_final.rpt
if {[file size build/flow/5_eco_drc_final.rpt] != 0} {
    error "electrical eco: the router's check found violations, listed in build/flow/5_eco_drc_final.rpt"
}

# Save the repaired design as the routed stage's result
write_db build/flow/5_route.odb
