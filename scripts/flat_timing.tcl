# Flat timing across the hierarchy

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

# One result a line, tab-separated, for flat_timing.py
proc put {args} {
    puts $::results [join $args \t]
    flush $::results
}

proc ps {value} {
    format %.1f $value
}

proc say {text} {
    puts "flat timing: $text"
    flush stdout
}

# Level of an instance or pin: the hardened block that holds it, else the top
proc level_of {name} {
    set first [lindex [split $name /] 0]
    if {$first in $::blocks && [string first / $name] > 0} {
        return $first
    }
    return $::top
}

# Loads of the net that a driver drives, across the hierarchy
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            error "the annotation report names $name, which is neither a pin nor a port"
        }
        set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other eq $pin} {
            continue
        }
        if {[$other is_top_level_port]} {
            if {[sta::pin_direction $other] eq "output"} {
                incr count
            }
        } elseif {[$other is_leaf] && [sta::pin_direction $other] in {input bidirect}} {
            incr count
        }
    }
    $pins finish
    return $count
}

# Read a SPEF, whose hierarchy divider must be the netlist's
proc read_parasitics {file path} {
    set handle [open $file]
    set divider /
    for {set line 0} {$line < 100 && [gets $handle text] >= 0} {incr line} {
        if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
            break
        }
    }
    close $handle
    if {$divider ne "/"} {
        error "$file divides its hierarchy with '$divider', not '/'"
    }
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
}

# Clock arrival of a pin, midway between early and late; empty where no clock arrives
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Count, minimum, mean and maximum of a list of times
proc spread {times} {
    if {![llength $times]} {
        return [list 0 0 0 0]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    list [llength $times] [ps [tcl::mathfunc::min {*}$times]] [ps $mean] [ps [tcl::mathfunc::max {*}$times]]
}

# Worst path of a kind, as slack, startpoint and endpoint, with the full path in the paths report
proc worst_path {label side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        put $label none
        return
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set finish [get_full_name [get_property $worst endpoint]]
    put $label [ps [sta::time_sta_ui [$worst slack]]] $start $finish
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap} -digits 1 -to [get_property $worst endpoint]]
    puts $::paths "==== $label\n$text"
    flush $::paths
}

# Leaf pins inside a block that a pin of the block feeds
proc inner_loads {pin} {
    set loads {}
    set block [get_full_name [$pin instance]]
    set pins [[[$pin term] net] connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [sta::pin_direction $other] in {input bidirect} && [level_of [get_full_name $other]] eq $block} {
            lappend loads $other
        }
    }
    $pins finish
    return $loads
}

set top $::env(FLAT_TOP)
set blocks $::env(FLAT_BLOCKS)
set clock_name $::env(FLAT_CLOCK)
set results [open $::env(FLAT_RESULTS) w]
set paths [open $::env(FLAT_PATHS) w]
sta::suppress_msg 1212

if {[catch {

# Read the cells and the macros
set started [clock seconds]
foreach lib [read_list $::env(FLAT_LIBS)] {
    read_liberty $lib
}
set macro_cells {}
foreach lib $::env(FLAT_MACRO_LIBS) {
    read_liberty $lib
    set handle [open $lib]
    foreach {match name} [regexp -all -inline {\ncell\s*\(\s*"?([\w.]+)"?\s*\)} "\n[read $handle]"] {
        lappend macro_cells $name
    }
    close $handle
}
put macros {*}$macro_cells

# Link the levels
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $top
say "linked $top in [expr {[clock seconds] - $started}] s"

# Count cells without a timing view. Tap, filler and decap cells have none and carry no signal.
set leaves 0
set physical 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} {
        continue
    }
    incr leaves
    if {[$inst liberty_cell] ne "NULL"} {
        continue
    }
    set cell [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical
    } else {
        dict lappend unlinked $cell [get_full_name $inst]
    }
}
set unlinked_count [tcl::mathop::+ 0 {*}[lmap {cell names} $unlinked { llength $names }]]
put cells $leaves physical $physical unlinked $unlinked_count
dict for {cell names} $unlinked {
    put unlinked $cell [llength $names] [lindex $names 0]
}
foreach block $blocks {
    if {[get_cells -quiet $block] eq ""} {
        put missing_block $block
        incr unlinked_count
    }
}
if {$unlinked_count} {
    put stop "unlinked instances"
    exit 0
}

# Read the top's parasitics ahead of the blocks'. In the other order OpenSTA was seen to drop the
# wires of each block's port nets on one side of the block's edge, with no warning.
if {$::env(FLAT_SPEF) eq "" && $::env(FLAT_BLOCK_SPEF) eq ""} {
    put parasitics none
} else {
    if {$::env(FLAT_SPEF) ne ""} {
        read_parasitics $::env(FLAT_SPEF) ""
    }
    if {$::env(FLAT_BLOCK_SPEF) ne ""} {
        foreach block $blocks {
            read_parasitics $::env(FLAT_BLOCK_SPEF) $block
        }
    }
    say "read parasitics in [expr {[clock seconds] - $started}] s"

    # Count drivers of loaded nets left without parasitics. Drivers without loads have no wire.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set kind ""
    set counts [dict create unannotated 0 partial 0]
    set examples {}
    set listed 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> found partly]} {
            set kind [expr {$partly eq "" ? "unannotated" : "partial"}]
            incr listed
            continue
        }
        if {$line eq "" || $kind eq ""} {
            continue
        }
        if {[load_count $line] > 0} {
            dict incr counts $kind
            if {[llength $examples] < 10} {
                lappend examples $line
            }
        }
    }
    if {$listed != 2} {
        error "the annotation report has $listed of its two counts"
    }
    put parasitics unannotated [dict get $counts unannotated] partial [dict get $counts partial]
    foreach name $examples {
        put unannotated $name
    }
    if {([dict get $counts unannotated] || [dict get $counts partial]) && !$::env(FLAT_TRIAL)} {
        put stop "nets without parasitics"
        exit 0
    }
}

