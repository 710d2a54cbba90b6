# Integration trial picture

# Read the kit, the abstract and the routed test die
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TRIAL_LEF)
read_def $::env(TRIAL_DEF)

# Draw it
save_image -width 800 $::env(TRIAL_PNG)
puts "integration picture: wrote $::env(TRIAL_PNG)"
