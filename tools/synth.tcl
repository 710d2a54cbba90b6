# Hessian-TSA synthesis

# Take the design description and output folder from the command line
set design_file design.json
set out build/synth
if {[llength $argv] > 0} {
    set design_file [lindex $argv 0]
}
if {[llength $argv] > 1} {
    set out [lindex $argv 1]
}
file mkdir $out

# Read the top and source list from the design description
set channel [open $design_file]
set description [read $channel]
close $channel
if {![regexp {"top"\s*:\s*"([^"]+)"} $description -> top]} {
    error "$design_file names no top"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} {
    error "$design_file lists no files"
}
set sources [regexp -all -inline {[^",\s]+} $file_list]
set include_options {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $description -> include_list]} {
    foreach folder [regexp -all -inline {[^",\s]+} $include_list] {
        lappend include_options -include $folder
    }
}
puts "synthesis: $top from [llength $sources] files"

# Read the slow corner in three thresholds, the SRAM last
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
if {![regexp {"macros"\s*:\s*\[\s*"([^"]+)"\s*\]} $description -> sram]} {
    error "$design_file names no single SRAM macro"
}
read_liberty $nldm/$sram.lib
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/$sram.lef]

# Bar the platform's cells, the scan flops and the flop without a scan twin
# The RTL's own clock gates stay although ICG* is barred. The delay cells HB2xp67 to HB4xp67 fall under *xp*
# here and are freed only for hold repair in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_thread_count 8

# Keep every register of the source under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
read_rtl -top $top {*}$include_options {*}$sources
link_design $top

# Constrain the functional mode
set MODE func
read_sdc -read_dir /opt/signoff constraints/hessian_tsa.sdc

# Synthesize
synthesize -stages $out/stages
report_results

# Write the netlist and its counts
write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
puts "synthesis: wrote $out/$top.v"
