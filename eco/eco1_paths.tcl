# Hessian-TSA metal fix 1, timing of the new paths

# Read the fix's final design in both modes at each corner
set database build/eco1/build/flow/6_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Report the worst setup path at the slow corner and hold path at the fast corner through each new net
set channel [open build/eco1/build/flow/eco1_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
set report [open build/eco1/build/flow/6_eco_paths.txt w]
puts $report "# Worst paths through the fix's new nets, on extracted routes"
puts $report "# net mode setup_slow_ps hold_fast_ps"
foreach name $changed {
    if {![string match eco1_* $name]} {
        continue
    }
    foreach mode {func shift} {
        set setup [get_property [lindex [find_timing_paths -through [get_nets $name] -path_delay max \
            -scene ${mode}_slow] 0] slack]
        set hold [get_property [lindex [find_timing_paths -through [get_nets $name] -path_delay min \
            -scene ${mode}_fast] 0] slack]
        puts $report [format "%s %s %.1f %.1f" $name $mode $setup $hold]
    }
}
foreach mode {func shift} {
    report_checks -through [get_nets eco1_*] -path_delay max -scene ${mode}_slow -group_path_count 3 -digits 1 \
        >> build/eco1/build/flow/6_eco_paths_setup.rpt
    report_checks -through [get_nets eco1_*] -path_delay min -scene ${mode}_fast -group_path_count 3 -digits 1 \
        >> build/eco1/build/flow/6_eco_paths_hold.rpt
}
close $report
puts "eco1: new paths timed, see build/eco1/build/flow/6_eco_paths.txt"
