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

# The reference of the equivalence check is the synthesized netlist of the
# patched copy for the top and the changed lane units, and that of release
# 1.4's copy for every other unit, whose RTL is the same
# (scripts/splice_reference.py, built by make rm-reference).
[files]
synth = "build/eco/restart_mask/reference.v"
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
# Restart crossing
# ============================================================================
# read_restart is spare_g29_sdfh_0, and each lane's restart_sync is the flop
# pair of the fence group nearest its overflow flag (specification, section
# 19.2).

[[crossing]]
scheme = "synchroniser"
from   = ["spare_g29_sdfh_0"]
to     = ["spare_g00_sdfh_0", "spare_g02_sdfh_0"]
reason = "restart indication of release 1.5 into each forwarded clock through two spare flops, so that the write side masks its full compare while the read pointers jump"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_capture_a/storage", "u_lane_capture_b/storage"]
to     = ["spare_g70_sdfh_0", "spare_g29_sdfh_0"]
reason = "restart_last[0] and read_restart of lane_align stand in spare flops, and take the FIFO words through the restart term as lane_align's own registers do, read only behind the synchronized write pointer"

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
build = "make rm-copy"
fails = "bench"

# ============================================================================
# Frozen against release 1.4
# ============================================================================
# A metal-only change: every cell of release 1.4, fill and decap included,
# keeps its master, place and orientation.

[frozen]
start  = "build/eco/hold_on_rail/final/alvinella_lnc.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M6", "M7", "V5", "V6"]

# The bounds are the specification's (section 19).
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
