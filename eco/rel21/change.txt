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
