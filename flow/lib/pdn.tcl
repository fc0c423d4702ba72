# Power grid

# Straps and vias of one grid, from lists of {layer width spacing pitch offset} and {lower upper cut_pitch}
proc add_straps {grid straps connects} {
    foreach strap $straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    foreach connect $connects {
        lassign $connect lower upper cut_pitch
        if {$cut_pitch eq ""} {
            add_pdn_connect -grid $grid -layers [list $lower $upper]
        } else {
            add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
        }
    }
}

# Join supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps of the core
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
foreach rail $pdn_rail_layers {
    add_pdn_stripe -grid core -layer $rail -width $pdn_rail_width -followpins
}
add_straps core $pdn_straps $pdn_connects

# Land straps on each macro, with the level's halo unless the macro's grid names its own
foreach {pattern grid} $pdn_macro_grids {
    set name "macro_[regsub -all {[^A-Za-z0-9]} $pattern _]"
    set halo [expr {[dict exists $grid halo] ? [dict get $grid halo] : $pdn_macro_halo}]
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $pattern -halo $halo
    add_straps $name [dict get $grid straps] [dict get $grid connects]
}

# Build the grid
pdngen
