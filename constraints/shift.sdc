# Scan shift mode of valleybrook (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 100 MHz in phase, and every chain stays on its own clock.
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]
set setup_uncertainty 25
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Pin skew between clk and axil_clk
# The top may deliver the two clock pins up to 15 ps apart either way, because
# axil_clk comes from a divider in its tree. Paths between the two clocks take that
# on top of the general uncertainty, which an inter-clock uncertainty replaces.
set pin_skew 15
foreach {from to} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$setup_uncertainty + $pin_skew}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {$hold_uncertainty + $pin_skew}]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Shift selects the scan inputs of every flop, and test mode hands the
# resets to their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axil_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set quarter [expr {0.25 * $shift_period}]

# clk: data ports, reset, scan control and the chains of the clk domain
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {s_axis_* sym_* cas_in_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {cas_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $quarter $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $quarter $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# axil_clk: AXI4-Lite, reset and the chain of the axil_clk domain
set axil_outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_bready
    s_axil_arvalid s_axil_araddr* s_axil_rready axil_rst_n scan_in[15]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
    s_axil_rvalid s_axil_rdata* s_axil_rresp* scan_out[15]}]
set_input_delay {*}$axil_outside -max $quarter $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max $quarter $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
