# Functional mode

# Clocks
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi_clk is clk divided by two outside the block with rising edges aligned, so it is
# timed as synchronous to clk and both clocks start at 0.
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Crossings between clk and axi_clk
# The integration may deliver the two clocks up to 15 ps apart at the pins in either direction
# (Specification, Clocks). Inter-clock uncertainty replaces the clock's own, so the 15 ps is
# added to the 30 and 8 ps here.
set_clock_uncertainty -setup 45 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 45 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 23 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 23 -from [get_clocks axi_clk] -to [get_clocks clk]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low so that every clock gate and scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Design rules
# Data slews stay within the range that the cell tables are characterized for (5 to 320 ps).
# The trees are built to 60 ps at their sinks; on extracted wires at SS the sinks reach 51 ps
# and the trunks and macro clock feeds 115 ps (run r14), so the clock network is held to 120 ps.
# Synthesis and repair leave at most 64 loads on a net, as the tree builder does on a leaf.
set_max_transition 320 [current_design]
set_max_transition -clock_path 120 [all_clocks]
set_max_fanout 64 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Reconstruction input
set_input_delay {*}$core_clock -max 400 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports rec_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rec_ready]

# Edge parameter input
set_input_delay {*}$core_clock -max 450 [get_ports {edge_valid edge_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {edge_valid edge_data[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports edge_ready]
set_output_delay {*}$core_clock -min 0 [get_ports edge_ready]

# Filtered sample output
set_input_delay {*}$core_clock -max 400 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data[*]}]

# Core reset, scan enable and scan chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 400 [get_ports [concat rst_n scan_en $core_scan_in]]
set_input_delay {*}$core_clock -min 0 [get_ports [concat rst_n scan_en $core_scan_in]]
set_output_delay {*}$core_clock -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

# AXI4-Lite registers
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                           axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
                            axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 1100 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1100 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Scan chain 15 runs on axi_clk
set_input_delay {*}$axi_clock -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]
