# Hessian-TSA final drop on the frozen floorplan

# Read the technology, cells and SRAM
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
source flow/libraries.tcl

# Take the netlist to lay out and the database to write, the drop's unless the make rule names others
# The 150 GBd grade lays out its own netlist on the same floorplan.
set netlist build/snr/build/synth/hessian_tsa.v
set database build/snr/build/flow/2_pdn.odb
if {[info exists ::env(FLOORPLAN_NETLIST)]} {
    set netlist $::env(FLOORPLAN_NETLIST)
}
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}

# Read the netlist and constraints
read_verilog $netlist
link_design hessian_tsa
set TEST_PINS free
read_sdc constraints/hessian_tsa.sdc

# Create the supply nets and pins, so that the base's grid lands on them
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
}

# Take the outline, rows, tracks, pins, SRAMs with their halos, blockages and grid from the base
# Only the SRAMs are placed in the base's floorplan, and their instance names are the same in both netlists.
read_def -floorplan_initialize build/snr/build/flow/2_base_pdn.def

# Check that every frozen object arrived
# The router's Tcl does not search the system's library folder, where tcllib lies.
lappend auto_path /usr/share/tcltk
package require json
set channel [open flow/floorplan.json]
set floorplan [json::json2dict [read $channel]]
close $channel
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set frozen [lmap edge [dict get $floorplan die] {expr {round($edge * $micron)}}]
if {$outline ne $frozen} {
    error "floorplan: the die is $outline, not the frozen $frozen"
}
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM" || [$inst getHalo] eq "NULL"} {
        error "floorplan: SRAM [$inst getName] came without its place or halo"
    }
    incr srams
}
if {$srams != 18} {
    error "floorplan: $srams SRAMs placed, not 18"
}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: pin [$bterm getName] has no place"
    }
}
foreach name {VDD VSS} {
    if {[llength [[$block findNet $name] getSWires]] == 0} {
        error "floorplan: the grid of $name did not arrive"
    }
}
puts "floorplan: die, [llength [$block getBTerms]] pins, $srams SRAMs, [llength [$block getBlockages]] blockages and the grid taken from the base"

# Connect every supply pin of the new netlist
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep signals on M2 to M7 and clock trunks on M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

# Check that both supplies are in one piece
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the floorplan with its grid
write_db $database
