# Global and detailed routing, filler, and the routed database

source flow/settings.tcl
source flow/libraries.tcl
read_db $flow_build/cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/reports.tcl

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_layer_adjustment

# Global route
global_route -congestion_iterations 30 -congestion_report_file $flow_build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports global_route

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The long SRAM input nets read 17 ps below this estimate once extracted, so
# their clock pins get that much more hold uncertainty, here only. A pin's own
# uncertainty replaces the clock's, so the setup figure is set again with it.
foreach sram [get_cells -filter "ref_name == $sram_master"] {
    set sram_clock [get_pins [get_full_name $sram]/$sram_clock_pin]
    set_clock_uncertainty -setup 25 $sram_clock
    set_clock_uncertainty -hold [expr {8 + 17}] $sram_clock
}
repair_hold $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/route_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
stage_reports global_route_repaired

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this only confirms that.
if {[check_antennas]} {
    repair_antennas
    check_placement -verbose
}

# Detailed route
# The reserved M7 tracks carry no routing track and a blockage each, so the
# router stays 48 nm clear of their centres.
detailed_route \
    -output_drc $flow_build/reports/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
check_antennas
write_db $flow_build/route_unfilled.odb

# Filler
# Only plain fillers: decap cells placed after routing can break spacing to wires.
filler_placement $filler_cells
check_placement -verbose
global_connect

check_spares route
write_db $flow_build/route.odb
write_def $flow_build/route.def
puts "route: [drc_markers $flow_build/reports/route_drc.rpt] DRC markers left by the router"

extracted_reports route
