# Hessian-TSA frozen floorplan export

# Read the base revision's floorplan and power grid
source flow/libraries.tcl
read_db build/flow/2_pdn.odb

# Keep the SRAMs and drop the base's standard cells
# The drop's netlist has cells of the same names with other masters, which the DEF must not carry over.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "export: removed $removed standard cells, kept [llength [$block getInsts]] SRAMs"

# Write the floorplan as DEF without its signal nets
# The drop's nets differ from the base's, and the floorplan stage takes only the pins' nets, which keep the
# port names.
file mkdir build/snr/build/flow
set full build/snr/build/flow/2_base_full.def
write_def $full
set channel [open $full]
set text [read $channel]
close $channel
if {![regsub {\nNETS [0-9]+ ;\n.*?\nEND NETS\n} $text "\n" text]} {
    error "export: $full has no NETS section"
}
set channel [open build/snr/build/flow/2_base_pdn.def w]
puts -nonewline $channel $text
close $channel
puts "export: wrote build/snr/build/flow/2_base_pdn.def"
