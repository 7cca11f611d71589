# scan twin of a flip-flop master, or "" where the kit has none
proc scan_master {name} {
    if {![regexp {^sky130_fd_sc_hd__e?df[a-z]+_\d+$} $name]} {
        return ""
    }
    set twin [regsub {__} $name {__s}]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}
