# Global placement, spare cells, then the scan chains by location

source flow/settings.tcl
source flow/libraries.tcl
read_db $flow_build/scan.odb
source flow/constraints.tcl
source flow/reports.tcl

global_placement -density $place_density -timing_driven -routability_driven

source flow/spares.tcl
source flow/stitch.tcl

report_design_area
check_spares global_place
write_db $flow_build/global_place.odb
