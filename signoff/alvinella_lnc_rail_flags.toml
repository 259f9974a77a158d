# ============================================================================
# alvinella_lnc_rail_flags.toml
# Sign-off configuration of release 1.2, the rail flag ECO
# ============================================================================

include  = "signoff/alvinella_lnc.common.toml"
design   = "build/eco/rail_flags/design.json"

[vars]
final = "build/eco/rail_flags/final"

[files]
synth = "build/eco/rail_flags/synth/1_2_yosys.v"
odb   = "$final/alvinella_lnc.odb"
gds   = "$final/alvinella_lnc.gds"
