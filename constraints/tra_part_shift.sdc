# Partition constraints, scan shift mode

# Define the shift clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on while shifting.
set_case_analysis 1 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# Drive and load the ports as in functional mode
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 1 [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports tap_*]
set_load 2 [get_ports tap_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n cfg_* rec_credit lane_ready}]
set_load 24 [get_ports {core_rst_n cfg_* rec_credit lane_ready}]
set_load 24 [get_ports {rec_valid rec_data lane_valid lane_data stat_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in scan_en test_mode}]
set_load 12 [get_ports {scan_in scan_en test_mode scan_out}]

# Give the chains the tester's 3 ns plus 1 ns of top wiring
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 [get_ports scan_in]
set_input_delay {*}$scan -min 0 [get_ports scan_in]
set_output_delay {*}$scan -max 4000 [get_ports scan_out]
set_output_delay {*}$scan -min 0 [get_ports scan_out]

# Time the functional ports too, as they still reach flops and clock gates
set_input_delay {*}$scan -max 4000 [get_ports {tap_* cfg_* rec_credit lane_ready}]
set_input_delay {*}$scan -min 0 [get_ports {tap_* cfg_* rec_credit lane_ready}]
set_output_delay {*}$scan -max 4000 [get_ports {rec_valid rec_data lane_valid lane_data stat_*}]
set_output_delay {*}$scan -min 0 [get_ports {rec_valid rec_data lane_valid lane_data stat_*}]

# Bound the core reset, which is asynchronous and enters a two-flop synchronizer, as in functional mode
# The block's six core synchronizers must see a release within one cycle, which leaves 688 ps from the
# top's pin to every first stage. The partition keeps 150 ps of it for the driver outside its pin, its
# port buffer and the first stage's setup, which took 126 ps at SS with a looser bound. The top's wire
# of 700 um or more to the pin gets the other 538 ps.
set_max_delay -ignore_clock_latency 150 -from [get_ports core_rst_n]
# The synchronizer resolves the release, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
