# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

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
# Functional mode holds the scan enable low, so the flops capture through D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# LINE BUS
set line_inputs [get_ports {line_rx_data* line_rx_valid* line_rx_start}]
set line_outputs [get_ports {line_tx_data* line_tx_valid* line_tx_start}]
set_input_delay {*}$core_outside -max 410 $line_inputs
set_input_delay {*}$core_outside -min 0 $line_inputs
set_output_delay {*}$core_outside -max 410 $line_outputs
set_output_delay {*}$core_outside -min 0 $line_outputs

# CLIENT BUSES
set client_inputs [get_ports {client*_tx_valid client*_tx_data* client*_tx_control* client*_tx_id* client*_rx_ready}]
set client_outputs [get_ports {client*_tx_ready client*_tx_room* client*_rx_valid client*_rx_data* client*_rx_control* client*_rx_id*}]
set_input_delay {*}$core_outside -max 365 $client_inputs
set_input_delay {*}$core_outside -min 0 $client_inputs
set_output_delay {*}$core_outside -max 365 $client_outputs
set_output_delay {*}$core_outside -min 0 $client_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# SCAN PORTS
# The specification budgets the scan ports in shift mode only. In functional mode the chip holds the scan inputs low,
# as it holds scan_en, so they carry no paths here.
set_case_analysis 0 [get_ports scan_in*]

# Scan outputs carry no data in functional mode and nothing outside captures them. Each keeps a nominal 100 ps
# budget on its chain's clock, so that no output is left unconstrained and the wire to the east edge has most of
# the cycle.
set core_scan_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$reg_outside -max 100 [get_ports {scan_out[34]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[34]}]

# ASYNCHRONOUS RESETS
# Each reset gets a zero input delay on its own clock, so that no input is left without one.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set reset_inputs [get_ports {core_rst_n reg_rst_n}]

# Both resets are asynchronous and reach only the first stage of a two-stage synchronizer in each domain.
# One core cycle bounds the wire from the pin to either end of the spine.
set_max_delay 909 -ignore_clock_latency -from $reset_inputs

# The asserted reset is held for many cycles of both clocks, so it has no edge to hold against.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# core_clk and reg_clk are asynchronous. Every crossing is either a two-stage synchronizer or a register that holds
# still until the other side has synchronized its request or answer, which takes at least one full destination
# cycle. One core cycle of wire, without clock latency, keeps the held data ahead of its synchronized strobe.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# A crossing has no common edge to hold against, and the synchronizer or the held register takes care of it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
