# Extra steps of the compact derivative

# Take the low-power revision's steps, which place each SRAM clock gate beside its clock pin
source flow/lp_steps.tcl

# Place globally with routability too
# The band between the rows is 17.2 um, and with timing alone the window packs it until a few of its gcells
# overflow by a track (run compact-0), so the placer also spreads cells where global routing finds congestion.
set ::global_placement_options {-timing_driven -routability_driven -density 0.55}
