# Timing libraries

# Read the slow corner in three thresholds, then the SRAM
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Take the SRAM macro, the 256x128 unless the make rule names another
set sram_macro fakeram_256x128
if {[info exists ::env(SRAM_MACRO)]} {
    set sram_macro $::env(SRAM_MACRO)
}
read_liberty $nldm/$sram_macro.lib

# Bar the platform's cells, the scan flops and the flop without a scan twin
# HB2xp67 to HB4xp67 fall under *xp* and are freed only around hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
