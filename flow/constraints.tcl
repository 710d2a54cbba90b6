# Constraint check

# Read the synthesized netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/libraries.tcl
read_lef $platform/lef/$sram_macro.lef
read_verilog build/synth/hessian_tsa.v
link_design hessian_tsa

# Read the constraints of one mode
# Run under the strict reading, this fails on any name that matches nothing.
set MODE func
if {[info exists ::env(MODE)]} {
    set MODE $::env(MODE)
}
puts "constraints: reading mode $MODE"
read_sdc constraints/hessian_tsa.sdc
puts "constraints: mode $MODE read"
