# Top settings of the stages after routing

# Repair the clock crossings to 14 ps of hold at FF
# Sign-off's extraction read the control-to-core paths 7.4 ps worse at FF than the flow's own did
# (T45: -0.6 ps against +6.8 ps from u_csr.counter_data[5] to u_counters.carry[56]).
set crossing_hold_margin 14

# Clock mux inputs: the divided clock in functional mode, the core clock in test modes
set functional_clock_pin u_ctrl_clock.u_mux/A1
set test_clock_pin u_ctrl_clock.u_mux/B1

# Repair slews in shift only on nets whose loads are all scan pins
# The partition's signed-off layout was built with the wider rule, which also opens nets that feed a
# scan input beside functional loads.
set shift_scan_nets_only 1

# Repair setup on the routed top to 12 ps
# Sign-off read the trace ready inputs into the record gates' enables 6.6 ps worse at SS than the
# flow (T46), and the routing stage aims at 5 ps.
set eco_setup_margin 12

# Delay the port registers that come over 15 ps ahead of the mean
# A delay buffer adds 12 to 20 ps at SS, which takes the earliest registers of T49 (-31.8 ps) to about
# half the 30 ps window and none of those it moves past the mean by more than that.
set port_clock_tolerance 15

# Delay the slices' clock gates whose enables from the ready inputs have under 12 ps of setup
# The ECO stage's 12 ps margin is kept. A delay buffer moved a gate's registers by 20 to 23 ps at SS
# on T72, and they must stay within 5% of the period (37 ps) of the mean, the specification's bound
# on port registers, and keep that much slack on their paths out.
set port_gate_patterns {g_data_lane*.u_out.g_group*.u_out_gate.u_icg g_record_lane*.u_out.g_group*.u_out_gate.u_icg}
set port_gate_slack 12
set port_gate_delay 23
set port_window 37

# Swap SLVT cells with 40 ps or more of setup slack to LVT, in batches of 2,000, down to 30% of the
# logic cells, keeping the worst setup slack at what the stage found or 12 ps, whichever is less
set vt_swap_from _ASAP7_75t_SL
set vt_swap_to _ASAP7_75t_L
set vt_swap_share 0.30
set vt_swap_least_slack 40
set vt_swap_batch 2000
set vt_swap_setup_floor 12

# Keep the clock buffers that draw 10 uW or more at SS, about the strongest tenth, one M5 strap pitch
# (2.7 um) apart in their own and the neighbouring rows, and between the outermost M5 straps of their
# row, moving each up to 6 rows and 8 um
set clock_spread_power 10
set clock_spread_layer M5
set clock_spread_pitch 2.7
set clock_spread_rows 6
set clock_spread_reach 8.0
