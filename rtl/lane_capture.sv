// ============================================================================
// lane_capture.sv
// Lane capture register and FIFO write side
// ============================================================================

module lane_capture (
  input  logic        fclk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [19:0] adc_data,
  input  logic        adc_frame,
  input  logic [4:0]  rd_gray,
  input  logic [3:0]  rd_addr,
  output logic [4:0]  wr_gray,
  output logic        wr_idle,
  output logic        overflow,
  output logic [20:0] rd_data
);

  localparam int DEPTH = 16;

  logic [20:0] capture_word;
  logic [DEPTH-1:0][20:0] storage;
  logic [4:0]  wr_bin;
  logic [4:0]  wr_next;
  logic [4:0]  rd_gray_sync;
  logic        core_rst_sync;
  logic        rst_leaf;
  logic        full;

  // ==========================================================================
  // Capture at the pins
  // ==========================================================================

  // No reset and no logic ahead of this register, so each pin sees one flop.
  always_ff @(posedge fclk) begin
    capture_word <= {adc_frame, adc_data};
  end

  // ==========================================================================
  // Write side reset
  // ==========================================================================

  sync_2ff #(
    .WIDTH (1)
  ) core_reset_sync (
    .clk (fclk),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // Leaf stage, also held by the core reset state
  always_ff @(posedge fclk) begin
    rst_leaf <= rst | core_rst_sync;
  end

  // ==========================================================================
  // Storage and write pointer
  // ==========================================================================

  assign wr_next = wr_bin + 5'd1;

  always_ff @(posedge fclk) begin
    if (rst_leaf) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_next;
      wr_gray <= wr_next ^ (wr_next >> 1);
    end
  end

  // One gate per entry, opened by the write pointer. The entries have no
  // reset and the reset closes every gate, so the entries hold through a
  // write side reset while a read side may still be popping.
  logic [DEPTH-1:0] entry_clock;

  for (genvar k = 0; k < DEPTH; k++) begin : entries
    clock_gate u_gate_entry (
      .clk         (fclk),
      .enable      (!rst_leaf && wr_bin[3:0] == 4'(k)),
      .test_enable (scan_en),
      .gclk        (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      storage[k] <= capture_word;
    end
  end

  // Qualified read, addressed from clk_core
  assign rd_data = storage[rd_addr];

  // ==========================================================================
  // Overflow and idle flags
  // ==========================================================================

  sync_2ff #(
    .WIDTH (5)
  ) read_pointer_sync (
    .clk (fclk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // Full when the pointers differ only in their two top Gray bits
  assign full = (wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});

  always_ff @(posedge fclk) begin
    if (rst_leaf) begin
      overflow <= 1'b0;
    end else if (full) begin
      overflow <= 1'b1;
    end
  end

  always_ff @(posedge fclk) begin
    wr_idle <= rst_leaf & (wr_bin == 5'd0);
  end

endmodule
