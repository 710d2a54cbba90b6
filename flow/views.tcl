# Hand-off timing views of one corner

# Take the routed database, the output folder, the revision and the corner
set database $::env(VIEWS_DB)
set folder $::env(VIEWS_DIR)
set revision $::env(VIEWS_REVISION)
set corner $::env(VIEWS_CORNER)
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $corner]} {
    error "views: VIEWS_CORNER must be slow, typical or fast, not $corner"
}
set process [dict get $corners $corner]
puts "views: $revision at the $corner corner from $database"

# Read this corner's libraries alone, then the SRAM
# A session with several corners gives the fast view the slow clock-to-output, so each corner has its own.
# The SRAM has a typical view only, so every corner takes it.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

# Read the routed design
read_db $database

# Read the functional constraints with propagated clocks
# TIMING_VIEW leaves the driving cell off the clock ports, whose delay would otherwise enter every arc of the model.
set ::MODE func
set ::TIMING_VIEW 1
set ::clock_tree_built 1
read_sdc constraints/hessian_tsa.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts [format "views: %s setup %.1f ps, hold %.1f ps on extracted wires" $corner [sta::worst_slack -max] \
    [sta::worst_slack -min]]

# Write the timing model and the parasitics
set view ${revision}_[string tolower $process]
write_timing_model -library_name $view $folder/$view.lib
write_spef $folder/$view.spef
puts "views: wrote $view.lib and $view.spef to $folder"
