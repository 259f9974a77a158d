# ============================================================================
# alvinella_lnc_hold_on_rail.toml
# Sign-off configuration of release 1.4, hold on rail
# ============================================================================

include  = "signoff/alvinella_lnc.modes.toml"
design   = "build/eco/hold_on_rail/design.json"

# The final views are read from build/eco/hold_on_rail/final unless
# -D final=FOLDER names another.
[vars]
final = "build/eco/hold_on_rail/final"

# The synthesized netlist of the patched copy is the reference of the
# equivalence check.
[files]
synth = "build/eco/hold_on_rail/flow/results/asap7/alvinella_lnc/base/1_2_yosys.v"
odb   = "$final/alvinella_lnc.odb"
gds   = "$final/alvinella_lnc.gds"

# ============================================================================
# Second testbench
# ============================================================================

[[extra_bench]]
top      = "alvinella_lnc_extra_tb"
files    = ["tests/extra/alvinella_lnc_extra_tb.sv"]
plusargs = ["+test=core_reset +seed=1", "+test=lane_reset +seed=2", "+test=cfg_reset_clear +seed=3"]

# ============================================================================
# Faults
# ============================================================================
# The fault is planted in the project's RTL, and the patched copy is made
# again from it.

[[fault]]
patch = "tests/faults/mixer_iq_valid_reset.patch"
build = "make hor-copy"
fails = "bench"

# ============================================================================
# Frozen against release 1.3
# ============================================================================
# A metal-only change: every cell of release 1.3, fill and decap included,
# keeps its master, place and orientation.

[frozen]
start  = "build/eco/spares/final/alvinella_lnc.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M6", "M7", "V5", "V6"]

# The bounds are the specification's (section 18).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 29
