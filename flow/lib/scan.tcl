# Scan flop swap and chain stitching

# Scan twin of a plain flop master, or empty
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx(\d+)_(.*)$} [$master getName] -> edge drive suffix]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "SDF${edge}x${drive}_$suffix"]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    return [$port getNet]
}

# Replace every plain flop by its scan twin, enable on scan_en
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net $::scan_enable]
    set swapped 0
    set missing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match "DFF*" [$master getName]]} {
            continue
        }
        set twin [scan_twin $master]
        if {$twin eq ""} {
            lappend missing [$inst getName]
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: swapped $swapped flops"
    if {[llength $missing] > 0} {
        error "scan: [llength $missing] flops have no scan twin, such as [lindex $missing 0]"
    }
}

# First stage of a synchronizer: named as one, or D comes from an asynchronous port, straight or
# through one buffer or inverter
proc is_first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 2} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        foreach port [$net getBTerms] {
            if {[$port getName] in $::async_inputs} {
                return 1
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Clock root of a flop: the port or cell output that its clock comes from, through buffers,
# inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return "none"
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set source ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set source $pin
            }
        }
        if {$source eq ""} {
            return "none"
        }
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return "[$driver getName]/[[$source getMTerm] getName]"
        }
    }
    return "none"
}

# Chains for each clock domain, so that the longest chain is as short as it can be
proc share_chains {sizes count} {
    set shares [dict create]
    dict for {domain size} $sizes {
        dict set shares $domain 1
    }
    if {[dict size $sizes] > $count} {
        error "scan: [dict size $sizes] clock domains need more than $count chains"
    }
    for {set k [dict size $sizes]} {$k < $count} {incr k} {
        set longest ""
        set most -1
        dict for {domain size} $sizes {
            set length [expr {int(ceil(double($size) / [dict get $shares $domain]))}]
            if {$length > $most} {
                set most $length
                set longest $domain
            }
        }
        dict incr shares $longest
    }
    return $shares
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops into chains by location: bands of rows with equal counts, each run east along its
# lower half and back west along its upper half, so that both ends of a chain lie at the west edge
proc order_chains {flops count} {
    set placed {}
    foreach inst $flops {
        lappend placed [concat [center $inst] [list $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set band [lrange $placed [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set middle [expr {[llength $band] / 2}]
        set ordered {}
        foreach entry [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$middle - 1}]]] {
            lappend ordered [lindex $entry 2]
        }
        foreach entry [lsort -integer -decreasing -index 0 [lrange $band $middle end]] {
            lappend ordered [lindex $entry 2]
        }
        lappend chains $ordered
    }
    return $chains
}

# Move a scan port onto the west edge beside a chain end, above a macro that stands at that edge
proc place_scan_pin {port inst} {
    set block [ord::get_db_block]
    set y [lindex [center $inst] 1]
    set layer [lindex $::scan_pin_layers 0]
    set core_left [[$block getCoreArea] xMin]
    foreach macro [$block getInsts] {
        set box [$macro getBBox]
        if {[[$macro getMaster] isBlock] && [$box xMin] <= $core_left && $y >= [$box yMin] && $y <= [$box yMax]} {
            set layer [lindex $::scan_pin_layers end]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    place_pin -pin_name $port -layer $layer -location [list 0 [expr {double($y) / $dbu}]] -force_to_die_boundary
}

# Drive a scan output port from a net, through its port buffer where there is one, or through an
# AND gate with scan_en where the level has a gate cell
proc drive_scan_out {name net} {
    set block [ord::get_db_block]
    set port_net [port_net $name]
    if {[info exists ::scan_out_gate]} {
        foreach pin [$port_net getITerms] {
            if {[$pin isOutputSignal] && ![[$pin getInst] isBlock]} {
                odb::dbInst_destroy [$pin getInst]
            }
        }
        gate_scan_out $name $net
        return
    }
    foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                $input disconnect
                $input connect $net
                return
            }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}

# Put an AND gate with scan_en and a buffer between a net and a scan output port, beside the port's pin
# With scan_en held low in functional mode the port is constant, so the long wires from the chain
# ends across the die carry no timed path there and need no exception.
proc gate_scan_out {name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set port_net [$port getNet]
    set gate_name "scan_out_gate_[regsub -all {[][]} $name _]"
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] $gate_name]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net $::scan_enable]

    # Drive the port through a buffer, since every port must meet a buffer
    set gated [odb::dbNet_create $block "scan_gated_[regsub -all {[][]} $name _]"]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_[regsub -all {[][]} $name _]"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port_net

    # Start both cells at the core edge level with the pin, for the placer to legalize
    set core [$block getCoreArea]
    set y [[$port getBBox] yMin]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$gate getMaster] getHeight]))}]
    foreach inst [list $gate $buffer] {
        $inst setLocation [$core xMin] $y
        $inst setPlacementStatus PLACED
    }
}

# Gate the scan outputs that a block's chains drive straight to the level's ports
proc gate_block_scan_outputs {first count} {
    set block [ord::get_db_block]
    set gated 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus index] || $bus ne $::scan_out_port} {
            continue
        }
        if {$index >= $first && $index < $first + $count} {
            continue
        }
        set port_net [$port getNet]
        set end [odb::dbNet_create $block "scan_end_$index"]
        foreach pin [$port_net getITerms] {
            $pin disconnect
            $pin connect $end
        }
        gate_scan_out $name $end
        incr gated
    }
    puts "scan: gated $gated block scan outputs with $::scan_enable"
}

# Stitch chains by location, put their ports beside their ends and write their list
# Each chain keeps to one clock domain, so that it needs no lockup latch where the shift clock
# reaches two domains on different branches.
proc stitch_scan_chains {count file} {
    set block [ord::get_db_block]
    set domains [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            dict lappend domains [clock_root $inst] $inst
            incr total
        }
    }
    set sizes [dict create]
    dict for {domain flops} $domains {
        dict set sizes $domain [llength $flops]
    }
    set shares [share_chains $sizes $count]
    set chains {}
    set chain_domains {}
    foreach domain [lsort [dict keys $domains]] {
        set share [dict get $shares $domain]
        puts "scan: domain $domain, [dict get $sizes $domain] flops in $share chains"
        foreach chain [order_chains [dict get $domains $domain] $share] {
            lappend chains $chain
            lappend chain_domains $domain
        }
    }

    set handle [open $file w]
    puts $handle "chain\tlength\tdomain\tfirst\tlast"
    for {set k 0} {$k < $count} {incr k} {
        set chain [lindex $chains $k]

        # Keep a synchronizer's first stage off the chain's end
        set position [expr {[llength $chain] - 1}]
        while {$position > 0 && [is_first_stage [lindex $chain $position]]} {
            incr position -1
        }
        set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]

        set index [expr {$::scan_first_chain + $k}]
        set previous [port_net "$::scan_in_port\[$index\]"]
        foreach inst $chain {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }
        place_scan_pin "$::scan_in_port\[$index\]" [lindex $chain 0]
        place_scan_pin "$::scan_out_port\[$index\]" [lindex $chain end]
        drive_scan_out "$::scan_out_port\[$index\]" $previous
        puts $handle "$index\t[llength $chain]\t[lindex $chain_domains $k]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    }
    close $handle
    if {[info exists ::scan_out_gate]} {
        gate_block_scan_outputs $::scan_first_chain $count
    }
    puts "scan: $total flops in $count chains"
}
