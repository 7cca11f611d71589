set corner_files [list \
    ss_100C_1v60 $::env(SLOW_LIB_FILES) \
    tt_025C_1v80 $::env(TYPICAL_LIB_FILES) \
    ff_n40C_1v95 $::env(FAST_LIB_FILES)]
if {![info exists corner_names]} {
    set corner_names {ss_100C_1v60 ff_n40C_1v95}
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# the SRAM has a typical view only, which serves every corner
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [concat [dict get $corner_files $corner] $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
