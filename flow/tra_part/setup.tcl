# Partition settings

# Floorplan
set target_utilization 0.66
set macro_halo 1.0
set tap_distance 25
set core_margin_rows 2
set core_margin_sites 10

# Cells that repair, the clock tree and hold repair add, as a share of the scan netlist: the first
# routed partition grew 25.0% from the scan netlist (placement repair 5.7%, then the tree, about 9,700
# hold buffers, mostly behind the taps, and repair after routing), and the port buffers add about 1%
set repair_allowance 0.26

# Share of the M3 and M5 tracks in a buffer channel that pin escapes may take
set channel_track_share 0.4

# Band between the beat buffers and the north edge for the prefetch and lane registers, so that read
# data leaves the buffer channels at their north ends and write data at their south ends
set lane_band 20.0

# Pins
set tap_pin_layers {M3 M5}
set lane_pin_layers {M5}
set side_pin_layers {M4}
set pin_track_step 2

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Power grid
set pdn_pin_layers {M6}
set pdn_rail_layers {M1 M2}
set pdn_rail_width 0.018
# Put M5 straps every 2.7 um, twice as close as M6, because sign-off read 1.05% of drop at the output
# buffers of the top row with rail vias every 5.4 um
set pdn_straps {
    {M5 0.12 0.072 2.7 0.300}
    {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
# Keep the core grid's straps and rail vias up to the macro edges
# With the placement halo of 1 um, the first rail above the beat buffers lay in the grid's halo and
# got no vias over 66 um of abutting buffers, and sign-off read 4.0% of drop on that row.
set pdn_macro_halo 0
set pdn_macro_grids {
    {fakeram7_64x256} {
        straps {{M5 0.12 0.072 5.4 0.300}}
        connects {{M4 M5} {M5 M6}}
    }
    {fakeregfile_64x64} {
        straps {{M5 0.12 0.072 2.7 0.300}}
        connects {{M4 M5} {M5 M6}}
    }
}

# Scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 16
set scan_first_chain 0
set scan_chain_limit 2000
set scan_pin_layers {M4 M6}
set scan_out_buffer BUFx2_ASAP7_75t_R

# Find synchronizer first stages by name too, since the control domain's takes a register, not a port
set sync_first_stages {*.meta_n*}
set async_inputs {core_rst_n}

# Placement
set place_density 0.72

# Setup margin of placement
# Placement read setup 29.2 ps better than sign-off on the routed partition (32.8 ps against 3.6 ps,
# sign-off run 3), because its wires are estimates and the tree is ideal, so it repairs to 35 ps.
set setup_margin 35

# Global routing: share of each layer's tracks kept back from the global router
set route_adjustments {}

# Setup margins of global and detailed routing
# Global routing read 3.4 ps worse than sign-off (0.2 ps against 3.6 ps) and keeps 5 ps, since its
# estimate reads more wire capacitance than extraction does.
set global_route_setup_margin 5
# Sign-off read -3.5 ps where the routing stage's own extraction read +0.4 ps on the same
# partition, so detailed routing keeps 5 ps in hand.
set route_setup_margin 5
