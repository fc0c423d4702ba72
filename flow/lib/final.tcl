# Final stage

set lib_dir [file dirname [file normalize [info script]]]
set from shift_hold
source $lib_dir/setup.tcl
source $lib_dir/report.tcl

# Fill the rows with the fill and decap cells of every Vt
# The placer fills a gap only with cells of the implant beside it, which can be any Vt of the libraries.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![regexp {^TAPCELL(_ASAP7_\w+)$} [$master getName] -> cell_suffix]} {
            continue
        }
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            if {[[ord::get_db] findMaster $name$cell_suffix] eq "NULL"} {
                error "final: fill cell $name$cell_suffix is in no library"
            }
            lappend fill_cells $name$cell_suffix
        }
    }
}
filler_placement -prefix FILL_ $fill_cells

# Join the supply pins of the fill
global_connect
check_placement -verbose
set supplies [unconnected_supplies]
if {$supplies > 0} {
    error "final: $supplies supply pins on no net"
}

# Count the fill
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill
    }
}
lassign [utilization] count
puts [format "final: %s %d cells, %d fill and decap cells, 0 supply pins on no net" $design $count $fill]

# Save the stage
write_db $build/final.odb
write_def $build/final.def

# Write the netlist without fill, decap and tap cells, which have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final.v
