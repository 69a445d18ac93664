// ============================================================================
// weight_unit.sv
// One antenna: weight banks, two complex MACs
// ============================================================================

module weight_unit (
  input  logic        core_clk,
  input  logic        core_rst,

  // layer word, already registered by the broadcast chain
  input  logic        layer_valid,
  input  logic [1:0]  layer_pair,         // j of payload word 4k + j
  input  logic [3:0]  layer_subband,
  input  logic        layer_bank,
  input  logic [47:0] layer_word,

  // effective weight write into either bank
  input  logic        weight_wr_en,
  input  logic        weight_wr_odd,      // layer 2j + 1
  input  logic [6:0]  weight_wr_addr,     // {bank, subband, j}
  input  logic [35:0] weight_wr_data,     // [35:18] I, [17:0] Q, Q2.16

  // antenna sample of one subcarrier, held four cycles
  output logic [31:0] sample,             // [31:16] I, [15:0] Q, Q1.15
  output logic        sample_saturated,   // with sample, I or Q clipped
  output logic        sample_first        // first cycle of a new sample
);

  localparam int LAYER_PAIRS = 4;

  // ---------------------------------------------------------------- weight banks
  // Entry {bank, subband, j}. Layers 2j and 2j+1 sit in separate memories so
  // both weights of a word are read in one cycle.
  logic [35:0] bank_even [2 * 16 * LAYER_PAIRS];
  logic [35:0] bank_odd  [2 * 16 * LAYER_PAIRS];
  logic [35:0] weight_even;
  logic [35:0] weight_odd;

  always_ff @(posedge core_clk) begin
    if (weight_wr_en && !weight_wr_odd) bank_even[weight_wr_addr] <= weight_wr_data;
    if (weight_wr_en &&  weight_wr_odd) bank_odd[weight_wr_addr]  <= weight_wr_data;
  end

  always_ff @(posedge core_clk) begin
    weight_even <= bank_even[{layer_bank, layer_subband, layer_pair}];
    weight_odd  <= bank_odd[{layer_bank, layer_subband, layer_pair}];
  end

  // ---------------------------------------------------------------- control pipeline
  // Stage 1 RAM out, 2 RAM out registered, 3 DSP input registers, 4 DSP
  // output registers, 5 products held, 6 complex parts, 7 layer sum,
  // 8 accumulator, 9 rounded, 10 saturated.
  logic [7:1] stage_valid;
  logic [1:0] stage_pair [1:7];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) stage_valid <= '0;
    else          stage_valid <= {stage_valid[6:1], layer_valid};
  end

  always_ff @(posedge core_clk) begin
    stage_pair[1] <= layer_pair;
    for (int s = 2; s <= 7; s++) stage_pair[s] <= stage_pair[s - 1];
  end

  // ---------------------------------------------------------------- products
  // The RAM output is registered once more, so that the registers feeding
  // the DSP blocks can be placed beside them and not beside the RAM.
  logic [47:0]        word_delayed [1:2];
  logic [71:0]        weight_pair;
  logic signed [29:0] product_ii [2];
  logic signed [29:0] product_qq [2];
  logic signed [29:0] product_iq [2];
  logic signed [29:0] product_qi [2];

  always_ff @(posedge core_clk) begin
    word_delayed[1] <= layer_word;
    word_delayed[2] <= word_delayed[1];
    weight_pair     <= {weight_even, weight_odd};
  end

  for (genvar l = 0; l < 2; l++) begin : layers
    logic signed [17:0] weight_i;
    logic signed [17:0] weight_q;
    logic signed [11:0] layer_i;
    logic signed [11:0] layer_q;

    assign weight_i = weight_pair[71 - 36 * l -: 18];
    assign weight_q = weight_pair[53 - 36 * l -: 18];
    assign layer_i  = word_delayed[2][47 - 24 * l -: 12];
    assign layer_q  = word_delayed[2][35 - 24 * l -: 12];

    dsp_mult #(.A_WIDTH(18), .B_WIDTH(12)) multiply_ii (
      .clk(core_clk), .a(weight_i), .b(layer_i), .product(product_ii[l])
    );
    dsp_mult #(.A_WIDTH(18), .B_WIDTH(12)) multiply_qq (
      .clk(core_clk), .a(weight_q), .b(layer_q), .product(product_qq[l])
    );
    dsp_mult #(.A_WIDTH(18), .B_WIDTH(12)) multiply_iq (
      .clk(core_clk), .a(weight_i), .b(layer_q), .product(product_iq[l])
    );
    dsp_mult #(.A_WIDTH(18), .B_WIDTH(12)) multiply_qi (
      .clk(core_clk), .a(weight_q), .b(layer_i), .product(product_qi[l])
    );
  end

  // The products are registered once in the fabric, so that the route from
  // the DSP output does not also carry the adders.
  logic signed [29:0] held_ii [2];
  logic signed [29:0] held_qq [2];
  logic signed [29:0] held_iq [2];
  logic signed [29:0] held_qi [2];

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 2; l++) begin
      held_ii[l] <= product_ii[l];
      held_qq[l] <= product_qq[l];
      held_iq[l] <= product_iq[l];
      held_qi[l] <= product_qi[l];
    end
  end

  // ---------------------------------------------------------------- complex parts
  logic signed [30:0] part_i [2];
  logic signed [30:0] part_q [2];

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 2; l++) begin
      part_i[l] <= 31'(held_ii[l]) - 31'(held_qq[l]);
      part_q[l] <= 31'(held_iq[l]) + 31'(held_qi[l]);
    end
  end

  // ---------------------------------------------------------------- layer sum
  logic signed [31:0] pair_i;
  logic signed [31:0] pair_q;

  always_ff @(posedge core_clk) begin
    pair_i <= 32'(part_i[0]) + 32'(part_i[1]);
    pair_q <= 32'(part_q[0]) + 32'(part_q[1]);
  end

  // ---------------------------------------------------------------- accumulator
  // Word j = 0 restarts the sum, so the total of a subcarrier sits in the
  // accumulator for exactly one cycle, after word j = 3.
  logic signed [33:0] accumulator_i;
  logic signed [33:0] accumulator_q;
  logic               total_ready;

  always_ff @(posedge core_clk) begin
    if (stage_pair[7] == 2'd0) begin
      accumulator_i <= 34'(pair_i);
      accumulator_q <= 34'(pair_q);
    end else begin
      accumulator_i <= accumulator_i + 34'(pair_i);
      accumulator_q <= accumulator_q + 34'(pair_q);
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) total_ready <= 1'b0;
    else          total_ready <= stage_valid[7] && stage_pair[7] == 2'(LAYER_PAIRS - 1);
  end

  // ---------------------------------------------------------------- round and saturate
  // Saturation is decided from the accumulator, beside the rounding, so the
  // output stage only selects. round12(x) is above 32767 exactly when
  // x >= 2^27 - 2^11, and below -32768 exactly when x < -2^27 - 2^11.
  localparam logic signed [33:0] ROUND_HIGH = 34'sd134215680;
  localparam logic signed [33:0] ROUND_LOW  = -34'sd134219776;

  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic        high_i;
  logic        high_q;
  logic        low_i;
  logic        low_q;
  logic        rounded_ready;

  always_ff @(posedge core_clk) begin
    if (total_ready) begin
      rounded_i <= 16'((accumulator_i + 34'sd2048) >>> 12);
      rounded_q <= 16'((accumulator_q + 34'sd2048) >>> 12);
      high_i    <= accumulator_i >= ROUND_HIGH;
      high_q    <= accumulator_q >= ROUND_HIGH;
      low_i     <= accumulator_i < ROUND_LOW;
      low_q     <= accumulator_q < ROUND_LOW;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rounded_ready <= 1'b0;
      sample_first  <= 1'b0;
    end else begin
      rounded_ready <= total_ready;
      sample_first  <= rounded_ready;
    end
  end

  // Assigned rather than returned in each branch, because Verilator 5.046
  // leaves the line count of a branch that returns at zero.
  function automatic logic [15:0] saturate16(input logic high, input logic low, input logic [15:0] value);
    if (high)     saturate16 = 16'h7FFF;
    else if (low) saturate16 = 16'h8000;
    else          saturate16 = value;
  endfunction

  always_ff @(posedge core_clk) begin
    if (rounded_ready) begin
      sample           <= {saturate16(high_i, low_i, rounded_i), saturate16(high_q, low_q, rounded_q)};
      sample_saturated <= high_i || low_i || high_q || low_q;
    end
  end

endmodule
