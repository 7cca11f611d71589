# worst slack through the ports of each frame-memory channel and of the voxel stream
proc port_slack {ports direction delay scene} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -scenes $scene]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -scenes $scene]
    }
    if {![llength $paths]} {
        return "-"
    }
    format %+.3f [get_property [lindex $paths 0] slack]
}

set report_name [expr {[info exists ::env(CHANNEL_REPORT)] ? $::env(CHANNEL_REPORT) : "$::env(REPORTS_DIR)/eco_channels.txt"}]
set channels [open $report_name w]
puts $channels [format "%-9s %-9s %5s %-13s %9s %9s" interface direction ports corner setup_ns hold_ns]
foreach {interface pattern} {AW m_axi_aw* W m_axi_w* B m_axi_b* voxel s_axis_*} {
    foreach direction {input output} {
        set ports [get_ports $pattern -filter "direction == $direction"]
        if {![llength $ports]} continue
        foreach scene [lmap corner [sta::scenes] {$corner name}] {
            puts $channels [format "%-9s %-9s %5d %-13s %9s %9s" $interface $direction [llength $ports] $scene \
                [port_slack $ports $direction max $scene] [port_slack $ports $direction min $scene]]
        }
    }
}
close $channels
