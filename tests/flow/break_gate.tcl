lassign $argv source target

set input [open $source]
set text [read $input]
close $input
set at [string first "sky130_fd_sc_hd__and2_1 " $text]
if {$at < 0} {
    puts stderr "break_gate: no sky130_fd_sc_hd__and2_1 in $source"
    exit 1
}
set text [string replace $text $at [expr {$at + 22}] "sky130_fd_sc_hd__or2_1"]
set output [open $target w]
puts -nonewline $output $text
close $output
