# Hessian-TSA constraints

# Pick the mode
if {![info exists ::MODE]} {
    set ::MODE func
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set ::MODE $::env(SIGNOFF_MODE)
    }
}
if {$::MODE ni {func shift}} {
    error "MODE must be func or shift, not $::MODE"
}

# Pick whether the test pins are held
# The flow sets TEST_PINS to free, so that its repairs also see the shift paths and the scan enable tree.
if {![info exists ::TEST_PINS]} {
    set ::TEST_PINS held
}

# Pick the speed grade's core period and crossing bound
# The released revisions run the core clock at 1/128 of 140 GBd (914.28 ps) and bound crossings and the reset
# inputs at 900 ps. The 150 GBd grade's configuration sets CORE_PERIOD to 853.33 and CROSSING_BOUND to 850, so
# that a crossing stays within one core period of that grade. Either is taken from a Tcl variable, else from the
# environment, else the released value stands.
foreach {name released} {CORE_PERIOD 914.28 CROSSING_BOUND 900} {
    if {![info exists ::$name]} {
        set ::$name $released
        if {[info exists ::env($name)]} {
            set ::$name $::env($name)
        }
    }
}

# Check units
set_units -time ps -capacitance fF

# Create clocks
if {$::MODE eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period $::CORE_PERIOD
    set fabric_period 2500
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Add clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAMs by 10%, because their Liberty is a typical view only
# Their setup and hold checks grow on both sides, since a shrunk hold check would help.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Hold scan off and the clock gates under their enables in the functional mode
if {$::TEST_PINS eq "held" && $::MODE eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Hold scan on and the clock gates open while shifting
if {$::TEST_PINS eq "held" && $::MODE eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Hold both resets inactive while shifting
if {$::MODE eq "shift"} {
    set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
}

# Drive the clocks, except when the hand-off timing views are written
# A driving cell on a clock port adds its delay to every arc of a timing model, so the views leave it out.
if {![info exists ::TIMING_VIEW] || !$::TIMING_VIEW} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk fabric_clk}]
}

# Drive the resets and functional inputs, and load the functional outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n fabric_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {cap_valid cap_data[*] lbl_valid lbl_data[*] hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_load 4 [get_ports {cap_ready lbl_ready hrdata[*] hreadyout hresp irq_done}]

# Drive and load the scan ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_in[*]}]
set_load 4 [get_ports {scan_out[*]}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Capture stream on the core clock
set capture_inputs [get_ports {cap_valid cap_data[*]}]
set_input_delay {*}$core_outside -max 365 $capture_inputs
set_input_delay {*}$core_outside -min 0 $capture_inputs
set_output_delay {*}$core_outside -max 365 [get_ports cap_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cap_ready]

# Label stream on the core clock
set label_inputs [get_ports {lbl_valid lbl_data[*]}]
set_input_delay {*}$core_outside -max 455 $label_inputs
set_input_delay {*}$core_outside -min 0 $label_inputs
set_output_delay {*}$core_outside -max 455 [get_ports lbl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lbl_ready]

# AHB-Lite slave and interrupt on the fabric clock
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq_done}]
set_input_delay {*}$fabric_outside -max 1100 $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set_output_delay {*}$fabric_outside -max 1100 $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# Clock each reset input at its own domain's edge, as a plain input, before set_max_delay bounds it below
if {$::MODE eq "func"} {
    set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
    set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
}

# Time free test pins from the core clock, as a shift sets them a cycle ahead
if {$::TEST_PINS eq "free"} {
    set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
}

# Scan ports within 30% of their chain's clock period, in both modes
# Chain 7 holds the fabric registers and chains 0 to 6 the core registers. In the functional mode the last flop
# of each chain is a functional register that still switches its scan output, so that output keeps the budget.
set core_scan_budget [expr {floor(0.3 * $core_period)}]
set fabric_scan_budget [expr {floor(0.3 * $fabric_period)}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]

# Hold the scan inputs low in the functional mode once the chains read them
# With scan_en low no flop takes its scan input, and the tester or the chip's test controller holds the ports.
# Until the chains are stitched the scan inputs drive nothing and the case would match no path.
set stitched [expr {[llength [get_pins -quiet */SI]] && ![llength [get_nets -quiet scan_tie_lo]]}]
if {$::MODE eq "func" && $stitched} {
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Bound the reset inputs, which assert asynchronously and release through their synchronizers
if {$::MODE eq "func"} {
    set_max_delay $::CROSSING_BOUND -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
}

# Drop the reset inputs' removal check, since the synchronizers take a release in any cycle
if {$::MODE eq "func"} {
    set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
}

# Bound the crossings from core to fabric, which pass only through synchronizers or as held words
set_max_delay $::CROSSING_BOUND -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Bound the crossings from fabric to core, which pass only through synchronizers or as held words
set_max_delay $::CROSSING_BOUND -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Drop hold from core to fabric, since the clocks have no fixed phase
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Drop hold from fabric to core, since the clocks have no fixed phase
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
