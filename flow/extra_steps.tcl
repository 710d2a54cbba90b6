# Extra steps of a configuration at fixed points of the layout stages

# Set the options that the stages use, as every released revision has them
# A configuration's steps file may change them before the stage uses them.
set ::global_placement_options {-timing_driven -density 0.55}
set ::setup_repair_options {}
set ::hold_margin 5

# Read the configuration's steps file, if its make rule names one in EXTRA_STEPS
# The file defines a procedure step_POINT for each point at which it acts. Without the variable, every point
# passes and the stages run as they did for the released revisions.
if {[info exists ::env(EXTRA_STEPS)]} {
    if {![file readable $::env(EXTRA_STEPS)]} {
        error "extra steps: $::env(EXTRA_STEPS) cannot be read"
    }
    source $::env(EXTRA_STEPS)
    puts "extra steps: read $::env(EXTRA_STEPS)"
}

# Run the configuration's step at one point, if it has one
proc run_extra_steps {point} {
    if {[llength [info procs ::step_$point]]} {
        puts "extra steps: $point"
        ::step_$point
    }
}
