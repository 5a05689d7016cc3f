# Tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1176.5 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Held low in this mode, so the scan muxes pass functional data and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en_in]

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

# Down chain in
# The upstream tile launches from its own west-edge register and crosses its
# whole width, which its dn_out budget holds to 650. We add 20 for the channel
# and 30 for the clock skew allowed between neighbors' chain registers. For
# hold, the upstream tile guarantees 74 at its pins, less the same 30 of skew.
# Our down registers need at most 31 at FF, which clears the repair's
# margin, so they take no hold buffers.
set_input_delay {*}$outside -max 700 [get_ports dn_in_*]
set_input_delay {*}$outside -min 44 [get_ports dn_in_*]

# Down chain out
# Our down register sits at the west edge and drives these pins straight
# across the tile, so we keep 650 of the period for clock-to-output and that
# crossing (1176.5 - 650 = 526.5 outside). For hold we guarantee 74, which
# is this -66 and the 8 of hold uncertainty. The fastest bits cross in about
# 64 at FF, and the repair pads those up to it, so the next tile pads none.
set_output_delay {*}$outside -max 526.5 [get_ports dn_out_*]
set_output_delay {*}$outside -min -66 [get_ports dn_out_*]

# Up chain in
# The downstream tile's up register sits at its west edge and drives its
# up_out pins within 250. We add 20 for the channel and 30 for neighbor skew.
# That leaves us 841.5 to cross the tile, add our own sum and register the
# word. For hold, the downstream tile guarantees 23, less the 30 of skew.
# The few bits with the shortest way to our up register are padded here.
set_input_delay {*}$outside -max 300 [get_ports up_in_*]
set_input_delay {*}$outside -min -7 [get_ports up_in_*]

# Up chain out
# Our up register sits at the west edge, next to these pins, so 250 covers
# clock-to-output and the port buffer (1176.5 - 250 = 926.5 outside). These
# bits arrive after at least 41 at FF, and we guarantee 23 (this -15 and the
# 8 of hold uncertainty), which keeps them clear of the hold repair.
set_output_delay {*}$outside -max 926.5 [get_ports up_out_*]
set_output_delay {*}$outside -min -15 [get_ports up_out_*]

# Scan ports
# They carry no data in this mode, but each chain still crosses the channel
# as the down chain does. The chain leaves through a lockup latch that opens
# at the falling edge (588.25), so we keep 850 of the period for the latch,
# the clock skew it may have inside the tile and the port buffer
# (1176.5 - 850 = 326.5 outside). The routed tile needs about 130 of the 262
# that this leaves after the falling edge.
set_output_delay {*}$outside -max 326.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The upstream tile's scan_out budget of 850, with 20 for the channel and 30
# for neighbor skew, gives 900 at scan_in, which leaves 276.5 to reach the
# first flop of each chain.
set_input_delay {*}$outside -max 900 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# Until the chains are stitched after placement, the RTL passes each scan_in
# straight to its scan_out, and the two budgets above add up to more than a
# period. That path is cut while the tile has no lockup latch. The stitched
# tile has no such path.
if {[llength [get_cells -quiet scan_lockup_*]] == 0} {
    set_false_path -from [get_ports scan_in*] -to [get_ports scan_out*]
}

# The scan return and scan enable feed-throughs take the shift mode's share
# of 40% of the period on each side, as every engine port does.
set feed_inputs [get_ports {scan_ret_in* scan_en_in}]
set feed_outputs [get_ports {scan_ret_out* scan_en_out}]
set_input_delay {*}$outside -max 470.6 $feed_inputs
set_input_delay {*}$outside -min 0 $feed_inputs
set_output_delay {*}$outside -max 470.6 $feed_outputs
set_output_delay {*}$outside -min 0 $feed_outputs
