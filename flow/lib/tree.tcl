# Clock tree queries and edits

proc is_register {master} {
    set name [$master getName]
    foreach pattern {DFF* SDF* DHLx* DLLx*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return [$master isBlock]
}

proc is_tree_node {master} {
    set name [$master getName]
    foreach pattern {BUF* INV* ICG*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Output nets of a tree node (buffer, inverter or clock gate)
proc node_outputs {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

# Take the macros' clock pins off their nets, so that the tree builder sees registers only
proc detach_macro_clocks {pin_names} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] in $pin_names && [$pin getNet] ne "NULL"} {
                lappend detached $pin [$pin getNet]
                $pin disconnect
            }
        }
    }
    puts "clock: [expr {[llength $detached] / 2}] macro clock pins taken off the tree"
    return $detached
}

# Nets of the built tree with the depth of their driver, from the clock port, short of any clock gate
proc tree_nets {root} {
    set levels [dict create [$root getName] 0]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set depth [dict get $levels [$net getName]]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![is_tree_node [$inst getMaster]]
                || [string match "ICG*" [[$inst getMaster] getName]]} {
                continue
            }
            foreach child [node_outputs $inst] {
                if {![dict exists $levels [$child getName]]} {
                    dict set levels [$child getName] [expr {$depth + 1}]
                    lappend queue $child
                }
            }
        }
    }
    return $levels
}

# Hang each macro on the nearest tree net that drives leaf buffers, so that it is clocked one buffer
# ahead of the registers around it. Nets below a clock gate are left out, since the gate's enable
# belongs to other registers.
proc attach_macro_clocks {detached root} {
    set block [ord::get_db_block]
    set levels [tree_nets $root]

    # Collect the nets one level above the leaves, with their drivers' places
    set candidates {}
    dict for {name depth} $levels {
        set net [$block findNet $name]
        set leaf_loads 0
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [is_tree_node [$inst getMaster]]} {
                foreach child [node_outputs $inst] {
                    foreach load [$child getITerms] {
                        if {[$load isInputSignal] && [is_register [[$load getInst] getMaster]]} {
                            incr leaf_loads
                        }
                    }
                }
            }
        }
        if {$leaf_loads > 0 && [$net getFirstOutput] ne "NULL"} {
            lassign [[$net getFirstOutput] getAvgXY] found x y
            lappend candidates [list $net $x $y]
        }
    }
    if {[llength $candidates] == 0} {
        error "clock: no tree net above the leaves"
    }

    foreach {pin net} $detached {
        lassign [$pin getAvgXY] found x y
        set best ""
        set distance 0
        foreach candidate $candidates {
            lassign $candidate tree_net tree_x tree_y
            set here [expr {abs($tree_x - $x) + abs($tree_y - $y)}]
            if {$best eq "" || $here < $distance} {
                set best $tree_net
                set distance $here
            }
        }
        $pin connect $best
    }
    puts "clock: [expr {[llength $detached] / 2}] macro clock pins hung on the tree one level above the leaves"
}

# Registers that take a port through buffers only
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach port [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                set matched 1
            }
        }
        if {!$matched || [$port getNet] eq "NULL"} {
            continue
        }
        set queue [list [$port getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                set master [$inst getMaster]
                if {![$pin isInputSignal]} {
                    continue
                }
                if {[is_register $master]} {
                    if {![$master isBlock]} {
                        dict set found [$inst getName] 1
                    }
                } elseif {[string match "BUF*" [$master getName]]} {
                    lappend queue {*}[node_outputs $inst]
                }
            }
        }
    }
    return [dict keys $found]
}

# Rising clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival {name corner} {
    with_output_to_variable ::arrival_text [list report_arrival -scene $corner -digits 3 $name]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $::arrival_text -> early late]} {
        error "clock: no clock arrival at $name"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_of {values} {
    if {[llength $values] == 0} {
        error "clock: mean of nothing"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrival of the marked registers against all registers at each corner
proc report_marked_arrival {marked corners} {
    set all {}
    set early {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        lappend all [get_full_name $pin]
        if {[dict exists $marked [[sta::sta_to_db_inst $inst] getName]]} {
            lappend early [get_full_name $pin]
        }
    }
    foreach corner $corners {
        set mean [mean_of [lmap name $all {clock_arrival $name $corner}]]
        set times [lmap name $early {clock_arrival $name $corner}]
        puts [format "clock: %s mean arrival %.1f ps over %d registers, port input registers %.1f to %.1f ps (mean %.1f)" \
            $corner $mean [llength $all] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of $times]]
    }
}

# Swap each buffer of the tree builder's whose output slew exceeds the limit for a strong one
# The tree builder left weak buffers on some inner nets, with slews up to 210 ps, and the registers
# below them came up to 90 ps after the mean.
proc strengthen_slow_buffers {limit strong_cell} {
    set strong [[ord::get_db] findMaster $strong_cell]
    if {$strong eq "NULL"} {
        error "clock: no cell $strong_cell"
    }
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match clkbuf_* [$inst getName]] || $master eq $strong} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/Y]
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $limit && [string match BUF* [$master getName]]} {
            $inst swapMaster $strong
            incr swapped
        }
    }
    puts "clock: $swapped tree buffers over $limit ps of slew swapped for $strong_cell"
    return $swapped
}
