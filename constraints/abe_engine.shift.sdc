# Engine, scan shift mode (ps, fF)

# Shift clocks
# Both clocks shift at 100 MHz, rising together as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Scan enable
# Held high while shifting, so every flop takes its scan input and every
# clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays take twice the margin.
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Port budgets
# Every port takes 40% of the shift period outside, on the clock of the
# logic behind it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

set axi_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[37]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq scan_out[37]}]
set core_inputs [delete_from_list [all_inputs] [get_ports {clk axi_clk rst_n axi_rst_n}]]
set core_inputs [delete_from_list $core_inputs $axi_inputs]
set core_outputs [delete_from_list [all_outputs] $axi_outputs]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous and reach only the first flop of
# their synchronizers. Each keeps the functional bound of one core period
# into it, and has no hold check because the synchronizer takes either value.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 1176.5 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
