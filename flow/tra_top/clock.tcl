# Top clock tree settings

# Build the local trees of x4-and-up buffers from the platform's clock cells
set clock_buffers {}
foreach cell [read_list $::env(CLOCK_CELLS)] {
    if {[string match "BUF*" $cell]} {
        lappend clock_buffers $cell
    }
}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# Keep port registers within 30 ps of the mean: the sign-off bound on ASAP7
set clock_skew_limit 30

# Leave 6 ps of hold in hand, as in the partition
set hold_margin 6

# Repair hold between the core and control clocks at the fast corner alone
# With the slow and fast corners loaded together, the divided control clock takes the slow corner's
# latency up to its divider at the fast corner too. Hold repair then buffered core-to-control paths
# that hold at the fast corner (run T36: -329 ps of setup at SS behind them) and left real
# control-to-core misses. The stages with both corners leave these crossings out of hold repair, and
# the fast-hold stage repairs them with the fast corner alone, as sign-off times it.
set hold_crossing_clocks {core_clk ctrl_clk}

# Tree root, partitions and the pins that join the staging memories to the register tree
set clock_port core_clk
set partition_master tra_part
set macro_clock_pins {clk}

# Trunk and H-tree
# SLVT buffers at most 100 um apart: RVT ones on 100 um of M5 took 65 to 90 ps a stage at SS.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set trunk_span 100.0

# Strip regions: one column over each partition, cut into two rows, each with its own local tree
set strip_rows 2

# Insertion delay of the partition from its clock pin to the mean arrival of its registers, by corner,
# as its views' sessions measured it on the routed partition
set partition_latency {}
foreach corner $::corners {
    set view [lsearch -inline -glob $::env(MACRO_LIBS_$corner) *${partition_master}_$corner.lib]
    set handle [open [file rootname $view].latency]
    dict set partition_latency $corner [string trim [read $handle]]
    close $handle
}
set delay_buffer BUFx4_ASAP7_75t_SL

# Clock gates of at most 16 registers (the trace slices' groups) drive them directly, as ICGx4: its
# enable asks for 36 to 41 ps of setup at SS and it drives 16 registers within the clock slew limit.
set gate_direct_fanout 16
set gate_direct_cell ICGx4_ASAP7_75t_SL

# Clock the partitions' registers 35 ps ahead of the strip's mean
# Tap inputs are timed from the top's mean on the early-derated trunk against the partition's clock
# pin on the late-derated one, which cost 19 ps of hold at FF after the tree (run T17), and the tap
# wires take no hold buffers. A lead of 25 ps set them 19 ps ahead at FF and left -5 ps of hold.
# The lead comes off the top-to-partition paths, which have over 300 ps.
set partition_clock_lead 35

# Control clock divider, clocked ahead of the core registers by its own clock-to-output, mux and tree
set divider_clock_pin u_divider.u_flop/CLK
set control_clock_net ctrl_clk_out
set control_root_buffer BUFx8_ASAP7_75t_SL

# Ports whose registers must sit within the skew limit of their clock's mean
set port_patterns {trace_*}
set control_ports {s_axil_*}

# Swap tree buffers whose output slew exceeds the sign-off limit at a clock pin for a strong one
set clock_slew_limit 60
set clock_strong_buffer BUFx12f_ASAP7_75t_SL

# Setup margin of the clock tree stage
# The partition's 10 ps is kept. On T49 the stage's repair was taken back and left -27.0 ps, which
# the stages after routing repaired to +3.6 ps at sign-off.
set setup_margin 10
