# Constraint check of a routed level in one mode, at one corner
# Stands in for sign-off's constraint audit where that cannot end. It reads the level's routed
# netlist, hardened blocks by their timing views, and its SPEF, then the mode's SDC, and reports:
#   read      each warning or error that the timer gives while it reads the SDC (a name that
#             matches nothing, an option it refuses)
#   finding   each line of check_setup -verbose with clocks propagated (unconstrained endpoints,
#             ports without delays, unclocked registers, loops, generated clocks)
#   count     the numbers behind them, so that a quiet session is not read as a clean one

proc put {args} {
    puts $::results [join $args \t]
    flush $::results
}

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

set ::results [open $::env(SDC_CHECK_RESULTS) w]
if {[catch {
    foreach lib [concat [read_list $::env(SDC_CHECK_LIBS)] $::env(SDC_CHECK_MACRO_LIBS)] {
        read_liberty $lib
    }
    foreach netlist $::env(SDC_CHECK_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(SDC_CHECK_TOP)

    # The SPEF's hierarchy divider must be the netlist's
    set handle [open $::env(SDC_CHECK_SPEF)]
    set divider /
    for {set line 0} {$line < 100 && [gets $handle text] >= 0} {incr line} {
        if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
            break
        }
    }
    close $handle
    if {$divider ne "/"} {
        error "$::env(SDC_CHECK_SPEF) divides its hierarchy with '$divider', not '/'"
    }
    read_spef $::env(SDC_CHECK_SPEF)

    # Read the mode's SDC as sign-off does: from the project's root, after the tree
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $::env(SDC_CHECK_MODE)
    set ::SIGNOFF_CORNER $::env(SDC_CHECK_CORNER)
    foreach file $::env(SDC_CHECK_SDC) {
        set text ""
        if {[catch {with_output_to_variable text [list source $file]} message]} {
            put read error $file $message
        }
        foreach line [split $text "\n"] {
            if {[regexp -nocase {^\[?(warning|error)} $line -> kind]} {
                put read [string tolower $kind] $file $line
            }
        }
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }

    # Unconstrained paths, ports and registers
    # A name that check_setup lists is excused only where sign-off's rules keep it: a port that is a
    # clock's source (a forwarded clock), and a port or pin whose every path is bounded by
    # set_max_delay (an asynchronous input, or a crossing).
    with_output_to_variable text {check_setup -verbose}
    set heading ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![string match " *" $line]} {
            set heading $line
            put finding $line
            continue
        }
        set name [string trim $line]
        set port [get_ports -quiet $name]
        set pin [get_pins -quiet $name]
        if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} {
            put excused $name "a clock's source" $heading
            continue
        }
        set ends {}
        if {$port ne "" && [sta::port_direction $port] eq "input"} {
            set ends [find_timing_paths -path_delay max -from $port -group_path_count 1000 -endpoint_path_count 1]
        } elseif {$port ne "" || $pin ne ""} {
            set ends [find_timing_paths -path_delay max -to [concat $port $pin] -group_path_count 1000 -endpoint_path_count 1]
        }
        set bounded [llength $ends]
        foreach end $ends {
            if {![$end is_path_delay]} {
                set bounded 0
            }
        }
        if {$bounded} {
            put excused $name "bounded by set_max_delay" $heading
        } else {
            put finding $line
        }
    }
    put count clocks [llength [all_clocks]]
    put count registers [llength [all_registers]]
    put count input_ports [llength [all_inputs]]
    put count output_ports [llength [all_outputs]]
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
    put count timed_groups [llength $ends]
    put done
} message]} {
    put error [string map {\n " "} $message]
}
close $::results
