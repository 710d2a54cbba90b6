# Model check port constraints

# Pick the core period and the crossing bound
# Each comes from a Tcl variable, else from the environment, else the released value stands, as in the block's
# constraints, so that a speed grade's sessions take its own values.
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
set_propagated_clock [all_clocks]

# Add clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold the test pins
if {$::MODE eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
} else {
    set_case_analysis 1 [get_ports {scan_en test_mode core_rst_n fabric_rst_n}]
}

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {cap_valid cap_data[*] lbl_valid lbl_data[*] hsel \
    haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[*]}]
set_load 4 [get_ports {cap_ready lbl_ready hrdata[*] hreadyout hresp irq_done scan_out[*]}]

# Drive the resets of the flat block only
# BLOCK is empty in the flat session and the instance's prefix in the top. The block's share of each reset bound
# already counts from this driver, so the top leaves its reset ports undriven to avoid counting the driver twice.
if {$::BLOCK eq ""} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n fabric_rst_n}]
}

# Set a port budget from the mean clock arrival
# The flat session measures that arrival and hands it to the top as CORE_OFFSET and FABRIC_OFFSET, because the top
# cannot find the registers behind the timing model.
proc port_budget {clock offset budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max [expr {$offset + $budget}] $inputs
        set_input_delay -clock $clock -min $offset $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max [expr {$budget - $offset}] $outputs
        set_output_delay -clock $clock -min [expr {-$offset}] $outputs
    }
}

# Capture and label streams on the core clock
port_budget core_clk $::CORE_OFFSET 365 [get_ports {cap_valid cap_data[*]}] [get_ports cap_ready]
port_budget core_clk $::CORE_OFFSET 455 [get_ports {lbl_valid lbl_data[*]}] [get_ports lbl_ready]

# AHB-Lite slave and interrupt on the fabric clock
port_budget fabric_clk $::FABRIC_OFFSET 1100 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] \
    [get_ports {hrdata[*] hreadyout hresp irq_done}]

# Scan ports within 30% of their chain's clock period
set core_scan_budget [expr {floor(0.3 * $core_period)}]
set fabric_scan_budget [expr {floor(0.3 * $fabric_period)}]
port_budget core_clk $::CORE_OFFSET $core_scan_budget \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
port_budget fabric_clk $::FABRIC_OFFSET $fabric_scan_budget [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]

# Bound the resets
# The flat block takes the whole bound from its pin. The top takes what the block's share leaves, from its own
# port to the block pin, since the model gives the reset pins no arcs.
if {$::MODE eq "func"} {
    foreach port {core_rst_n fabric_rst_n} {
        if {$::BLOCK eq ""} {
            set_max_delay $::CROSSING_BOUND -ignore_clock_latency -from [get_ports $port]
        } else {
            set_max_delay [dict get $::RESET_ALLOWANCE $port] -ignore_clock_latency -from [get_ports $port] \
                -through [get_pins $::BLOCK$port]
        }
        set_false_path -hold -from [get_ports $port]
    }
}

# Bound the crossings between the clocks and drop their hold checks
set_max_delay $::CROSSING_BOUND -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $::CROSSING_BOUND -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
