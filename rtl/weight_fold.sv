// ============================================================================
// weight_fold.sv
// Effective weight fold, correction table, bank swap
// ============================================================================

module weight_fold
  import card_pkg::*;
#(
  parameter int WRITE_DELAY = 10          // weight_wr_* to the last bank write
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        frame_rst,

  // commit handshake, ctrl domain levels
  input  logic        commit_request,
  input  logic        committed_set,
  output logic        commit_ack,

  // correction updates
  input  logic        corr_wr_en,
  input  logic [6:0]  corr_addr,
  input  logic [6:0]  corr_addr_ahead,    // corr_addr of the next cycle
  input  logic [35:0] corr_data,
  input  logic        corr_update,
  input  logic        corr_busy,

  // committed host weights, data 2 cycles after the address
  output logic        host_rd_set,
  output logic [9:0]  host_rd_addr,
  input  logic [31:0] host_rd_data,

  // effective weights into the shadow banks
  output logic        weight_wr_en,
  output logic [9:0]  weight_wr_entry,    // 128a + 16l + s
  output logic        weight_wr_bank,
  output logic [35:0] weight_wr_data,

  // bank select at the weighting input
  input  logic        word_valid,
  input  logic        payload_start,
  output logic        symbol_bank,
  output logic        symbol_ready,

  output logic        fold_pending,
  output logic        swap_pending,
  output logic        banks_valid
);

  localparam int ENTRIES       = ANTENNAS * LAYERS * SUBBANDS;
  localparam int FOLD_LATENCY  = 8;
  localparam int DRAIN_CYCLES  = FOLD_LATENCY + WRITE_DELAY;
  localparam logic signed [17:0] UNITY = 18'sd65536;

  // ---------------------------------------------------------------- commit handshake
  logic request_sync;
  logic request_last;
  logic set_sync;
  logic request_rise;

  sync_bit request_sync_bit (.clk(core_clk), .rst(core_rst), .d(commit_request), .q(request_sync));
  sync_bit set_sync_bit     (.clk(core_clk), .rst(core_rst), .d(committed_set),  .q(set_sync));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) request_last <= 1'b0;
    else          request_last <= request_sync;
  end

  assign request_rise = request_sync && !request_last;

  // ---------------------------------------------------------------- fold scheduling
  // No fold starts in the first cycles after reset, so that the committed set
  // and a commit request still held by ctrl have passed their synchronizers.
  // No fold starts while a correction batch is being written either, so a
  // fold never sees part of a batch.
  logic [3:0] warmup;
  logic       folding;
  logic       issuing;
  logic       fold_start;
  logic       commit_waiting;
  logic       active_bank;
  logic       fold_bank;
  logic       fold_set;
  logic [9:0] fold_index;
  logic [$clog2(DRAIN_CYCLES + 1)-1:0] drain_count;
  logic [$clog2(SYMBOL_CYCLES + 1)-1:0] idle_count;
  logic       idle;
  logic       swap_now;

  assign fold_start = fold_pending && !swap_pending && !folding && warmup[3] && !corr_busy;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      warmup         <= '0;
      fold_pending   <= 1'b1;
      commit_waiting <= 1'b0;
      commit_ack     <= 1'b0;
    end else begin
      warmup <= {warmup[2:0], 1'b1};

      if (fold_start)                   fold_pending <= 1'b0;
      if (corr_update || request_rise)  fold_pending <= 1'b1;

      if (!request_sync) begin
        commit_waiting <= 1'b0;
        commit_ack     <= 1'b0;
      end else if (request_rise) begin
        commit_waiting <= 1'b1;
      end else if (fold_start && commit_waiting) begin
        commit_waiting <= 1'b0;
        commit_ack     <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      folding     <= 1'b0;
      issuing     <= 1'b0;
      fold_index  <= '0;
      drain_count <= '0;
      fold_bank   <= 1'b1;
      fold_set    <= 1'b0;
    end else if (fold_start) begin
      folding    <= 1'b1;
      issuing    <= 1'b1;
      fold_index <= '0;
      fold_bank  <= !active_bank;
      fold_set   <= set_sync;
    end else if (issuing) begin
      fold_index <= fold_index + 10'd1;
      if (fold_index == 10'(ENTRIES - 1)) begin
        issuing     <= 1'b0;
        drain_count <= ($bits(drain_count))'(DRAIN_CYCLES);
      end
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
      if (drain_count == 1) folding <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- swap
  // With no payload for a whole symbol nothing reads the banks, so a pending
  // swap is taken at once. Otherwise a swap waits for payload word 0.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)                                 idle_count <= '0;
    else if (word_valid)                          idle_count <= '0;
    else if (!idle)                               idle_count <= idle_count + 1'b1;
  end

  assign idle = idle_count == ($bits(idle_count))'(SYMBOL_CYCLES);

  assign swap_now     = swap_pending && (payload_start || idle);
  assign symbol_bank  = active_bank ^ swap_pending;
  assign symbol_ready = banks_valid || swap_pending;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      swap_pending <= 1'b0;
      active_bank  <= 1'b0;
      banks_valid  <= 1'b0;
    end else if (swap_now) begin
      swap_pending <= 1'b0;
      active_bank  <= !active_bank;
      banks_valid  <= 1'b1;
    end else if (folding && !issuing && drain_count == 1) begin
      swap_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- correction table
  // Every entry has two copies. Writes go to the copy that the running fold
  // does not read, and a fold start latches which copy is newest, so a fold
  // sees the table exactly as it stood at its start. An entry never written
  // since reset reads as unity. The table keeps its state through a core
  // reset, so the first fold after it has no gain step; only the frame reset
  // (full card) returns it to unity.
  logic        corr_wr_q;
  logic [6:0]  corr_addr_q;
  logic [35:0] corr_data_q;
  logic        corr_copy_q;
  logic [127:0] corr_written;
  logic [127:0] corr_newest;
  logic [127:0] fold_written;
  logic [127:0] fold_copy;
  logic [35:0] corr_ram [256];

  // written through a core reset, which never cuts a batch
  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) corr_wr_q <= 1'b0;
    else           corr_wr_q <= corr_wr_en;
  end

  // The copy that a write goes to is chosen a cycle ahead, from the copy
  // bits as they will stand in the write cycle, so that no select sits in
  // front of the RAM address. The 128-way select of fold_copy is split over
  // two cycles: the bit of the subband in every antenna from the address a
  // cycle ahead, then the antenna. fold_copy changes only at a fold start,
  // and none comes while a batch is written, so both cycles see the same bits.
  logic [ANTENNAS-1:0] subband_copy;

  always_ff @(posedge core_clk) begin
    for (int a = 0; a < ANTENNAS; a++) subband_copy[a] <= fold_copy[16 * a + int'(corr_addr_ahead[3:0])];
    corr_addr_q <= corr_addr;
    corr_data_q <= corr_data;
    corr_copy_q <= !subband_copy[corr_addr[6:4]];
  end

`ifndef SYNTHESIS
  logic [6:0] corr_addr_expected;
  logic       fold_start_last;

  always_ff @(posedge core_clk) begin
    corr_addr_expected <= corr_addr_ahead;
    fold_start_last    <= fold_start;
    if (corr_wr_en) begin
      assert (corr_addr == corr_addr_expected)
        else $error("weight_fold: corr_addr differs from corr_addr_ahead of the cycle before");
      assert (!fold_start && !fold_start_last)
        else $error("weight_fold: fold start while the copy of a correction write is chosen");
    end
  end
`endif

  always_ff @(posedge core_clk) begin
    if (corr_wr_q) corr_ram[{corr_copy_q, corr_addr_q}] <= corr_data_q;
  end

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      corr_written <= '0;
      corr_newest  <= '0;
      fold_written <= '0;
      fold_copy    <= '0;
    end else begin
      if (corr_wr_q) begin
        corr_written[corr_addr_q] <= 1'b1;
        corr_newest[corr_addr_q]  <= corr_copy_q;
      end
      if (fold_start) begin
        fold_written <= corr_written;
        fold_copy    <= corr_newest;
      end
    end
  end

  // ---------------------------------------------------------------- fold pipeline
  // Stage 1 RAM out, 2 RAM out registered, 3 DSP input registers, 4 DSP
  // output registers, 5 products held, 6 complex parts, 7 rounded,
  // 8 saturated.
  logic [FOLD_LATENCY-1:1] stage_valid;
  logic [9:0]              stage_entry [1:FOLD_LATENCY-1];
  logic [6:0]            corr_entry;
  logic [7:0]            corr_rd_addr;
  logic [2:1]            corr_use;
  logic [35:0]           corr_read;
  logic [35:0]           corr_word;

  assign host_rd_set  = fold_set;
  assign host_rd_addr = fold_index;
  assign corr_entry   = {fold_index[9:7], fold_index[3:0]};

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) stage_valid <= '0;
    else          stage_valid <= {stage_valid[FOLD_LATENCY-2:1], issuing};
  end

  always_ff @(posedge core_clk) begin
    stage_entry[1] <= fold_index;
    for (int s = 2; s < FOLD_LATENCY; s++) stage_entry[s] <= stage_entry[s - 1];
  end

  // The fold reads the 16 entries of one antenna for each of its 8 layers,
  // so the copy and written bits of that antenna are taken into 16-bit
  // slices one cycle before its first read. The RAM address then needs a
  // 16-way select instead of the 128-way one. A fold start loads the slices
  // of antenna 0 from the table bits that it latches in the same cycle.
  logic [15:0] antenna_copy;
  logic [15:0] antenna_written;
  logic [2:0]  next_antenna;

  assign next_antenna = fold_index[9:7] + 3'd1;

  always_ff @(posedge core_clk) begin
    if (fold_start) begin
      antenna_copy    <= corr_newest[15:0];
      antenna_written <= corr_written[15:0];
    end else if (issuing && fold_index[6:0] == 7'h7F) begin
      antenna_copy    <= fold_copy[16 * next_antenna +: 16];
      antenna_written <= fold_written[16 * next_antenna +: 16];
    end
  end

  // The correction RAM output is registered in the fabric. The DP16KD
  // clock-to-out (4.3 ns) leaves no time for the route into the DSP input
  // registers. Reads and writes of one fold never meet on an address,
  // because they use opposite copies.
  assign corr_rd_addr = {antenna_copy[fold_index[3:0]], corr_entry};

  always_ff @(posedge core_clk) begin
    corr_use[1] <= antenna_written[fold_index[3:0]];
    corr_use[2] <= corr_use[1];
    corr_read   <= corr_ram[corr_rd_addr];
    corr_word   <= corr_read;
  end

  // products, operand and product registers in the DSP blocks
  logic signed [15:0] host_i;
  logic signed [15:0] host_q;
  logic signed [17:0] corr_i;
  logic signed [17:0] corr_q;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_qq;
  logic signed [33:0] product_iq;
  logic signed [33:0] product_qi;

  assign host_i = host_rd_data[31:16];
  assign host_q = host_rd_data[15:0];
  assign corr_i = corr_use[2] ? corr_word[35:18] : UNITY;
  assign corr_q = corr_use[2] ? corr_word[17:0]  : 18'sd0;

  dsp_mult #(.A_WIDTH(16), .B_WIDTH(18)) multiply_ii (
    .clk(core_clk), .a(host_i), .b(corr_i), .product(product_ii)
  );
  dsp_mult #(.A_WIDTH(16), .B_WIDTH(18)) multiply_qq (
    .clk(core_clk), .a(host_q), .b(corr_q), .product(product_qq)
  );
  dsp_mult #(.A_WIDTH(16), .B_WIDTH(18)) multiply_iq (
    .clk(core_clk), .a(host_i), .b(corr_q), .product(product_iq)
  );
  dsp_mult #(.A_WIDTH(16), .B_WIDTH(18)) multiply_qi (
    .clk(core_clk), .a(host_q), .b(corr_i), .product(product_qi)
  );

  // products held in the fabric
  logic signed [33:0] held_ii;
  logic signed [33:0] held_qq;
  logic signed [33:0] held_iq;
  logic signed [33:0] held_qi;

  always_ff @(posedge core_clk) begin
    held_ii <= product_ii;
    held_qq <= product_qq;
    held_iq <= product_iq;
    held_qi <= product_qi;
  end

  // complex parts, round16 of 4hc, saturate to 18 bits
  logic signed [34:0] part_i;
  logic signed [34:0] part_q;
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;

  always_ff @(posedge core_clk) begin
    part_i    <= 35'(held_ii) - 35'(held_qq);
    part_q    <= 35'(held_iq) + 35'(held_qi);
    rounded_i <= 21'((part_i + 35'sd8192) >>> 14);
    rounded_q <= 21'((part_q + 35'sd8192) >>> 14);
  end

  // Assigned rather than returned in each branch, because Verilator 5.046
  // leaves the line count of a branch that returns at zero.
  function automatic logic [17:0] saturate18(input logic signed [20:0] value);
    if (value > 21'sd131071)       saturate18 = 18'h1FFFF;
    else if (value < -21'sd131072) saturate18 = 18'h20000;
    else                           saturate18 = value[17:0];
  endfunction

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) weight_wr_en <= 1'b0;
    else          weight_wr_en <= stage_valid[FOLD_LATENCY - 1];
  end

  always_ff @(posedge core_clk) begin
    weight_wr_entry <= stage_entry[FOLD_LATENCY - 1];
    weight_wr_bank  <= fold_bank;
    weight_wr_data  <= {saturate18(rounded_i), saturate18(rounded_q)};
  end

endmodule