# Derate the macros' typical-only views by 10%, as each level's constraints do. The top's
# constraints name only its own SRAM.
foreach cell $macro_cells {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
}

# Read the constraints with the tree built, so that port budgets count from the mean arrival
# With the reference register that the top alone chooses, when one is given, since across the
# hierarchy the partitions' registers would move the mean to theirs.
set ::clock_tree_built 1
if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} {
    set ::level_reference_pin($clock_name) $::env(FLAT_REFERENCE)
    put reference $clock_name $::env(FLAT_REFERENCE)
}
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
say "read constraints in [expr {[clock seconds] - $started}] s"

# Measure the clock arrival at the registers. A register that drives a clock (a divider) is part
# of the tree, not a sink.
set registers [dict create]
set unclocked {}
set times [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set drives_clock 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[sta::pin_direction $other] eq "output" && [sta::is_clock $other]} {
            set drives_clock 1
        }
    }
    $pins finish
    if {$drives_clock} {
        continue
    }
    set name [get_full_name $inst]
    set time [arrival $pin]
    if {$time eq ""} {
        lappend unclocked $name
        continue
    }
    dict set registers $name $time
    dict lappend times [level_of $name] $time
}
put unclocked [llength $unclocked] {*}[lrange $unclocked 0 4]
foreach level [concat $blocks [list $top]] {
    put registers $level {*}[spread [expr {[dict exists $times $level] ? [dict get $times $level] : {}}]]
}
put registers all {*}[spread [dict values $registers]]

# Measure the macros' clock pins
set macro_times [dict create]
foreach cell $macro_cells {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
        foreach pin [get_pins -of_objects $inst] {
            if {[sta::is_clock $pin]} {
                set time [arrival $pin]
                if {$time eq ""} {
                    lappend unclocked [get_full_name $pin]
                } else {
                    dict lappend macro_times [level_of [get_full_name $inst]] $time
                }
            }
        }
    }
}
foreach level [concat $blocks [list $top]] {
    put macros_clock $level {*}[spread [expr {[dict exists $macro_times $level] ? [dict get $macro_times $level] : {}}]]
}

# Measure where the clock enters each block
foreach block $blocks {
    set entry {}
    set net [[[get_pins $block/$::env(FLAT_BLOCK_CLOCK)] term] net]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [sta::pin_direction $pin] eq "input" && [level_of [get_full_name $pin]] eq $block} {
            set time [arrival $pin]
            if {$time ne ""} {
                lappend entry $time
            }
        }
    }
    $pins finish
    put entry $block {*}[spread $entry]
}

