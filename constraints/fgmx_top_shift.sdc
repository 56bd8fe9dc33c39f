# CLOCKS
# The tester drives both clock ports at 100 MHz in shift mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds the scan enable high, so every flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# CORE_CLK PORTS
# Chains 0 to 33 and every port of the line and client buses belong to core_clk.
set core_inputs [get_ports {line_rx_data* line_rx_valid* line_rx_start client*_tx_valid client*_tx_data* client*_tx_control* client*_tx_id* client*_rx_ready}]
set core_outputs [get_ports {line_tx_data* line_tx_valid* line_tx_start client*_tx_ready client*_tx_room* client*_rx_valid client*_rx_data* client*_rx_control* client*_rx_id*}]
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_inputs [get_ports [format {scan_in[%d]} $chain]]
  lappend core_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REG_CLK PORTS
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[34]}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_error scan_out[34]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# ASYNCHRONOUS RESETS
# Each reset gets a zero input delay on its own clock, so that no input is left without one.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set reset_inputs [get_ports {core_rst_n reg_rst_n}]

# Both resets are asynchronous and reach only the first stage of a two-stage synchronizer in each domain.
# The bound is the functional mode's one core cycle.
set_max_delay 909 -ignore_clock_latency -from $reset_inputs

# The asserted reset is held for many cycles of both clocks, so it has no edge to hold against.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# The functional crossings stay in place during shift, and the two clocks are still not timed together: every chain
# holds flops of one clock only. The bound is the functional mode's, without clock latency.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# A crossing has no common edge to hold against, and the synchronizer or the held register takes care of it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
