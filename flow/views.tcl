# Hand-off timing model of one mode and corner

# Take the routed database, the output folder, the revision, the mode and the corner
set database $::env(VIEWS_DB)
set folder $::env(VIEWS_DIR)
set revision $::env(VIEWS_REVISION)
set mode $::env(VIEWS_MODE)
if {$mode ni {func shift}} {
    error "views: VIEWS_MODE must be func or shift, not $mode"
}
set corner $::env(VIEWS_CORNER)
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $corner]} {
    error "views: VIEWS_CORNER must be slow, typical or fast, not $corner"
}
set process [dict get $corners $corner]
puts "views: $revision in $mode mode at the $corner corner from $database"

# Read this corner's libraries alone, then the SRAM
# A session with several corners gives the fast view the slow clock-to-output, so each corner has its own.
# The SRAM has a typical view only, so every corner takes it.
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

# Read the routed design
read_db $database

# Take the bound of the crossings and reset inputs as the constraints do
# A speed grade sets CROSSING_BOUND as a Tcl variable or in the environment, and the released revisions keep 900 ps.
if {![info exists ::CROSSING_BOUND]} {
    set ::CROSSING_BOUND 900
    if {[info exists ::env(CROSSING_BOUND)]} {
        set ::CROSSING_BOUND $::env(CROSSING_BOUND)
    }
}

# Read the mode's constraints with propagated clocks
# TIMING_VIEW leaves the driving cell off the clock ports, whose delay would otherwise enter every arc of the model.
set ::MODE $mode
set ::TIMING_VIEW 1
set ::clock_tree_built 1
read_sdc constraints/hessian_tsa.sdc
puts "views: core_clk period [get_property [get_clocks core_clk] period] ps, crossing bound $::CROSSING_BOUND ps"
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts [format "views: %s %s setup %.1f ps, hold %.1f ps on extracted wires" $mode $corner [sta::worst_slack -max] \
    [sta::worst_slack -min]]

# Report the block's own share of each reset's bound
# Without its input delay the reset starts at the pin, behind the constraints' driving cell, so the share is the
# bound less the worst slack of its set_max_delay paths, which end at the first stage of each synchronizer, setup
# included.
set bound $::CROSSING_BOUND
set resets {core_rst_n core_clk fabric_rst_n fabric_clk}
if {$mode eq "func"} {
    dict for {port clock} $resets {
        unset_input_delay -clock $clock [get_ports $port]
        set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "views: no bounded path from $port"
        }
        set worst [lindex $ends 0]
        puts [format "views: %s %s reaches %s in %.1f ps, which leaves %.1f ps of the %s ps outside the block" \
            $port $corner [get_full_name [get_property $worst endpoint]] \
            [expr {$bound - [get_property $worst slack]}] [get_property $worst slack] $bound]
    }
}

# Leave the reset inputs without arcs
# The model would turn their bound into setup checks against both clocks, less the internal clock latency.
# The top bounds its own part of it to the pin instead.
if {$mode eq "func"} {
    set_false_path -from [get_ports [dict keys $resets]]
}

# Write the timing model
set view ${revision}_${mode}_[string tolower $process]
write_timing_model -library_name $view $folder/$view.lib
puts "views: wrote $view.lib to $folder"

# Check that held and asynchronous pins came out without arcs
# Case analysis holds scan_en and test_mode in both modes, the resets in shift and scan_in in func.
set channel [open $folder/$view.lib]
set text [read $channel]
close $channel
set bare {core_rst_n fabric_rst_n scan_en test_mode}
if {$mode eq "func"} {
    lappend bare {*}[lmap bit {0 1 2 3 4 5 6 7} { string cat "scan_in\[$bit\]" }]
}
foreach port $bare {
    set start [string first "pin(\"$port\")" $text]
    set end [string first "    pin(" $text [expr {$start + 1}]]
    if {$start < 0 || [string first "timing()" [string range $text $start [expr {$end < 0 ? "end" : $end}]]] >= 0} {
        error "views: $view.lib lacks $port or gives it timing arcs"
    }
}
puts "views: [llength $bare] held or asynchronous pins carry no arcs in $view.lib"

# Write the corner's parasitics once, from the functional session
if {$mode eq "func"} {
    set parasitics ${revision}_[string tolower $process]
    write_spef $folder/$parasitics.spef
    puts "views: wrote $parasitics.spef to $folder"
}
