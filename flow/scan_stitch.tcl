# Scan chain stitching

# Read the placement with its spares
source flow/libraries.tcl
read_db build/flow/3_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
    for {set step 0} {$step < 50} {incr step} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set through NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            set clock [$inst findITerm CLK]
            if {[llength $inputs] == 1} {
                set through [lindex $inputs 0]
            } elseif {$clock ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
                set through $clock
            }
        }
        if {$through eq "NULL" || [$through getNet] eq "NULL"} {
            return ""
        }
        set net [$through getNet]
    }
    return ""
}

# Order flops along columns, from one side of their box to the other
# The column width balances the runs along each column against the steps between columns, for the flops' density.
proc columns {flops side} {
    if {![llength $flops]} {
        return {}
    }
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set left [lindex $xs 0]
    set right [lindex $xs end]
    set height [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
    set width [expr {$right - $left + 1}]
    set column [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        if {$side eq "west"} {
            set index [expr {($right - $x) / $column}]
        } else {
            set index [expr {($x - $left) / $column}]
        }
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $name]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

# Order one chain's flops from its east end to the west and back
# The scan ports stand on the east edge, so the upper half runs west and the lower half returns east.
proc serpentine {flops} {
    set flops [lsort -integer -decreasing -index 2 $flops]
    set half [expr {([llength $flops] + 1) / 2}]
    set upper [lrange $flops 0 [expr {$half - 1}]]
    set lower [lrange $flops $half end]
    return [concat [columns $upper west] [columns $lower east]]
}

# Sort the scan flops by clock, with their centres
# The spare flops stay off the chains, so that a metal-only change can take one without cutting a chain.
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set flop [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq "core_clk"} {
        lappend core_flops $flop
    } elseif {$clock eq "fabric_clk"} {
        lappend fabric_flops $flop
    } else {
        error "scan flop [$inst getName] has no clock from core_clk or fabric_clk"
    }
}
puts "stitch: [llength $core_flops] core flops, [llength $fabric_flops] fabric flops"

# Cut the core flops into seven stripes of equal count from north to south
# Each stripe goes to the core chain whose scan input stands next highest on the east edge.
set core_chains [lsort -integer -decreasing -index 1 [lmap chain {0 1 2 3 4 5 6} {
    list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
}]]
set core_flops [lsort -integer -decreasing -index 2 $core_flops]
set count [llength $core_flops]
set first 0
set stripe 0
foreach entry $core_chains {
    incr stripe
    set last [expr {$stripe * $count / 7 - 1}]
    set chain_flops([lindex $entry 0]) [lrange $core_flops $first $last]
    set first [expr {$last + 1}]
}
set chain_flops(7) $fabric_flops

# Order each chain, and keep a synchronizer's first stage off its end
# A first stage that drove scan_out would send a possibly metastable value out of the block.
set first_stage {(^|\.)u_[^.]*sync[^.]*\.stage_meta}
for {set chain 0} {$chain < 8} {incr chain} {
    set order [serpentine $chain_flops($chain)]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $first_stage [lindex $order $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$index != [llength $order] - 1} {
        puts "stitch: chain $chain moves [lindex $order $index] to its end, after a synchronizer's first stage"
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    set chain_order($chain) $order
}

# Free the scan inputs from the temporary tie
set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0
foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
    } else {
        $iterm disconnect
    }
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# Stitch each chain from its scan input to its scan output
# A link longer than 40 um starts at a buffer beside its source flop, so that the long wire hangs on the buffer
# and not on the flop's functional net.
set long_link [expr {40 * [[$db getTech] getDbUnitsPerMicron]}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set link_buffers 0
set unused_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous NULL
    foreach name $chain_order($chain) {
        set flop [$block findInst $name]
        if {$previous ne "NULL"} {
            set from [$previous getBBox]
            set to [$flop getBBox]
            if {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin]) > $long_link} {
                set buffer [odb::dbInst_create $block $buffer_master "scan_link_buffer_$link_buffers"]
                set link_net [odb::dbNet_create $block "scan_link_$link_buffers"]
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $link_net
                $buffer setLocation [$from xMin] [$from yMin]
                $buffer setPlacementStatus PLACED
                set net $link_net
                incr link_buffers
            }
        }
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        set previous $flop
    }

    # Drive the scan output from a buffer beside the last flop
    # The flop's output net then carries only the buffer's input, and the long wire to the east edge hangs on the
    # buffer.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer NULL
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set buffer $driver
        } elseif {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
        } else {
            error "scan_out\[$chain\] is driven by [$driver getName] ($master)"
        }
    }
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $port_net
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        lappend unused_nets [$input getNet]
        $input disconnect
    }
    $input connect $net
    $buffer setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
    $buffer setPlacementStatus PLACED
}
puts "stitch: $link_buffers links longer than 40 um start at a buffer"

