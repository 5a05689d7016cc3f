# Registers of the base whose data input takes a term of the patch
# register                  term (kept net of the reference)  load enable
u_regfile.s_axi_rdata[3]    u_regfile.revision_bits[3]        u_regfile.ar_held
u_regfile.s_axi_rdata[4]    u_regfile.revision_bits[4]        u_regfile.ar_held
