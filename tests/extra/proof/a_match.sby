[options]
mode prove
depth 40

[engines]
smtbmc yices

[script]
read_slang --top proof_a_match reset_env.sv proof_a_match.sv reset_chain.sv sync_2ff.sv lane_align.sv a_match.sv a_match_mutant.sv balance.sv 
prep -flatten -top proof_a_match

[files]
reset_env.sv
proof_a_match.sv
../../../rtl/reset_chain.sv
../../../rtl/sync_2ff.sv
../../../rtl/lane_align.sv
../../../rtl/a_match.sv
a_match_mutant.sv
../../../rtl/balance.sv
