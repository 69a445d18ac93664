// ============================================================================
// corr_link.sv
// Correction transfer into core and reload after dsp reset
// ============================================================================

module corr_link
  import card_pkg::*;
(
  // dsp domain
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        dsp_card_rst,       // full-card reset on dsp_clk
  input  logic        corr_out_valid,
  input  logic [7:0]  corr_out_addr,
  input  logic [35:0] corr_out_data,
  input  logic        corr_out_last,
  output logic        reload_valid,
  output logic [7:0]  reload_addr,
  output logic [35:0] reload_data,
  output logic        reload_done,        // low from dsp_rst until the reload ends

  // core domain
  input  logic        core_clk,
  input  logic        frame_rst,
  output logic        corr_wr_en,
  output logic [6:0]  corr_addr,
  output logic [6:0]  corr_addr_ahead,    // corr_addr of the next cycle
  output logic [35:0] corr_data,
  output logic        corr_update,
  output logic        corr_busy           // batch being written, fold held off
);

  // A batch is the 16 corrections of an antenna and then its delay word.
  // The mirror holds the corrections at 0-127 and the delay words at
  // 128-135.
  localparam int BATCH        = SUBBANDS + 1;
  localparam int CORRECTIONS  = ANTENNAS * SUBBANDS;
  localparam int ENTRIES      = CORRECTIONS + ANTENNAS;
  localparam int QUIET_CYCLES = 8;

  localparam logic [35:0] UNITY = {18'sd65536, 18'sd0};

  // ==========================================================================
  // Batch buffer, written by dsp, read by core while the request is high
  // ==========================================================================

  // The corrections fill 16 words of LUT RAM and the delay word is held
  // beside them, which keeps the RAM 16 deep.
  logic [42:0] batch [SUBBANDS];
  logic [38:0] batch_delay;
  logic [4:0]  batch_count;

  always_ff @(posedge dsp_clk) begin
    if (corr_out_valid && !corr_out_addr[7]) batch[batch_count[3:0]] <= {corr_out_addr[6:0], corr_out_data};
    if (corr_out_valid && corr_out_addr[7])  batch_delay <= {corr_out_addr[2:0], corr_out_data};
  end

  // ==========================================================================
  // dsp side, transfer
  // ==========================================================================

  // The request and its acknowledge synchronizer take only the full-card
  // reset. A batch whose request has risen is then always completed, whatever
  // dsp or core reset comes, so the run end is the one point that decides
  // whether an update reaches the air.
  typedef enum logic [1:0] {
    XFER_IDLE, XFER_REQUEST, XFER_RELEASE
  } xfer_state_t;

  xfer_state_t xfer_state;
  logic        request;
  logic        ack_seen;
  logic        acknowledge;

  sync_bit #(.RESET_VALUE(1'b1)) ack_sync (
    .clk (dsp_clk), .rst (dsp_card_rst), .d (acknowledge), .q (ack_seen)
  );

  always_ff @(posedge dsp_clk or posedge dsp_card_rst) begin
    if (dsp_card_rst) begin
      xfer_state <= XFER_RELEASE;
      request    <= 1'b0;
    end else begin
      unique case (xfer_state)
        XFER_IDLE:
          if (corr_out_valid && corr_out_last) begin
            request    <= 1'b1;
            xfer_state <= XFER_REQUEST;
          end

        XFER_REQUEST:
          if (ack_seen) begin
            request    <= 1'b0;
            xfer_state <= XFER_RELEASE;
          end

        default:
          if (!ack_seen) xfer_state <= XFER_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // dsp side, reload
  // ==========================================================================

  typedef enum logic [1:0] {
    DSP_QUIET, DSP_RELOAD, DSP_READY
  } dsp_state_t;

  dsp_state_t  dsp_state;
  logic        active_seen;
  logic        core_active;
  logic [3:0]  quiet_count;
  logic [7:0]  reload_index;
  logic        reload_read;
  logic        reload_written;
  logic [7:0]  read_addr;
  logic [35:0] mirror_read;

  // resets to 1, so that dsp waits for a real low level after its reset
  sync_bit #(.RESET_VALUE(1'b1)) active_sync (
    .clk (dsp_clk), .rst (dsp_rst), .d (core_active), .q (active_seen)
  );

  // After a dsp reset the mirror is read only once the transfer has ended and
  // core has been idle for QUIET_CYCLES, so that a batch taken before or
  // during the reset has landed.
  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      dsp_state    <= DSP_QUIET;
      quiet_count  <= '0;
      reload_index <= '0;
      reload_read  <= 1'b0;
      read_addr    <= '0;
      reload_valid <= 1'b0;
      reload_addr  <= '0;
      reload_done  <= 1'b0;
      batch_count  <= '0;
    end else begin
      reload_read  <= 1'b0;
      reload_valid <= reload_read;
      read_addr    <= reload_index;
      reload_addr  <= read_addr;

      if (corr_out_valid) batch_count <= corr_out_last ? '0 : batch_count + 5'd1;

