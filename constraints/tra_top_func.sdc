# Top constraints, functional mode

# Define the core clock
create_clock -name core_clk -period 740 [get_ports core_clk]

# The control clock is core_clk / 2. It is defined on the kit cell of the clock mux after the divider
# register, because the tree builder fails on a clock defined at a register output.
set ctrl_root [get_pins *u_ctrl_clock?u_mux/Y]
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 2 $ctrl_root

# The AXI4-Lite master receives the control clock on ctrl_clk_out, so its ports count from that pin.
create_generated_clock -name ctrl_clk_out -source $ctrl_root -master_clock ctrl_clk -divide_by 1 [get_ports ctrl_clk_out]

# Add the uncertainty to every clock
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional operation. The shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]
# The clock mux selects the divider outside test mode.
set_case_analysis 0 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The staging SRAM views are typical only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive the clock from a leaf of the chip's tree
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 1 [get_ports core_clk]

# Drive the taps from the abutting front end
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports tap_*]
set_load 2 [get_ports tap_*]

# Load the trace lanes with the wire across the die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {trace_data_ready trace_rec_ready}]
set_load 24 [get_ports trace_*]

# Load the west pins with the AXI4-Lite master and test logic
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" s_axil_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n ctrl_rst_n scan_in scan_en test_mode}]
set_load 12 [get_ports {s_axil_* ctrl_clk_out core_rst_n ctrl_rst_n scan_in scan_out scan_en test_mode}]

# Count budgets from the mean clock arrival of this level's registers
# Flat timing across the hierarchy, where the partitions' registers would move the mean to theirs,
# names the register that the top alone chooses.
source /opt/signoff/sdc.tcl
if {[info exists ::level_reference_pin(core_clk)]} {
    set core [list -clock core_clk -reference_pin [get_pins $::level_reference_pin(core_clk)]]
} else {
    set core [at_mean_arrival core_clk]
}

# Time the taps
set_input_delay {*}$core -max 300 [get_ports tap_*]
set_input_delay {*}$core -min 0 [get_ports tap_*]

# Time the trace lanes
set_input_delay {*}$core -max 400 [get_ports {trace_data_ready trace_rec_ready}]
set_input_delay {*}$core -min 0 [get_ports {trace_data_ready trace_rec_ready}]
set_output_delay {*}$core -max 400 [get_ports {trace_data_valid trace_data trace_data_epoch trace_rec_valid trace_rec}]
set_output_delay {*}$core -min 0 [get_ports {trace_data_valid trace_data trace_data_epoch trace_rec_valid trace_rec}]

# Time AXI4-Lite against the forwarded clock
set_input_delay -clock ctrl_clk_out -max 740 [get_ports -filter "direction == input" s_axil_*]
set_input_delay -clock ctrl_clk_out -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay -clock ctrl_clk_out -max 740 [get_ports -filter "direction == output" s_axil_*]
set_output_delay -clock ctrl_clk_out -min 0 [get_ports -filter "direction == output" s_axil_*]

# Leave the chain ends what remains after the partition and the wire to partition 3
set_input_delay {*}$core -max 150 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 150 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Bound the resets, which are asynchronous and enter two-flop synchronizers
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
