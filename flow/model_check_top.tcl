# Model check on a small top

# Take the timing model, the mode, the corner and the flat session's folder
set model $::env(MODEL_CHECK_LIB)
set mode $::env(MODEL_CHECK_MODE)
set corner $::env(MODEL_CHECK_CORNER)
if {$corner ni {ss tt ff}} {
    error "model check: MODEL_CHECK_CORNER must be ss, tt or ff, not $corner"
}
set process [string toupper $corner]
set folder $::env(MODEL_CHECK_DIR)
puts "model check: $model under a small top in $mode mode at $process"

# Read the drivers' library and the model
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
read_liberty $model

# Link the top that the flat session wrote around the block's ports
read_verilog $folder/top.v
link_design model_check_top

# Take the flat block's clock arrival and, in the functional mode, the bound that each reset's share leaves
source $folder/offsets.tcl
set ::RESET_ALLOWANCE {}
if {$mode eq "func"} {
    set ::RESET_ALLOWANCE $::env(MODEL_CHECK_RESET_ALLOWANCE)
}

# Time the ports under the shared constraints
set ::MODE $mode
set ::BLOCK u_block/
read_sdc flow/model_check.sdc
source flow/model_check_groups.tcl
puts "model check: done"