`ifndef SYNTHESIS
      // The engine sends a batch once per run, over 1,500 cycles apart, and
      // a transfer lasts a few tens of cycles.
      if (corr_out_valid)
        assert (dsp_state == DSP_READY && xfer_state == XFER_IDLE)
          else $error("corr_link: correction batch while the link is busy");
`endif

      unique case (dsp_state)
        DSP_QUIET:
          if (active_seen || xfer_state != XFER_IDLE)
            quiet_count <= '0;
          else if (quiet_count == 4'(QUIET_CYCLES - 1))
            dsp_state <= DSP_RELOAD;
          else
            quiet_count <= quiet_count + 4'd1;

        DSP_RELOAD: begin
          reload_read  <= reload_index < 8'(ENTRIES);
          reload_index <= reload_index + 8'd1;
          if (reload_index == 8'(ENTRIES + 2)) begin
            reload_done <= 1'b1;
            dsp_state   <= DSP_READY;
          end
        end

        default: ;
      endcase
    end
  end

  // Mirror read and written bit from core, both stable while core is idle.
  // An unwritten correction reloads as unity, an unwritten delay word as
  // zero.
  logic [35:0] mirror [ENTRIES];
  logic [ENTRIES-1:0] written;

  always_ff @(posedge dsp_clk) begin
    mirror_read    <= mirror[reload_index];
    reload_written <= written[reload_index];
    if (reload_written)    reload_data <= mirror_read;
    else if (read_addr[7]) reload_data <= '0;
    else                   reload_data <= UNITY;
  end

  // ==========================================================================
  // core side
  // ==========================================================================

  // The core side takes only the frame reset, so a core reset neither cuts
  // nor repeats a batch, and the table and the mirror never hold half of one.
  logic        req_seen;
  logic        writing;
  logic [4:0]  write_index;
  logic        write_issue;
  logic        write_read;
  logic [43:0] batch_word;
  logic        word_write;
  logic        word_delay;

  sync_bit req_sync (.clk(core_clk), .rst(frame_rst), .d(request), .q(req_seen));

  assign write_issue = writing && write_index < 5'(BATCH);
  assign corr_busy   = writing || corr_update;

  // corr_update follows the last write by three cycles, so that a fold
  // started by it latches the written flags of the whole batch. core_active
  // is writing || acknowledge kept in a register of its own, because it
  // crosses into dsp and the OR could drop for a moment as writing hands
  // over to acknowledge.
  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      writing     <= 1'b0;
      write_index <= '0;
      acknowledge <= 1'b0;
      core_active <= 1'b0;
      write_read  <= 1'b0;
      word_write  <= 1'b0;
      corr_wr_en  <= 1'b0;
      corr_update <= 1'b0;
    end else begin
      write_read  <= write_issue;
      word_write  <= write_read;
      corr_wr_en  <= write_read && !batch_word[43];
      corr_update <= 1'b0;

      if (!writing && !acknowledge && req_seen) begin
        writing     <= 1'b1;
        write_index <= '0;
        core_active <= 1'b1;
      end else if (writing && write_index != 5'(BATCH + 3)) begin
        write_index <= write_index + 5'd1;
      end else if (writing) begin
        writing     <= 1'b0;
        corr_update <= 1'b1;
        acknowledge <= 1'b1;
      end else if (acknowledge && !req_seen) begin
        acknowledge <= 1'b0;
        core_active <= 1'b0;
      end
    end
  end

  // The fold's table takes the corrections only, the mirror every word.
  always_ff @(posedge core_clk) begin
    batch_word <= write_index[4] ? {5'b10000, batch_delay} : {1'b0, batch[write_index[3:0]]};
    word_delay <= batch_word[43];
    corr_addr  <= batch_word[42:36];
    corr_data  <= batch_word[35:0];
  end

  assign corr_addr_ahead = batch_word[42:36];

  // ==========================================================================
  // Mirror of the core table
  // ==========================================================================

  logic        mirror_write;
  logic [7:0]  mirror_addr;
  logic [35:0] mirror_data;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) mirror_write <= 1'b0;
    else          mirror_write <= word_write;
  end

  always_ff @(posedge core_clk) begin
    mirror_addr <= {word_delay, corr_addr};
    mirror_data <= corr_data;
    if (mirror_write) mirror[mirror_addr] <= mirror_data;
  end

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst)         written <= '0;
    else if (mirror_write) written[mirror_addr] <= 1'b1;
  end

endmodule
