# Timing view and parasitics of one corner (VIEW_CORNER), in a session of its own
# With both corners loaded, the fast view would take the slow clock-to-output delays.

source flow/settings.tcl
set view_corner $::env(VIEW_CORNER)
set corner_names {slow ss fast ff}
set library_corners [list $view_corner [dict get {slow SS fast FF} $view_corner]]
source flow/libraries.tcl
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# Functional constraints without a driving cell on the clock ports
# write_timing_model would count that cell into every arc (about 25 ps), which
# flatters hold at the top.
set source [open constraints/func.sdc]
set kept {}
set dropped 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\s.*\[get_ports \{clk axil_clk\}\]} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $source
if {$dropped != 1} {
    error "expected one set_driving_cell on the clock ports in constraints/func.sdc, found $dropped"
}
# Each corner's session writes its own copy, since make may run the two at once.
file mkdir $views_build
set view_sdc $flow_build/view_func_$view_corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $view_sdc

# Extracted parasitics
set name [dict get $corner_names $view_corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_build/${design_name}_$name.spef
read_spef $views_build/${design_name}_$name.spef

# The model starts at the clock pins, so the clocks carry no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$name -cell_name $design_name $views_build/${design_name}_$name.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
