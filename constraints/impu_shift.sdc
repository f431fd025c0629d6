# Scan shift mode, in ps and fF

# clocks
# The clock controller drives scan_clk onto both clock pins, so one clock
# stands on both ports and the chains of both domains shift together.
create_clock -name scan_clk -period 10000 [get_ports {core_clk cfg_clk}]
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

# Every flop loads its scan input and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# resets
# The chip asserts both resets asynchronously in every mode, and each
# passes its two-flop synchronizer, so as in functional mode the path to
# the first stage is bounded to one core period and has no hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 952 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# every other port
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_rst_n cfg_rst_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}$scan_edge -max 3000 $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set_output_delay {*}$scan_edge -max 3000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
