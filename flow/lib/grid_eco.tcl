# Supply grid ECO stage

set lib_dir [file dirname [file normalize [info script]]]
set from final
source $lib_dir/setup.tcl
source $block_dir/grid.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set layer [$tech findLayer $grid_eco_layer]
set cut_layer [$layer getLowerLayer]
set lower [$cut_layer getLowerLayer]
set nets {}
foreach name {VDD VSS} {
    lappend nets [$block findNet $name]
}

# Take the layer's stripes and the vias onto it off both supply nets
set grid_eco_via_rule ""
set vias_off 0
set stripes_off 0
foreach net $nets {
    set lower_boxes($net) {}
    set old_left($net) {}
    set old_bottom($net) {}
    set old_top($net) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    error "grid_eco: [$net getName] has a via of the technology, which this stage does not expect"
                }
                if {[$via getTopLayer] eq $layer} {
                    if {$grid_eco_via_rule eq ""} {
                        set grid_eco_via_rule [$via getViaGenerateRule]
                        set grid_eco_params [$via getViaParams]
                    }
                    odb::dbSBox_destroy $box
                    incr vias_off
                }
                continue
            }
            if {[$box getTechLayer] eq $layer && [$box getDX] < [$box getDY]} {
                set old_width [$box getDX]
                lappend old_left($net) [$box xMin]
                lappend old_bottom($net) [$box yMin]
                lappend old_top($net) [$box yMax]
                odb::dbSBox_destroy $box
                incr stripes_off
            } elseif {[$box getTechLayer] eq $lower && [$box getDX] > [$box getDY]} {
                lappend lower_boxes($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
puts "grid_eco: took $stripes_off $grid_eco_layer stripes and $vias_off vias onto $grid_eco_layer off VDD and VSS"

if {$stripes_off == 0 || $vias_off == 0} {
    error "grid_eco: no $grid_eco_layer stripes or vias to replace"
}

# Take the supply pins off the layer, since each stripe is a pin
foreach net $nets {
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# Lay the pairs from the first old stripe's centre, ground first as before, within the core
set width [expr {round($grid_eco_width * $units)}]
set spacing [expr {round($grid_eco_spacing * $units)}]
set pitch [expr {round($grid_eco_pitch * $units)}]
set first_net [lindex $nets 1]
set second_net [lindex $nets 0]
set first [expr {[tcl::mathfunc::min {*}$old_left($first_net)] + $old_width / 2 - $width / 2}]
if {[tcl::mathfunc::min {*}$old_left($second_net)] < [tcl::mathfunc::min {*}$old_left($first_net)]} {
    error "grid_eco: the old grid does not start with [$first_net getName]"
}
set right [[$block getCoreArea] xMax]
set new_stripes {}
for {set x $first} {$x + 2 * $width + $spacing <= $right} {incr x $pitch} {
    lappend new_stripes [list $first_net $x] [list $second_net [expr {$x + $width + $spacing}]]
}
foreach stripe $new_stripes {
    lassign $stripe net x
    set swire [lindex [$net getSWires] 0]
    set bottom [tcl::mathfunc::min {*}$old_bottom($net)]
    set top [tcl::mathfunc::max {*}$old_top($net)]
    odb::dbSBox_create $swire $layer $x $bottom [expr {$x + $width}] $top STRIPE
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x $bottom [expr {$x + $width}] $top
    $pin setPlacementStatus FIRM
}
puts "grid_eco: laid [llength $new_stripes] $grid_eco_layer stripes [format %.3f $grid_eco_width] um wide, a pair every [format %.3f $grid_eco_pitch] um"

# Join each new stripe to every lower stripe of its net that it crosses, by via arrays as the grid builder draws them
# Cuts keep the old vias' size and the grid's cut pitch, and as many fit as leave the old vias'
# enclosure along the stripe on every side.
set cut [$grid_eco_params getXCutSize]
set cut_pitch [expr {round($grid_eco_cut_pitch * $units)}]
set cut_spacing [expr {$cut_pitch - $cut}]
set enclosure [$grid_eco_params getYTopEnclosure]
regexp {(\d+)$} [$lower getName] -> lower_number
regexp {(\d+)$} [$layer getName] -> upper_number
proc grid_eco_via {w h} {
    global block grid_eco_params grid_eco_via_rule cut cut_pitch cut_spacing enclosure lower_number upper_number
    set rows [expr {($h - 2 * $enclosure + $cut_spacing) / $cut_pitch}]
    set columns [expr {($w - 2 * $enclosure + $cut_spacing) / $cut_pitch}]
    set name [format "via%s_%s_%d_%d_%d_%d_%d_%d" $lower_number $upper_number $w $h $rows $columns $cut_pitch $cut_pitch]
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    if {$rows < 1 || $columns < 1} {
        error "grid_eco: no cut fits in $w by $h"
    }
    set row_span [expr {$rows * $cut + ($rows - 1) * $cut_spacing}]
    set column_span [expr {$columns * $cut + ($columns - 1) * $cut_spacing}]
    set params $grid_eco_params
    $params setXCutSpacing $cut_spacing
    $params setYCutSpacing $cut_spacing
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure 0
    $params setYBottomEnclosure [expr {($h - $row_span) / 2}]
    $params setXTopEnclosure [expr {($w - $column_span) / 2}]
    $params setYTopEnclosure $enclosure
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $grid_eco_via_rule
    $via setViaParams $params
    return $via
}
set vias_on 0
foreach stripe $new_stripes {
    lassign $stripe net x
    set swire [lindex [$net getSWires] 0]
    set bottom [tcl::mathfunc::min {*}$old_bottom($net)]
    set top [tcl::mathfunc::max {*}$old_top($net)]
    foreach box $lower_boxes($net) {
        lassign $box x0 y0 x1 y1
        set y0 [expr {max($y0, $bottom)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 > $x || $x1 < $x + $width || $y1 <= $y0} {
            continue
        }
        set via [grid_eco_via $width [expr {$y1 - $y0}]]
        odb::dbSBox_create $swire $via [expr {$x + $width / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr vias_on
    }
}
puts "grid_eco: laid $vias_on vias from [$lower getName] to [$layer getName]"

# Check that each supply net is in one piece
foreach net $nets {
    check_power_grid -net [$net getName]
}

# Save the stage
write_db $build/grid_eco.odb
write_def $build/grid_eco.def
