# Hand-off abstract and mode constraints

# Take the routed database, the output folder and the revision
set database $::env(VIEWS_DB)
set folder $::env(VIEWS_DIR)
set revision $::env(VIEWS_REVISION)
puts "abstract: $revision from $database"

# Read the slow corner and the routed design
source flow/libraries.tcl
read_db $database

# Write the abstract
# The block's own wires and grid occupy every layer from M1 to M9, so each is blocked over the whole outline and
# the top reaches the block only at its pins (signals on M4 and M5, VDD and VSS on the M9 straps).
write_abstract_lef -bloat_occupied_layers $folder/$revision.lef

# Open the obstruction at the pins
# The blocked layers cover the pins too, and a chip's M9 strap could not reach the block's strap across the 1.07 um
# between the outline and the strap's end. Each signal pin is opened from its edge, and each supply strap along its
# whole column, with the layer's spacing to wide metal on every side.
puts [exec python3 flow/shape_abstract.py $folder/$revision.lef]
puts "abstract: wrote $folder/$revision.lef"

# Extract the routed wires, from which the port budgets find the mean clock arrival
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Write each mode's constraints as sign-off reads them, with propagated clocks
set ::clock_tree_built 1
foreach mode {func shift} {
    set ::MODE $mode
    read_sdc -mode $mode constraints/hessian_tsa.sdc
    write_sdc -mode $mode $folder/${revision}_$mode.sdc
    puts "abstract: wrote $folder/${revision}_$mode.sdc"
}
