# ----------------------------------------------------------------------------
# eco2_plan.txt
# Metal-only ECO 2: INFO.REVISION = 1 by two spare cells of group 145
# ----------------------------------------------------------------------------
# Read by flow/eco_spare.tcl. Names are those of release 1.2's routed
# database. 'net' makes a new net; 'connect INST PIN NET' moves the pin from
# its net (a tie net for a spare input) onto NET. Nothing else changes.
#
# rdata[4]'s next state is NAND3(A, B, C) (_106645_). C (_035305_, from
# _106643_) is low for an ID read; A and B are the THRESH and counter terms,
# high on an INFO read. The new C is C AND NOT(read_address_full AND
# INFO selected): a NAND2 of the two, and a MUX2 whose A0 stays on its tie-low
# net, so that rdata[4] loads 1 on an INFO read and bits 7:4 read 0001.

net     eco2_info_read_n
net     eco2_rdata4_c

# NOT(read_address_full AND read_address == INFO's word)
connect spare_145_nand_0  A   u_csr.read_address_full
connect spare_145_nand_0  B   _035275_
connect spare_145_nand_0  Y   eco2_info_read_n

# eco2_info_read_n ? _035305_ : 0
connect spare_145_mux_0   S   eco2_info_read_n
connect spare_145_mux_0   A1  _035305_
connect spare_145_mux_0   X   eco2_rdata4_c

# rdata[4]'s NAND3 takes the new C term
connect _106645_          C   eco2_rdata4_c
