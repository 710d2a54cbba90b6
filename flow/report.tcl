# Placement report

# Read the placement and the functional constraints
source flow/libraries.tcl
read_db build/flow/3_place.odb
set MODE func
read_sdc constraints/hessian_tsa.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Fail on an endpoint that no constraint reaches
if {![check_setup -unconstrained_endpoints -verbose]} {
    error "the functional constraints leave endpoints untimed"
}

# Report setup and hold at the slow corner on estimated wires
puts "report: functional mode, SS, 5% OCV, placement parasitics, ideal clocks"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > build/flow/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > build/flow/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/3_place_limits.rpt

# Sum the areas of standard cells, taps and SRAMs
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set standard 0.0
set sram 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set sram [expr {$sram + $area}]
    } else {
        set standard [expr {$standard + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# Report utilization both ways
# The first count is the specification's and sizes the core; the second shows how full the rows are.
puts [format "report: core %.1f um2, standard cells and taps %.1f um2, SRAMs %.1f um2" $core_area $standard $sram]
puts [format "report: utilization of cells and SRAMs over the core %.2f%%" [expr {100 * ($standard + $sram) / $core_area}]]
puts [format "report: utilization of cells over the core less SRAMs %.2f%%" [expr {100 * $standard / ($core_area - $sram)}]]
