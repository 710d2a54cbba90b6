# Model check on the flat block

# Take the routed database, the mode, the corner and the output folder
set database $::env(MODEL_CHECK_DB)
set mode $::env(MODEL_CHECK_MODE)
if {$mode ni {func shift}} {
    error "model check: MODEL_CHECK_MODE must be func or shift, not $mode"
}
set corner $::env(MODEL_CHECK_CORNER)
if {$corner ni {ss tt ff}} {
    error "model check: MODEL_CHECK_CORNER must be ss, tt or ff, not $corner"
}
set process [string toupper $corner]
set folder $::env(MODEL_CHECK_DIR)
file mkdir $folder
puts "model check: flat block from $database in $mode mode at $process"

# Read this corner's libraries alone, then the SRAM
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# Take the SRAM macro, the 256x128 unless the make rule names another
set sram_macro fakeram_256x128
if {[info exists ::env(SRAM_MACRO)]} {
    set sram_macro $::env(SRAM_MACRO)
}
read_liberty $nldm/$sram_macro.lib

# Read the routed design and extract its wires
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Collect the block's signal ports as buses and single bits
set widths {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set name [get_full_name $port]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    if {[dict exists $widths $name]} {
        set bit [expr {max($bit, [lindex [dict get $widths $name] 1])}]
    }
    dict set widths $name [list $direction $bit]
}

# Write a top that holds the block as its only instance
set cell [[ord::get_db_block] getName]
set channel [open $folder/top.v w]
puts $channel "module model_check_top ([join [dict keys $widths] {, }]);"
dict for {name shape} $widths {
    lassign $shape direction bit
    if {$bit < 0} {
        puts $channel "  $direction $name;"
    } else {
        puts $channel "  $direction \[$bit:0\] $name;"
    }
}
set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
puts $channel "  $cell u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
puts "model check: wrote a top with [dict size $widths] ports around $cell"

# Create both clocks and hold the test pins as the mode does
# The latency does not depend on the period, so the constraints set the real periods later.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
} else {
    set_case_analysis 1 [get_ports {scan_en test_mode core_rst_n fabric_rst_n}]
}

# Report the rising clock latency at the registers, without derate, as the timing model takes it
foreach clock {core_clk fabric_clk} {
    with_output_to_variable text { report_clock_latency -clocks $clock -digits 2 }
    if {![regexp {rise -> rise\n.*?\n *([-0-9.]+) +([-0-9.]+) latency\n} $text -> early late]} {
        error "model check: no rising latency of $clock in\n$text"
    }
    puts "model check: latency $clock min $early max $late"
}

# Measure the mean clock arrival at the registers, which the port budgets count from
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set core_offset [format %.2f [mean_clock_arrival core_clk]]
set fabric_offset [format %.2f [mean_clock_arrival fabric_clk]]
if {$core_offset <= 0 || $fabric_offset <= 0} {
    error "model check: no clock arrival at the registers ($core_offset, $fabric_offset)"
}
set channel [open $folder/offsets.tcl w]
puts $channel "set ::CORE_OFFSET $core_offset"
puts $channel "set ::FABRIC_OFFSET $fabric_offset"
close $channel
puts "model check: mean clock arrival $core_offset ps on core_clk, $fabric_offset ps on fabric_clk"

# Time the ports under the shared constraints
delete_clock [all_clocks]
set ::MODE $mode
set ::BLOCK ""
set ::CORE_OFFSET $core_offset
set ::FABRIC_OFFSET $fabric_offset
read_sdc flow/model_check.sdc
source flow/model_check_groups.tcl
puts "model check: done"
