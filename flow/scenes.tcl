# Timing scenes of the layout stages

# Read the slow, typical and fast libraries in three thresholds, then the SRAM
# The SRAM has a typical view only, so every corner takes it, and the SDC derates it.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_macro fakeram_256x128
if {[info exists ::env(SRAM_MACRO)]} {
    set sram_macro $::env(SRAM_MACRO)
}
set libraries {}
foreach {corner process} {slow SS typical TT fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach file [list asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
            read_liberty $nldm/$file
            dict lappend libraries $corner $nldm/$file
        }
    }
    dict lappend libraries $corner $nldm/$sram_macro.lib
}
read_liberty $nldm/$sram_macro.lib

# Bar the platform's cells, the scan flops and the flop without a scan twin
# HB2xp67 to HB4xp67 fall under *xp* and are freed only around hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the stage's database
read_db $database

# Read both modes' constraints, with the test pins free
set TEST_PINS free
foreach mode {func shift} {
    set ::MODE $mode
    read_sdc -mode $mode constraints/hessian_tsa.sdc
}

# Time each mode at each corner, as sign-off does
foreach mode {func shift} {
    foreach corner {slow typical fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Report the worst setup slack, its total and the worst hold slack of each scene
proc report_scenes {stage} {
    foreach scene {func_slow func_typical func_fast shift_slow shift_typical shift_fast} {
        puts [format "%s: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene]]
    }
}
