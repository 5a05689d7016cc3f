# Engine, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1176.5 [get_ports clk]

# AXI clock
# The cluster divides it from the core clock, with its rising edge on every
# other rising edge of clk, so it is created at its own port with twice the
# period and the same phase, and timed together with clk.
create_clock -name axi_clk -period 2353 -waveform {0 1176.5} [get_ports axi_clk]

set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Scan enable
# Held low in this mode, so the scan muxes pass functional data and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the engine's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Load and store ports
set stream_inputs [get_ports {ld_valid ld_data* st_ready}]
set stream_outputs [get_ports {ld_ready st_valid st_data* st_last}]
set_input_delay {*}$core -max 560 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 470 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4-Lite control
set control_inputs [get_ports -filter "direction == input" s_axi_*]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi -max 1100 $control_inputs
set_input_delay {*}$axi -min 0 $control_inputs
set_output_delay {*}$axi -max 1100 $control_outputs
set_output_delay {*}$axi -min 0 $control_outputs

# Scan ports
# They carry no data in this mode and take the shift mode's share of 40% of
# the period, on clk but for chain 37, which is an axi_clk chain.
set scan_core_inputs [delete_from_list [get_ports {scan_en scan_in*}] [get_ports {scan_in[37]}]]
set scan_core_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[37]}]]
set_input_delay {*}$core -max 470.6 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 470.6 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$axi -max 941.2 [get_ports {scan_in[37]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$axi -max 941.2 [get_ports {scan_out[37]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[37]}]

# Scan return
# The 32 returned chains run back through the feed-throughs of all 16 tiles,
# about 1.7 mm, into flops that drive only scan_out[31:0]. In this mode those
# ports carry no specified value and no register reads the flops, so we bound
# the path by the shift period instead of one core cycle. Hold stays checked.
set_max_delay 10000 -through [get_pins u_tile_0/scan_ret_out*]

# Resets
# rst_n and axi_rst_n are asynchronous and reach only the first flop of
# their synchronizers. Each is bounded by one core period into it, and has
# no hold check because the synchronizer takes either value.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 1176.5 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
