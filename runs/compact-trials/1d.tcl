# Steps of run compact-1d

# Place with routability too, as flow/compact_steps.tcl does
source flow/lp_steps.tcl
set ::global_placement_options {-timing_driven -routability_driven -density 0.55}

# Fence the cells whose names match a pattern into a box
proc fence {name box pattern} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $micron)}}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "fence: $name $count cells in $box"
}

# Fence the 8:1 select at the band's east end and each bank's read register into its own channel
proc step_place_start {} {
    fence select {165.0 87.08 192.0 100.288} {u_window.mux_data*}
    set columns {1.728 16.272 49.522 63.936 97.186 111.6 144.85 159.264}
    for {set bank 0} {$bank < 8} {incr bank} {
        set column [expr {$bank % 4}]
        set left [expr {[lindex $columns [expr {2 * $column}]] + 2.0}]
        set right [expr {[lindex $columns [expr {2 * $column + 1}]] - 4.0}]
        set box [expr {$bank < 4 ? [list $left 93.7 $right 186.3] : [list $left 1.08 $right 93.7]}]
        fence quarter$bank $box "u_window.g_bank?\\\[$bank?\\\].quarter_data*"
    }
}
