# Core clock and threshold report

# Take the database and the limits, which default to the specification's
set database $::env(CLOCK_REPORT_DB)
set insertion_limit 350.0
if {[info exists ::env(INSERTION_LIMIT_PS)]} {
    set insertion_limit $::env(INSERTION_LIMIT_PS)
}
set skew_limit 80.0
if {[info exists ::env(SKEW_LIMIT_PS)]} {
    set skew_limit $::env(SKEW_LIMIT_PS)
}
set slvt_limit 35.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
    set slvt_limit $::env(SLVT_LIMIT_PCT)
}

# Read the slow corner alone, as sign-off times it
source flow/libraries.tcl
read_db $database
set ::MODE func
set ::clock_tree_built 1
read_sdc constraints/hessian_tsa.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract a routed layout, estimate a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "clock report: $database, routed, extracted wires"
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
    puts "clock report: $database, placed, estimated wires"
    estimate_parasitics -placement
}

# Collect the register and macro clock pins of the core clock
# Clock gates are no registers, so their pins stay out.
set sinks [all_registers -clock core_clk -clock_pins]
set registers 0
set macros 0
foreach pin $sinks {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
        incr macros
    } else {
        incr registers
    }
}
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
puts "clock report: $registers register and $macros macro clock pins on core_clk"
if {$macros != $block_count || $registers == 0} {
    error "clock report: expected $block_count macro clock pins and some registers"
}

# Take the late rising arrival at each pin, derate included
set arrivals {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
        error "clock report: [get_full_name $pin] has no clock arrival"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# Write every register and macro clock pin's arrival of both clocks, when asked, for comparing two layouts
if {[info exists ::env(CLOCK_REPORT_ARRIVALS)]} {
    set channel [open $::env(CLOCK_REPORT_ARRIVALS) w]
    foreach clock {core_clk fabric_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival > 1e9} {
                error "clock report: [get_full_name $pin] has no clock arrival"
            }
            puts $channel [format "%s %.2f %s" $clock $arrival [get_full_name $pin]]
        }
    }
    close $channel
    puts "clock report: arrivals written to $::env(CLOCK_REPORT_ARRIVALS)"
}

# Report the macros apart, since they hang on the register tree
set macro_arrivals {}
foreach arrival $arrivals {
    if {[regexp {u_macro/clk$} [lindex $arrival 1]]} {
        lappend macro_arrivals [lindex $arrival 0]
    }
}
set macro_arrivals [lsort -real $macro_arrivals]
puts [format "clock report: macro clock pins from %.1f to %.1f ps" [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
puts [format "clock report: earliest %.1f ps at %s" {*}$earliest]
puts [format "clock report: latest %.1f ps at %s" {*}$latest]
puts [format "clock report: mean arrival %.1f ps" $mean]

# Count the cells in each threshold, leaving out the SRAMs, taps, fill and decaps
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "clock report: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt]

# Judge each figure against its limit
set failed 0
foreach {name value limit unit} [list insertion $insertion $insertion_limit ps skew $skew $skew_limit ps \
    slvt_share $slvt $slvt_limit %] {
    if {$value <= $limit} {
        puts [format "clock report: PASS %s %.1f %s (limit %.1f)" $name $value $unit $limit]
    } else {
        puts [format "clock report: FAIL %s %.1f %s (limit %.1f)" $name $value $unit $limit]
        incr failed
    }
}
if {$failed} {
    error "clock report: $failed figure(s) over the limit"
}
