# Top constraints, scan shift mode

# Define the shift clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports core_clk]

# In test mode the clock mux passes the shift clock, which leaves on ctrl_clk_out.
set ctrl_root [get_pins *u_ctrl_clock?u_mux/Y]
create_generated_clock -name ctrl_clk_out -source $ctrl_root -master_clock scan_clk -divide_by 1 [get_ports ctrl_clk_out]

# Add the uncertainty to every clock
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# The clock mux feeds the control domain from the port clock in test mode.
set_case_analysis 1 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The staging SRAM views are typical only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load the ports as in functional mode
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 1 [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports tap_*]
set_load 2 [get_ports tap_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {trace_data_ready trace_rec_ready}]
set_load 24 [get_ports trace_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" s_axil_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n ctrl_rst_n scan_in scan_en test_mode}]
set_load 12 [get_ports {s_axil_* ctrl_clk_out core_rst_n ctrl_rst_n scan_in scan_out scan_en test_mode}]

# Give the chains the tester's 3 ns each way
# The stitcher gives each clock domain chains of its own, and the control domain, named last, takes
# the last chain. In test mode its registers are clocked through the clock mux about 190 ps after
# the core registers, so its pins count from ctrl_clk_out, the control clock that leaves the block.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set control_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set k 0} {$k < $control_chain} {incr k} {
    lappend core_scan_in "scan_in\[$k\]"
    lappend core_scan_out "scan_out\[$k\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$scan -max 3000 $core_scan_in
set_input_delay {*}$scan -min 0 $core_scan_in
set_output_delay {*}$scan -max 3000 $core_scan_out
set_output_delay {*}$scan -min 0 $core_scan_out
set_input_delay -clock ctrl_clk_out -max 3000 [get_ports "scan_in\[$control_chain\]"]
set_input_delay -clock ctrl_clk_out -min 0 [get_ports "scan_in\[$control_chain\]"]
set_output_delay -clock ctrl_clk_out -max 3000 [get_ports "scan_out\[$control_chain\]"]
set_output_delay -clock ctrl_clk_out -min 0 [get_ports "scan_out\[$control_chain\]"]

# Time the functional ports too, as they still reach flops and clock gates
set_input_delay {*}$scan -max 3000 [get_ports {tap_* trace_data_ready trace_rec_ready}]
set_input_delay {*}$scan -min 0 [get_ports {tap_* trace_data_ready trace_rec_ready}]
# The AXI4-Lite ports count from ctrl_clk_out in this mode too, as their registers are the control domain's.
set_input_delay -clock ctrl_clk_out -max 3000 [get_ports -filter "direction == input" s_axil_*]
set_input_delay -clock ctrl_clk_out -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$scan -max 3000 [get_ports {trace_data_valid trace_data trace_data_epoch trace_rec_valid trace_rec}]
set_output_delay {*}$scan -min 0 [get_ports {trace_data_valid trace_data trace_data_epoch trace_rec_valid trace_rec}]
set_output_delay -clock ctrl_clk_out -max 3000 [get_ports -filter "direction == output" s_axil_*]
set_output_delay -clock ctrl_clk_out -min 0 [get_ports -filter "direction == output" s_axil_*]

# Bound the resets, which are asynchronous and enter two-flop synchronizers, as in functional mode
# The six synchronizers of core_rst_n (one in each partition, u_reset.u_core_sync and u_counter_sync)
# must see a release within one cycle of each other, and nothing bounds the reset from below. So every
# first stage is reached, its setup included, within the 740 ps period less 30 ps of clock spread
# between them and 22 ps of setup uncertainty.
set_max_delay -ignore_clock_latency 688 -from [get_ports core_rst_n]
# The partition keeps 150 ps of the 688 ps behind its pin, so the wire to each pin gets 538 ps.
# The timer reads the pin through the partition's view, whose setup arc takes off the partition's
# clock insertion delay, so this check admits about 95 to 160 ps more at SS. Flat timing of both
# levels holds the whole path to 688 ps by the bound above.
set_max_delay -ignore_clock_latency 538 -from [get_ports core_rst_n] -to [get_pins *u_part*/core_rst_n]
# The control reset enters one synchronizer, u_reset.u_ctrl_request_sync, so no other stage has to
# keep in step with it, and two periods bound its wire.
set_max_delay -ignore_clock_latency 1480 -from [get_ports ctrl_rst_n]
# The synchronizers resolve the release, so the raw resets have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
