# CORE CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# CLIENT BUSES
# The block's client pins face the partition's client edge with no register between them. The block's 365 ps and about 35 ps for the top's wire and buffer across the channel give 400 ps outside the partition.
set client_inputs [get_ports -filter "direction == input" {client_tx_* client_rx_*}]
set client_outputs [get_ports -filter "direction == output" {client_tx_* client_rx_*}]
set_input_delay {*}$outside -max 400 $client_inputs

# The block holds its client inputs from the mean arrival at its registers, but the top launches them from a spine
# register whose clock path shares only the tree's root with the partition's registers. The late derate on the rest
# of the partition's clock path then took up to 22 ps of hold at FF from client_rx_ready at the top (T13), where a
# delay cell costs setup on the partition's long paths from the same pin. The partition takes 30 ps of that hold on
# its own short paths instead.
set_input_delay {*}$outside -min -30 $client_inputs
set_output_delay {*}$outside -max 400 $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# SPINE INTERFACE
# A spine column register sits at each end of these paths. Its clock-to-output, about 50 um of spine wiring with one repeater and the skew between the levels take about 300 ps at SS, which leaves the partition over 580 ps from its pins to its own registers.
set spine_inputs [get_ports -filter "direction == input" {line_request_* timing_* line_rx_* config_*}]
set spine_outputs [get_ports -filter "direction == output" {line_tx_* config_*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# CORE RESET
# The partition's reset is a registered copy from the spine, synchronous to core_clk, so it takes the spine budget. It reaches one register at the pin, whose copy drives the partition's reset tree.
set_input_delay {*}$outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# SCAN PORTS
# scan_en is low and the scan ports carry no data in this mode. They keep the spine budget instead of a case analysis, so that the flow, which reads this mode, also repairs hold on the shift paths.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
