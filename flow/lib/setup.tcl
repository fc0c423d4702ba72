# Design set-up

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

# Extract the routed wires and time with them, through a SPEF file as the timer reads it
proc time_extracted {name} {
    global build
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $build/$name.spef
    read_spef $build/$name.spef
}

# Leave the level's clock crossings out of hold repair while several corners are loaded
# This bounds only the repair of the flow, never the sign-off's timing.
proc skip_crossing_hold {} {
    if {![info exists ::hold_crossing_clocks] || [llength $::corners] < 2} {
        return
    }
    foreach launch $::hold_crossing_clocks {
        foreach capture $::hold_crossing_clocks {
            if {$launch ne $capture && [llength [get_clocks -quiet $launch]] > 0 && [llength [get_clocks -quiet $capture]] > 0} {
                set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
                puts "setup: no hold repair from $launch to $capture with corners $::corners"
            }
        }
    }
}

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set block_dir $::env(FLOW_DIR)/$design
set corners $::env(CORNERS)
file mkdir $build/reports

# Read the technology and cells
if {$from eq "synth"} {
    foreach lef [read_list $::env(LEF_LIST)] {
        read_lef $lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Read the timing libraries by corner
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [read_list $::env(LIB_LIST_$corner)] $::env(MACRO_LIBS_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat [read_list $::env(LIB_LIST_$corners)] $::env(MACRO_LIBS_$corners)] {
        read_liberty $lib
    }
}

# Load the design
if {$from eq "synth"} {
    read_verilog $build/synth.v
    link_design $design
} else {
    read_db $build/$from.odb
}

# Read the block's settings and constraints
source $block_dir/setup.tcl

# Count port budgets from the built tree's mean arrival once a tree exists
if {$from ni {synth floorplan place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_dont_use [read_list $::env(DONT_USE)]

# Bar flops that have no scan twin
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Bar the level's own cells
if {[info exists dont_use_cells]} {
    set_dont_use $dont_use_cells
}
