# Partition constraints, functional mode

# Define the core clock
create_clock -name core_clk -period 740 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional operation. The shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# Drive the clock from a leaf of the top's tree
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 1 [get_ports core_clk]

# Drive the taps over the top's straight wires
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports tap_*]
set_load 2 [get_ports tap_*]

# Load the boundary with the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n cfg_* rec_credit lane_ready}]
set_load 24 [get_ports {core_rst_n cfg_* rec_credit lane_ready}]
set_load 24 [get_ports {rec_valid rec_data lane_valid lane_data stat_*}]

# Load the scan and test pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in scan_en test_mode}]
set_load 12 [get_ports {scan_in scan_en test_mode scan_out}]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The taps are straight wires from the top's pins, so they keep the top's 300 ps.
set_input_delay {*}$core -max 300 [get_ports tap_*]
set_input_delay {*}$core -min 0 [get_ports tap_*]

# Each boundary port joins a partition flop to a top flop in one cycle, 718 ps after uncertainty.
# The partition keeps 250 ps: a clock-to-output or setup, up to 150 um to its pin and a port buffer.
# The top gets 468 ps: its own register and up to 350 um to the merge, or 550 um from the control
# registers at the west end to partition 3, at about 0.6 ps/um of repeated wire.
set_input_delay {*}$core -max 468 [get_ports {cfg_* rec_credit}]
set_input_delay {*}$core -min 0 [get_ports {cfg_* rec_credit}]
set_output_delay {*}$core -max 468 [get_ports {rec_valid rec_data stat_*}]
set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_data stat_*}]

# The data lanes run to the top's register slices beside the north pins, across about 190 um of
# strip. The top side takes a clock-to-output or a setup and that wire, about 320 ps, and the
# partition keeps the rest for lane_ready's fanout to the lane output flops.
set_input_delay {*}$core -max 320 [get_ports lane_ready]
set_input_delay {*}$core -min 0 [get_ports lane_ready]
set_output_delay {*}$core -max 320 [get_ports {lane_valid lane_data}]
set_output_delay {*}$core -min 0 [get_ports {lane_valid lane_data}]

# Split the chain ends alike, as scan_out follows its last flop in this mode too
set_input_delay {*}$core -max 468 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 468 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Bound the core reset, which is asynchronous and enters a two-flop synchronizer
# The block's six core synchronizers must see a release within one cycle, which leaves 688 ps from the
# top's pin to every first stage. The partition keeps 150 ps of it for the driver outside its pin, its
# port buffer and the first stage's setup, which took 126 ps at SS with a looser bound. The top's wire
# of 700 um or more to the pin gets the other 538 ps.
set_max_delay -ignore_clock_latency 150 -from [get_ports core_rst_n]
# The synchronizer resolves the release, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
