# Extra steps of the low-power revision and its 256x256 derivative: each SRAM's clock gate beside its clock pin
#
# The gate's output drives one macro clock pin and its input is a leaf of the register tree. Placed beside the
# pin, the gated net is short, the gate sits outside the SRAM's pin escape, and the tree builder reaches the gate
# as it reached the pin before. The global placer put the gate somewhere between its enable register and the
# pin; this step moves it to the pin's row, just past the halo and the escape, before the legalizer runs.

proc step_place_repaired {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    # halo 2.0 um, escape 2.0 um (flow/floorplan.json), and 0.5 um more
    set reach [expr {round(4.5 * $micron)}]
    set moved 0
    set srams 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr srams
        set name [$inst getName]
        # Names keep the netlist's escapes before the brackets
        if {![regexp {^g_(sample|label)_bank\\?\[\d+\\?\]\.u_bank\.u_macro$} $name]} {
            error "lp steps: unexpected SRAM name $name"
        }
        set gate_name "[string range $name 0 end-7]u_gate.u_icg"
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            error "lp steps: $name has no clock gate $gate_name"
        }
        set pin [$inst findITerm clk]
        if {$pin eq "NULL" || [$pin getNet] ne [[$gate findITerm GCLK] getNet]} {
            error "lp steps: the gate of $name does not drive its clock pin"
        }
        set box [$inst getBBox]
        set pin_box [$pin getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width [[$gate getMaster] getWidth]
        if {[$inst getOrient] in {R0 MX}} {
            set x [expr {[$box xMin] - $reach - $width}]
        } else {
            set x [expr {[$box xMax] + $reach}]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "lp steps: %s at %.3f %.3f" [$gate getName] [expr {double($x) / $micron}] \
            [expr {double($y) / $micron}]]
        incr moved
    }
    if {$moved == 0 || $moved != $srams} {
        error "lp steps: moved $moved clock gates, the design has $srams SRAMs"
    }
    puts "lp steps: moved $moved SRAM clock gates beside their clock pins"
}
