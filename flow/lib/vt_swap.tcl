# Threshold swap stage

# Swap SLVT cells with setup slack to spare back to LVT on the routed top
# Setup repair at global route, priced at 20% of area for 1% of the period, took SLVT from 25% to
# 35% of the top's logic cells, mostly on paths that already met (T72), against the 32% allowed.
# An LVT cell has its SLVT twin's footprint and pins, so the swap moves no wire. Cells go back in
# batches, those with the most slack first, until the level's share is reached, and swapped cells
# on paths that fall under the stage's floor go back to SLVT.
set lib_dir [file dirname [file normalize [info script]]]
set from port_clock
source $lib_dir/setup.tcl
source $lib_dir/report.tcl
source $block_dir/eco.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Logic cells of each threshold flavour, clock tree and clock gates left out
proc is_clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc count_flavour {suffix} {
    set total 0
    set flavour 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr total
        if {[string match *$suffix [$master getName]]} {
            incr flavour
        }
    }
    return [list $flavour $total]
}

# Worst setup slack through a cell's outputs
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Time the routed wires
time_extracted vt_swap
set start_wns [sta::worst_slack -max]
set floor [expr {min($start_wns, $vt_swap_setup_floor)}]
lassign [count_flavour $vt_swap_from] slvt total
puts [format "vt_swap: setup %.1f ps, hold %.1f ps, SLVT %d of %d logic cells (%.1f%%)" $start_wns \
    [sta::worst_slack -min] $slvt $total [expr {100.0 * $slvt / $total}]]

# Candidates by their slack, most first
set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *$vt_swap_from $name] || [is_clock_cell $inst]} {
        continue
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $vt_swap_from]]$vt_swap_to]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
        continue
    }
    set slack [output_slack $inst]
    if {$slack >= $vt_swap_least_slack} {
        lappend candidates [list $slack $inst $twin]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
set needed [expr {$slvt - int(floor($vt_swap_share * $total))}]
puts "vt_swap: [llength $candidates] SLVT cells with $vt_swap_least_slack ps or more, $needed to swap"

# Swap in batches, and take back swapped cells on the paths that fall under the floor
proc take_back {floor swapped_cells from to} {
    set block [ord::get_db_block]
    set back 0
    while {[sta::worst_slack -max] < $floor} {
        set found 0
        foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 500 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} {
                    continue
                }
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || ![dict exists $swapped_cells [$inst getName]]} {
                    continue
                }
                set name [[$inst getMaster] getName]
                if {[string match *$to $name]} {
                    $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-[string length $to]]$from]
                    incr found
                }
            }
        }
        if {$found == 0} {
            error [format "vt_swap: setup %.1f ps under the floor of %.1f ps, and no swapped cell on its paths" \
                [sta::worst_slack -max] $floor]
        }
        incr back $found
    }
    return $back
}

set swapped_cells [dict create]
set swapped 0
set index 0
while {$swapped < $needed && $index < [llength $candidates]} {
    set batch [lrange $candidates $index [expr {$index + $vt_swap_batch - 1}]]
    incr index $vt_swap_batch
    foreach entry $batch {
        lassign $entry slack inst twin
        $inst swapMaster $twin
        dict set swapped_cells [$inst getName] 1
    }
    set back [take_back $floor $swapped_cells $vt_swap_from $vt_swap_to]
    incr swapped [expr {[llength $batch] - $back}]
    puts [format "vt_swap: %d cells swapped and %d taken back in this batch, %d in all, setup %.1f ps" \
        [llength $batch] $back $swapped [sta::worst_slack -max]]
}

# Report and save the stage
lassign [count_flavour $vt_swap_from] slvt total
puts [format "vt_swap: setup %.1f ps, hold %.1f ps, SLVT %d of %d logic cells (%.1f%%)" [sta::worst_slack -max] \
    [sta::worst_slack -min] $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > $vt_swap_share * $total} {
    puts "vt_swap: SLVT share still over [expr {100 * $vt_swap_share}]%"
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/vt_swap_setup.rpt
write_db $build/vt_swap.odb
write_def $build/vt_swap.def
