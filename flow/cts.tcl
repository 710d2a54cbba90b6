# Hessian-TSA clock tree

# Read the stitched placement in both modes at each corner
set database build/flow/3_stitch.odb
source flow/scenes.tcl
source flow/extra_steps.tcl
run_extra_steps cts_start
set block [ord::get_db_block]

# Buffer each port that meets logic directly
# Sign-off wants a buffer between every switching port and the logic, and placement repair left some ports bare.
# The buffers are kept from later repairs, which would otherwise remove some of them again.
set buffered 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk fabric_clk}} {
        continue
    }
    set bare 0
    set buffers {}
    foreach pin [$net getITerms] {
        if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set bare 1
        } else {
            lappend buffers [[$pin getInst] getName]
        }
    }
    if {!$bare} {
        foreach buffer $buffers {
            set_dont_touch [get_cells $buffer]
        }
    } else {
        set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name port_buffer \
            -net_name port_net]
        set_dont_touch $buffer
        incr buffered
    }
}
puts "cts: buffered $buffered ports"

# Estimate clock wires as M5, where the trunks run
# The platform's clock estimate of 51 ohm/um is that of the lower layers, and M5 has 19.
set_wire_rc -clock -layer M5

# Put the core clock's root buffer at the centre of the core
# The tree builder keeps it and builds every branch below it, and buffers the wire from the pin up to it.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}] \
    [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]]
set root [insert_buffer -net core_clk -buffer_cell BUFx24_ASAP7_75t_L -location $centre \
    -buffer_name core_clk_root -net_name core_clk_root]
puts "cts: root buffer [$root getName] at $centre"

# Build both trees of strong LVT buffers, the SRAM clock pins on the register tree
# The SRAM clock pins stay on the core clock, so the builder gives each a leaf buffer under the same root and
# balances it with the registers. It builds no separate tree for them, which would have to be cut off first.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -max_skew 40
report_cts

# Time the built tree, with port budgets from the new mean arrival
set ::clock_tree_built 1
foreach mode {func shift} {
    set ::MODE $mode
    read_sdc -mode $mode constraints/hessian_tsa.sdc
}
estimate_parasitics -placement
report_clock_latency
report_scenes "cts: before repair"

# Repair setup
repair_timing -setup {*}$::setup_repair_options
run_extra_steps cts_setup_repaired

# Repair hold in both modes at each corner, with the delay cells freed
# The SRAM inputs need about 63 ps of hold at the fast corner, which one or two delay cells give where plain
# buffers would take three to seven. The margin covers the small differences of sign-off's own extraction.
set hold_cells [get_lib_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::hold_margin
set_dont_use $hold_cells

# Count the cells that hold repair added, by master
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    }
}
set total 0
dict for {master count} $added {
    puts "cts: hold repair added $count $master"
    incr total $count
}
puts "cts: hold repair added $total cells"

# Legalize
detailed_placement
check_placement -verbose

# Report the repaired tree and slack
estimate_parasitics -placement
report_clock_latency
report_scenes "cts: after repair"

# Save the clock tree
write_db build/flow/4_cts.odb
