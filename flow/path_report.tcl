# Hessian-TSA worst paths with their make-up

# Take the database, parasitics, corner, check and mode from the environment
set database $::env(PATH_DB)
set parasitics $::env(PATH_SPEF)
set process $::env(PATH_CORNER)
set check $::env(PATH_CHECK)
set count 10
if {[info exists ::env(PATH_COUNT)]} {
    set count $::env(PATH_COUNT)
}
if {$process ni {SS TT FF} || $check ni {max min}} {
    error "path_report: PATH_CORNER must be SS, TT or FF and PATH_CHECK max or min"
}

# Read one corner's libraries, then the SRAM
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

# Read the routed design with the functional constraints and the extracted wires
read_db $database
set ::MODE func
if {[info exists ::env(PATH_MODE)]} {
    set ::MODE $::env(PATH_MODE)
}
set ::clock_tree_built 1
read_sdc constraints/hessian_tsa.sdc
read_spef $parasitics

# Name the unit of a register or port
proc unit_of {name} {
    if {[regexp {^(u_[a-z]+)} $name -> unit]} {
        return $unit
    }
    if {[regexp {^g_(sample|label)_bank} $name]} {
        return sram
    }
    return top
}

# Split each path into cell and wire delay
puts [format "%-8s %-9s %-6s %-7s %-7s %-8s %-12s %-12s %s" slack_ps launch_ps depth cell_ps wire_ps cell_pct \
    start_unit end_unit "start -> end"]
set endpoints {}
if {[info exists ::env(PATH_TO)]} {
    set targets [concat [get_pins -quiet $::env(PATH_TO)] [get_ports -quiet $::env(PATH_TO)]]
    if {![llength $targets]} {
        error "path_report: PATH_TO matches no pin or port"
    }
    set endpoints [list -to $targets]
}
if {[info exists ::env(PATH_FROM)]} {
    set sources [concat [get_pins -quiet $::env(PATH_FROM)] [get_ports -quiet $::env(PATH_FROM)]]
    if {![llength $sources]} {
        error "path_report: PATH_FROM matches no pin or port"
    }
    lappend endpoints -from $sources
}
set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    {*}$endpoints]
set paths [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]]
foreach path $paths {
    set points [$path points]
    set end [get_full_name [[lindex $points end] pin]]
    set start ""
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set previous_pin ""
    set previous_arrival 0.0
    set started 0
    foreach point $points {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$started} {
            set step [expr {$arrival - $previous_arrival}]
            set previous_instance [get_name [$previous_pin instance]]
            if {[$pin is_top_level_port] || [$previous_pin is_top_level_port]} {
                set wire_delay [expr {$wire_delay + $step}]
            } elseif {[get_name [$pin instance]] eq $previous_instance} {
                set cell_delay [expr {$cell_delay + $step}]
                incr depth
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        if {!$started} {
            set started 1
            set start [get_full_name $pin]
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    set total [expr {$cell_delay + $wire_delay}]
    set share [expr {$total > 0 ? 100.0 * $cell_delay / $total : 0.0}]
    set start_name [regsub {/[A-Z]+N?$} $start ""]
    set end_name [regsub {/[A-Z]+N?$} $end ""]
    set launch [expr {[[lindex $points 0] arrival] * 1e12}]
    puts [format "%-8.1f %-9.0f %-6d %-7.0f %-7.0f %-8.0f %-12s %-12s %s -> %s" [expr {[$path slack] * 1e12}] $launch $depth \
        [expr {$cell_delay * 1e12}] [expr {$wire_delay * 1e12}] $share [unit_of $start_name] [unit_of $end_name] \
        $start $end]
}
puts "path_report: [llength $paths] paths in $::MODE at $process, check $check"
