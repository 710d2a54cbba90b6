# Steps of run compact-1c

# Place with timing alone, as the 256x256 derivative does
source flow/lp_steps.tcl

# Pad the window's named cells by two sites on each side
proc step_place_start {} {
    set cells [get_cells u_window.*]
    puts "pad: [llength $cells] window cells"
    set_placement_padding -instances $cells -left 2 -right 2
}
