# Hessian-TSA metal fix 1, routed database

# Read the patched design with its spliced routes
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def build/eco1/build/flow/5_eco_spliced.def

# Fail on an open or a dead end in the wiring
source tools/wiring_check.tcl

# Save the routed design for the final stage
write_db build/eco1/build/flow/5_route.odb
