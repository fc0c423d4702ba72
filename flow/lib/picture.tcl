# Layout picture

proc read_list {file} {
    set handle [open $file]
    set words {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend words $line
        }
    }
    close $handle
    return $words
}

foreach lef [concat [read_list $::env(LEF_LIST)] $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Show cells and macros without wires, one pixel to a cell row
# The viewer leaves out cells under a pixel high, so the row height is the coarsest scale that shows them.
set block [ord::get_db_block]
set resolution [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
save_image -resolution $resolution \
    -display_option {Layers/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/* true} \
    $::env(IMAGE)
