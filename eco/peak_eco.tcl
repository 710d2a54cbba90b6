# Hessian-TSA peak error power ECO on the compact derivative's routed layout

# Read the compact derivative's routed design in both modes at each corner
set database build/flow/5_start.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/extra_steps.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set hold_cells [get_lib_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Note every start cell, and take the fill out
# Fill and decap cells are put back after routing wherever no new cell stands.
set start_cells [dict create]
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        continue
    }
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "peak: [dict size $start_cells] start cells, [llength $fill] fill and decap cells taken out"

# Lock every start cell, so that only new cells are legalized
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# Apply the patch
# Its pins name new nets, start nets by their driver, port nets after their buffer, and the read data
# registers' D nets before the patch takes them over.
set new_cells {}
set new_flops {}
set touched {}
set taps [dict create]
set clocks {}
set clock_peers [dict create]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "peak: instance $name is not in the layout"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "peak: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc patch_cell {name master unit} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "peak: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::new_cells $inst
    if {[string match SDFH* $master]} {
        lappend ::new_flops $inst
    }
}

proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "peak: no port $port"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match port_buffer* [$buffer getName]] && [string match BUF* [[$buffer getMaster] getName]]} {
            return [[find_iterm $buffer Y] getNet]
        }
    }
    return $net
}

proc patch_pin {name pin kind args} {
    set iterm [find_iterm [find_inst $name] $pin]
    switch $kind {
        new {
            set net [$::block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [lindex $args 0]]
                $net setSigType SIGNAL
            }
        }
        port {
            set net [port_net [lindex $args 0]]
        }
        inst {
            set net [[find_iterm [find_inst [lindex $args 0]] [lindex $args 1]] getNet]
            if {[dict exists $::start_cells [lindex $args 0]]} {
                dict lappend ::taps [$net getName] $iterm
            }
        }
        dpin {
            set net [[find_iterm [find_inst [lindex $args 0]] D] getNet]
        }
        rewire {
            set net [$::block findNet [lindex $args 0]]
            set old [$iterm getNet]
            lappend ::touched [$old getName]
            $iterm disconnect
        }
        default {
            error "peak: unknown pin kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "peak: $name/$pin has no net ($kind $args)"
    }
    if {$kind ne "new"} {
        lappend ::touched [$net getName]
    }
    $iterm connect $net
}

proc patch_clock_peers {clock peers} {
    dict set ::clock_peers $clock $peers
}

proc patch_clock {name clock} {
    lappend ::clocks [list $name [dict get $::clock_peers $clock]]
}

source build/flow/peak_patch.tcl

# Buffer each tapped start net at its driver
# The new loads of a start net hang on one buffer beside the net's driver, so that the start paths through the net
# see one small input more rather than the new pins and their wire.
set tap_drivers [dict create]
dict for {net_name iterms} $taps {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [dict exists $start_cells [[$iterm getInst] getName]]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "peak: no start cell drives the tapped net $net_name"
    }
    set index [dict size $tap_drivers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] peak_tap_buffer_$index]
    lappend new_cells $buffer
    set tap_net [odb::dbNet_create $block peak_tap_$index]
    $tap_net setSigType SIGNAL
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    [find_iterm $buffer A] connect $net
    [find_iterm $buffer Y] connect $tap_net
    dict set tap_drivers [$buffer getName] [$driver getName]
}
puts "peak: [dict size $tap_drivers] tapped start nets buffered at their drivers"
puts "peak: [llength $new_cells] cells added, [llength $new_flops] of them registers"

