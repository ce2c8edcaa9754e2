# Next state of u_framer.config_valid: its old next state (the accepted configuration word) and a
# zero tag. The port flops hold the tag bits inverted, on QN, so each NAND2 gives "a bit of this
# pair is set". Every gate is of a kind that a full spare cluster holds twice or once.
endpoint u_framer.config_valid/D next_state
tag_low     nand2  A=u_input.port_data[36]/QN  B=u_input.port_data[37]/QN
tag_high    nand2  A=u_input.port_data[38]/QN  B=u_input.port_data[39]/QN
tag_zero    nor2   A=tag_low  B=tag_high
next_state  and2   A=old  B=tag_zero
