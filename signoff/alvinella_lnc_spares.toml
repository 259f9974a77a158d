# ============================================================================
# alvinella_lnc_spares.toml
# Sign-off configuration of release 1.3, the spare cell groups
# ============================================================================

include  = "signoff/alvinella_lnc.modes.toml"
design   = "build/eco/rail_flags/design.json"

# The final views are read from build/eco/spares/final unless -D final=FOLDER
# names another.
[vars]
final = "build/eco/spares/final"

# The function is release 1.2's, so its synthesized netlist is the
# reference of the equivalence check.
[files]
synth = "build/eco/rail_flags/flow/results/asap7/alvinella_lnc/base/1_2_yosys.v"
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
build = "make eco-copy"
fails = "bench"

# ============================================================================
# Frozen against release 1.2
# ============================================================================

[frozen]
start  = "build/eco/rail_flags/final/alvinella_lnc.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_sdfh_*"]
reason = "each spare group's two scan flops join an ungated clock leaf as new sinks, so that a metal-only ECO can use them without a clock edit"

# The bounds are the specification's (section 17.7).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1260

[[goal]]
figure = "cells_resized"
max    = 150

[[goal]]
figure = "nets_rerouted"
max    = 1350
