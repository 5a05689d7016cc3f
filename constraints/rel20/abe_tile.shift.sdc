# Tile, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Held high while shifting, so every flop takes its scan input and every
# clock gate stays open.
set_case_analysis 1 [get_ports scan_en_in]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port takes 40% of the shift period outside, as at the engine.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 4000 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]

# Hold at the chain ports
# The chain crossings are the same wires as in functional mode, and the scan
# flops' D pins keep their hold arc while scan_en is high, so these are the
# functional hold budgets. Scan ports cross through lockup latches and need
# no allowance.
set_input_delay {*}$outside -min 44 [get_ports dn_in_*]
set_input_delay {*}$outside -min -7 [get_ports up_in_*]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_ret_in* scan_en_in}]
set_output_delay {*}$outside -min -66 [get_ports dn_out_*]
set_output_delay {*}$outside -min -15 [get_ports up_out_*]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* scan_ret_out* scan_en_out}]
