# Steps of run compact-1b

# Place with routability too, as flow/compact_steps.tcl does
source flow/lp_steps.tcl
set ::global_placement_options {-timing_driven -routability_driven -density 0.55}

# Pad the window's named cells by two sites on each side
proc step_place_start {} {
    set cells [get_cells u_window.*]
    puts "pad: [llength $cells] window cells"
    set_placement_padding -instances $cells -left 2 -right 2
}
