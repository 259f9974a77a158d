# ============================================================================
# corners.tcl
# Slow and fast corners for the stages after placement
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
