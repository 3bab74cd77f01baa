# Placement: port buffers, electrical repair, legalization and setup repair

source flow/settings.tcl
source flow/libraries.tcl
read_db $flow_build/global_place.odb
source flow/constraints.tcl
source flow/reports.tcl

estimate_parasitics -placement

# Electrical repair
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement
improve_placement

# Setup repair
# Hold waits for the clock tree, since ideal clocks give it no meaning.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_reports place
check_spares place
write_db $flow_build/place.odb
