# ============================================================================
# edits.tsv
# Connection edits of release 1.5 on release 1.4's final database
# ============================================================================
# instance                       pin  from                     to                         signal
# ---------------------------------------------------------------- read_restart and the last two restarts, clk_core
spare_g70_sdfh_0                 D    spare_g70_tie            u_lane_align/_0622_        !restart, so that QN is restart_last[0]
spare_g70_sdfh_1                 D    spare_g70_tie            spare_g70_scan_0           restart_last[0], so that QN is !restart_last[1]
spare_g70_inv_0                  A    spare_g70_tie            spare_g70_scan_1           !restart_last[1]
spare_g70_inv_0                  Y    -                        restart_mask_last_1        restart_last[1]
spare_g70_nor2_0                 A    spare_g70_tie            spare_g70_scan_0           restart_last[0]
spare_g70_nor2_0                 B    spare_g70_tie            restart_mask_last_1        restart_last[1]
spare_g70_nor2_0                 Y    -                        restart_mask_idle          !(restart_last[0] || restart_last[1])
spare_g29_nand2_0                A    spare_g29_tie            u_lane_align/_0622_        !restart
spare_g29_nand2_0                B    spare_g29_tie            restart_mask_idle          !(restart_last[0] || restart_last[1])
spare_g29_nand2_0                Y    -                        restart_mask_next          read_restart next state
spare_g29_sdfh_0                 D    spare_g29_tie            restart_mask_next          read_restart, so that QN is !read_restart
# ---------------------------------------------------------------- lane A: restart_sync, full_seen and the overflow flag's next state, fclk_a
spare_g00_sdfh_0                 D    spare_g00_tie            spare_g29_scan_0           !read_restart, so that QN is restart_sync stage 1
spare_g00_sdfh_1                 D    spare_g00_tie            spare_g00_scan_0           restart_sync stage 1, so that QN is !read_restart_sync
spare_g01_inv_0                  A    spare_g01_tie            u_lane_capture_a/_0527_    full
spare_g01_inv_0                  Y    -                        restart_mask_full_b_a      !full
spare_g01_sdfh_0                 D    spare_g01_tie            restart_mask_full_b_a      !full, so that QN is full_seen
u_lane_capture_a/_1768_          A2   u_lane_capture_a/_0527_  spare_g01_scan_0           full_seen
spare_g00_nand2_0                A    spare_g00_tie            u_lane_capture_a/_0000_    !rst_leaf
spare_g00_nand2_0                B    spare_g00_tie            spare_g00_scan_1           !read_restart_sync
spare_g00_nand2_0                Y    -                        restart_mask_clear_a       rst_leaf || read_restart_sync
spare_g00_inv_0                  A    spare_g00_tie            restart_mask_clear_a       rst_leaf || read_restart_sync
spare_g00_inv_0                  Y    -                        restart_mask_keep_a        !rst_leaf && !read_restart_sync
u_lane_capture_a/_1768_          B    u_lane_capture_a/_0000_  restart_mask_keep_a        !rst_leaf && !read_restart_sync
# ---------------------------------------------------------------- lane B: restart_sync, full_seen and the overflow flag's next state, fclk_b
spare_g02_sdfh_0                 D    spare_g02_tie            spare_g29_scan_0           !read_restart, so that QN is restart_sync stage 1
spare_g02_sdfh_1                 D    spare_g02_tie            spare_g02_scan_0           restart_sync stage 1, so that QN is !read_restart_sync
spare_g03_inv_0                  A    spare_g03_tie            u_lane_capture_b/_0527_    full
spare_g03_inv_0                  Y    -                        restart_mask_full_b_b      !full
spare_g03_sdfh_0                 D    spare_g03_tie            restart_mask_full_b_b      !full, so that QN is full_seen
u_lane_capture_b/_1768_          A2   u_lane_capture_b/_0527_  spare_g03_scan_0           full_seen
spare_g02_nand2_0                A    spare_g02_tie            u_lane_capture_b/_0000_    !rst_leaf
spare_g02_nand2_0                B    spare_g02_tie            spare_g02_scan_1           !read_restart_sync
spare_g02_nand2_0                Y    -                        restart_mask_clear_b       rst_leaf || read_restart_sync
spare_g02_inv_0                  A    spare_g02_tie            restart_mask_clear_b       rst_leaf || read_restart_sync
spare_g02_inv_0                  Y    -                        restart_mask_keep_b        !rst_leaf && !read_restart_sync
u_lane_capture_b/_1768_          B    u_lane_capture_b/_0000_  restart_mask_keep_b        !rst_leaf && !read_restart_sync
