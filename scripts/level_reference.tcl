# Reference register of a level's port budgets, found with its blocks as timing views

# The constraints count port budgets from the register nearest the mean clock arrival of the level's
# registers. Flat timing reads the same constraints across the hierarchy, where the blocks' registers
# would move that mean to theirs, so it asks this session which register the level alone chooses.

proc read_list {file} {
    set handle [open $file]
    set words {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend words $line
        }
    }
    close $handle
    return $words
}

set out [open $::env(LEVEL_RESULT) w]
if {[catch {
    sta::suppress_msg 1212
    foreach lib [read_list $::env(FLAT_LIBS)] {
        read_liberty $lib
    }
    foreach lib $::env(LEVEL_VIEWS) {
        read_liberty $lib
    }
    read_verilog $::env(LEVEL_NETLIST)
    link_design $::env(FLAT_TOP)
    read_spef $::env(FLAT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set clock $::env(FLAT_CLOCK)
    # The constraints keep the words of their budgets' reference in the variable that LEVEL_VARIABLE names
    set variable ::$::env(LEVEL_VARIABLE)
    if {![info exists $variable]} {
        error "the constraints set no variable $::env(LEVEL_VARIABLE)"
    }
    set words [set $variable]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        error "the constraints count budgets from '$words', not from a reference register"
    }
    # Each word is a name or an object, as the session's helpers give it
    if {[catch {get_name [lindex $words 1]} named]} {
        set named [lindex $words 1]
    }
    if {$named ne $clock} {
        error "the constraints count budgets from clock $named, not $clock"
    }
    if {[catch {get_full_name [lindex $words 3]} pin]} {
        set pin [lindex $words 3]
    }
    set first [lindex [split $pin /] 0]
    if {$first in $::env(FLAT_BLOCKS) && [string first / $pin] > 0} {
        error "the reference of $clock, $pin, lies in a block"
    }
    puts $out "reference\t$clock\t$pin"
} message]} {
    puts $out "error\t$message"
}
close $out
