# ============================================================================
# abstract.tcl
# Abstract LEF of the final block
# ============================================================================

read_db $::env(STAGE_IN)

# Every layer that the block uses is blocked whole, so the chip routes over
# it only on M8 and M9.
write_abstract_lef -bloat_occupied_layers $::env(FINAL_LEF)
