# ============================================================================
# synth_canonicalize.tcl
# Register arrays mapped to flip-flops
# ============================================================================

# Arrays are mapped here by the memory passes of synth, less port widening,
# so that every flop keeps the name of its element (line_a[3][7], not
# line_a[0][37]). Sign-off's rtl check pairs registers by these names, and
# -nordff leaves read registers as the RTL's own flops for the same reason.
memory -nowiden -nordff

# ---------------------------------------------------------------- carry-save trees
# The full adders of the carry-save trees go onto FAx1 here, before the
# rest of synthesis, because the flow's adder map applies to every module.
# With that map on every unit, the full adders found in carry-propagate
# adders and multiplier arrays became FAx1 chains, and placement began its
# repair at -653.5 ps in lms (1,319 failing endpoints, -53.3 ps in release
# 1.0). The carry_save modules are balanced trees of 3:2 compressors.

set products [tee -q -s result.string select -list-mod carry_save_*]
if {[llength $products] == 0} {
  error "synth_canonicalize: no carry_save module"
}
yosys proc carry_save_*
opt_expr carry_save_*
opt_clean carry_save_*
techmap carry_save_*
opt -fast carry_save_*
extract_fa carry_save_*
techmap -map flow/adder_map.v carry_save_*
techmap carry_save_*
opt -fast -purge carry_save_*
