# ============================================================================
# alvinella_lnc.common.toml
# Sign-off settings shared by every release's configuration
# ============================================================================

include  = "signoff/alvinella_lnc.limits.toml"

# 80,000 cells take several times the tools' default time-outs.
patience = 4

# clk_cfg is clk_core divided by two at the PLL, with rising edges aligned.
related_clocks = [["clk_core", "clk_cfg"]]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "registers are whole words at word addresses, so the byte offset and the write strobes are ignored"

# ============================================================================
# Pin timing
# ============================================================================

[[timing.offset]]
name   = ["u_east_port/*"]
reason = "the east bank takes its clock from the first tree level, so that its insertion stays inside the 311 ps that the east port leaves in the block"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_capture_a/wr_gray"]
to     = ["u_lane_align/pointer_sync_a/stage1"]
reason = "Gray write pointer of lane A into clk_core through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_capture_b/wr_gray"]
to     = ["u_lane_align/pointer_sync_b/stage1"]
reason = "Gray write pointer of lane B into clk_core through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_align/rd_gray[0]*", "u_lane_align/rd_bin[0][4]"]
to     = ["u_lane_capture_a/read_pointer_sync/stage1"]
reason = "Gray read pointer of lane A back into fclk_a for overflow detection. Synthesis keeps its bit 4 in bit 4 of the binary pointer, which equals it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_align/rd_gray[1]*", "u_lane_align/rd_bin[1][4]"]
to     = ["u_lane_capture_b/read_pointer_sync/stage1"]
reason = "Gray read pointer of lane B back into fclk_b for overflow detection. Synthesis keeps its bit 4 in bit 4 of the binary pointer, which equals it"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_capture_a/storage", "u_lane_capture_b/storage"]
to     = ["u_lane_align/*"]
reason = "the read sides read FIFO words only at addresses behind the synchronized write pointer, so they are stable when read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_capture_a/wr_idle", "u_lane_capture_a/overflow"]
to     = ["u_lane_align/flag_sync_a/stage1[0]", "u_lane_align/flag_sync_a/stage1[1]"]
reason = "write side idle and overflow flags of lane A are levels that hold through the reset and until the read side restarts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_capture_b/wr_idle", "u_lane_capture_b/overflow"]
to     = ["u_lane_align/flag_sync_b/stage1[0]", "u_lane_align/flag_sync_b/stage1[1]"]
reason = "write side idle and overflow flags of lane B are levels that hold through the reset and until the read side restarts"

[[crossing]]
scheme = "reset"
from   = ["rst_fclk_a_n"]
to     = ["u_lane_align/flag_sync_a/stage1[2]", "u_reset_chain_fclk_a/rst_first"]
reason = "the lane A reset port level is synchronized into clk_core, since a stopped forwarded clock leaves its own chain unknown, and into fclk_a by the lane's reset chain"

[[crossing]]
scheme = "reset"
from   = ["rst_fclk_b_n"]
to     = ["u_lane_align/flag_sync_b/stage1[2]", "u_reset_chain_fclk_b/rst_first"]
reason = "the lane B reset port level is synchronized into clk_core, since a stopped forwarded clock leaves its own chain unknown, and into fclk_b by the lane's reset chain"

[[crossing]]
scheme = "reset"
from   = ["u_lane_align/rst_state"]
to     = ["u_lane_capture_a/core_reset_sync/stage1", "u_lane_capture_b/core_reset_sync/stage1"]
reason = "the core reset state holds both write sides in reset through their own synchronizers"

# ============================================================================
# Power
# ============================================================================
# The chip grid feeds the block where its M8 straps, taken at 24 um per
# rail, cross the block's M7 straps. The points below are regenerated by
# make power-sources.

