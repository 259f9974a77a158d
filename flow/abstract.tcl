# ============================================================================
# abstract.tcl
# Abstract LEF and physical netlist of the final block
# ============================================================================

read_db $::env(STAGE_IN)

# Every layer that the block uses is blocked whole, so the chip routes over
# it only on M8 and M9.
write_abstract_lef -bloat_occupied_layers $::env(FINAL_LEF)

# The netlist with physical cells keeps the tap, filler and decap cells and
# the supply connections of every cell, for the chip's LVS and power
# analysis; the final stage's netlist leaves them out.
write_verilog -include_pwr_gnd $::env(FINAL_PHYSICAL_NETLIST)
