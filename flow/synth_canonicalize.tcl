# ============================================================================
# synth_canonicalize.tcl
# Register arrays mapped to flip-flops
# ============================================================================

# Arrays are mapped here by the memory passes of synth, less port widening,
# so that every flop keeps the name of its element (line_a[3][7], not
# line_a[0][37]). Sign-off's rtl check pairs registers by these names, and
# -nordff leaves read registers as the RTL's own flops for the same reason.
memory -nowiden -nordff
