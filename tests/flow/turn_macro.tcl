lassign $argv source wrapper target

set input [open $source]
set output [open $target w]
set turned 0
while {[gets $input line] >= 0} {
    if {!$turned && [regexp "^(\\s*-\\s+\\S*\\m$wrapper\\M\\S*\\s+sky130_sram_\\S+\\s+\\+\\s+\\w+\\s+\\(\\s*\\d+\\s+\\d+\\s*\\)\\s+)(\\w+)(\\s*;.*)$" $line -> head orient tail]} {
        set line "${head}E$tail"
        set turned 1
    }
    puts $output $line
}
close $input
close $output
if {!$turned} {
    puts stderr "turn_macro: no SRAM under $wrapper in $source"
    exit 1
}
