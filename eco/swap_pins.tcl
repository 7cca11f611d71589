lassign $argv source first second target

proc placement_lines {source names} {
    set file [open $source]
    set found {}
    set name ""
    set number 0
    set in_pins 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^PINS} $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$in_pins && [regexp {^\s*-\s+(\S+)} $line -> name]} {
        } elseif {$in_pins && $name in $names && [regexp {\+ (PLACED|FIXED|FIRM) \(} $line]} {
            dict set found $name [list $number $line]
        }
    }
    close $file
    return $found
}

set found [placement_lines $source [list $first $second]]
if {[dict size $found] != 2} {
    error "swap_pins: found [dict keys $found] of $first and $second in $source"
}
lassign [dict get $found $first] first_number first_line
lassign [dict get $found $second] second_number second_line

set input [open $source]
set output [open $target w]
set number 0
while {[gets $input line] >= 0} {
    incr number
    if {$number == $first_number} {
        set line $second_line
    } elseif {$number == $second_number} {
        set line $first_line
    }
    puts $output $line
}
close $input
close $output
