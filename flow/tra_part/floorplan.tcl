# Partition floorplan

proc track_pitch {layer} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridX]
    return [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

proc signal_pins {master} {
    set count 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}

# Measure the netlist
lassign [design_areas] cell_area macro_area
set buffers [macros_of fakeram7_64x256]
set trackers [macros_of fakeregfile_64x64]
if {[llength $buffers] != 8 || [llength $trackers] != 8} {
    error "floorplan: expected 8 beat buffers and 8 trackers, found [llength $buffers] and [llength $trackers]"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set tracker_master [[lindex $trackers 0] getMaster]
set tracker_width [microns [$tracker_master getWidth]]
set tracker_height [microns [$tracker_master getHeight]]

# Lay a first outline so that the track grids exist
initialize_floorplan -die_area {0 0 100 100} -core_area {0 0 100 100} -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

# Size each buffer channel from the pins of the two buffers that face it
# Half of those wires leave at each end of the pin column, on the M3 and M5 tracks of the channel.
set vertical_tracks [expr {1.0 / [track_pitch M3] + 1.0 / [track_pitch M5]}]
set channel_wires [expr {2 * [signal_pins $buffer_master]}]
set channel_width [snap_up [expr {$channel_wires / 2.0 / ($vertical_tracks * $channel_track_share)}] $site_width]

# Take the width from the buffer rows, or from the tap pins if they need more
set tap_pins [llength [get_ports tap_*]]
set tap_pins_per_um [expr {(1.0 / [track_pitch M3] + 1.0 / [track_pitch M5]) / $pin_track_step}]
set core_width [expr {max(4 * $buffer_width + 2 * $channel_width, $tap_pins / $tap_pins_per_um)}]
set core_width [snap_up $core_width $site_width]

# Take the height from the utilization target
set free_area [expr {$cell_area * (1 + $repair_allowance) / $target_utilization}]
set core_height [snap_up [expr {($free_area + $macro_area) / $core_width}] $row_height]

# Add the core margins
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, channel %.2f um, core %.2f x %.2f um" \
    $cell_area $macro_area $channel_width $core_width $core_height]

# Lay the outline
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_TCL)
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

# Place beat buffers in two rows of four below the lane band
# Column c holds both PCs of channel c. Columns 0 and 1, and 2 and 3, are mirrored so that their
# pin edges face a shared channel.
set column_x [list \
    $core_left \
    [expr {$core_left + $buffer_width + $channel_width}] \
    [expr {$core_left + 2 * $buffer_width + $channel_width}] \
    [expr {$core_left + 3 * $buffer_width + 2 * $channel_width}]]
set column_orient {MY R0 MY R0}
# The rows stand a halo apart, because wires to pins at the buffers' corners broke M4 spacing to the
# abutting buffer.
set buffer_top [expr {$core_top - [snap_up $lane_band $row_height]}]
set row_gap [snap_up $macro_halo $row_height]
set buffer_bottom [expr {$buffer_top - 2 * $buffer_height - $row_gap}]
for {set pc 0} {$pc < 8} {incr pc} {
    set column [expr {$pc / 2}]
    set y [expr {$pc % 2 ? $buffer_top - $buffer_height : $buffer_bottom}]
    place_macro -macro_name [[lindex $buffers $pc] getName] \
        -location [list [lindex $column_x $column] $y] -orientation [lindex $column_orient $column]
}

# Place trackers in PC order across the middle
set tracker_y [expr {($core_bottom + $buffer_bottom - $tracker_height) / 2}]
for {set pc 0} {$pc < 8} {incr pc} {
    set x [expr {$core_left + ($pc + 0.5) * $core_width / 8 - $tracker_width / 2}]
    place_macro -macro_name [[lindex $trackers $pc] getName] -location [list $x $tracker_y] -orientation R0
}

# Order tap pins by channel, the time count in the middle
set pcs [bus_width tap_dq_valid]
set channels [bus_width tap_row_valid]
set tap_ports {}
for {set channel 0} {$channel < $channels} {incr channel} {
    if {$channel == $channels / 2} {
        set tap_ports [concat $tap_ports [bus_bits tap_time 0 [bus_width tap_time]]]
    }
    for {set pc [expr {$channel * $pcs / $channels}]} {$pc < ($channel + 1) * $pcs / $channels} {incr pc} {
        foreach bus {tap_dq_valid tap_dq_data tap_dq_par tap_dq_ecc} {
            set width [expr {[bus_width $bus] / $pcs}]
            set tap_ports [concat $tap_ports [bus_bits $bus [expr {$width * $pc}] $width]]
        }
    }
    foreach bus {tap_row_valid tap_row_cmd tap_row_par tap_row_time tap_col_valid tap_col_cmd tap_col_par tap_col_time} {
        set width [expr {[bus_width $bus] / $channels}]
        set tap_ports [concat $tap_ports [bus_bits $bus [expr {$width * $channel}] $width]]
    }
}
if {[llength $tap_ports] != $tap_pins} {
    error "floorplan: ordered [llength $tap_ports] tap pins of $tap_pins"
}
place_edge_pins $tap_ports south $tap_pin_layers $core_left $core_right $pin_track_step

# Order lane and record pins by channel over the whole north edge, the clock in the middle
set north_ports {}
for {set channel 0} {$channel < $channels} {incr channel} {
    if {$channel == $channels / 2} {
        lappend north_ports core_clk
    }
    foreach bus {lane_valid lane_ready lane_data rec_valid rec_data rec_credit
                 stat_loss stat_start_loss stat_drop stat_row_parity} {
        set width [expr {[bus_width $bus] / $channels}]
        set north_ports [concat $north_ports [bus_bits $bus [expr {$width * $channel}] $width]]
    }
}
place_edge_pins $north_ports north $lane_pin_layers $core_left $core_right $pin_track_step

# Put reset, configuration and scan on the west edge between the trackers and the buffers
set west_ports {}
foreach bus {core_rst_n cfg_capture cfg_rd_latency cfg_wr_latency cfg_trcd scan_en test_mode scan_in scan_out} {
    if {[bus_width $bus] == 0} {
        lappend west_ports $bus
    } else {
        set west_ports [concat $west_ports [bus_bits $bus 0 [bus_width $bus]]]
    }
}
place_edge_pins $west_ports west $side_pin_layers [expr {$tracker_y + $tracker_height + $macro_halo}] \
    [expr {$buffer_bottom - $macro_halo}] $pin_track_step

# Check that every port has its pin
set placed [llength $tap_ports]
incr placed [llength $north_ports]
incr placed [llength $west_ports]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: placed $placed pins of [llength [get_ports *]]"
}
