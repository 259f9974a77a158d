# ============================================================================
# alvinella_lnc.toml
# Sign-off configuration of the flat block
# ============================================================================

include  = "signoff/alvinella_lnc.modes.toml"
design   = "design.json"

# The final views are read from build/flow/final unless -D final=FOLDER
# names another.
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/results/asap7/alvinella_lnc/base/1_2_yosys.v"
odb   = "$final/alvinella_lnc.odb"
gds   = "$final/alvinella_lnc.gds"

# ============================================================================
# Second testbench
# ============================================================================
# Lane B locks with no hold after a core reset and after a lane B reset,
# each following unlocked pops, and its checker must count from then on.

[[extra_bench]]
top      = "alvinella_lnc_extra_tb"
files    = ["tests/extra/alvinella_lnc_extra_tb.sv"]
plusargs = ["+test=core_reset +seed=1", "+test=lane_reset +seed=2"]

# ============================================================================
# Faults
# ============================================================================

[[fault]]
patch = "tests/faults/mixer_iq_valid_reset.patch"
fails = "bench"