# Start each new cell at the mean place of the cells it connects to
# A few rounds let cells that connect only to new cells follow those that connect to placed ones.
set core [$block getCoreArea]
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                set peer_name [$peer getName]
                if {[dict exists $start_cells $peer_name]} {
                    lassign [dict get $start_cells $peer_name] x y
                } elseif {[dict exists $placed $peer_name]} {
                    lassign [dict get $placed $peer_name] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
dict for {buffer_name driver_name} $tap_drivers {
    dict set placed $buffer_name [lrange [dict get $start_cells $driver_name] 0 1]
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "peak: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $placed [$inst getName]] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
set displacement 0
foreach inst $new_cells {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set displacement [expr {max($displacement, abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "peak: new cells legalized, largest move from the mean place %.1f um" [expr {$displacement / 1000.0}]]

# Order registers along a nearest-neighbour path
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest_path {members} {
    set path [list [lindex $members 0]]
    set left [lrange $members 1 end]
    while {$left ne ""} {
        set last [lindex $path end]
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            set d [distance $last [lindex $left $index]]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
        }
        lappend path [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $path
}

# Give the new registers a branch of their own in each clock's tree
# Each run of at most 16 registers along the path gets a copy of the nearest leaf buffer of its clock, placed at
# the run's centre. The new leaves of a clock hang on one copy of the buffer that drives the nearest source leaf,
# fed from that buffer's own input, so the new branch has the depth of its neighbours and only one start clock
# net takes a load, one pin. The copy stands beside the buffer that it copies and is sized down in proportion to
# its leaves against that buffer's, so that a weak driver above it, such as the result clock gate, takes only a
# short wire and a small input more. BUFx12 stands for twelve, since its input is half of BUFx12f's. The scan enable of a run comes through a new buffer from the scan enable net of the
# nearest start register of the same clock.
proc copy_buffer {source name input_net} {
    set copy [odb::dbInst_create $::block [$source getMaster] $name]
    set net [odb::dbNet_create $::block ${name}_y]
    [find_iterm $copy A] connect $input_net
    [find_iterm $copy Y] connect $net
    lappend ::new_cells $copy
    return $copy
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set leaf_size 16
set domains [dict create]
foreach entry $clocks {
    lassign $entry name peers
    dict lappend domains $peers [find_inst $name]
}
set leaf_count 0
set branch_count 0
set cloned [dict create]
set scan_domains {}
dict for {peers members} $domains {
    set scan_peers {}
    set leaf_buffers [dict create]
    foreach peer_name $peers {
        set peer [find_inst $peer_name]
        if {![string match SDFH* [[$peer getMaster] getName]]} {
            continue
        }
        lappend scan_peers $peer
        set driver [[[find_iterm $peer CLK] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
        }
    }
    lappend scan_domains [list $members $scan_peers]
    set path [nearest_path $members]
    set groups [expr {([llength $path] + $leaf_size - 1) / $leaf_size}]
    set size [expr {([llength $path] + $groups - 1) / $groups}]
    set leaves {}
    for {set start 0} {$start < [llength $path]} {incr start $size} {
        set group [lrange $path $start [expr {$start + $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set center_x [expr {$sum_x / [llength $group]}]
        set center_y [expr {$sum_y / [llength $group]}]
        set source ""
        set source_distance 0
        dict for {buffer_name buffer} $leaf_buffers {
            if {![string match BUF* [[$buffer getMaster] getName]] || [dict exists $cloned $buffer_name]} {
                continue
            }
            lassign [$buffer getLocation] x y
            set d [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$source eq "" || $d < $source_distance} {
                set source $buffer
                set source_distance $d
            }
        }
        if {$source eq ""} {
            error "peak: no leaf buffer drives the clock of [[lindex $group 0] getName]"
        }
        dict set cloned [$source getName] 1
        lappend leaves [list $group $source $center_x $center_y]
    }

    # Copy the first source leaf's own driver as the new branch's root
    set first_source [lindex $leaves 0 1]
    set parent_net [[find_iterm $first_source A] getNet]
    set parent [[$parent_net getFirstOutput] getInst]
    set grandparent_net [[find_iterm $parent A] getNet]
    set branch [copy_buffer $parent peak_clock_branch_$branch_count $grandparent_net]
    set parent_fanout [expr {[llength [[[find_iterm $parent Y] getNet] getITerms]] - 1}]
    regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_(\w+)$} [[$parent getMaster] getName] -> strength flavor
    set needed [expr {$strength * [llength $leaves] / double($parent_fanout)}]
    foreach {size master} {2 BUFx2 3 BUFx3 4 BUFx4f 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12 16 BUFx16f 24 BUFx24} {
        if {$size >= $needed} {
            break
        }
    }
    $branch swapMaster [$db findMaster ${master}_ASAP7_75t_$flavor]
    set branch_net [[find_iterm $branch Y] getNet]
    $branch_net setSigType CLOCK
    lappend touched [$grandparent_net getName]
    place_at $branch {*}[$parent getLocation]
    puts "peak: branch peak_clock_branch_$branch_count ([[$branch getMaster] getName]) like [$parent getName]\
        ([[$parent getMaster] getName], $parent_fanout leaves) on [$grandparent_net getName], [llength $leaves] leaves"

    foreach leaf $leaves {
        lassign $leaf group source center_x center_y
        set copy [copy_buffer $source peak_clock_leaf_$leaf_count $branch_net]
        set leaf_net [[find_iterm $copy Y] getNet]
        $leaf_net setSigType CLOCK
        place_at $copy $center_x $center_y
        set enable_source ""
        set best_distance 0
        foreach peer $scan_peers {
            lassign [$peer getLocation] x y
            set d [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$enable_source eq "" || $d < $best_distance} {
                set enable_source $peer
                set best_distance $d
            }
        }
        set enable_net [[find_iterm $enable_source SE] getNet]
        set enable [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] peak_scan_enable_$leaf_count]
        set enable_out [odb::dbNet_create $block peak_scan_enable_${leaf_count}_y]
        [find_iterm $enable A] connect $enable_net
        [find_iterm $enable Y] connect $enable_out
        lappend new_cells $enable
        place_at $enable $center_x $center_y
        lappend touched [$enable_net getName]
        foreach inst $group {
            [find_iterm $inst CLK] connect $leaf_net
            [find_iterm $inst SE] connect $enable_out
        }
        puts "peak: leaf peak_clock_leaf_$leaf_count ([[$source getMaster] getName]) like [$source getName],\
            [llength $group] registers, scan enable from [$enable_net getName]"
        incr leaf_count
    }
    incr branch_count
}
detailed_placement

# Follow the scan chains
# The links may pass through buffers, the delay cells of hold repair and inverter pairs, and every flop passes on
# the complement of what it took.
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

proc scan_sinks {net depth inversions} {
    set sinks {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend sinks [list port $port $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master kind] && $depth > 0} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[scan_sinks $output [expr {$depth - 1}] \
                    [expr {$inversions + ($kind eq "INV" ? 1 : 0)}]]
            }
        }
    }
    return $sinks
}

proc trace_chains {} {
    global block chain_of
    array unset chain_of
    set summaries {}
    set links {}
    set on_chain 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set from "scan_in\[$chain\]"
        set inverts no
        set length 0
        set inversions 0
        set chain_clocks {}
        while {1} {
            set sinks [scan_sinks $net 12 [expr {$inverts eq "yes" ? 1 : 0}]]
            if {[llength $sinks] != 1} {
                error "peak: chain $chain forks or stops after $length flops at net [$net getName]"
            }
            lassign [lindex $sinks 0] kind sink link_inversions
            set inverts [expr {$link_inversions % 2 ? "yes" : "no"}]
            if {$inverts eq "yes"} {
                incr inversions
            }
            if {$kind eq "port"} {
                if {[$sink getName] ne "scan_out\[$chain\]"} {
                    error "peak: chain $chain ends at [$sink getName]"
                }
                lappend links [list $chain [expr {$length + 1}] $from [$sink getName] $inverts]
                break
            }
            if {[info exists chain_of([$sink getName])]} {
                error "peak: [$sink getName] is on chain $chain and chain $chain_of([$sink getName])"
            }
            set chain_of([$sink getName]) $chain
            incr length
            lappend links [list $chain $length $from [$sink getName] $inverts]
            dict set chain_clocks [clock_port [[$sink findITerm CLK] getNet]] 1
            set from [$sink getName]
            set inverts yes
            set net [[$sink findITerm QN] getNet]
        }
        if {[dict size $chain_clocks] != 1} {
            error "peak: chain $chain mixes the clocks [dict keys $chain_clocks]"
        }
        set inverted [expr {$inversions % 2 ? "yes" : "no"}]
        lappend summaries [list $chain [dict keys $chain_clocks] $length $inverted]
        puts "peak: chain $chain on [dict keys $chain_clocks], $length flops, scan_out inverted $inverted"
        incr on_chain $length
    }
    return [list $summaries $links $on_chain]
}

# Trace the start chains
lassign [trace_chains] start_summaries start_links
set chain_length [dict create]
foreach summary $start_summaries {
    dict set chain_length [lindex $summary 0] [lindex $summary 2]
}

# Splice the new registers into the scan chains
# Each clock's new registers are cut along the path into even segments of at most 40, and each segment goes in ahead
# of a start register of its clock, taking over that register's scan input. Of the registers within reach of the
# segment's ends (their two distances summing to 60 um at most), the one on the shortest chain is taken, so that
# the chains stay near their lengths without long scan wires; with none in reach, the nearest. Synchronizer stages
# are left alone.
set segment_length 40
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set used_targets [dict create]
foreach domain $scan_domains {
    lassign $domain members candidates
    set path [nearest_path $members]
    set segments [expr {([llength $path] + $segment_length - 1) / $segment_length}]
    set size [expr {([llength $path] + $segments - 1) / $segments}]
    for {set start 0} {$start < [llength $path]} {incr start $size} {
        set segment [lrange $path $start [expr {$start + $size - 1}]]
        set first [lindex $segment 0]
        set last [lindex $segment end]
        set target ""
        set target_distance 0
        set target_length 0
        foreach candidate $candidates {
            set candidate_name [$candidate getName]
            if {[dict exists $used_targets $candidate_name] || [string match *sync* $candidate_name]
                || ![info exists chain_of($candidate_name)]} {
                continue
            }
            set d [expr {[distance $first $candidate] + [distance $last $candidate]}]
            set length [dict get $chain_length $chain_of($candidate_name)]
            set near [expr {$d <= $reach}]
            set target_near [expr {$target ne "" && $target_distance <= $reach}]
            if {$target eq "" || ($near && !$target_near)
                || ($near && $target_near && ($length < $target_length
                    || ($length == $target_length && $d < $target_distance)))
                || (!$near && !$target_near && $d < $target_distance)} {
                set target $candidate
                set target_distance $d
                set target_length $length
            }
        }
        set shortest $chain_of([$target getName])
        dict incr chain_length $shortest [llength $segment]
        dict set used_targets [$target getName] 1
        set scan_in [find_iterm $target SI]
        set source_net [$scan_in getNet]
        lappend touched [$source_net getName]
        $scan_in disconnect
        [find_iterm $first SI] connect $source_net
        for {set index 1} {$index < [llength $segment]} {incr index} {
            [find_iterm [lindex $segment $index] SI] connect \
                [[find_iterm [lindex $segment [expr {$index - 1}]] QN] getNet]
        }
        $scan_in connect [[find_iterm $last QN] getNet]
        puts "peak: [llength $segment] new registers ahead of [$target getName] on chain $shortest"
    }
}

# Time the patch on placement parasitics
estimate_parasitics -placement
report_scenes "peak: patched and placed"

# Repair the new logic alone
# Every start cell and every start net but the tapped ones is marked dont_touch, so that repair sizes, swaps and
# buffers only the new cells and nets, may split the load of a tapped start net with a new buffer, and legalizing
# places its buffers in free sites. The margin covers the slack that routing the new wires takes from the start
# paths.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![string match peak_* [$net getName]] && ![dict exists $taps [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design
repair_timing -setup -setup_margin 15 {*}$::setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::hold_margin
set_dont_use $hold_cells
detailed_placement
foreach object $held {
    $object setDoNotTouch 0
}
estimate_parasitics -placement
report_scenes "peak: repaired"

write_db build/flow/5_patched.odb
if {[info exists ::env(PEAK_STOP)] && $::env(PEAK_STOP) eq "placed"} {
    exit
}

# Take the wires off every start net whose pins changed
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "peak: [llength $touched] start nets lost their wires"

global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "peak: global routes"
if {[info exists ::env(PEAK_STOP)] && $::env(PEAK_STOP) eq "global"} {
    exit
}

# Route in detail
detailed_route -output_drc build/flow/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_scenes "peak: extracted routes"

# Put back the fill that no new cell covers, and fill the rest
set covered [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
set kept 0
foreach entry $fill {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set hit 0
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr kept
}
filler_placement {DECAPx* FILLER*}
global_connect
puts "peak: $kept fill cells put back, [llength $removed] under new cells"
set channel [open build/flow/peak_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# Check that no start cell moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] x y status
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            error "peak: start cell $name moved"
        }
        if {$status eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Fail on a routing violation left with the fill in place
detailed_route -check_only -output_drc build/flow/5_route_drc_final.rpt
if {[file size build/flow/5_route_drc_final.rpt] != 0} {
    error "peak: the router's check found violations, listed in build/flow/5_route_drc_final.rpt"
}

write_db build/flow/5_route.odb


# Trace the chains again, and check that every scan flop but the spares is on one
lassign [trace_chains] summaries links on_chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
if {$on_chain != $scan_flops} {
    error "peak: the chains hold $on_chain flops, not the $scan_flops scan flops"
}
set description [open build/flow/scan_chains.txt w]
puts $description "# Scan chains of hessian_tsa_snr_compact_peak, traced in build/flow/5_route.odb"
puts $description "# summary chain clock length inverted"
puts $description "# link chain position from to inverts"
foreach summary $summaries {
    puts $description "summary [join $summary]"
}
foreach link $links {
    puts $description "link [join $link]"
}
close $description
