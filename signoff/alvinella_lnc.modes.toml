# ============================================================================
# alvinella_lnc.modes.toml
# Sign-off modes of releases 1.1 to 1.4
# ============================================================================

include = "signoff/alvinella_lnc.common.toml"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