# Remove the tie cells and nets that drove the scan outputs before
foreach net [lsort -unique $unused_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [$net getBTermCount]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
}

# Legalize the new and moved buffers
detailed_placement
check_placement -verbose

# Find the scan inputs and scan outputs that a net reaches, directly or through buffers
proc scan_sinks {net depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {[string match BUF* $master] && $depth > 0 && [[$inst findITerm Y] getNet] ne "NULL"} {
            set output [[$inst findITerm Y] getNet]
            foreach port [$output getBTerms] {
                if {[string match scan_out* [$port getName]]} {
                    lappend sinks [list port $port]
                }
            }
            lappend sinks {*}[scan_sinks $output [expr {$depth - 1}]]
        }
    }
    return $sinks
}

# Follow each chain through the database
# Every flop passes on the complement of what it took, through QN, so each link out of a flop inverts. The
# buffers on links keep the value.
set summaries {}
set on_chain 0
set links {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set from "scan_in\[$chain\]"
    set inverts no
    set length 0
    set inversions 0
    set clocks {}
    while {1} {
        set sinks [scan_sinks $net 3]
        if {[llength $sinks] != 1} {
            error "chain $chain forks or stops after $length flops at net [$net getName]"
        }
        lassign [lindex $sinks 0] kind sink
        if {$inverts eq "yes"} {
            incr inversions
        }
        if {$kind eq "port"} {
            if {[$sink getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends at [$sink getName]"
            }
            lappend links [list $chain [expr {$length + 1}] $from [$sink getName] $inverts]
            break
        }
        if {[info exists chain_of([$sink getName])]} {
            error "[$sink getName] is on chain $chain and chain $chain_of([$sink getName])"
        }
        set chain_of([$sink getName]) $chain
        incr length
        lappend links [list $chain $length $from [$sink getName] $inverts]
        dict set clocks [clock_port [[$sink findITerm CLK] getNet]] 1
        set from [$sink getName]
        set inverts yes
        set net [[$sink findITerm QN] getNet]
    }
    if {[dict size $clocks] != 1} {
        error "chain $chain mixes the clocks [dict keys $clocks]"
    }
    if {[regexp $first_stage [lindex $links end 2]]} {
        error "chain $chain ends on the synchronizer stage [lindex $links end 2]"
    }
    set inverted [expr {$inversions % 2 ? "yes" : "no"}]
    lappend summaries [list $chain [dict keys $clocks] $length $inverted]
    puts "stitch: chain $chain on [dict keys $clocks], $length flops, scan_out inverted $inverted"
    incr on_chain $length
}

# Check that every scan flop is on exactly one chain
set scan_flops [expr {[llength $core_flops] + [llength $fabric_flops]}]
if {$on_chain != $scan_flops} {
    error "the chains hold $on_chain flops, not the $scan_flops scan flops"
}

# Write the chain description
set description [open build/flow/scan_chains.txt w]
puts $description "# Scan chains of hessian_tsa, traced in build/flow/3_stitch.odb"
puts $description "# summary chain clock length inverted"
puts $description "# link chain position from to inverts"
foreach summary $summaries {
    puts $description "summary [join $summary]"
}
foreach link $links {
    puts $description "link [join $link]"
}
close $description
puts "stitch: $on_chain flops on 8 chains, described in build/flow/scan_chains.txt"

# Save the stitched placement, its DEF and its netlist
write_db build/flow/3_stitch.odb
write_def build/flow/3_stitch.def
write_verilog build/flow/3_stitch.v