[power]
# Generated by scripts/power_sources.tcl from the final database.
sources.VDD = [
  ["M7", 5.248, 12.000],
  ["M7", 5.248, 36.000],
  ["M7", 5.248, 60.000],
  ["M7", 5.248, 84.000],
  ["M7", 5.248, 108.000],
  ["M7", 5.248, 132.000],
  ["M7", 16.048, 12.000],
  ["M7", 16.048, 36.000],
  ["M7", 16.048, 60.000],
  ["M7", 16.048, 84.000],
  ["M7", 16.048, 108.000],
  ["M7", 16.048, 132.000],
  ["M7", 26.848, 12.000],
  ["M7", 26.848, 36.000],
  ["M7", 26.848, 60.000],
  ["M7", 26.848, 84.000],
  ["M7", 26.848, 108.000],
  ["M7", 26.848, 132.000],
  ["M7", 37.648, 12.000],
  ["M7", 37.648, 36.000],
  ["M7", 37.648, 60.000],
  ["M7", 37.648, 84.000],
  ["M7", 37.648, 108.000],
  ["M7", 37.648, 132.000],
  ["M7", 48.448, 12.000],
  ["M7", 48.448, 36.000],
  ["M7", 48.448, 60.000],
  ["M7", 48.448, 84.000],
  ["M7", 48.448, 108.000],
  ["M7", 48.448, 132.000],
  ["M7", 59.248, 12.000],
  ["M7", 59.248, 36.000],
  ["M7", 59.248, 60.000],
  ["M7", 59.248, 84.000],
  ["M7", 59.248, 108.000],
  ["M7", 59.248, 132.000],
  ["M7", 70.048, 12.000],
  ["M7", 70.048, 36.000],
  ["M7", 70.048, 60.000],
  ["M7", 70.048, 84.000],
  ["M7", 70.048, 108.000],
  ["M7", 70.048, 132.000],
  ["M7", 80.848, 12.000],
  ["M7", 80.848, 36.000],
  ["M7", 80.848, 60.000],
  ["M7", 80.848, 84.000],
  ["M7", 80.848, 108.000],
  ["M7", 80.848, 132.000],
  ["M7", 91.648, 12.000],
  ["M7", 91.648, 36.000],
  ["M7", 91.648, 60.000],
  ["M7", 91.648, 84.000],
  ["M7", 91.648, 108.000],
  ["M7", 91.648, 132.000],
  ["M7", 102.448, 12.000],
  ["M7", 102.448, 36.000],
  ["M7", 102.448, 60.000],
  ["M7", 102.448, 84.000],
  ["M7", 102.448, 108.000],
  ["M7", 102.448, 132.000],
  ["M7", 113.248, 12.000],
  ["M7", 113.248, 36.000],
  ["M7", 113.248, 60.000],
  ["M7", 113.248, 84.000],
  ["M7", 113.248, 108.000],
  ["M7", 113.248, 132.000],
  ["M7", 124.048, 12.000],
  ["M7", 124.048, 36.000],
  ["M7", 124.048, 60.000],
  ["M7", 124.048, 84.000],
  ["M7", 124.048, 108.000],
  ["M7", 124.048, 132.000],
  ["M7", 134.848, 12.000],
  ["M7", 134.848, 36.000],
  ["M7", 134.848, 60.000],
  ["M7", 134.848, 84.000],
  ["M7", 134.848, 108.000],
  ["M7", 134.848, 132.000],
  ["M7", 145.648, 12.000],
  ["M7", 145.648, 36.000],
  ["M7", 145.648, 60.000],
  ["M7", 145.648, 84.000],
  ["M7", 145.648, 108.000],
  ["M7", 145.648, 132.000],
  ["M7", 156.448, 12.000],
  ["M7", 156.448, 36.000],
  ["M7", 156.448, 60.000],
  ["M7", 156.448, 84.000],
  ["M7", 156.448, 108.000],
  ["M7", 156.448, 132.000],
  ["M7", 167.248, 12.000],
  ["M7", 167.248, 36.000],
  ["M7", 167.248, 60.000],
  ["M7", 167.248, 84.000],
  ["M7", 167.248, 108.000],
  ["M7", 167.248, 132.000],
  ["M7", 178.048, 12.000],
  ["M7", 178.048, 36.000],
  ["M7", 178.048, 60.000],
  ["M7", 178.048, 84.000],
  ["M7", 178.048, 108.000],
  ["M7", 178.048, 132.000],
  ["M7", 188.848, 12.000],
  ["M7", 188.848, 36.000],
  ["M7", 188.848, 60.000],
  ["M7", 188.848, 84.000],
  ["M7", 188.848, 108.000],
  ["M7", 188.848, 132.000],
  ["M7", 199.648, 12.000],
  ["M7", 199.648, 36.000],
  ["M7", 199.648, 60.000],
  ["M7", 199.648, 84.000],
  ["M7", 199.648, 108.000],
  ["M7", 199.648, 132.000],
  ["M7", 210.448, 12.000],
  ["M7", 210.448, 36.000],
  ["M7", 210.448, 60.000],
  ["M7", 210.448, 84.000],
  ["M7", 210.448, 108.000],
  ["M7", 210.448, 132.000],
  ["M7", 221.248, 12.000],
  ["M7", 221.248, 36.000],
  ["M7", 221.248, 60.000],
  ["M7", 221.248, 84.000],
  ["M7", 221.248, 108.000],
  ["M7", 221.248, 132.000],
]
sources.VSS = [
  ["M7", 4.160, 24.000],
  ["M7", 4.160, 48.000],
  ["M7", 4.160, 72.000],
  ["M7", 4.160, 96.000],
  ["M7", 4.160, 120.000],
  ["M7", 4.160, 144.000],
  ["M7", 14.960, 24.000],
  ["M7", 14.960, 48.000],
  ["M7", 14.960, 72.000],
  ["M7", 14.960, 96.000],
  ["M7", 14.960, 120.000],
  ["M7", 14.960, 144.000],
  ["M7", 25.760, 24.000],
  ["M7", 25.760, 48.000],
  ["M7", 25.760, 72.000],
  ["M7", 25.760, 96.000],
  ["M7", 25.760, 120.000],
  ["M7", 25.760, 144.000],
  ["M7", 36.560, 24.000],
  ["M7", 36.560, 48.000],
  ["M7", 36.560, 72.000],
  ["M7", 36.560, 96.000],
  ["M7", 36.560, 120.000],
  ["M7", 36.560, 144.000],
  ["M7", 47.360, 24.000],
  ["M7", 47.360, 48.000],
  ["M7", 47.360, 72.000],
  ["M7", 47.360, 96.000],
  ["M7", 47.360, 120.000],
  ["M7", 47.360, 144.000],
  ["M7", 58.160, 24.000],
  ["M7", 58.160, 48.000],
  ["M7", 58.160, 72.000],
  ["M7", 58.160, 96.000],
  ["M7", 58.160, 120.000],
  ["M7", 58.160, 144.000],
  ["M7", 68.960, 24.000],
  ["M7", 68.960, 48.000],
  ["M7", 68.960, 72.000],
  ["M7", 68.960, 96.000],
  ["M7", 68.960, 120.000],
  ["M7", 68.960, 144.000],
  ["M7", 79.760, 24.000],
  ["M7", 79.760, 48.000],
  ["M7", 79.760, 72.000],
  ["M7", 79.760, 96.000],
  ["M7", 79.760, 120.000],
  ["M7", 79.760, 144.000],
  ["M7", 90.560, 24.000],
  ["M7", 90.560, 48.000],
  ["M7", 90.560, 72.000],
  ["M7", 90.560, 96.000],
  ["M7", 90.560, 120.000],
  ["M7", 90.560, 144.000],
  ["M7", 101.360, 24.000],
  ["M7", 101.360, 48.000],
  ["M7", 101.360, 72.000],
  ["M7", 101.360, 96.000],
  ["M7", 101.360, 120.000],
  ["M7", 101.360, 144.000],
  ["M7", 112.160, 24.000],
  ["M7", 112.160, 48.000],
  ["M7", 112.160, 72.000],
  ["M7", 112.160, 96.000],
  ["M7", 112.160, 120.000],
  ["M7", 112.160, 144.000],
  ["M7", 122.960, 24.000],
  ["M7", 122.960, 48.000],
  ["M7", 122.960, 72.000],
  ["M7", 122.960, 96.000],
  ["M7", 122.960, 120.000],
  ["M7", 122.960, 144.000],
  ["M7", 133.760, 24.000],
  ["M7", 133.760, 48.000],
  ["M7", 133.760, 72.000],
  ["M7", 133.760, 96.000],
  ["M7", 133.760, 120.000],
  ["M7", 133.760, 144.000],
  ["M7", 144.560, 24.000],
  ["M7", 144.560, 48.000],
  ["M7", 144.560, 72.000],
  ["M7", 144.560, 96.000],
  ["M7", 144.560, 120.000],
  ["M7", 144.560, 144.000],
  ["M7", 155.360, 24.000],
  ["M7", 155.360, 48.000],
  ["M7", 155.360, 72.000],
  ["M7", 155.360, 96.000],
  ["M7", 155.360, 120.000],
  ["M7", 155.360, 144.000],
  ["M7", 166.160, 24.000],
  ["M7", 166.160, 48.000],
  ["M7", 166.160, 72.000],
  ["M7", 166.160, 96.000],
  ["M7", 166.160, 120.000],
  ["M7", 166.160, 144.000],
  ["M7", 176.960, 24.000],
  ["M7", 176.960, 48.000],
  ["M7", 176.960, 72.000],
  ["M7", 176.960, 96.000],
  ["M7", 176.960, 120.000],
  ["M7", 176.960, 144.000],
  ["M7", 187.760, 24.000],
  ["M7", 187.760, 48.000],
  ["M7", 187.760, 72.000],
  ["M7", 187.760, 96.000],
  ["M7", 187.760, 120.000],
  ["M7", 187.760, 144.000],
  ["M7", 198.560, 24.000],
  ["M7", 198.560, 48.000],
  ["M7", 198.560, 72.000],
  ["M7", 198.560, 96.000],
  ["M7", 198.560, 120.000],
  ["M7", 198.560, 144.000],
  ["M7", 209.360, 24.000],
  ["M7", 209.360, 48.000],
  ["M7", 209.360, 72.000],
  ["M7", 209.360, 96.000],
  ["M7", 209.360, 120.000],
  ["M7", 209.360, 144.000],
  ["M7", 220.160, 24.000],
  ["M7", 220.160, 48.000],
  ["M7", 220.160, 72.000],
  ["M7", 220.160, 96.000],
  ["M7", 220.160, 120.000],
  ["M7", 220.160, 144.000],
]
