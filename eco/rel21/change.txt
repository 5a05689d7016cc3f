# Revision 2 on the routed engine of release 2.0, in the routed netlist's
# names (LAYOUT:SYNTH where synthesis calls the net otherwise)

# No toggle flips at an edge at which the AXI reset is in effect: the write's
# apply term takes the inverted AXI reset beside the inverted write error.
gate apply_gate AND2x2 A=_22316_ B=net12575:_22044_ -> _39359_/B

# The job control drops its AXI-reset terms: the START request's AND3 and
# the DONE clear's AO32 take another of their own inputs there.
move _39086_/A _05109_
move _52131_/A1 _05116_

# ID[7:4] reads 2: bit 4 loses the ID decode, bit 5 takes it.
tie0 _39226_/B
gate id_bit5 OR2x2 A=_22201_ B=_22159_ -> _39244_/B2

# The three AXI readies drop while the synchronized AXI reset is high: each
# ready flop's inverter, which drives the port and the take logic, reads the
# flop ORed with the reset. The scan path from each flop stays as it is.
# The gates come from spare_10, since the router could not fit them beside
# the wiring of the other gates in spare_06 without moving it.
gate awready_mask AO21x1@spare_10 A1=_05206_ A2=_05206_ B=_05105_ -> _36421_/A
gate wready_mask AO22x1@spare_10 A1=_05119_ A2=_05119_ B1=_05105_ B2=_05105_ -> _36422_/A
gate arready_mask OR2x2 A=_05205_ B=_05105_ -> _36420_/A

# The chain from the AW ready flop ran through its inverter and a second one
# to the next flop's scan input, so that input takes the flop's output
# straight, with the same sense, and keeps the shift off the mask. The second
# inverter stays on the ready net with its output open.
scan u_regfile.write_addr\[7\]_reg/SI _05206_
