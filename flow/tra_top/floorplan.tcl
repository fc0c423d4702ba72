# Top floorplan

# Centre of a pin of a placed instance, and its layer
proc pin_place {iterm} {
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$shape getTechLayer] getName]]
}

# Least common multiple of pitches in database units
proc common_pitch {pitches} {
    set result 1
    foreach pitch $pitches {
        set a $result
        set b $pitch
        while {$b != 0} {
            set t [expr {$a % $b}]
            set a $b
            set b $t
        }
        set result [expr {$result / $a * $pitch}]
    }
    return $result
}

# Track pitch of a layer in database units
proc track_step {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# Registers behind a port, through buffers and inverters and at most two other cells
proc port_registers_of {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set queue [list [list [$bterm getNet] 2]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$iterm isInputSignal] != $forward || [string match "ICG*" [$master getName]]} {
                continue
            }
            if {[regexp {^(DFF|SDF)} [$master getName]]} {
                lappend found [$iterm getInst]
                continue
            }
            set next [expr {[regexp {^(BUF|INV)} [$master getName]] ? $depth : $depth - 1}]
            if {$next < 0} {
                continue
            }
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"
                    && ($forward ? [$pin isOutputSignal] : [$pin isInputSignal])} {
                    lappend queue [list [$pin getNet] $next]
                }
            }
        }
    }
    return $found
}

