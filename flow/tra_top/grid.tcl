# Top supply grid ECO settings

# M9 pairs every 5.4 um in place of the floorplan's 10.8 um
# M9 carries supply only, so the denser pairs go onto the finished layout. The same pairs in the
# floorplan (run T47) took the router's repair on another course and left setup 7 ps worse,
# although no signal uses M9. The pairs are as wide as the 1 um wide-metal spacing allows at this
# pitch, since the kit bars straps over 2 um.
set grid_eco_layer M9
set grid_eco_width 1.7
set grid_eco_spacing 1.0
set grid_eco_pitch 5.4
set grid_eco_cut_pitch 0.114
