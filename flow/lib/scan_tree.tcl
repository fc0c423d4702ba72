# Scan enable buffer tree

# Loads of a port's net behind its buffers and inverters, and the buffers and inverters themselves
proc enable_fanout {net} {
    set loads {}
    set cells {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] current polarity
        set queue [lrange $queue 1 end]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[[$pin getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend cells $inst
                set inverts [regexp {^(INV|CKINV)} $master]
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$polarity ^ $inverts}]]
            } else {
                lappend loads [list $pin $polarity]
            }
        }
    }
    return [list $loads $cells]
}

# Groups of at most limit entries {x y item}, cut at the median of the longer side, all of about
# the same size
proc split_groups {entries limit} {
    set count [expr {([llength $entries] + $limit - 1) / $limit}]
    if {$count <= 1} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
    set first [expr {$count / 2}]
    set cut [expr {[llength $entries] * $first / $count}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_groups [lrange $sorted $cut end] $limit]]
}

# Point inside the core nearest to x y, for a cell of the given master
proc core_point {x y master} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    return [list $x $y]
}

# Rebuild the buffering of an input port's net as a tree: groups of at most leaf_fanout loads, each
# under a buffer at its centre, then groups of at most branch_fanout buffers, up to one buffer beside
# the port
# The cells list names the buffer of each level from the leaves up, the last serving every level
# above. The branches take few loads because their wires are long. The placer legalizes the new
# buffers later.
proc build_enable_tree {port_name cells leaf_fanout branch_fanout} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "scan tree: no port $port_name"
    }
    set root [$port getNet]
    lassign [enable_fanout $root] loads old_cells

    # Take the old buffers off
    set entries {}
    foreach load $loads {
        lassign $load pin polarity
        if {$polarity} {
            error "scan tree: [[$pin getInst] getName] takes $port_name inverted"
        }
        lassign [$pin getAvgXY] found x y
        lappend entries [list $x $y $pin]
        $pin disconnect
    }
    foreach inst $old_cells {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $root} {
            odb::dbNet_destroy $net
        }
    }

    # Build the levels from the loads up
    set level 0
    set added 0
    while {1} {
        set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
        if {$master eq "NULL"} {
            error "scan tree: no cell [lindex $cells $level]"
        }
        set groups [split_groups $entries [expr {$level == 0 ? $leaf_fanout : $branch_fanout}]]
        set top [expr {[llength $groups] == 1}]
        set next {}
        foreach group $groups {
            # Give the buffer and its net different names, since the netlist holds both in one scope
            set name "${port_name}_tree_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm Y] connect $net
            foreach entry $group {
                [lindex $entry 2] connect $net
            }

            # Put the last buffer beside the port, every other at the centre of its loads
            if {$top} {
                set box [$port getBBox]
                set place [core_point [$box xMin] [$box yMin] $master]
            } else {
                set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
                set place [core_point $x $y $master]
            }
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            lappend next [list {*}$place [$buffer findITerm A]]
            incr added
        }
        set entries $next
        incr level
        if {$top} {
            break
        }
    }
    [lindex $entries 0 2] connect $root
    puts "scan tree: $port_name drives [llength $loads] loads through $added buffers on $level levels,\
        in place of [llength $old_cells] buffers and inverters"
}
