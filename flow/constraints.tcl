# Parasitics estimate and constraints, read by every stage once its design is linked

source $platform_dir/setRC.tcl

read_sdc constraints/func.sdc

# The flow leaves scan_en and test_mode free, so that scan shift paths get
# hold repair alongside the functional ones; sign-off holds them per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Setup from scan_en and test_mode counts only in shift mode, at 10 ns, where
# sign-off times it. At the functional period it would only make the flow
# upsize the scan enable tree, so the flow drops that check and keeps hold.
set_false_path -setup -from [get_ports {scan_en test_mode}]

set_dont_use $dont_use_cells

# Once the tree is built, the scan flops may change size among those that the
# scan swap uses, which the SDF* bar would otherwise forbid. In run 17 an
# SDFHx1 in the NCO bank drove eight loads at 244 ps of slew and 167 ps of
# clock to QN on the worst path. Before the tree the spare flops cannot be held
# by dont_touch, which stops the tree builder and the buffering of their scan
# inputs, so every scan flop keeps its size until then.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_dont_use [lsort -unique [dict values $scan_master_map]]
}

# Hold repair alone may use the kit's hold delay cells, which the *xp* bar keeps
# from every other repair. HB4xp67 gives about twice the delay of BUFx2 at FF for
# a fifth more area and a quarter of its leakage, so the repair takes it first.
# Where a path lacks the setup slack for its 55 ps at SS, a second pass with the
# buffers mends what is left.
#
# The spare flops are dont_touch once the tree is built, and the repair then
# stops (RSZ-3009) on a driver whose only short path ends at a spare's scan
# input. They are freed for the hold repair alone, which only puts delay cells
# in front of their pins, and the stage's spare check follows.
proc repair_hold {margin} {
    global hold_cells hold_buffer_percent setup_margin
    set spare_flops [get_cells -quiet spare_*_flop*]
    if {[llength $spare_flops]} { unset_dont_touch $spare_flops }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
    if {[llength $spare_flops]} { set_dont_touch $spare_flops }
}

