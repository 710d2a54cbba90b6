# Wiring check of a loaded design

# Count opens, dead ends and rings by metal alone, and fail on any
set faults [check_wiring]
if {$faults != 0} {
    error "wiring check: $faults faults"
}
puts "wiring check: 0 faults"
