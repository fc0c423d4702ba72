# Test clock stage

# Feed the clock mux's test input from the divider's branch on the routed database
# In shift mode the control registers take the core clock through the mux's test input. The tree
# builder hangs that input on a leaf of the core tree, which clocked the control registers about
# 170 ps after the core registers in shift (T45). Shift-mode hold repair then buffered the data pins
# of core-to-control paths, which shift times too, and those buffers cost 172 ps of functional setup
# at SS (-44.0 ps at sign-off). The input now takes the divider's clock pin net, delayed by the
# divider's clock-to-output, so that both modes clock the control registers at the same time.
set lib_dir [file dirname [file normalize [info script]]]
set from fast_hold
source $lib_dir/setup.tcl
source $lib_dir/tree.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corner [lindex $corners 0]
set start_cells [llength [$block getInsts]]
if {![info exists ::env(PNR_HOOKS)]} {
    error "test_clock: no router hooks to place and route the edit"
}
source $::env(PNR_HOOKS)/test_clock.tcl

# Gap between the mux inputs, on placement estimates of the wires
proc input_gap {functional test corner} {
    estimate_parasitics -placement
    return [expr {[clock_arrival $functional $corner] - [clock_arrival $test $corner]}]
}

# Move the test input onto the divider's clock net
begin_edit
set test_pin [$block findITerm $test_clock_pin]
set old_net [$test_pin getNet]
$test_pin disconnect
$test_pin connect [[$block findITerm $divider_clock_pin] getNet]
set gap [input_gap $functional_clock_pin $test_clock_pin $corner]
puts [format "test_clock: test input %.1f ps before the functional input at %s, from %s" $gap $corner [$old_net getName]]

# Delay the test input to the functional input, one buffer at a time
set added 0
while {$gap > $clock_skew_limit / 6.0 && $added < 8} {
    insert_delay NULL $delay_buffer 1 clock_test_delay_$added [get_pins $test_clock_pin]
    incr added
    set gap [input_gap $functional_clock_pin $test_clock_pin $corner]
}
puts [format "test_clock: %d delay buffers, test input %.1f ps before the functional input" $added $gap]

# Place and route the edit
puts "test_clock: [route_edit] violations after routing"
time_extracted test_clock
puts [format "test_clock: test input %.1f ps before the functional input on extracted wires, %d cells added" \
    [expr {[clock_arrival $functional_clock_pin $corner] - [clock_arrival $test_clock_pin $corner]}] \
    [expr {[llength [$block getInsts]] - $start_cells}]]
puts [format "test_clock: setup %.1f ps at %s" [sta::worst_slack -max] $corner]

# Save the stage
write_db $build/test_clock.odb
write_def $build/test_clock.def
