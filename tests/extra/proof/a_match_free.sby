[options]
mode prove
depth 40

[engines]
smtbmc yices

[script]
read_slang --top proof_a_match_free reset_env.sv proof_a_match_free.sv reset_chain.sv a_match.sv a_match_mutant.sv balance.sv
prep -flatten -top proof_a_match_free

[files]
reset_env.sv
proof_a_match_free.sv
../../../rtl/reset_chain.sv
../../../rtl/a_match.sv
a_match_mutant.sv
../../../rtl/balance.sv
