# ============================================================================
# alvinella_lnc_rail_flags.toml
# Sign-off configuration of release 1.2, the rail flag ECO
# ============================================================================

include  = "signoff/alvinella_lnc.common.toml"
design   = "build/eco/rail_flags/design.json"

# The final views are read from build/eco/rail_flags/final unless
# -D final=FOLDER names another.
[vars]
final = "build/eco/rail_flags/final"

[files]
synth = "build/eco/rail_flags/flow/results/asap7/alvinella_lnc/base/1_2_yosys.v"
odb   = "$final/alvinella_lnc.odb"
gds   = "$final/alvinella_lnc.gds"

# ============================================================================
# Frozen against release 1.1
# ============================================================================
# The ECO adds the two rail flag registers and their cones and removes the
# dead cells of the three changed read data bits. Fill cells around the new
# cells are taken out for them and the gaps filled again.

[frozen]
start  = "build/flow/final/alvinella_lnc.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_lms/railed*", "u_cfg/_*", "FILLER*", "DECAP*"]
reason = "the two new rail flag registers join the clock tree; the read data cone cells that the ECO leaves dead are removed; fill cells in the new cells' sites are replaced"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 200
