# Scan flop swap

# Read the power grid
source flow/libraries.tcl
read_db build/flow/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan inputs low until the chains are stitched
# One tie cell serves every flop, and its net is left alone by repair, since stitching takes it away.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin, but for the reset synchronizers
# test_mode bypasses the reset synchronizers, so their flops stay off the chains. The clock-domain synchronizers
# are scanned like any other flop. The twin has two more pins, which the database cannot swap in place, so the
# flop is made again under its own name.
set synchronizer {(^|\.)u_(core|fabric)_reset_(sync|to_core|to_fabric)\.stage_(meta|sync)}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])(_ASAP7_75t_\w+)$} $master -> size flavor]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $synchronizer $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFH$size$flavor] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}
$tie_net setDoNotTouch 1
puts "scan: swapped $swapped flops, kept $kept reset synchronizer flops"

# Check that no plain flop is left outside the synchronizers
foreach inst [$block getInsts] {
    if {[string match DFFH* [[$inst getMaster] getName]] && ![regexp $synchronizer [$inst getName]]} {
        error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

# Save the scan netlist
write_db build/flow/2_scan.odb
