// ============================================================================
// lane_align.sv
// FIFO read sides, marker lock and lane alignment
// ============================================================================

module lane_align (
  input  logic        clk,
  input  logic        rst,
  output logic        rst_state,

  input  logic        rst_fclk_a_n,
  input  logic [4:0]  wr_gray_a,
  input  logic        wr_idle_a,
  input  logic        overflow_a,
  input  logic [20:0] rd_data_a,
  output logic [3:0]  rd_addr_a,
  output logic [4:0]  rd_gray_a,

  input  logic        rst_fclk_b_n,
  input  logic [4:0]  wr_gray_b,
  input  logic        wr_idle_b,
  input  logic        overflow_b,
  input  logic [20:0] rd_data_b,
  output logic [3:0]  rd_addr_b,
  output logic [4:0]  rd_gray_b,

  input  logic        req_valid,
  input  logic [3:0]  req_op,
  input  logic [4:0]  req_wdata,

  output logic [9:0]  x_a_e,
  output logic [9:0]  x_a_o,
  output logic [9:0]  x_b_e,
  output logic [9:0]  x_b_o,
  output logic        x_valid,
  output logic        x_first,

  output logic        lock_a,
  output logic        lock_b,
  output logic        aligned,
  output logic [2:0]  skew,
  output logic [4:0]  sticky,

  output logic [19:0] pw_word_a,
  output logic        pw_frame_a,
  output logic        pw_valid_a,
  output logic        pw_locked_a,
  output logic [2:0]  pw_frame_pos_a,

  output logic [19:0] pw_word_b,
  output logic        pw_frame_b,
  output logic        pw_valid_b,
  output logic        pw_locked_b,
  output logic [2:0]  pw_frame_pos_b
);

  localparam int         LANES        = 2;
  localparam logic [4:0] START_FILL   = 5'd6;
  localparam logic [3:0] LOCK_WORDS   = 4'd15;
  localparam logic [3:0] STICKY_CLEAR = 4'd8;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic                 rst_leaf;
  logic [LANES-1:0]     port_rst_n_sync;
  logic [LANES-1:0]     idle_sync;
  logic [LANES-1:0]     overflow_sync;
  logic [LANES-1:0]     overflow_last;
  logic [4:0]           wr_gray_sync [LANES];
  logic [LANES-1:0]     lane_reset;
  logic [LANES-1:0]     idle_wait;
  logic                 read_reset;
  logic                 restart;

  logic [20:0]          rd_data [LANES];
  logic [4:0]           wr_bin_sync [LANES];
  logic [4:0]           rd_bin [LANES];
  logic [4:0]           rd_next [LANES];
  logic [4:0]           rd_gray [LANES];
  logic [4:0]           fill [LANES];
  logic [LANES-1:0]     popping;
  logic [LANES-1:0]     held;
  logic [LANES-1:0]     pop_request;
  logic [LANES-1:0]     pop;
  logic [LANES-1:0]     underflow;
  logic [LANES-1:0]     overflow_event;
  logic [LANES-1:0]     fifo_error;

  logic [LANES-1:0]     marker;
  logic [LANES-1:0]     expected;
  logic [LANES-1:0]     rising;
  logic [LANES-1:0]     lost;
  logic [LANES-1:0]     checking;
  logic [LANES-1:0]     locked;
  logic [LANES-1:0]     last_frame;
  logic [LANES-1:0]     last_valid;
  logic [3:0]           good_count [LANES];
  logic [2:0]           position [LANES];

  logic                 measure;
  logic                 measured;
  logic [2:0]           offset;
  logic                 skew_error;
  logic [1:0]           hold_count;
  logic                 hold_lane;
  logic                 align_start;
  logic                 align_next;
  logic [4:0]           events;
  logic [4:0]           clear_mask;

  logic [19:0]          pw_word [LANES];
  logic [LANES-1:0]     pw_frame;
  logic [LANES-1:0]     pw_valid;
  logic [LANES-1:0]     pw_locked;
  logic [2:0]           pw_frame_pos [LANES];

  // ==========================================================================
  // Reset leaf and synchronizers
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  assign rst_state = rst_leaf;

  sync_2ff #(
    .WIDTH (5)
  ) pointer_sync_a (
    .clk (clk),
    .d   (wr_gray_a),
    .q   (wr_gray_sync[0])
  );

  sync_2ff #(
    .WIDTH (5)
  ) pointer_sync_b (
    .clk (clk),
    .d   (wr_gray_b),
    .q   (wr_gray_sync[1])
  );

  // The reset ports are synchronized as pin levels, because a stopped
  // forwarded clock leaves every flop of its lane unknown.
  sync_2ff #(
    .WIDTH (3)
  ) flag_sync_a (
    .clk (clk),
    .d   ({rst_fclk_a_n, wr_idle_a, overflow_a}),
    .q   ({port_rst_n_sync[0], idle_sync[0], overflow_sync[0]})
  );

  sync_2ff #(
    .WIDTH (3)
  ) flag_sync_b (
    .clk (clk),
    .d   ({rst_fclk_b_n, wr_idle_b, overflow_b}),
    .q   ({port_rst_n_sync[1], idle_sync[1], overflow_sync[1]})
  );

  // ==========================================================================
  // Read side hold
  // ==========================================================================

  assign lane_reset = {LANES{rst_leaf}} | ~port_rst_n_sync;

  // A lane stays waiting from its reset until its write side has been seen
  // idle with its pointers at zero.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_reset[lane] & ~idle_sync[lane]) begin
        idle_wait[lane] <= 1'b1;
      end else if (idle_sync[lane]) begin
        idle_wait[lane] <= 1'b0;
      end
    end
  end

  assign read_reset = (|lane_reset) | (|idle_wait);
  assign restart    = read_reset | (|events);

  // ==========================================================================
  // Read pointers and pops
  // ==========================================================================

  assign rd_data[0] = rd_data_a;
  assign rd_data[1] = rd_data_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wr_bin_sync[lane]    = gray_to_binary(wr_gray_sync[lane]);
      fill[lane]           = wr_bin_sync[lane] - rd_bin[lane];
      held[lane]           = measured & (hold_count != 2'd0) & (hold_lane == lane[0]);
      pop_request[lane]    = (popping[lane] | (fill[lane] >= START_FILL)) & ~held[lane] & ~read_reset;
      underflow[lane]      = pop_request[lane] & (fill[lane] == 5'd0);
      pop[lane]            = pop_request[lane] & (fill[lane] != 5'd0);
      overflow_event[lane] = overflow_sync[lane] & ~overflow_last[lane] & ~read_reset;
      fifo_error[lane]     = underflow[lane] | overflow_event[lane];
    end
  end

  // A restart empties the FIFO by moving the read pointer to the write pointer.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (restart) begin
        rd_next[lane] = wr_bin_sync[lane];
      end else if (pop[lane]) begin
        rd_next[lane] = rd_bin[lane] + 5'd1;
      end else begin
        rd_next[lane] = rd_bin[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rd_bin[lane]        <= rd_next[lane];
      rd_gray[lane]       <= rd_next[lane] ^ (rd_next[lane] >> 1);
      overflow_last[lane] <= overflow_sync[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      popping <= '0;
    end else begin
      popping <= popping | pop;
    end
  end

  assign rd_addr_a = rd_bin[0][3:0];
  assign rd_addr_b = rd_bin[1][3:0];
  assign rd_gray_a = rd_gray[0];
  assign rd_gray_b = rd_gray[1];

  // ==========================================================================
  // Marker lock
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      marker[lane]   = rd_data[lane][20];
      expected[lane] = ~position[lane][2];
      rising[lane]   = last_valid[lane] & ~last_frame[lane] & marker[lane];
      lost[lane]     = pop[lane] & locked[lane] & (marker[lane] != expected[lane]);
    end
  end

  // The rising word counts as the first of the 16 correct words.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (restart) begin
        checking[lane]   <= 1'b0;
        locked[lane]     <= 1'b0;
        last_frame[lane] <= 1'b0;
        last_valid[lane] <= 1'b0;
        good_count[lane] <= '0;
        position[lane]   <= '0;
      end else if (pop[lane]) begin
        last_frame[lane] <= marker[lane];
        last_valid[lane] <= 1'b1;
        position[lane]   <= position[lane] + 3'd1;
        if (checking[lane]) begin
          if (marker[lane] == expected[lane]) begin
            good_count[lane] <= good_count[lane] + 4'd1;
            if (good_count[lane] == LOCK_WORDS) begin
              checking[lane] <= 1'b0;
              locked[lane]   <= 1'b1;
            end
          end else begin
            checking[lane] <= 1'b0;
          end
        end else if (!locked[lane] && rising[lane]) begin
          checking[lane]   <= 1'b1;
          good_count[lane] <= 4'd1;
          position[lane]   <= 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Skew measurement and hold
  // ==========================================================================

  assign offset      = position[1];
  assign measure     = ~measured & pop[0] & pop[1] & locked[0] & locked[1] & (position[0] == 3'd0);
  assign skew_error  = measure & (offset == 3'd4);
  assign align_start = ~aligned & pop[0] & pop[1] & locked[0] & locked[1] & (position[0] == 3'd0) & (position[1] == 3'd0) & (hold_count == 2'd0);
  assign align_next  = aligned | align_start;

  // Lane B leads by 1 to 3 words, or lane A leads by 8 minus the offset.
  always_ff @(posedge clk) begin
    if (restart) begin
      measured   <= 1'b0;
      hold_count <= '0;
      hold_lane  <= 1'b0;
    end else if (measure) begin
      measured <= 1'b1;
      if (offset[2]) begin
        hold_count <= 2'd0 - offset[1:0];
        hold_lane  <= 1'b0;
      end else begin
        hold_count <= offset[1:0];
        hold_lane  <= 1'b1;
      end
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      skew <= '0;
    end else if (measure) begin
      skew <= offset;
    end
  end

  // ==========================================================================
  // Aligned pair
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (restart) begin
      aligned <= 1'b0;
      x_first <= 1'b0;
      x_a_e   <= '0;
      x_a_o   <= '0;
      x_b_e   <= '0;
      x_b_o   <= '0;
    end else begin
      aligned <= align_next;
      x_first <= align_start;
      if (align_next) begin
        x_a_e <= rd_data_a[9:0];
        x_a_o <= rd_data_a[19:10];
        x_b_e <= rd_data_b[9:0];
        x_b_o <= rd_data_b[19:10];
      end else begin
        x_a_e <= '0;
        x_a_o <= '0;
        x_b_e <= '0;
        x_b_o <= '0;
      end
    end
  end

  assign x_valid = aligned;
  assign lock_a  = locked[0];
  assign lock_b  = locked[1];

  // ==========================================================================
  // Sticky events
  // ==========================================================================

  assign events     = {fifo_error[1], fifo_error[0], skew_error, lost[1], lost[0]};
  assign clear_mask = (req_valid && req_op == STICKY_CLEAR) ? req_wdata : 5'd0;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~clear_mask) | events;
    end
  end

  // ==========================================================================
  // Popped words for the pattern checkers
  // ==========================================================================

  // The checkers read the word fields only with pw_valid, which is set in
  // the cycle that loads them, so only the valid is reset.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_leaf) begin
        pw_valid[lane] <= 1'b0;
      end else begin
        pw_valid[lane] <= pop[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (pop[lane]) begin
        pw_word[lane]      <= rd_data[lane][19:0];
        pw_frame[lane]     <= marker[lane];
        pw_locked[lane]    <= locked[lane];
        pw_frame_pos[lane] <= position[lane];
      end
    end
  end

  assign pw_word_a      = pw_word[0];
  assign pw_frame_a     = pw_frame[0];
  assign pw_valid_a     = pw_valid[0];
  assign pw_locked_a    = pw_locked[0];
  assign pw_frame_pos_a = pw_frame_pos[0];
  assign pw_word_b      = pw_word[1];
  assign pw_frame_b     = pw_frame[1];
  assign pw_valid_b     = pw_valid[1];
  assign pw_locked_b    = pw_locked[1];
  assign pw_frame_pos_b = pw_frame_pos[1];

endmodule