# Measure the blocks
set partitions [macros_of tra_part]
set staging [macros_of fakeram_256x128]
if {[llength $partitions] != 4 || [llength $staging] != 16} {
    error "floorplan: expected 4 partitions and 16 staging memories, found [llength $partitions] and [llength $staging]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set staging_master [[lindex $staging 0] getMaster]
set staging_width [microns [$staging_master getWidth]]
set staging_height [microns [$staging_master getHeight]]

# Size a band along the north edge for the trace registers, right under their pins
set trace_area 0.0
set trace_registers [dict create]
foreach port [get_ports trace_*] {
    foreach register [port_registers_of [get_full_name $port]] {
        if {![dict exists $trace_registers $register]} {
            dict set trace_registers $register 1
            set master [$register getMaster]
            set trace_area [expr {$trace_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
}

# Width from the partitions and the channels between them, height from the 2:1 outline
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set count [llength $partitions]
set core_width [snap_up [expr {$count * $partition_width + ($count - 1) * $partition_channel}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [snap_up [expr {$die_width * $aspect_ratio}] $row_height]
set core_height [expr {$die_height - 2 * $margin_y}]
set strip_height [expr {$core_height - $partition_height}]
set trace_band [snap_up [expr {$trace_area / ($core_width * $trace_band_density)}] $row_height]
if {$strip_height < $staging_height + $trace_band + $strip_margin} {
    error "floorplan: the strip of $strip_height um cannot hold the $staging_height um staging memories"
}
lassign [design_areas] cell_area macro_area
set strip_area [expr {$core_width * $strip_height - [llength $staging] * $staging_width * $staging_height}]
puts [format "floorplan: die %.2f x %.2f um, partition %.2f x %.2f um, strip %.2f um, top cells %.0f um2 in %.0f um2 of strip (%.0f%%)" \
    $die_width $die_height $partition_width $partition_height $strip_height $cell_area $strip_area \
    [expr {100 * $cell_area / $strip_area}]]
puts [format "floorplan: %d trace registers, %.0f um2, in a band of %.2f um" \
    [dict size $trace_registers] $trace_area $trace_band]

# Lay the outline
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_TCL)
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

# Put partitions on a grid where their tracks and the top's coincide
# Each tap pin then meets its partition pin on one track, and pins on the partition's west edge
# meet the top's horizontal tracks.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set step_x [microns [common_pitch [list $site_step [track_step M3 x] [track_step M5 x]]]]
set step_y [microns [common_pitch [list [expr {round($row_height * $dbu)}] [track_step M4 y] [track_step M6 y]]]]
set partition_pitch [expr {floor(($partition_width + $partition_channel) / $step_x) * $step_x}]
set partition_y [snap_up $core_bottom $step_y]
puts [format "floorplan: partitions every %.3f um from %.3f um, a channel of %.3f um" \
    $partition_pitch $core_left [expr {$partition_pitch - $partition_width}]]

# Place partitions in channel order along the south edge
set partition_x {}
for {set p 0} {$p < [llength $partitions]} {incr p} {
    set x [expr {[snap_up $core_left $step_x] + $p * $partition_pitch}]
    lappend partition_x $x
    place_macro -macro_name [[lindex $partitions $p] getName] -location [list $x $partition_y] -orientation R0 -exact
}

# Stand staging memories upright in lane order under the trace band
set lane_pitch [expr {$core_width / [llength $staging]}]
set staging_y [expr {$core_top - $trace_band - $staging_height}]
for {set lane 0} {$lane < [llength $staging]} {incr lane} {
    set x [expr {$core_left + ($lane + 0.5) * $lane_pitch - $staging_width / 2}]
    place_macro -macro_name [[lindex $staging $lane] getName] -location [list $x $staging_y] -orientation R0
}

# Keep global placement off a strip beside each staging memory's pins
# Every pin is on the memory's west edge. The tree stage puts chains of hold buffers on the inputs
# there, and with the channels filled by the data lanes' repeaters, legalizing them failed (196 sites
# short). The strip is soft, so repair and legalization may still use it.
set pin_strip 3.0
foreach memory $staging {
    set box [$memory getBBox]
    set strip [odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - round($pin_strip * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    $strip setSoft
}
puts [format "floorplan: soft strips of %.1f um beside %d staging memories' pins" $pin_strip [llength $staging]]

# Put each tap pin straight below the partition pin that it feeds
set tap_count 0
foreach port [get_ports tap_*] {
    set net [[ord::get_db_block] findBTerm [get_full_name $port]]
    set found 0
    foreach iterm [[$net getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tra_part"} {
            lassign [pin_place $iterm] x y layer
            place_pin -pin_name [get_full_name $port] -layer $layer -location [list $x 0] -force_to_die_boundary
            set found 1
            break
        }
    }
    if {!$found} {
        error "floorplan: tap port [get_full_name $port] reaches no partition"
    }
    incr tap_count
}

# Put each data lane above its partition and each record lane above its staging memory
set lanes [bus_width trace_data_valid]
set data_width [expr {[bus_width trace_data] / $lanes}]
set record_width [expr {[bus_width trace_rec] / $lanes}]
set lanes_per_partition [expr {$lanes / [llength $partitions]}]
set data_count 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set p [expr {$lane / $lanes_per_partition}]
    set span [expr {$partition_width / $lanes_per_partition}]
    set begin [expr {[lindex $partition_x $p] + ($lane % $lanes_per_partition) * $span}]
    set ports [concat [list "trace_data_valid\[$lane\]" "trace_data_epoch\[$lane\]" "trace_data_ready\[$lane\]"] \
        [bus_bits trace_data [expr {$data_width * $lane}] $data_width]]
    place_edge_pins $ports north $data_pin_layers $begin [expr {$begin + $span}] $pin_track_step
    incr data_count [llength $ports]

    set begin [expr {$core_left + $lane * $lane_pitch}]
    set ports [concat [list "trace_rec_valid\[$lane\]" "trace_rec_ready\[$lane\]"] \
        [bus_bits trace_rec [expr {$record_width * $lane}] $record_width]]
    place_edge_pins $ports north $record_pin_layers $begin [expr {$begin + $lane_pitch}] $pin_track_step
    incr data_count [llength $ports]
}

# Put clocks, resets, AXI and scan on the west edge of the strip, clocking lowest
set axi_ports {}
foreach port [get_ports s_axil_*] {
    lappend axi_ports [get_full_name $port]
}
set axi_ports [lsort -dictionary $axi_ports]
set west_ports [concat core_clk core_rst_n ctrl_rst_n ctrl_clk_out test_mode scan_en $axi_ports \
    [bus_bits scan_in 0 [bus_width scan_in]] [bus_bits scan_out 0 [bus_width scan_out]]]
place_edge_pins $west_ports west $side_pin_layers [expr {$partition_y + $partition_height + $macro_halo}] \
    [expr {$core_top - $macro_halo}] $pin_track_step

# Check that every port has its pin
set placed [expr {$tap_count + $data_count + [llength $west_ports]}]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: placed $placed pins of [llength [get_ports *]]"
}
