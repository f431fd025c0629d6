# Functional mode, in ps and fF

# clocks
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name cfg_clk -period 1904 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan shift is off in this mode, which holds every scan mux and clock gate test enable on its functional input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# ingress, west edge
set rx_inputs [get_ports -filter "direction == input" rx_*]
set rx_outputs [get_ports -filter "direction == output" rx_*]
set_input_delay {*}$core_edge -max 620 $rx_inputs
set_input_delay {*}$core_edge -min 0 $rx_inputs
set_output_delay {*}$core_edge -max 620 $rx_outputs
set_output_delay {*}$core_edge -min 0 $rx_outputs

# egress, east edge
set tx_inputs [get_ports -filter "direction == input" tx_*]
set tx_outputs [get_ports -filter "direction == output" tx_*]
set_input_delay {*}$core_edge -max 380 $tx_inputs
set_input_delay {*}$core_edge -min 0 $tx_inputs
set_output_delay {*}$core_edge -max 380 $tx_outputs
set_output_delay {*}$core_edge -min 0 $tx_outputs

# AXI4-Lite and interrupt, north edge
set axi_ports {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp* cfg_irq}
set cfg_inputs [get_ports -filter "direction == input" $axi_ports]
set cfg_outputs [get_ports -filter "direction == output" $axi_ports]
set_input_delay {*}$cfg_edge -max 950 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 950 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# resets
# The chip asserts both resets asynchronously and each passes a two-flop
# synchronizer, so the path to its first stage is bounded to one core period
# and has no hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 952 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan ports
# With scan_en held at 0 no flop loads its scan input, so the chain inputs
# reach nothing in this mode. The last flop of each chain still drives its
# scan_out pin, and both ends get half a core period at the south edge.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max 476 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 476 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs
