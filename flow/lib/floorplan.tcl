# Floorplan stage

set lib_dir [file dirname [file normalize [info script]]]
set from synth
source $lib_dir/setup.tcl
source $lib_dir/pins.tcl
source $lib_dir/scan.tcl

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros of one master, in the order of the indexes in their names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set key {}
            foreach number [regexp -all -inline {\d+} [$inst getName]] {
                lappend key [format %06d $number]
            }
            lappend found [list [join $key .] $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

# Standard-cell area after the scan swap, and macro area
proc design_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            continue
        }
        set twin [scan_twin $master]
        if {$twin ne ""} {
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
        set cells [expr {$cells + $area}]
    }
    return [list $cells $macros]
}

# Snap a length up to a pitch
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Read the row site
set site_width ""
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq $::env(PLACE_SITE)} {
            set site_width [microns [$candidate getWidth]]
            set row_height [microns [$candidate getHeight]]
        }
    }
}
if {$site_width eq ""} {
    error "floorplan: no site $::env(PLACE_SITE)"
}

# Lay out the block
source $block_dir/floorplan.tcl

# Place taps
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $lib_dir/pdn.tcl

# Swap flops for scan flops
swap_scan_flops

# Guide named stages to their places, once the swap has made their flops anew
if {[file exists $block_dir/guides.tcl]} {
    source $block_dir/guides.tcl
}

# Save the stage
write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area > $build/reports/floorplan_area.rpt
