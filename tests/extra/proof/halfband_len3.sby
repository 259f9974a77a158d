[options]
mode prove
depth 40

[engines]
smtbmc yices

[script]
read_slang --top proof_halfband reset_env_3.sv proof_halfband.sv reset_chain.sv mixer.sv carry_save_multiply.sv halfband.sv halfband_mutant.sv east_port.sv 
prep -flatten -top proof_halfband

[files]
reset_env_3.sv
proof_halfband.sv
../../../rtl/reset_chain.sv
../../../rtl/mixer.sv
../../../rtl/carry_save_multiply.sv
../../../rtl/halfband.sv
halfband_mutant.sv
../../../rtl/east_port.sv
