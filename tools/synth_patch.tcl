# Hessian-TSA synthesis of a combinational ECO patch

# Take the source, top and output folder from the command line
if {[llength $argv] != 4} {
    error "usage: gatesyn tools/synth_patch.tcl SOURCE TOP SDC OUTPUT_FOLDER"
}
lassign $argv source top sdc out
file mkdir $out

# Read the slow corner in three thresholds
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Bar the cells that the block's synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_thread_count 4

# Synthesize the patch
read_rtl -top $top $source
link_design $top
read_sdc $sdc
synthesize -stages $out/stages
report_results

# Write the netlist
write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.rpt