# Find the registers on each level's port paths. Ports held by case analysis and clock ports
# carry no data.
proc port_registers {inputs outputs} {
    set found {}
    set sources {}
    foreach pin $inputs {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} {
            set loads [list [sta::get_port_pin $pin]]
        } else {
            set loads [inner_loads $pin]
        }
        set data 0
        foreach load $loads {
            if {![sta::is_clock $load] && [sta::pin_sim_logic_value $load] ni {0 1}} {
                set data 1
            }
        }
        if {$data} {
            lappend sources $pin
        }
    }
    if {[llength $sources]} {
        foreach end [get_fanout -from $sources -endpoints_only -flat -trace_arcs enabled] {
            if {[$end is_top_level_port]} {
                continue
            }
            set name [get_full_name [$end instance]]
            if {[dict exists $::registers $name]} {
                dict set found $name 1
            }
        }
    }
    # A forwarded clock's port is fed by the clock network, not by data, so its divider is no port register
    set outputs [lmap pin $outputs {
        expr {[get_ports -quiet [get_full_name $pin]] ne "" && [sta::is_clock_src [sta::get_port_pin $pin]] ? [continue] : $pin}
    }]
    if {[llength $outputs]} {
        foreach start [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
            if {[$start is_top_level_port]} {
                continue
            }
            set name [get_full_name [$start instance]]
            if {[dict exists $::registers $name]} {
                dict set found $name 1
            }
        }
    }
    dict keys $found
}

proc port_spread {label level names} {
    set mean [lindex [spread [dict get $::times $level]] 2]
    set offsets [lmap name $names { expr {[dict get $::registers $name] - $mean} }]
    set worst 0.0
    foreach offset $offsets {
        set worst [expr {max($worst, abs($offset))}]
    }
    if {[llength $offsets]} {
        put port $label [llength $offsets] [ps [tcl::mathfunc::min {*}$offsets]] [ps [tcl::mathfunc::max {*}$offsets]] [ps $worst]
    } else {
        put port $label 0
    }
}

set top_ports [port_registers [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]]
port_spread $top $top [lmap name $top_ports { expr {[level_of $name] eq $top ? $name : [continue]} }]
foreach block $blocks {
    set inside [get_pins -filter "direction == input" $block/*]
    set outside [get_pins -filter "direction == output" $block/*]
    set names [port_registers $inside $outside]
    port_spread $block $block [lmap name $names { expr {[level_of $name] eq $block ? $name : [continue]} }]
}

# Hold the tap registers of every block and the trace registers to one mean
if {$::env(FLAT_SLACK) eq "1"} {
    set members {}
    set tap_ends {}
    foreach block $blocks {
        set names {}
        set pins {}
        set sources [get_pins $block/$::env(FLAT_TAP_PORTS)]
        foreach end [get_fanout -from $sources -endpoints_only -flat -trace_arcs enabled] {
            if {[$end is_top_level_port]} {
                continue
            }
            set name [get_full_name [$end instance]]
            if {[level_of $name] eq $block && [dict exists $registers $name]} {
                dict set names $name 1
                lappend pins $end
            }
        }
        dict set members tap/$block [dict keys $names]
        dict set tap_ends tap/$block $pins
    }
    set trace $::env(FLAT_TRACE_PORTS)
    set names [port_registers [get_ports -filter "direction == input" $trace] [get_ports -filter "direction == output" $trace]]
    dict set members trace [lmap name $names { expr {[level_of $name] eq $::top ? $name : [continue]} }]
    set all {}
    dict for {group names} $members {
        foreach name $names {
            lappend all [dict get $registers $name]
        }
    }
    lassign [spread $all] count low mean high
    put one_mean $count $mean [ps [expr {max($high - $mean, $mean - $low)}]]
    dict for {group names} $members {
        set offsets [lmap name $names { expr {[dict get $registers $name] - $mean} }]
        if {[llength $offsets]} {
            put one_mean_group $group [llength $offsets] [ps [tcl::mathfunc::min {*}$offsets]] [ps [tcl::mathfunc::max {*}$offsets]]
        } else {
            put one_mean_group $group 0
        }
    }
}

# Time the whole design
if {$::env(FLAT_SLACK) eq "1"} {
    put setup [ps [worst_slack -max]] [ps [total_negative_slack -max]] [sta::endpoint_violation_count max]
    put hold [ps [worst_slack -min]] [ps [total_negative_slack -min]] [sta::endpoint_violation_count min]
    say "timed in [expr {[clock seconds] - $started}] s"
    worst_path worst_setup max
    worst_path worst_hold min

    # Time the paths into each block's tap registers and to the trace outputs. Only endpoints are
    # named, because a search from the thousands of tap ports takes minutes for each query.
    dict for {group pins} $tap_ends {
        set block [lindex [split $group /] 1]
        worst_path tap_hold/$block min -to $pins
        worst_path tap_setup/$block max -to $pins
    }
    set trace_outputs [get_ports -filter "direction == output" $::env(FLAT_TRACE_PORTS)]
    worst_path trace_setup max -to $trace_outputs
    worst_path trace_hold min -to $trace_outputs
}

say "done in [expr {[clock seconds] - $started}] s"
put done

} message]} {
    put error [string map {\n " "} $message]
    say "error: $message"
    close $results
    exit 1
}
close $results
close $paths
