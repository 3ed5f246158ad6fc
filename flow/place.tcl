# TPMI selector placement

source flow/load.tcl
source flow/save.tcl
source flow/scan.tcl
set density $::env(PLACE_DENSITY)

# first placement, for the order of the scan chains
global_placement -skip_io -density $density
scan_stitch_chains

# timing-driven placement
global_placement -timing_driven -routability_driven -density $density

# port buffers and electrical repair, with the scan enable tree
estimate_parasitics -placement
buffer_ports
repair_design
report_net -digits 1 [get_nets -of_objects [get_ports scan_en]]

# setup repair ahead of the clock tree
repair_timing -setup -skip_last_gasp

# legal placement
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
save_stage place
