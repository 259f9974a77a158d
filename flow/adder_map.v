// ============================================================================
// adder_map.v
// Full adders mapped onto the kit's FAx1 cell
// ============================================================================

// FAx1 gives both outputs inverted. A full adder with a constant input is
// left as gates, since the kit's half adder is on the do-not-use list. The
// cell is SLVT: with RVT cells the six adder levels of a product began
// placement repair at -253.7 ps. The clock tree stage takes the adders of
// paths with a wide margin back to LVT.

(* techmap_celltype = "$fa" *)
module adder_map_fa (A, B, C, X, Y);
  parameter WIDTH = 1;

  (* force_downto *)
  input  [WIDTH-1:0] A, B, C;
  (* force_downto *)
  output [WIDTH-1:0] X, Y;

  parameter _TECHMAP_CONSTVAL_A_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_B_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_C_ = WIDTH'bx;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bits
      if (_TECHMAP_CONSTVAL_A_[i] === 1'b0 || _TECHMAP_CONSTVAL_A_[i] === 1'b1 ||
          _TECHMAP_CONSTVAL_B_[i] === 1'b0 || _TECHMAP_CONSTVAL_B_[i] === 1'b1 ||
          _TECHMAP_CONSTVAL_C_[i] === 1'b0 || _TECHMAP_CONSTVAL_C_[i] === 1'b1) begin : gates
        assign X[i] = (A[i] & B[i]) | (A[i] & C[i]) | (B[i] & C[i]);
        assign Y[i] = A[i] ^ B[i] ^ C[i];
      end else begin : cell
        wire carry_n;
        wire sum_n;
        FAx1_ASAP7_75t_SL adder (
          .A   (A[i]),
          .B   (B[i]),
          .CI  (C[i]),
          .CON (carry_n),
          .SN  (sum_n)
        );
        assign X[i] = ~carry_n;
        assign Y[i] = ~sum_n;
      end
    end
  endgenerate

endmodule
