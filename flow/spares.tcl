# Spare cells

# Read the placement and the cluster plan
source flow/libraries.tcl
read_db build/flow/3_place.odb
source build/flow/spare_plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Set the mix of one cluster
# The kit has no two-input mux, so AO22 with a spare inverter on the select takes its place. The flops are the
# design's own scan flop, left off the chains.
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_R 3
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 3
    buf BUFx2_ASAP7_75t_R 2
    bufx4 BUFx4f_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 2
    xor2 XOR2x2_ASAP7_75t_R 1
    xnor2 XNOR2x2_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 2
    tiehi TIEHIx1_ASAP7_75t_R 1
}
set inputs_per_tie 11
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Create each cluster's spares and tie their inputs low
# Gates and ties are kept from every later repair. The flops stay free, because the tree builder stops at a flop
# that may not be touched, and it puts their clock pins on the tree like any other sink.
set created 0
set flops 0
foreach cluster $spare_clusters {
    lassign $cluster index unit clock x y
    set prefix [format "spare_%02d" $index]
    set clock_net [[$block findBTerm $clock] getNet]
    set column 0
    set row 0
    set ties {}
    set kept {}
    set tied 0
    set tie_net NULL
    foreach {kind master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
            $inst setLocation [expr {round(($x + 1.0 * $column) * $micron)}] [expr {round(($y + 0.27 * $row) * $micron)}]
            $inst setPlacementStatus PLACED
            incr created
            incr column
            if {$column == 5} {
                set column 0
                incr row
            }
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
                incr flops
            } else {
                lappend kept $inst
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} {
                    continue
                }
                if {$tie_net eq "NULL" || $tied == $inputs_per_tie} {
                    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_[llength $ties]]
                    set tie_net [odb::dbNet_create $block ${prefix}_tie_[llength $ties]]
                    [$tie findITerm L] connect $tie_net
                    $tie setLocation [expr {round($x * $micron)}] [expr {round(($y - 0.27) * $micron)}]
                    $tie setPlacementStatus PLACED
                    lappend ties $tie
                    set tied 0
                    incr created
                }
                $iterm connect $tie_net
                incr tied
            }
        }
    }
    foreach inst [concat $kept $ties] {
        $inst setDoNotTouch 1
    }
    foreach tie $ties {
        [[$tie findITerm L] getNet] setDoNotTouch 1
    }
    puts "spares: cluster $index for $unit at ($x, $y) um, [llength $ties] ties, flops on $clock"
}
puts "spares: created $created cells in [llength $spare_clusters] clusters, $flops flops"

# Connect the supplies and legalize
global_connect
detailed_placement
check_placement -verbose

# Report how far legalization moved the spares from their cluster centres
set farthest 0.0
foreach cluster $spare_clusters {
    lassign $cluster index unit clock x y
    foreach inst [$block getInsts] {
        if {![string match [format "spare_%02d_*" $index] [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] / double($micron) - $x) + abs([$box yMin] / double($micron) - $y)}]
        set farthest [expr {max($farthest, $distance)}]
    }
}
puts [format "spares: farthest spare %.1f um from its cluster centre" $farthest]

# Report the spares' share of the standard cells
set spare_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "spares: %d of %d cells (%.2f%%), %.1f of %.1f um2 (%.2f%%)" $created $cells \
    [expr {100.0 * $created / $cells}] $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]

# Save the placement with spares, its DEF and its netlist
write_db build/flow/3_spares.odb
write_def build/flow/3_spares.def
write_verilog build/flow/3_spares.v
