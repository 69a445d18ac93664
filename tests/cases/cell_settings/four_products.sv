// ============================================================================
// four_products.sv
// Four dsp_mult products for the cell settings cases
// ============================================================================

// netlist.json keeps the multipliers of this design synthesized with
// dsp_mult.sv. cells.jsonl and good.config come from nextpnr-ecp5 with
// --no-promote-globals, dsp_clocks.py and dump_cells.py, and good.config keeps
// only the tiles of the multipliers and pads, without arcs.
module four_products (
  input  logic       clk,
  input  logic [7:0] din,
  output logic       dout
);

  logic signed [17:0] a [4];
  logic signed [17:0] b [4];
  logic signed [35:0] p [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      a[i] <= {a[i][9:0], din} ^ 18'(i);
      b[i] <= {b[i][9:0], din ^ 8'(i * 3)};
    end
    dout <= ^{p[0], p[1], p[2], p[3]};
  end

  for (genvar i = 0; i < 4; i++) begin : m
    dsp_mult mult (.clk, .a(a[i]), .b(b[i]), .product(p[i]));
  end

endmodule
