# Small routed case for the RC fit

set out $::env(CASE_DIR)
file mkdir $out

# Write a buffer chain whose wires cross the block, with one net of three loads
set handle [open $out/rc_case.v w]
puts $handle "module rc_case (input in, output out, output side);"
puts $handle "  wire n0, n1, n2, n3, n4;"
puts $handle "  BUFx4_ASAP7_75t_R u0 (.A(in), .Y(n0));"
puts $handle "  BUFx4_ASAP7_75t_R u1 (.A(n0), .Y(n1));"
puts $handle "  BUFx4_ASAP7_75t_R u2 (.A(n1), .Y(n2));"
puts $handle "  BUFx4_ASAP7_75t_R u3 (.A(n2), .Y(n3));"
puts $handle "  BUFx2_ASAP7_75t_R u4 (.A(n1), .Y(n4));"
puts $handle "  BUFx2_ASAP7_75t_R u5 (.A(n1), .Y(side));"
puts $handle "  BUFx4_ASAP7_75t_R u6 (.A(n3), .Y(out));"
puts $handle "endmodule"
close $handle

set handle [open $out/rc_case.sdc w]
puts $handle "create_clock -name core_clk -period 740"
puts $handle "set_input_delay 0 -clock core_clk \[get_ports in\]"
puts $handle "set_output_delay 0 -clock core_clk \[get_ports {out side}\]"
puts $handle "set_load 2 \[get_ports {out side}\]"
close $handle

# Read the kit and the chain
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
foreach lib $::env(CASE_LIBS) {
    read_liberty $lib
}
read_verilog $out/rc_case.v
link_design rc_case
read_sdc $out/rc_case.sdc
source $::env(RC_TCL)

# Floorplan and pins
initialize_floorplan -die_area {0 0 60 60} -core_area {2.16 2.16 57.84 57.84} -site asap7sc7p5t
source $::env(TRACKS_TCL)
place_pins -hor_layers M4 -ver_layers M5

# Place the buffers at the corners, so that each wire is tens of microns long
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} {u0 5 5 u1 50 8 u2 48 50 u3 8 45 u4 30 30 u5 52 30 u6 10 12} {
    set inst [$block findInst $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
detailed_placement

# Route on the partition's layers
set_routing_layers -signal M2-M6
global_route
detailed_route
write_def $out/rc_case.def

# Write each estimate as a SPEF, which a good case reads as its extraction
estimate_parasitics -placement -spef_file $out/placement.spef
estimate_parasitics -global_routing -spef_file $out/global_route.spef
puts "rc_case: wrote $out/rc_case.def, $out/placement.spef and $out/global_route.spef"
