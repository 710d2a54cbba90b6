# Integration trial of the abstract

# Take the abstract and the output folder
set abstract $::env(TRIAL_LEF)
set folder $::env(TRIAL_DIR)
file mkdir $folder
puts "integration trial: $abstract"

# Read the kit and the abstract
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract

# Make the test die, with a top pin and net for each signal pin of the block
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip hessian_tsa_trial]
set master [$db findMaster hessian_tsa]
set macro [odb::dbInst_create $block $master u_block]
set signals {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set net [odb::dbNet_create $block $name]
    if {[$mterm getSigType] in {POWER GROUND}} {
        $net setSpecial
        $net setSigType [$mterm getSigType]
    } else {
        [odb::dbBTerm_create $net $name] setIoType [$mterm getIoType]
        lappend signals $net
    }
    [$macro findITerm $name] connect $net
}
puts "integration trial: [llength $signals] signal nets"

# Leave at least 100 um around the block
# The margin is a whole number of 8.64 um steps, the least common multiple of the track pitches (36 to 80 nm)
# and the row height (270 nm), so that the block's pins sit on the die's tracks.
set step 8640
set margin [expr {int(ceil(100000.0 / $step)) * $step}]
set width [expr {([$master getWidth] + 2 * $margin) / 1000.0}]
set height [expr {([$master getHeight] + 2 * $margin) / 1000.0}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
$macro setOrigin $margin $margin
$macro setPlacementStatus FIRM
puts "integration trial: die $width x $height um, block at ([expr {$margin / 1000.0}], [expr {$margin / 1000.0}])"

# Find the block's supply straps
proc strap_boxes {macro name} {
    set boxes {}
    set origin [$macro getOrigin]
    foreach mpin [[[$macro getMaster] findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] + [lindex $origin 0]}] [expr {[$box yMin] + [lindex $origin 1]}] \
                [expr {[$box xMax] + [lindex $origin 0]}] [expr {[$box yMax] + [lindex $origin 1]}]]
        }
    }
    return [lsort -integer -index 1 $boxes]
}
set ground_straps [strap_boxes $macro VSS]
set power_straps [strap_boxes $macro VDD]
lassign [lindex $ground_straps 0] strap_layer ground_left - ground_right
set power_left [lindex $power_straps 0 1]
set strap_pitch [expr {[lindex $ground_straps 1 1] - $ground_left}]
set strap_width [expr {$ground_right - $ground_left}]
set strap_spacing [expr {$power_left - $ground_right}]
if {$strap_layer ne "M9" || $strap_spacing <= 0} {
    error "integration trial: the block's supply pins are not VSS and VDD straps on M9"
}
puts "integration trial: [llength $ground_straps] VSS and [llength $power_straps] VDD straps on M9,\
    [expr {$strap_width / 1000.0}] um wide at a [expr {$strap_pitch / 1000.0}] um pitch"

# Build the top grid on M8 and M9, with its M9 straps in line with the block's
set um_width [expr {$strap_width / 1000.0}]
set um_spacing [expr {$strap_spacing / 1000.0}]
set um_pitch [expr {$strap_pitch / 1000.0}]
set um_offset [expr {fmod(($ground_left + $strap_width / 2) / 1000.0, $um_pitch)}]
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M8 -width $um_width -spacing $um_spacing -pitch $um_pitch -offset $um_offset
add_pdn_stripe -grid top -layer M9 -width $um_width -spacing $um_spacing -pitch $um_pitch -offset $um_offset
# The default via array from M8 to M9 breaks the via spacing rules, so its cuts are spread as in the block's grid.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Build the grid
# Its own check warns here that the block's pins are cut off, which the next step mends.
pdngen

# Run each top M9 strap on across the block, over the block's own strap
# The grid stops its straps short of the block, so each gap between a strap below and a strap above the block is
# closed by a piece of the same width, which lies on the block's strap and on the opening around it.
set joined 0
foreach name {VSS VDD} {
    set net [$block findNet $name]
    set pieces {}
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend pieces [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap [strap_boxes $macro $name] {
        lassign $strap layer left bottom right top
        set below {}
        set above {}
        foreach piece $pieces {
            lassign $piece piece_left piece_bottom piece_right piece_top
            if {$piece_left != $left || $piece_right != $right} {
                continue
            }
            if {$piece_top <= $bottom && ($below eq "" || $piece_top > $below)} {
                set below $piece_top
            }
            if {$piece_bottom >= $top && ($above eq "" || $piece_bottom < $above)} {
                set above $piece_bottom
            }
        }
        if {$below eq "" || $above eq ""} {
            puts "integration trial: no top strap lines up with the block's $name strap at x [expr {$left / 1000.0}]"
            continue
        }
        odb::dbSBox_create $swire [[$db getTech] findLayer M9] $left $below $right $above STRIPE
        incr joined
    }
}
set supply_straps [expr {[llength $ground_straps] + [llength $power_straps]}]
puts "integration trial: $joined of $supply_straps block straps joined to the top grid"

# Check that each supply is one piece, the block's pins included
set supply_faults 0
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name -error_file $folder/supply_$name.rpt} message]} {
        puts "integration trial: $name is not in one piece: $message"
        incr supply_faults
    }
}

# Place the top pins on the die edges, spread 1 um apart
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -corner_avoidance 20

# Route on the signal layers of the block
set_routing_layers -signal M2-M7
global_route -congestion_report_file $folder/congestion.rpt
detailed_route -output_drc $folder/route_drc.rpt
write_def $folder/trial.def

# Count the router's violations, then those of every shape with the supply straps included
proc count_violations {report} {
    set stream [open $report]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}
set route_violations [count_violations $folder/route_drc.rpt]
drt::check_drc -output_file $folder/drc.rpt
set violations [count_violations $folder/drc.rpt]

# Count the nets without wire
set unrouted 0
foreach net $signals {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Report the counts, and fail on any
set result "route_violations $route_violations violations $violations unrouted $unrouted\
    supply_faults $supply_faults joined $joined of $supply_straps"
set stream [open $folder/trial.txt w]
puts $stream "nets [llength $signals] $result"
close $stream
puts "integration trial: [llength $signals] nets, $result"
if {$route_violations || $violations || $unrouted || $supply_faults || $joined != $supply_straps} {
    error "integration trial: FAIL"
}
puts "integration trial: PASS"
