read_verilog -icells -sv golden.v mutant.v
read_verilog -formal -sv miter.sv
hierarchy -check -top miter
proc
flatten
opt_clean
setundef -undriven -anyseq
async2sync
dffunmap
opt -fast
miter -assert miter
flatten
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
setundef -zero
stat
write_aiger -zinit -map miter.aim miter.aig
