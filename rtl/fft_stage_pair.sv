// ============================================================================
// fft_stage_pair.sv
// Radix-2^2 stage pair: BF2I, BF2II and twiddle
// ============================================================================

// in_start and out_start mark element 0 of a transform. The next start comes
// at least one transform length after the last element, so every counter can
// restart on it once the previous transform has left the pair.
module fft_stage_pair #(
  parameter int POINTS = 1024,
  parameter int BLOCK  = 1024
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_start,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  output logic               out_start,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q
);

  localparam int BITS    = $clog2(BLOCK);
  localparam int HALF    = BLOCK / 2;
  localparam int QUARTER = BLOCK / 4;
  localparam bit TWIDDLE = QUARTER > 1;

  // Element e enters at t0 + e, leaves BF2I at t0 + e + HALF + 1, the -j
  // register one cycle later and BF2II at t0 + e + HALF + QUARTER + 3. The
  // twiddle multiply adds four more cycles.
  localparam int LATENCY = HALF + QUARTER + (TWIDDLE ? 7 : 3);

  if (BLOCK < 4 || BLOCK > POINTS || (BLOCK & (BLOCK - 1)) != 0) begin : block_check
    $error("fft_stage_pair: BLOCK must be a power of two from 4 to POINTS");
  end

  // ---------------------------------------------------------------- element counters
  // A counter holds the block position of the element at its step. It is
  // loaded on in_start with the position that step holds one cycle later.
  localparam logic [BITS-1:0] SECOND_LOAD = BITS'(BLOCK - HALF);

  logic [BITS-1:0] first_position;
  logic [BITS-1:0] second_position;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_position  <= '0;
      second_position <= '0;
    end else if (in_start) begin
      first_position  <= BITS'(1);
      second_position <= SECOND_LOAD;
    end else begin
      first_position  <= first_position + 1'b1;
      second_position <= second_position + 1'b1;
    end
  end

  // ---------------------------------------------------------------- start token
  localparam int ELAPSED_BITS = $clog2(LATENCY + 1);

  logic [ELAPSED_BITS-1:0] elapsed;
  logic                    running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      elapsed   <= '0;
      running   <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_start <= running && elapsed == ELAPSED_BITS'(LATENCY - 1);
      if (in_start) begin
        elapsed <= ELAPSED_BITS'(1);
        running <= 1'b1;
      end else if (running) begin
        elapsed <= elapsed + 1'b1;
        if (elapsed == ELAPSED_BITS'(LATENCY - 1)) running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- BF2I
  logic signed [17:0] first_i;
  logic signed [17:0] first_q;

  fft_butterfly #(.DELAY(HALF)) first (
    .clk   (clk),
    .rst   (rst),
    .lower (!in_start && first_position[BITS-1]),
    .in_i  (in_i),
    .in_q  (in_q),
    .out_i (first_i),
    .out_q (first_q)
  );

  // ---------------------------------------------------------------- -j on the last quarter
  // The lower element of the second half of a block is rotated before BF2II,
  // exactly: (I, Q) becomes (Q, -I).
  logic               rotate;
  logic               second_lower;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  assign rotate = second_position[BITS-1] && second_position[BITS-2];

  always_ff @(posedge clk) begin
    second_lower <= second_position[BITS-2];
    rotated_i    <= rotate ? first_q : first_i;
    rotated_q    <= rotate ? -first_i : first_q;
  end

  // ---------------------------------------------------------------- BF2II
  logic signed [17:0] second_i;
  logic signed [17:0] second_q;

  fft_butterfly #(.DELAY(QUARTER)) second (
    .clk   (clk),
    .rst   (rst),
    .lower (second_lower),
    .in_i  (rotated_i),
    .in_q  (rotated_q),
    .out_i (second_i),
    .out_q (second_q)
  );

  // ---------------------------------------------------------------- twiddle
  if (TWIDDLE) begin : twiddle

    // The twiddle counter leads the data by the four cycles of the table
    // pipeline below.
    localparam logic [BITS-1:0] TWIDDLE_LOAD = BITS'(2 * BLOCK + 2 - HALF - QUARTER);

    logic [BITS-1:0] twiddle_position;

    always_ff @(posedge clk or posedge rst) begin
      if (rst)           twiddle_position <= '0;
      else if (in_start) twiddle_position <= TWIDDLE_LOAD;
      else               twiddle_position <= twiddle_position + 1'b1;
    end

    // Quarter q, index i of the block takes W(e) with e = i r(q), r = 0, 2,
    // 1, 3, in units of 2 pi / BLOCK. e stays below 3 BLOCK / 4.
    logic [BITS-3:0] index;
    logic [1:0]      quarter;
    logic [BITS-1:0] angle;

    assign index   = twiddle_position[BITS-3:0];
    assign quarter = twiddle_position[BITS-1:BITS-2];

    always_ff @(posedge clk) begin
      case (quarter)
        2'd1:    angle <= BITS'({index, 1'b0});
        2'd2:    angle <= BITS'(index);
        2'd3:    angle <= BITS'(index) + BITS'({index, 1'b0});
        default: angle <= '0;
      endcase
    end

    // W(e) for e = k BLOCK / 4 + m is W(m) (-j)^k, and W(m) = u(m) - j
    // u(QUARTER - m) with u(m) = round(65536 cos(2 pi m / BLOCK)). Only u is
    // stored, and both ports read it.
    logic [BITS-3:0] angle_index;
    logic [1:0]      angle_quarter;
    logic [BITS-2:0] cosine_address;
    logic [BITS-2:0] sine_address;

    assign angle_index    = angle[BITS-3:0];
    assign angle_quarter  = angle[BITS-1:BITS-2];
    assign cosine_address = (BITS-1)'(angle_index);
    assign sine_address   = (BITS-1)'(QUARTER) - (BITS-1)'(angle_index);

    logic [17:0] cosine_read;
    logic [17:0] sine_read;
    logic [17:0] cosine_value;
    logic [17:0] sine_value;
    logic [1:0]  read_quarter;
    logic [1:0]  value_quarter;

    fft_cosine_rom #(.BLOCK(BLOCK)) table_rom (
      .clk       (clk),
      .address_a (cosine_address),
      .address_b (sine_address),
      .data_a    (cosine_read),
      .data_b    (sine_read)
    );

    always_ff @(posedge clk) begin
      read_quarter  <= angle_quarter;
      value_quarter <= read_quarter;
      cosine_value  <= cosine_read;
      sine_value    <= sine_read;
    end

    logic signed [17:0] twiddle_c;
    logic signed [17:0] twiddle_s;

    always_ff @(posedge clk) begin
      case (value_quarter)
        2'd1: begin
          twiddle_c <= -$signed(sine_value);
          twiddle_s <= -$signed(cosine_value);
        end
        2'd2: begin
          twiddle_c <= -$signed(cosine_value);
          twiddle_s <= $signed(sine_value);
        end
        default: begin
          twiddle_c <= $signed(cosine_value);
          twiddle_s <= -$signed(sine_value);
        end
      endcase
    end

    // ---------------------------------------------------------------- complex multiply
    // Only bits 33 to 15 of each sum reach the 18-bit result, because the
    // model keeps every result within 18 bits. The upper product bits are
    // therefore dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product_ic;
    logic signed [35:0] product_qs;
    logic signed [35:0] product_is;
    logic signed [35:0] product_qc;
    logic signed [33:0] real_sum;
    logic signed [33:0] imag_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    dsp_mult multiply_ic (
      .clk(clk), .a(second_i), .b(twiddle_c), .product(product_ic)
    );
    dsp_mult multiply_qs (
      .clk(clk), .a(second_q), .b(twiddle_s), .product(product_qs)
    );
    dsp_mult multiply_is (
      .clk(clk), .a(second_i), .b(twiddle_s), .product(product_is)
    );
    dsp_mult multiply_qc (
      .clk(clk), .a(second_q), .b(twiddle_c), .product(product_qc)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] real_rounded;
    logic [18:0] imag_rounded;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      real_sum <= product_ic[33:0] - product_qs[33:0];
      imag_sum <= product_is[33:0] + product_qc[33:0];
    end

    // round by 16 bits
    assign real_rounded = real_sum[33:15] + 19'd1;
    assign imag_rounded = imag_sum[33:15] + 19'd1;

    always_ff @(posedge clk) begin
      out_i <= real_rounded[18:1];
      out_q <= imag_rounded[18:1];
    end

  end else begin : no_twiddle

    // W(0) is exactly one
    assign out_i = second_i;
    assign out_q = second_q;

  end

endmodule
