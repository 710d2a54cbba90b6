# Hessian-TSA power grid

# Read the floorplan
source flow/libraries.tcl
read_db build/flow/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with its supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Follow the rows on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add intermediate straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the main mesh on M8 and M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# Lift M6 to M8 through M7 straps under the M9 ones
# M6 and M8 both run horizontally, so they never cross, and stacked vias from M5 left VSS cut off.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 5.4

# Join the layers
# The default via arrays from M6 to M7 and from M8 to M9 break the via spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each SRAM on M5 over its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macro -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build the grid
pdngen

# Check that both supplies are in one piece
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the grid
write_db build/flow/2_pdn.odb
