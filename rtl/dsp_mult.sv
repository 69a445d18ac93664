// ============================================================================
// dsp_mult.sv
// Signed multiply in one MULT18X18D, registered
// ============================================================================

module dsp_mult #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  if (A_WIDTH > 18 || B_WIDTH > 18) begin : width_check
    $error("dsp_mult: operand wider than 18 bits");
  end

  // product follows a and b by two clocks, through the input and output
  // registers of the block. Every clock enable is tied high and every reset
  // low, because the bitstream carries no enable selection for the output
  // register, so the block must not depend on which line it takes.
  logic [17:0] wide_a;
  logic [17:0] wide_b;
  // bits above A_WIDTH + B_WIDTH only repeat the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] wide_p;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wide_a  = 18'(a);
  assign wide_b  = 18'(b);
  assign product = wide_p[A_WIDTH+B_WIDTH-1:0];

  // The cascade and shift pins (SRIA, SRIB, SROA, SROB, ROA, ROB, ROC) and
  // SIGNEDP are left open. SRIA and SRIB have no route from the fabric, so
  // nextpnr cannot tie them to a constant.
  /* verilator lint_off PINMISSING */
  MULT18X18D #(
    .REG_INPUTA_CLK ("CLK0"),
    .REG_INPUTA_CE  ("CE0"),
    .REG_INPUTA_RST ("RST0"),
    .REG_INPUTB_CLK ("CLK0"),
    .REG_INPUTB_CE  ("CE0"),
    .REG_INPUTB_RST ("RST0"),
    .REG_OUTPUT_CLK ("CLK0"),
    .REG_OUTPUT_CE  ("CE0"),
    .REG_OUTPUT_RST ("RST0"),
    .GSR            ("DISABLED")
  ) multiplier (
    .A0  (wide_a[0]),  .A1  (wide_a[1]),  .A2  (wide_a[2]),  .A3  (wide_a[3]),  .A4  (wide_a[4]),  .A5  (wide_a[5]),
    .A6  (wide_a[6]),  .A7  (wide_a[7]),  .A8  (wide_a[8]),  .A9  (wide_a[9]),  .A10 (wide_a[10]), .A11 (wide_a[11]),
    .A12 (wide_a[12]), .A13 (wide_a[13]), .A14 (wide_a[14]), .A15 (wide_a[15]), .A16 (wide_a[16]), .A17 (wide_a[17]),
    .B0  (wide_b[0]),  .B1  (wide_b[1]),  .B2  (wide_b[2]),  .B3  (wide_b[3]),  .B4  (wide_b[4]),  .B5  (wide_b[5]),
    .B6  (wide_b[6]),  .B7  (wide_b[7]),  .B8  (wide_b[8]),  .B9  (wide_b[9]),  .B10 (wide_b[10]), .B11 (wide_b[11]),
    .B12 (wide_b[12]), .B13 (wide_b[13]), .B14 (wide_b[14]), .B15 (wide_b[15]), .B16 (wide_b[16]), .B17 (wide_b[17]),
    .C0  (1'b0),       .C1  (1'b0),       .C2  (1'b0),       .C3  (1'b0),       .C4  (1'b0),       .C5  (1'b0),
    .C6  (1'b0),       .C7  (1'b0),       .C8  (1'b0),       .C9  (1'b0),       .C10 (1'b0),       .C11 (1'b0),
    .C12 (1'b0),       .C13 (1'b0),       .C14 (1'b0),       .C15 (1'b0),       .C16 (1'b0),       .C17 (1'b0),
    .SIGNEDA (1'b1),           .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0    (clk),            .CLK1    (1'b0), .CLK2    (1'b0), .CLK3    (1'b0),
    .CE0     (1'b1),           .CE1     (1'b1), .CE2     (1'b1), .CE3     (1'b1),
    .RST0    (1'b0),           .RST1    (1'b0), .RST2    (1'b0), .RST3    (1'b0),
    .P0  (wide_p[0]),  .P1  (wide_p[1]),  .P2  (wide_p[2]),  .P3  (wide_p[3]),  .P4  (wide_p[4]),  .P5  (wide_p[5]),
    .P6  (wide_p[6]),  .P7  (wide_p[7]),  .P8  (wide_p[8]),  .P9  (wide_p[9]),  .P10 (wide_p[10]), .P11 (wide_p[11]),
    .P12 (wide_p[12]), .P13 (wide_p[13]), .P14 (wide_p[14]), .P15 (wide_p[15]), .P16 (wide_p[16]), .P17 (wide_p[17]),
    .P18 (wide_p[18]), .P19 (wide_p[19]), .P20 (wide_p[20]), .P21 (wide_p[21]), .P22 (wide_p[22]), .P23 (wide_p[23]),
    .P24 (wide_p[24]), .P25 (wide_p[25]), .P26 (wide_p[26]), .P27 (wide_p[27]), .P28 (wide_p[28]), .P29 (wide_p[29]),
    .P30 (wide_p[30]), .P31 (wide_p[31]), .P32 (wide_p[32]), .P33 (wide_p[33]), .P34 (wide_p[34]), .P35 (wide_p[35])
  );
  /* verilator lint_on PINMISSING */

endmodule
