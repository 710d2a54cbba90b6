# Hessian-TSA placement

# Read the scan netlist and the flow's constraints
source flow/libraries.tcl
read_db build/flow/2_scan.odb
set TEST_PINS free
read_sdc constraints/hessian_tsa.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/extra_steps.tcl
run_extra_steps place_start

# Fail on an endpoint that no constraint reaches
if {![check_setup -unconstrained_endpoints -verbose]} {
    error "the constraints leave endpoints untimed"
}

# Insert taps within 25 um of every cell, in the rows that the SRAM halos left
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
global_connect

# Place globally, driven by timing
global_placement {*}$::global_placement_options

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
run_extra_steps place_repaired

# Legalize
detailed_placement
improve_placement

# Fail on an illegal placement or a supply pin off the grid
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Save the placement, its DEF and its netlist
write_db build/flow/3_place.odb
write_def build/flow/3_place.def
write_verilog build/flow/3_place.v
