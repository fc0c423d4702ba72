# Top settings

# Floorplan
set partition_channel 12.0
set aspect_ratio 0.5
set macro_halo 1.0
set tap_distance 25
set core_margin_rows 4
set core_margin_sites 20

# Rows that the strip keeps beside its staging memories and trace band
set strip_margin 6.0

# Density of the trace registers in their band, which leaves room for their skid logic and buffers
set trace_band_density 0.5

# Guides of the named stages: the width of a box, its least height and the density it is sized for
set guide_width 20.0
set guide_min_rows 8
set guide_density 0.5

# Pins
set tap_pin_layers {M3 M5}
set data_pin_layers {M5}
set record_pin_layers {M7}
set side_pin_layers {M4 M6}
set pin_track_step 2

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Power grid: rails and straps of the strip, M8 and M9 from the bumps, M7 landing on the partitions
set pdn_pin_layers {M9}
set pdn_rail_layers {M1 M2}
set pdn_rail_width 0.018
set pdn_straps {
    {M5 0.12 0.072 2.7 0.300}
    {M6 0.288 0.096 5.4 0.513}
    {M7 0.544 1.0 10.8 2.0}
    {M8 1.6 1.1 5.4 3.25}
    {M9 1.8 1.8 10.8 3.9}
}
# M8 and M9 carry no signals, so they are filled densely: on M8 a pair every 5.4 um, on M9 every
# 10.8 um, with the bumps on every fourth M9 pair (43.2 um). M5 runs every 2.7 um and M7 every
# 10.8 um, as over the partitions. With the M9 stripes 1.6 um wide at a 43.2 um pitch and M8 at
# 21.6 um (runs T40 and T42), a bump's current ran along the thin top layers and the strip's cells
# sat 2 to 3% below the supply. Trial analyses of T42's layout with this grid rebuilt read about
# 1.2% at the north edge's trace registers, against 3.1% with T42's grid (runs/README.rst, T45).
# Space the M6 to M7 and M8 to M9 via cuts wider than the grid builder would, as the kit's rules ask
set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
# Stop the strip's straps a halo short of the partitions, because their own M5 and M6 straps reach
# their edges. The staging memories take the strip's straps up to their edges, as the partition's
# memories do: with the halo, the first rail of the trace band above each memory got no via over
# its width (PDN-0257 in run T45's floorplan), and the trace registers on it were the strip's worst
# for drop.
set pdn_macro_halo $macro_halo
set pdn_macro_grids {
    {fakeram_256x128} {
        halo 0
        straps {{M5 0.12 0.072 5.4 0.300}}
        connects {{M4 M5} {M5 M6} {M6 M7 0.078}}
    }
    {tra_part} {
        straps {{M7 0.544 1.0 10.8 2.0}}
        connects {{M6 M7 0.078} {M7 M8}}
    }
}

# Scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 20
set scan_first_chain 64
set scan_chain_limit 2000
set scan_pin_layers {M4 M6}

# Gate every scan output with scan_en, so that no functional path leaves on the scan ports
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# Keep the core reset synchronizer at the die centre
# Its second stage resets every register of the top within one cycle, from the partitions' pins in
# the west to the data lanes in the east, and the 688 ps bound from core_rst_n reaches its first
# stage there too. Placed by timing alone, both stages sat by the west reset pin, 700 um from the
# east lanes (-133.5 ps at placement).
set place_at_centre {u_reset.u_core_sync.*}

# Find synchronizer first stages by name too, since the control domain's takes a register, not a port
set sync_first_stages {*.meta_n*}
set async_inputs {core_rst_n ctrl_rst_n}

# Cells kept from repair
# The DC clock gates (ICGx2p67DC to ICGx8DC) ask for 58 to 72 ps of enable setup at SS with fast
# slews, against 34 to 41 ps for ICGx1 to ICGx5. Repair had sized the trace slices' gates, whose
# enables come from the ready inputs, to ICGx8DC, and barring it took their gate setup at the tree
# stage from 69.9 to 42.8 ps.
set dont_use_cells {ICGx*DC_*}

# Placement
# The strip's cells fill 13% of it, so the placer's density leaves room for the repair buffers too.
set place_density 0.50

# Pad the merge's cells by two sites on each side
# Its all-pairs compare and crossbar wanted 146% of the tracks at its centre, and detailed routing
# left 10,444 violations there (run T21).
set place_padding {u_merge.* 2}

# Pad the crossbar's select logic by three sites on each side, traced back from its lane registers
# Its cells carry no module name, so the padding above missed them, and the sixteen lanes' trees
# drew 61,000 cells into 140 x 100 um (run T22). Padded by three sites, the trial route's first
# detailed pass was judged at 5,024 violations against 29,308 unpadded and 10,591 at two sites,
# and placement gained 23 ps (runs T28 to T30).
set place_cone_padding {u_merge.u_crossbar.g_lane* 3}

# Setup margin of placement
# The partition's placement read 29.2 ps better than its sign-off, so the top keeps the partition's
# 35 ps. The top's own placement read +17.5 ps on T49, 13.9 ps better than its sign-off (+3.6 ps).
set setup_margin 35

# Global routing: share of each layer's tracks kept back from the global router
set route_adjustments {}

# Repair setup alone against the global routes
# The global routes show the detours that the crossbar's nets take round its congestion, which
# no estimate before routing sees (runs T61 to T65). The full repair there is not used: against
# the global routes, whose estimate reads over 40% more wire capacitance than extraction, it put
# 240,703 buffers on 211,233 nets and left setup at -353 ps, and the incremental route then
# overflowed beside the staging memories (GRT-0232). Hold waits for the routed wires.
set global_route_repair setup

# Setup margin of global routing
# The partition's 5 ps is kept.
set global_route_setup_margin 5

# Setup margin of detailed routing
# The stage's own extraction read T49 at +6.0 ps and sign-off at +3.6 ps, and the ECO stage repairs
# to its wider margin afterwards, so the partition's 5 ps is kept.
set route_setup_margin 5

# Price of speed in repair, in percent of cell area for 1% of the period
# The strip's cells fill under a quarter of it, so repair may buy speed with area. At the
# default price the global route stage stopped at -62.5 ps (run T68, with the earlier offset
# update); at 20 it reached -25.5 ps (run T72). Long late nets also keep the next tracks free.
set repair_area_per_period 20
set wide_late_nets 1
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/settings.tcl
}
