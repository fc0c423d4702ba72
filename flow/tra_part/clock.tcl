# Partition clock tree settings

# Build the tree of x4-and-up buffers from the platform's clock cells, rooted on a strong one
set clock_buffers {}
foreach cell [read_list $::env(CLOCK_CELLS)] {
    if {[string match "BUF*" $cell]} {
        lappend clock_buffers $cell
    }
}
set clock_root_buffer BUFx16f_ASAP7_75t_R

# Keep port registers within 30 ps of the mean: the sign-off bound on ASAP7
set clock_skew_limit 30

# Leave 6 ps of hold in hand, which flat timing of the block inside the top takes away
set hold_margin 6

# Tree root and the pins that join the macros to it
set clock_port core_clk
set macro_clock_pins {clk rclk wclk}

# Data ports whose registers must sit within the skew limit of the mean
set port_patterns {tap_* cfg_* rec_* lane_* stat_* scan_in* scan_out*}

# Balance the port registers' leaves to a third of the skew bound at SS
# Extraction moved the earliest port register 12.6 ps further from the mean than the placement estimate
# (run R8, balanced to half the bound), so the rest of the bound is kept for that.
set port_tolerance [expr {$clock_skew_limit / 3.0}]
set delay_buffer BUFx4_ASAP7_75t_SL

# Buffers of the scan enable's tree
set enable_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Swap tree buffers whose output slew exceeds the sign-off limit at a clock pin for a strong one
set clock_slew_limit 60
set clock_strong_buffer BUFx12f_ASAP7_75t_SL

# Setup margin of the clock tree stage
# After the tree the partition read 4.1 ps better than sign-off (7.7 ps against 3.6 ps, sign-off
# run 3), with placement's wire estimate on the data nets, so the stage repairs to 10 ps.
set setup_margin 10
