# Synthesis of one level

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

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read slow libraries, macros last
foreach lib [read_list $::env(SYNTH_LIB_LIST)] {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef [read_list $::env(SYNTH_LEF_LIST)] {
    read_lef $lef
}

# Bar the platform's cells, flops without a scan twin, and the scan flops that layout swaps in
set_dont_use [concat [read_list $::env(SYNTH_DONT_USE)] {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}]

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the source
set rtl_options [list -top $top]

# Override the partition's depth only where a sizing study asks for it
if {$top eq "tra_part" && [info exists ::env(PENDING_DEPTH)] && $::env(PENDING_DEPTH) ne ""} {
    lappend rtl_options -parameter PENDING_DEPTH=$::env(PENDING_DEPTH)
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options [read_list $::env(SYNTH_RTL_LIST)]

# Hold instantiated clock gates
link_design
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence check, and write
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
write_netlist -flat $out/synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
