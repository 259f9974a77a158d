// ============================================================================
// snapshot.sv
// Snapshot trigger, write pipeline and readback
// ============================================================================

module snapshot (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic signed [16:0] r_e,
  input  logic signed [16:0] r_o,
  input  logic [9:0]         raw_a_e,
  input  logic [9:0]         raw_a_o,
  input  logic [9:0]         raw_b_e,
  input  logic [9:0]         raw_b_o,
  input  logic               frame_strobe_q,
  input  logic               snap_at_strobe,
  input  logic               req_valid,
  input  logic [3:0]         req_op,
  input  logic [8:0]         req_index,
  output logic               snap_armed,
  output logic               snap_capturing,
  output logic               snap_complete,
  output logic               snap_resp_err,
  output logic [63:0]        snap_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [3:0] OP_ARM  = 4'd3;
  localparam logic [3:0] OP_READ = 4'd9;

  // ==========================================================================
  // Reset leaf
  // ==========================================================================

  logic rst_leaf;

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================
  // The macros are busy from arming until the last word is written. A read
  // in that time, or a second arm, answers an error and changes nothing.

  logic armed;
  logic sampling;
  logic write_pending;
  logic complete;
  logic busy;
  logic arm_request;
  logic read_request;
  logic read_accepted;
  logic start;

  assign busy = armed || sampling || write_pending;
  assign arm_request = req_valid && (req_op == OP_ARM);
  assign read_request = req_valid && (req_op == OP_READ);
  assign read_accepted = read_request && !busy;

  // ==========================================================================
  // Trigger
  // ==========================================================================
  // With snap_at_strobe set, word 0 is the pair that arrives in the cycle
  // after the strobe register is high. A read reaches the macro in the cycle
  // of its request and a capture can start two cycles after an arm at the
  // earliest, so an arm never meets a read in flight.

  logic [7:0] sample_count;

  assign start = armed && (!snap_at_strobe || frame_strobe_q);

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      armed <= 1'b0;
      sampling <= 1'b0;
      sample_count <= '0;
    end else if (start) begin
      armed <= 1'b0;
      sampling <= 1'b1;
      sample_count <= '0;
    end else if (sampling) begin
      sampling <= (sample_count != 8'd255);
      sample_count <= sample_count + 8'd1;
    end else if (arm_request && !busy) begin
      armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Write pipeline
  // ==========================================================================

  logic [7:0]  write_address;
  logic [43:0] word_e;
  logic [43:0] word_o;
  logic        write_clock;

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= sampling;
    end
  end

  // The word and its address are used only in the cycle after sampling, so
  // they are clocked only while sampling and have no reset.
  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (rst_leaf | sampling),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= sample_count;
    word_e <= {24'(r_e), raw_b_e, raw_a_e};
    word_o <= {24'(r_o), raw_b_o, raw_a_o};
  end

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      complete <= 1'b0;
    end else if (arm_request && !busy) begin
      complete <= 1'b0;
    end else if (write_pending && (write_address == 8'd255)) begin
      complete <= 1'b1;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Bit 0 of the index selects the even or odd macro, bits [8:1] the word.

  logic        ce_e;
  logic        ce_o;
  logic [7:0]  address;
  logic [63:0] rdata_e;
  logic [63:0] rdata_o;

  assign ce_e = write_pending || (read_accepted && !req_index[0]);
  assign ce_o = write_pending || (read_accepted && req_index[0]);
  assign address = write_pending ? write_address : req_index[8:1];

  snap_ram snap_even (
    .clk   (clk),
    .ce    (ce_e),
    .addr  (address),
    .we    (write_pending),
    .wdata ({20'b0, word_e}),
    .rdata (rdata_e)
  );

  snap_ram snap_odd (
    .clk   (clk),
    .ce    (ce_o),
    .addr  (address),
    .we    (write_pending),
    .wdata ({20'b0, word_o}),
    .rdata (rdata_o)
  );

  // ==========================================================================
  // Response
  // ==========================================================================
  // The error flag settles one cycle after the request and the read data one
  // cycle later. Both hold until the next request of this unit.

  logic read_data_ready;
  logic read_odd;

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      snap_resp_err <= 1'b0;
      read_data_ready <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      if (arm_request || read_request) begin
        snap_resp_err <= busy;
      end
      read_data_ready <= read_accepted;
      if (read_accepted) begin
        read_odd <= req_index[0];
      end
    end
  end

  // Read data is taken by the register file only after a read, so it has no
  // reset.
  logic read_data_clock;

  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (rst_leaf | read_data_ready),
    .test_enable (scan_en),
    .gclk        (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    snap_rdata <= read_odd ? rdata_o : rdata_e;
  end

  assign snap_armed = armed;
  assign snap_capturing = sampling || write_pending;
  assign snap_complete = complete;

endmodule
