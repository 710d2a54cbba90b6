# Model check port groups

# Report the worst setup or hold slack of one port group, or none
proc report_group {group delay direction ports} {
    set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $paths]} {
        puts [format "model check: slack %s %s none" $group $delay]
        return
    }
    set worst [lindex $paths 0]
    puts [format "model check: slack %s %s %.2f %s" $group $delay [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
}

# Name the port groups
set groups {
    capture_in {-from {cap_valid cap_data[*]}}
    capture_out {-to {cap_ready}}
    label_in {-from {lbl_valid lbl_data[*]}}
    label_out {-to {lbl_ready}}
    ahb_in {-from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}}
    ahb_out {-to {hrdata[*] hreadyout hresp irq_done}}
    scan_in_core {-from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}}
    scan_in_fabric {-from {scan_in[7]}}
    scan_out_core {-to {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}}
    scan_out_fabric {-to {scan_out[7]}}
    core_rst_n {-from {core_rst_n}}
    fabric_rst_n {-from {fabric_rst_n}}
}

# Report each group's setup and hold
foreach {group selection} $groups {
    lassign $selection direction names
    foreach delay {max min} {
        report_group $group $delay $direction [get_ports $names]
    }
}
puts "model check: groups reported"
