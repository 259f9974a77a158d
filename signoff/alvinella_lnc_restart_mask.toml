# ============================================================================
# alvinella_lnc_restart_mask.toml
# Sign-off configuration of release 1.5, restart mask
# ============================================================================

include  = "signoff/alvinella_lnc.common.toml"
design   = "build/eco/restart_mask/design.json"

# The final views are read from build/eco/restart_mask/final unless
# -D final=FOLDER names another.
[vars]
final = "build/eco/restart_mask/final"

# The synthesized netlist of the patched copy is the reference of the
# equivalence check.
[files]
synth = "build/eco/restart_mask/flow/results/asap7/alvinella_lnc/base/1_2_yosys.v"
odb   = "$final/alvinella_lnc.odb"
gds   = "$final/alvinella_lnc.gds"

# ============================================================================
# Modes
# ============================================================================
# The restart crossing of release 1.5 is added to each mode's constraints.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_restart_mask.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/shift_restart_mask.sdc"]

# ============================================================================
# Second testbench
# ============================================================================

[[extra_bench]]
top      = "alvinella_lnc_extra_tb"
files    = ["tests/extra/alvinella_lnc_extra_tb.sv"]
plusargs = ["+test=core_reset +seed=1", "+test=lane_reset +seed=2", "+test=cfg_reset_clear +seed=3"]
