# Hessian-TSA floorplan

# Read the technology, cells and SRAM
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/libraries.tcl
read_lef $platform/lef/$sram_macro.lef

# Read the netlist and constraints
read_verilog build/synth/hessian_tsa.v
link_design hessian_tsa
set TEST_PINS free
read_sdc constraints/hessian_tsa.sdc

# Read the floorplan description, the base's unless the make rule names another
# The router's Tcl does not search the system's library folder, where tcllib lies.
lappend auto_path /usr/share/tcltk
package require json
set description flow/floorplan.json
if {[info exists ::env(FLOORPLAN_JSON)]} {
    set description $::env(FLOORPLAN_JSON)
}
set channel [open $description]
set floorplan [json::json2dict [read $channel]]
close $channel

# Make the die, core, rows and tracks
initialize_floorplan -die_area [dict get $floorplan die] -core_area [dict get $floorplan core] \
    -site [dict get $floorplan site]
source $platform/openRoad/make_tracks.tcl

# Index the SRAM places by bank
set places {}
foreach macro [dict get $floorplan macros] {
    dict set places [dict get $macro bank],[dict get $macro index] $macro
}

# Place the SRAMs, found by master and bank index
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sram [dict get $floorplan sram]
if {$sram ne $sram_macro} {
    error "floorplan: $description places $sram, the flow reads $sram_macro"
}
set orientations {N R0 FN MY FS MX S R180}
set halo [expr {round([dict get $floorplan halo_um] * $micron)}]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_(sample|label)_bank\\?\[(\d+)\\?\]} $name -> bank index]} {
        error "SRAM $name belongs to no sample or label bank"
    }
    if {![dict exists $places $bank,$index]} {
        error "the floorplan has no place for $name"
    }
    set spot [dict get $places $bank,$index]
    place_macro -macro_name $name -location [list [dict get $spot x] [dict get $spot y]] \
        -orientation [dict get $orientations [dict get $spot orientation]] -exact
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo 0
    incr placed
}
if {$placed != [dict size $places]} {
    error "placed $placed SRAMs, the floorplan has [dict size $places]"
}
puts "floorplan: placed $placed SRAMs"

# Cut the rows around each SRAM's halo
set halo_um [dict get $floorplan halo_um]
cut_rows -halo_width_x $halo_um -halo_width_y $halo_um

# Keep the placer out of each SRAM's pin escape, beyond its halo
# The blockages are soft, so that the row end caps beside the halo stay legal.
set escape [expr {round([dict get $floorplan pin_escape_um] * $micron)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    set box [$inst getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    if {[$inst getOrient] in {R0 MX}} {
        set right [expr {[$box xMin] - $halo}]
        set left [expr {$right - $escape}]
    } else {
        set left [expr {[$box xMax] + $halo}]
        set right [expr {$left + $escape}]
    }
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setSoft
}

# Keep the placer out of the description's soft blockages, if it has any
if {[dict exists $floorplan soft_blockages]} {
    foreach box [dict get $floorplan soft_blockages] {
        set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $micron)}}]]
        $blockage setSoft
    }
    puts "floorplan: [llength [dict get $floorplan soft_blockages]] soft blockages from the description"
}

# Place every pin on its edge, in the order and pitch of the description
set die [dict get $floorplan die]
foreach group [dict get $floorplan pins] {
    set position [dict get $group start]
    foreach port [dict get $group ports] {
        switch [dict get $group edge] {
            west { set location [list [lindex $die 0] $position] }
            east { set location [list [lindex $die 2] $position] }
            south { set location [list $position [lindex $die 1]] }
            north { set location [list $position [lindex $die 3]] }
        }
        place_pin -pin_name $port -layer [dict get $group layer] -location $location -force_to_die_boundary
        set position [expr {$position + [dict get $group pitch]}]
    }
}
puts "floorplan: placed [llength [$block getBTerms]] pins"

# Keep signals on M2 to M7 and clock trunks on M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

# Save the floorplan
file mkdir build/flow
write_db build/flow/2_floorplan.odb
