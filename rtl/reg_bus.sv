// ============================================================================
// reg_bus.sv
// Register map, alarms, resets and configuration copies
// ============================================================================

module reg_bus
  import card_pkg::*;
(
  // ctrl domain
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        cfg_rst,            // full-card reset, clears the configuration

  // register bus from spi_slave
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [14:0] bus_addr,
  input  logic [31:0] bus_wr_data,
  output logic        bus_done,
  output logic [31:0] bus_rd_data,
  output logic [1:0]  bus_status,

  // clock_reset, ctrl domain
  input  logic [3:0]  domain_in_reset,    // lrx, core, orx, dsp
  input  logic        lrx_clock_present,
  input  logic        orx_clock_present,
  input  logic        pll_alarm,
  output logic [4:0]  domain_reset_req,   // lrx, core, orx, dsp, ctrl

  // host weight port of weight_path, ctrl domain
  output logic        host_wr_en,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wr_data,
  input  logic        host_wr_refused,
  output logic        host_rd_en,
  input  logic [31:0] host_rd_data,
  output logic        commit_req,
  input  logic        commit_pending,
  input  logic        fold_pending,
  input  logic        swap_pending,
  input  logic        committed_set,

  // statistics and snapshots, ctrl domain, RAM data 3 cycles after the address
  output logic        snapshot_arm,       // single-cycle pulse
  output logic [2:0]  snapshot_antenna,
  input  logic        sent_held,
  input  logic [15:0] sent_symbol,
  input  logic        obs_held,
  input  logic [2:0]  obs_antenna,
  input  logic [15:0] obs_symbol,
  output logic [6:0]  power_rd_addr,
  input  logic [31:0] power_rd_data,
  output logic [9:0]  sent_rd_addr,
  input  logic [31:0] sent_rd_data,
  output logic [9:0]  obs_rd_addr,
  input  logic [31:0] obs_rd_data,

  // pins, ctrl domain
  output logic        irq_n,
  output logic        alarm_n,
  output logic [3:0]  status_led,

  // lrx domain
  input  logic        lrx_clk,
  input  logic        lrx_rst,
  input  logic [11:0] lrx_lanes_locked,
  input  logic [31:0] lrx_crc_errors,
  input  logic [31:0] lrx_realigns,
  input  logic        lrx_crc_error_pulse,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        frame_rst,          // holds release_offset through a core reset
  input  logic        layer_up,
  input  logic        timer_loaded,
  input  logic        muted,
  input  logic [11:0] arrival_phase,
  input  logic        arrival_alarm_pulse,
  input  logic        loss_pulse,
  input  logic [31:0] absent_words,
  input  logic [31:0] arrival_errors,
  input  logic [31:0] sync_errors,
  input  logic        sync_error_pulse,
  input  logic [31:0] saturated [8],
  input  logic [31:0] symbols_sent,
  input  logic [31:0] symbols_muted,
  output logic [11:0] release_offset,
  output logic [3:0]  stat_symbols,
  output logic        core_config_valid,  // low from core_rst until the first copy

  // orx domain
  input  logic        orx_clk,
  input  logic        orx_rst,
  input  logic [3:0]  orx_lanes_locked,
  input  logic [31:0] orx_crc_errors,
  input  logic [31:0] orx_realigns,
  input  logic        obs_up,
  input  logic        orx_crc_error_pulse,
  input  logic        orx_loss_pulse,

  // dsp domain
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic [31:0] dsp_discards,
  input  logic [31:0] dsp_updates [8],
  input  logic [15:0] dsp_corr_alarm [8],
  input  logic [7:0]  dsp_delay_alarm,
  input  logic [31:0] dsp_captures [8],
  input  logic [31:0] dsp_obs_power [8],
  output logic [8:0]  dsp_table_rd_addr,  // 0x000-0x07F correction I, 0x080-0x0FF Q, 0x100-0x17F calibration,
                                          // 0x180-0x187 delay
  input  logic [31:0] dsp_table_rd_data,  // valid 2 cycles after the address
  input  logic [17:0] dsp_table_rd_q,     // Q part of the entry read with it
  output logic [2:0]  mu,
  output logic [2:0]  delay_mu,
  output logic [31:0] p_threshold,
  output logic        lms_enable,
  output logic        calibrate,          // single-cycle pulse
  input  logic        calibrating,        // LMS_STATUS[0]
  output logic        dsp_config_valid    // low from dsp_rst until the first copy
);

  localparam int LRX  = 0;
  localparam int CORE = 1;
  localparam int ORX  = 2;
  localparam int DSP  = 3;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_RESET   = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  localparam logic [14:0] ADDR_ID             = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL        = 15'h0001;
  localparam logic [14:0] ADDR_RELEASE_OFFSET = 15'h0002;
  localparam logic [14:0] ADDR_MU             = 15'h0003;
  localparam logic [14:0] ADDR_P_THRESHOLD    = 15'h0004;
  localparam logic [14:0] ADDR_COMMIT         = 15'h0005;
  localparam logic [14:0] ADDR_RESET          = 15'h0006;
  localparam logic [14:0] ADDR_STAT_SYMBOLS   = 15'h0007;
  localparam logic [14:0] ADDR_LINK_STATUS    = 15'h0008;
  localparam logic [14:0] ADDR_ALARM          = 15'h0009;
  localparam logic [14:0] ADDR_ALARM_MASK     = 15'h000A;
  localparam logic [14:0] ADDR_SNAPSHOT       = 15'h000C;
  localparam logic [14:0] ADDR_SNAPSHOT_OBS   = 15'h000D;
  localparam logic [14:0] ADDR_LMS_STATUS     = 15'h000E;
  localparam logic [14:0] ADDR_DELAY_MU       = 15'h000F;

  localparam logic [3:0]  STAT_SYMBOLS_DEFAULT = 4'd4;
  localparam logic [2:0]  DELAY_MU_DEFAULT     = 3'd0;
  localparam int          ALARMS               = 9;
  localparam int          STATS_LATENCY        = 3;

  localparam int FAR_DEADLINE = 64;
  localparam int SETTLE       = 7;

  // configuration, cleared by cfg_rst only
  logic        lms_enable_reg;
  logic [11:0] release_offset_reg;
  logic [2:0]  mu_reg;
  logic [2:0]  delay_mu_reg;
  logic [31:0] p_threshold_reg;
  logic [3:0]  stat_symbols_reg;
  logic [2:0]  snapshot_select;
  logic        snapshot_armed;
  logic [ALARMS-1:0] alarm;
  logic [ALARMS-1:0] alarm_mask;
  logic [4:0]  reset_count [5];
  logic        calibrate_shown;

  // ==========================================================================
  // Domain availability
  // ==========================================================================

  // A crossing is opened SETTLE cycles after its domain leaves reset, so that
  // the far side has seen the request low before the first access.
  logic [3:0] unavailable;
  logic [3:0] settled;
  logic [2:0] settle_count [4];
  logic [2:0] ctrl_settle_count;
  logic       ctrl_settled;

  assign unavailable = domain_in_reset
                       | {1'b0, !orx_clock_present, 1'b0, !lrx_clock_present};

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      for (int d = 0; d < 4; d++) settle_count[d] <= '0;
      ctrl_settle_count <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (unavailable[d])                   settle_count[d] <= '0;
        else if (settle_count[d] != 3'(SETTLE)) settle_count[d] <= settle_count[d] + 3'd1;
      end
      if (ctrl_settle_count != 3'(SETTLE)) ctrl_settle_count <= ctrl_settle_count + 3'd1;
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) settled[d] = settle_count[d] == 3'(SETTLE);
  end

  assign ctrl_settled = ctrl_settle_count == 3'(SETTLE);

  // ==========================================================================
  // Status synchronizers
  // ==========================================================================

  logic        layer_up_seen;
  logic        timer_loaded_seen;
  logic        muted_seen;
  logic        obs_up_seen;
  logic [11:0] lrx_lanes_seen;
  logic [3:0]  orx_lanes_seen;
  logic        corr_alarm_any;
  logic        corr_alarm_seen;
  logic        delay_alarm_any;
  logic        delay_alarm_seen;
  logic        calibrating_seen;

  sync_bit layer_up_sync     (.clk(ctrl_clk), .rst(ctrl_rst), .d(layer_up),     .q(layer_up_seen));
  sync_bit timer_loaded_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(timer_loaded), .q(timer_loaded_seen));
  sync_bit muted_sync        (.clk(ctrl_clk), .rst(ctrl_rst), .d(muted),        .q(muted_seen));
  sync_bit obs_up_sync       (.clk(ctrl_clk), .rst(ctrl_rst), .d(obs_up),       .q(obs_up_seen));

  // Each lane bit is an independent status, so a read may mix two samples
  for (genvar i = 0; i < 12; i++) begin : g_lrx_lanes
    sync_bit lane_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(lrx_lanes_locked[i]), .q(lrx_lanes_seen[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_orx_lanes
    sync_bit lane_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(orx_lanes_locked[i]), .q(orx_lanes_seen[i]));
  end

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      corr_alarm_any  <= 1'b0;
      delay_alarm_any <= 1'b0;
    end else begin
      corr_alarm_any  <= 1'b0;
      for (int a = 0; a < 8; a++) if (dsp_corr_alarm[a] != '0) corr_alarm_any <= 1'b1;
      delay_alarm_any <= dsp_delay_alarm != '0;
    end
  end

  sync_bit corr_alarm_sync  (.clk(ctrl_clk), .rst(ctrl_rst), .d(corr_alarm_any),  .q(corr_alarm_seen));
  sync_bit delay_alarm_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(delay_alarm_any), .q(delay_alarm_seen));
  sync_bit calibrating_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(calibrating), .q(calibrating_seen));

  logic [31:0] link_status;

  assign link_status = {4'd0, orx_lanes_seen, 4'd0, lrx_lanes_seen, 2'd0,
                        muted_seen, timer_loaded_seen, orx_clock_present,
                        lrx_clock_present, obs_up_seen, layer_up_seen};

  // ==========================================================================
  // Alarm events
  // ==========================================================================

  logic loss_event;
  logic arrival_event;
  logic sync_event;
  logic layer_crc_event;
  logic obs_loss_event;
  logic obs_crc_event;

  pulse_sync loss_sync (
    .src_clk (core_clk), .src_rst (core_rst), .src_pulse (loss_pulse),
    .dst_clk (ctrl_clk), .dst_rst (ctrl_rst), .dst_pulse (loss_event)
  );

  pulse_sync arrival_sync (
    .src_clk (core_clk), .src_rst (core_rst), .src_pulse (arrival_alarm_pulse),
    .dst_clk (ctrl_clk), .dst_rst (ctrl_rst), .dst_pulse (arrival_event)
  );

  // The symbol timer keeps running through a core reset, so its toggle does
  // too. A frame reset always comes with a core reset, which masks the
  // false pulse below.
  pulse_sync sync_error_sync (
    .src_clk (core_clk), .src_rst (frame_rst), .src_pulse (sync_error_pulse),
    .dst_clk (ctrl_clk), .dst_rst (ctrl_rst),  .dst_pulse (sync_event)
  );

  pulse_sync layer_crc_sync (
    .src_clk (lrx_clk),  .src_rst (lrx_rst),  .src_pulse (lrx_crc_error_pulse),
    .dst_clk (ctrl_clk), .dst_rst (ctrl_rst), .dst_pulse (layer_crc_event)
  );

  pulse_sync obs_loss_sync (
    .src_clk (orx_clk),  .src_rst (orx_rst),  .src_pulse (orx_loss_pulse),
    .dst_clk (ctrl_clk), .dst_rst (ctrl_rst), .dst_pulse (obs_loss_event)
  );

  pulse_sync obs_crc_sync (
    .src_clk (orx_clk),  .src_rst (orx_rst),  .src_pulse (orx_crc_error_pulse),
    .dst_clk (ctrl_clk), .dst_rst (ctrl_rst), .dst_pulse (obs_crc_event)
  );

  // The phase alarm stays high while the retries go on, so only its rising
  // edge is an event, and a host clear holds.
  logic pll_alarm_last;

  always_ff @(posedge ctrl_clk or posedge cfg_rst) begin
    if (cfg_rst) pll_alarm_last <= 1'b0;
    else         pll_alarm_last <= pll_alarm;
  end

  // A stopped observation clock freezes orx, so orx cannot flag that loss,
  // and ctrl holds orx in reset from the cycle in which it declares the stop.
  // ctrl therefore flags it itself in that cycle, when the link was up, as
  // core does for the layer link. orx has not yet been seen in reset then.
  logic orx_clock_present_last;
  logic obs_clock_loss;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) orx_clock_present_last <= 1'b0;
    else          orx_clock_present_last <= orx_clock_present;
  end

  assign obs_clock_loss = orx_clock_present_last && !orx_clock_present && obs_up_seen;

  // A source reset clears its toggle and shows as one false pulse, so events
  // from a domain are taken only once it has settled.
  logic [ALARMS-1:0] alarm_events;

  assign alarm_events = {
    delay_alarm_seen && settled[DSP],
    pll_alarm && !pll_alarm_last,
    corr_alarm_seen && settled[DSP],
    obs_crc_event   && settled[ORX],
    (obs_loss_event || obs_clock_loss) && settled[ORX],
    layer_crc_event && settled[LRX],
    sync_event      && settled[CORE] && ctrl_settled,
    arrival_event   && settled[CORE],
    loss_event      && settled[CORE]
  };

  // ==========================================================================
  // Bus
  // ==========================================================================

  typedef enum logic [2:0] {
    BUS_IDLE, BUS_HOST_WRITE, BUS_HOST_READ, BUS_STATS_READ, BUS_FAR_START, BUS_FAR_WAIT, BUS_RELEASE
  } bus_state_t;

  bus_state_t  bus_state;
  logic [1:0]  far_target;
  logic [9:0]  far_addr;           // {addr[12], addr[8:0]}
  logic [5:0]  deadline_count;
  logic        deadline_hit;
  logic [1:0]  latency_count;
  logic        reg_write;
  logic [14:0] reg_write_addr;
  logic [31:0] reg_write_data;

  logic [3:0]  read_start;
  logic [3:0]  read_ready;
  logic [3:0]  read_withdraw;
  logic [3:0]  read_done;
  logic [3:0]  read_error;
  logic [31:0] read_response [4];

  // far register decode: {far, domain}
  function automatic logic [2:0] far_decode(input logic [14:0] addr);
    if (addr == 15'h000B)                           return {1'b1, 2'(CORE)};
    if (addr == 15'h0010 || addr == 15'h0011)       return {1'b1, 2'(LRX)};
    if (addr >= 15'h0012 && addr <= 15'h0014)      return {1'b1, 2'(CORE)};
    if (addr >= 15'h0030 && addr <= 15'h0039)      return {1'b1, 2'(CORE)};
    if (addr >= 15'h0040 && addr <= 15'h0057)      return {1'b1, 2'(DSP)};
    if (addr == 15'h0018 || addr == 15'h0019)       return {1'b1, 2'(ORX)};
    if (addr == 15'h001A)                           return {1'b1, 2'(DSP)};
    if (addr >= 15'h0020 && addr <= 15'h002F)      return {1'b1, 2'(DSP)};
    if (addr >= 15'h1000 && addr <= 15'h117F)      return {1'b1, 2'(DSP)};
    return 3'd0;
  endfunction

  logic [2:0] decoded;
  logic       host_weight_addr;
  logic       power_addr;
  logic       sent_addr;
  logic       obs_addr;

  assign decoded          = far_decode(bus_addr);
  assign host_weight_addr = bus_addr[14:10] == 5'b10000;
  assign power_addr       = bus_addr[14:7] == 8'h24;
  assign sent_addr        = bus_addr[14:10] == 5'b01000;
  assign obs_addr         = bus_addr[14:10] == 5'b01001;

  // statistics RAM reads, address held from the request
  logic [9:0]  stats_addr;
  logic [1:0]  stats_source;        // 0 power, 1 sent, 2 observation
  logic [31:0] stats_read;

  assign snapshot_antenna = snapshot_select;
  assign power_rd_addr    = stats_addr[6:0];
  assign sent_rd_addr     = stats_addr;
  assign obs_rd_addr      = stats_addr;
  assign stats_read       = stats_source == 2'd0 ? power_rd_data
                          : stats_source == 2'd1 ? sent_rd_data : obs_rd_data;
  assign deadline_hit     = deadline_count == 6'(FAR_DEADLINE - 1);

  logic [31:0] local_read;

  always_comb begin
    case (bus_addr)
      ADDR_ID:             local_read = CARD_ID;
      ADDR_CONTROL:        local_read = {31'd0, lms_enable_reg};
      ADDR_RELEASE_OFFSET: local_read = {20'd0, release_offset_reg};
      ADDR_MU:             local_read = {29'd0, mu_reg};
      ADDR_DELAY_MU:       local_read = {29'd0, delay_mu_reg};
      ADDR_P_THRESHOLD:    local_read = p_threshold_reg;
      ADDR_COMMIT:         local_read = {28'd0, committed_set, swap_pending, fold_pending, commit_pending};
      ADDR_LINK_STATUS:    local_read = link_status;
      ADDR_ALARM:          local_read = 32'(alarm);
      ADDR_ALARM_MASK:     local_read = 32'(alarm_mask);
      ADDR_STAT_SYMBOLS:   local_read = {28'd0, stat_symbols_reg};
      ADDR_SNAPSHOT:       local_read = {sent_symbol, 9'd0, snapshot_select, 1'b0,
                                         obs_held, sent_held, snapshot_armed};
      ADDR_SNAPSHOT_OBS:   local_read = {obs_symbol, 13'd0, obs_antenna};
      ADDR_LMS_STATUS:     local_read = {31'd0, calibrate_shown};
      default:             local_read = '0;
    endcase
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      read_start[d]    = bus_state == BUS_FAR_START && far_target == 2'(d)
                         && settled[d] && !deadline_hit;
      read_withdraw[d] = unavailable[d]
                         || (bus_state == BUS_FAR_WAIT && far_target == 2'(d) && deadline_hit);
    end
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      bus_state      <= BUS_IDLE;
      bus_done       <= 1'b0;
      bus_rd_data    <= '0;
      bus_status     <= STATUS_DONE;
      far_target     <= '0;
      far_addr       <= '0;
      deadline_count <= '0;
      latency_count  <= '0;
      reg_write      <= 1'b0;
      reg_write_addr <= '0;
      reg_write_data <= '0;
      stats_addr     <= '0;
      stats_source   <= '0;
      host_wr_en     <= 1'b0;
      host_rd_en     <= 1'b0;
      host_addr      <= '0;
      host_wr_data   <= '0;
      commit_req     <= 1'b0;
    end else begin
      bus_done   <= 1'b0;
      reg_write  <= 1'b0;
      host_wr_en <= 1'b0;
      host_rd_en <= 1'b0;
      commit_req <= 1'b0;

      if (bus_state == BUS_FAR_START || bus_state == BUS_FAR_WAIT)
        deadline_count <= deadline_hit ? deadline_count : deadline_count + 6'd1;
      else
        deadline_count <= '0;

      case (bus_state)
        BUS_IDLE:
          if (bus_req) begin
            bus_rd_data <= '0;
            bus_status  <= STATUS_DONE;

            if (host_weight_addr) begin
              host_addr     <= bus_addr[9:0];
              host_wr_data  <= bus_wr_data;
              host_wr_en    <= bus_write;
              host_rd_en    <= !bus_write;
              latency_count <= '0;
              if (bus_write) bus_state <= BUS_HOST_WRITE;
              else           bus_state <= BUS_HOST_READ;

            end else if (!bus_write && (power_addr || sent_addr || obs_addr)) begin
              stats_addr    <= bus_addr[9:0];
              stats_source  <= power_addr ? 2'd0 : sent_addr ? 2'd1 : 2'd2;
              latency_count <= '0;
              bus_state     <= BUS_STATS_READ;

            end else if (bus_write) begin
              reg_write      <= 1'b1;
              reg_write_addr <= bus_addr;
              reg_write_data <= bus_wr_data;

              // A second commit while one is pending would commit the same
              // staging set, because staging writes are refused meanwhile.
              if (bus_addr == ADDR_COMMIT) begin
                commit_req <= bus_wr_data[0] && !commit_pending;
                if (bus_wr_data[0] && commit_pending)
                  bus_status <= STATUS_REFUSED;
              end
              if (bus_addr == ADDR_CONTROL && bus_wr_data[1] && unavailable[DSP])
                bus_status <= STATUS_RESET;

              bus_done  <= 1'b1;
              bus_state <= BUS_RELEASE;

            end else if (decoded[2]) begin
              far_target <= decoded[1:0];
              far_addr   <= {bus_addr[12], bus_addr[8:0]};
              if (unavailable[decoded[1:0]]) begin
                bus_status <= STATUS_RESET;
                bus_done   <= 1'b1;
                bus_state  <= BUS_RELEASE;
              end else begin
                bus_state  <= BUS_FAR_START;
              end

            end else begin
              bus_rd_data <= local_read;
              bus_done    <= 1'b1;
              bus_state   <= BUS_RELEASE;
            end
          end

        // host_wr_refused comes in the cycle of host_wr_en
        BUS_HOST_WRITE: begin
          bus_status <= host_wr_refused ? STATUS_REFUSED : STATUS_DONE;
          bus_done   <= 1'b1;
          bus_state  <= BUS_RELEASE;
        end

        BUS_HOST_READ:
          if (latency_count == 2'd2) begin
            bus_rd_data <= host_rd_data;
            bus_done    <= 1'b1;
            bus_state   <= BUS_RELEASE;
          end else begin
            latency_count <= latency_count + 2'd1;
          end

        BUS_STATS_READ:
          if (latency_count == 2'(STATS_LATENCY)) begin
            bus_rd_data <= stats_read;
            bus_done    <= 1'b1;
            bus_state   <= BUS_RELEASE;
          end else begin
            latency_count <= latency_count + 2'd1;
          end

        BUS_FAR_START:
          if (unavailable[far_target] || deadline_hit) begin
            bus_status <= STATUS_RESET;
            bus_done   <= 1'b1;
            bus_state  <= BUS_RELEASE;
          end else if (read_start[far_target] && read_ready[far_target]) begin
            bus_state  <= BUS_FAR_WAIT;
          end

        BUS_FAR_WAIT:
          if (read_done[far_target]) begin
            bus_rd_data <= read_error[far_target] ? '0 : read_response[far_target];
            bus_status  <= read_error[far_target] ? STATUS_RESET : STATUS_DONE;
            bus_done    <= 1'b1;
            bus_state   <= BUS_RELEASE;
          end

        default:
          if (!bus_req) bus_state <= BUS_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Cleared only by the full-card reset, so that a ctrl reset alone leaves
  // the datapath settings, the alarms and a running reset request alone.
  always_ff @(posedge ctrl_clk or posedge cfg_rst) begin
    if (cfg_rst) begin
      lms_enable_reg     <= 1'b0;
      release_offset_reg <= RELEASE_OFFSET_DEFAULT;
      mu_reg             <= MU_DEFAULT;
      delay_mu_reg       <= DELAY_MU_DEFAULT;
      p_threshold_reg    <= P_THRESHOLD_DEFAULT;
      stat_symbols_reg   <= STAT_SYMBOLS_DEFAULT;
      snapshot_select    <= '0;
      snapshot_arm       <= 1'b0;
      snapshot_armed     <= 1'b0;
      alarm              <= '0;
      alarm_mask         <= '0;
      for (int i = 0; i < 5; i++) reset_count[i] <= '0;
    end else begin
      if (reg_write) begin
        case (reg_write_addr)
          ADDR_CONTROL:        lms_enable_reg     <= reg_write_data[0];
          ADDR_RELEASE_OFFSET: release_offset_reg <= reg_write_data[11:0];
          ADDR_MU:             mu_reg             <= reg_write_data[2:0];
          ADDR_DELAY_MU:       delay_mu_reg       <= reg_write_data[2:0];
          ADDR_P_THRESHOLD:    p_threshold_reg    <= reg_write_data;
          ADDR_ALARM_MASK:     alarm_mask         <= reg_write_data[ALARMS-1:0];
          ADDR_STAT_SYMBOLS:   stat_symbols_reg   <= reg_write_data[3:0];
          ADDR_SNAPSHOT:       snapshot_select    <= reg_write_data[6:4];
          default: ;
        endcase
      end

      // The arm follows the write by a cycle, so the statistics units take
      // the new antenna with it. An arm wins over both held bits, which are
      // still those of the last snapshot in the arm cycle.
      snapshot_arm <= reg_write && reg_write_addr == ADDR_SNAPSHOT && reg_write_data[0];
      if (snapshot_arm)                snapshot_armed <= 1'b1;
      else if (sent_held && obs_held)  snapshot_armed <= 1'b0;

      // events win over a clear in the same cycle
      if (reg_write && reg_write_addr == ADDR_ALARM)
        alarm <= (alarm & ~reg_write_data[ALARMS-1:0]) | alarm_events;
      else
        alarm <= alarm | alarm_events;

      for (int i = 0; i < 5; i++) begin
        if (reg_write && reg_write_addr == ADDR_RESET && reg_write_data[i])
          reset_count[i] <= 5'd16;
        else if (reset_count[i] != '0)
          reset_count[i] <= reset_count[i] - 5'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) domain_reset_req[i] = reset_count[i] != '0;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  always_ff @(posedge ctrl_clk or posedge cfg_rst) begin
    if (cfg_rst) begin
      irq_n   <= 1'b1;
      alarm_n <= 1'b1;
    end else begin
      irq_n   <= (alarm & alarm_mask) == '0;
      alarm_n <= alarm == '0;
    end
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) status_led <= '0;
    else          status_led <= {alarm != '0, !muted_seen, obs_up_seen, layer_up_seen};
  end

  // ==========================================================================
  // Far register reads
  // ==========================================================================

  // A read needs no strobe, the address is held until the acknowledge
  /* verilator lint_off PINCONNECTEMPTY */

  // ---------------------------------------------------------------- lrx
  logic [0:0]  lrx_addr;
  logic [31:0] lrx_read;

  reg_xing #(.REQUEST_WIDTH(1), .RESPONSE_WIDTH(32), .FAR_LATENCY(1)) lrx_xing (
    .ctrl_clk, .ctrl_rst,
    .start        (read_start[LRX]),
    .request      (far_addr[0]),
    .withdraw     (read_withdraw[LRX]),
    .far_in_reset (unavailable[LRX]),
    .ready        (read_ready[LRX]),
    .done         (read_done[LRX]),
    .error        (read_error[LRX]),
    .response     (read_response[LRX]),
    .far_clk      (lrx_clk),
    .far_rst      (lrx_rst),
    .far_strobe   (),
    .far_request  (lrx_addr),
    .far_response (lrx_read)
  );

  always_ff @(posedge lrx_clk) lrx_read <= lrx_addr[0] ? lrx_realigns : lrx_crc_errors;

  // ---------------------------------------------------------------- core
  logic [5:0]  core_addr;
  logic [31:0] core_read;

  reg_xing #(.REQUEST_WIDTH(6), .RESPONSE_WIDTH(32), .FAR_LATENCY(1)) core_xing (
    .ctrl_clk, .ctrl_rst,
    .start        (read_start[CORE]),
    .request      (far_addr[5:0]),
    .withdraw     (read_withdraw[CORE]),
    .far_in_reset (unavailable[CORE]),
    .ready        (read_ready[CORE]),
    .done         (read_done[CORE]),
    .error        (read_error[CORE]),
    .response     (read_response[CORE]),
    .far_clk      (core_clk),
    .far_rst      (core_rst),
    .far_strobe   (),
    .far_request  (core_addr),
    .far_response (core_read)
  );

  always_ff @(posedge core_clk) begin
    case (core_addr)
      6'h0B:   core_read <= {20'd0, arrival_phase};
      6'h12:   core_read <= absent_words;
      6'h13:   core_read <= arrival_errors;
      6'h14:   core_read <= sync_errors;
      6'h38:   core_read <= symbols_sent;
      6'h39:   core_read <= symbols_muted;
      default: core_read <= core_addr[5:3] == 3'b110 ? saturated[core_addr[2:0]] : '0;
    endcase
  end

  // ---------------------------------------------------------------- orx
  logic [0:0]  orx_addr;
  logic [31:0] orx_read;

  reg_xing #(.REQUEST_WIDTH(1), .RESPONSE_WIDTH(32), .FAR_LATENCY(1)) orx_xing (
    .ctrl_clk, .ctrl_rst,
    .start        (read_start[ORX]),
    .request      (far_addr[0]),
    .withdraw     (read_withdraw[ORX]),
    .far_in_reset (unavailable[ORX]),
    .ready        (read_ready[ORX]),
    .done         (read_done[ORX]),
    .error        (read_error[ORX]),
    .response     (read_response[ORX]),
    .far_clk      (orx_clk),
    .far_rst      (orx_rst),
    .far_strobe   (),
    .far_request  (orx_addr),
    .far_response (orx_read)
  );

  always_ff @(posedge orx_clk) orx_read <= orx_addr[0] ? orx_realigns : orx_crc_errors;

  // ---------------------------------------------------------------- dsp
  // request: {table, addr[8:0]}
  localparam int DSP_FAR_LATENCY = 2;

  logic [9:0]  dsp_addr;
  logic        dsp_strobe;
  logic [31:0] dsp_register;
  logic [31:0] dsp_register_last;
  logic [31:0] dsp_read;

  reg_xing #(.REQUEST_WIDTH(10), .RESPONSE_WIDTH(32), .FAR_LATENCY(DSP_FAR_LATENCY)) dsp_xing (
    .ctrl_clk, .ctrl_rst,
    .start        (read_start[DSP]),
    .request      (far_addr),
    .withdraw     (read_withdraw[DSP]),
    .far_in_reset (unavailable[DSP]),
    .ready        (read_ready[DSP]),
    .done         (read_done[DSP]),
    .error        (read_error[DSP]),
    .response     (read_response[DSP]),
    .far_clk      (dsp_clk),
    .far_rst      (dsp_rst),
    .far_strobe   (dsp_strobe),
    .far_request  (dsp_addr),
    .far_response (dsp_read)
  );

  // DELAY reads the delay word of its antenna from the table.
  logic delay_read;

  assign delay_read        = !dsp_addr[9] && dsp_addr[8:3] == 6'h0A;
  assign dsp_table_rd_addr = dsp_addr[9] ? dsp_addr[8:0] : {6'b110000, dsp_addr[2:0]};

  // ---------------------------------------------------------------- correction pair
  // A CORRECTION_I read keeps the Q part of the same RAM word, and the next
  // CORRECTION_Q read returns it when it names the same entry, so an update
  // between the two frames cannot split the pair.
  logic        correction_i_read;
  logic        correction_q_read;
  logic [DSP_FAR_LATENCY-1:0] pair_stage;
  logic        pair_held;
  logic [6:0]  pair_entry;
  logic [17:0] pair_q;
  logic        pair_hit;

  assign correction_i_read = dsp_addr[9:7] == 3'b100;
  assign correction_q_read = dsp_addr[9:7] == 3'b101;
  assign pair_hit          = correction_q_read && pair_held && pair_entry == dsp_addr[6:0];

  // The crossing takes dsp_read DSP_FAR_LATENCY + 1 cycles after its strobe,
  // and the held part is updated in that same cycle.
  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      pair_stage <= '0;
      pair_held  <= 1'b0;
      pair_entry <= '0;
      pair_q     <= '0;
    end else begin
      pair_stage <= {pair_stage[DSP_FAR_LATENCY-2:0], dsp_strobe};
      if (pair_stage[DSP_FAR_LATENCY-1] && correction_i_read) begin
        pair_held  <= 1'b1;
        pair_entry <= dsp_addr[6:0];
        pair_q     <= dsp_table_rd_q;
      end else if (pair_stage[DSP_FAR_LATENCY-1] && correction_q_read) begin
        pair_held  <= 1'b0;
      end
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (dsp_addr[8:0] == 9'h01A)
      dsp_register <= dsp_discards;
    else if (dsp_addr[8:4] == 5'h02 && !dsp_addr[3])
      dsp_register <= dsp_updates[dsp_addr[2:0]];
    else if (dsp_addr[8:4] == 5'h02)
      dsp_register <= {15'd0, dsp_delay_alarm[dsp_addr[2:0]], dsp_corr_alarm[dsp_addr[2:0]]};
    else if (dsp_addr[8:4] == 5'h04 && !dsp_addr[3])
      dsp_register <= dsp_captures[dsp_addr[2:0]];
    else if (dsp_addr[8:4] == 5'h04)
      dsp_register <= dsp_obs_power[dsp_addr[2:0]];
    else
      dsp_register <= '0;
    dsp_register_last <= dsp_register;
  end

  assign dsp_read = pair_hit                   ? 32'($signed(pair_q))
                  : dsp_addr[9] || delay_read ? dsp_table_rd_data : dsp_register_last;
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  // A copy is made after every reset of the domain and after every write of
  // a value it holds. A write during a copy marks the value again, so a
  // second copy follows.

  // ---------------------------------------------------------------- core
  logic        core_copy_dirty;
  logic        core_copy_busy;
  logic [5:0]  core_copy_count;
  logic        core_copy_start;
  logic        core_copy_ready;
  logic        core_copy_done;
  logic        core_copy_error;
  logic        core_copy_strobe;
  logic [11:0] core_copy_value;

  logic [3:0]  core_copy_symbols;

  assign core_copy_start = core_copy_dirty && !core_copy_busy && settled[CORE];

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      core_copy_dirty <= 1'b1;
      core_copy_busy  <= 1'b0;
      core_copy_count <= '0;
    end else begin
      if (core_copy_start && core_copy_ready) begin
        core_copy_dirty <= 1'b0;
        core_copy_busy  <= 1'b1;
        core_copy_count <= '0;
      end else if (core_copy_busy && !core_copy_done && core_copy_count != 6'(FAR_DEADLINE - 1)) begin
        core_copy_count <= core_copy_count + 6'd1;
      end

      if (core_copy_done) core_copy_busy <= 1'b0;

      if (unavailable[CORE] || (core_copy_done && core_copy_error)
          || (reg_write && (reg_write_addr == ADDR_RELEASE_OFFSET
                            || reg_write_addr == ADDR_STAT_SYMBOLS)))
        core_copy_dirty <= 1'b1;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  // The copy has no reply, the acknowledge alone completes it.
  reg_xing #(.REQUEST_WIDTH(16), .RESPONSE_WIDTH(1), .FAR_LATENCY(0)) core_copy_xing (
    .ctrl_clk, .ctrl_rst,
    .start        (core_copy_start),
    .request      ({stat_symbols_reg, release_offset_reg}),
    .withdraw     (unavailable[CORE] || core_copy_count == 6'(FAR_DEADLINE - 1)),
    .far_in_reset (unavailable[CORE]),
    .ready        (core_copy_ready),
    .done         (core_copy_done),
    .error        (core_copy_error),
    .response     (),
    .far_clk      (core_clk),
    .far_rst      (core_rst),
    .far_strobe   (core_copy_strobe),
    .far_request  ({core_copy_symbols, core_copy_value}),
    .far_response (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // release_offset is kept through a core reset, so the release phase never
  // moves while the copy is on its way. stat_symbols is kept with it, and
  // the statistics wait for core_config_valid before a period starts.
  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      release_offset <= RELEASE_OFFSET_DEFAULT;
      stat_symbols   <= STAT_SYMBOLS_DEFAULT;
    end else if (core_copy_strobe) begin
      release_offset <= core_copy_value;
      stat_symbols   <= core_copy_symbols;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)              core_config_valid <= 1'b0;
    else if (core_copy_strobe) core_config_valid <= 1'b1;
  end

  // ---------------------------------------------------------------- dsp
  // request: {calibrate, lms_enable, delay_mu, mu, p_threshold}
  logic        dsp_copy_dirty;
  logic        dsp_copy_busy;
  logic [5:0]  dsp_copy_count;
  logic        dsp_copy_start;
  logic        dsp_copy_ready;
  logic        dsp_copy_done;
  logic        dsp_copy_error;
  logic        dsp_copy_strobe;
  logic [39:0] dsp_copy_value;
  logic        calibrate_pending;
  logic        calibrate_sent;
  logic        dsp_config_write;

  assign dsp_copy_start   = dsp_copy_dirty && !dsp_copy_busy && settled[DSP];
  assign dsp_config_write = reg_write && (reg_write_addr == ADDR_CONTROL
                                          || reg_write_addr == ADDR_MU
                                          || reg_write_addr == ADDR_DELAY_MU
                                          || reg_write_addr == ADDR_P_THRESHOLD);

  // A calibrate command is carried by one copy only. It is dropped if the
  // dsp domain is reset before that copy lands. LMS_STATUS[0] reads 1 from
  // the write until calibrating is seen from dsp, and then while it stays
  // high. CONTROL[1] reads 0, so a read-modify-write never restarts a
  // calibration.
  assign calibrate_shown = calibrate_pending || calibrate_sent || calibrating_seen;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      dsp_copy_dirty    <= 1'b1;
      dsp_copy_busy     <= 1'b0;
      dsp_copy_count    <= '0;
      calibrate_pending <= 1'b0;
      calibrate_sent    <= 1'b0;
    end else begin
      if (unavailable[DSP] || calibrating_seen || (dsp_copy_done && dsp_copy_error))
        calibrate_sent <= 1'b0;

      if (dsp_copy_start && dsp_copy_ready) begin
        dsp_copy_dirty    <= 1'b0;
        dsp_copy_busy     <= 1'b1;
        dsp_copy_count    <= '0;
        calibrate_pending <= 1'b0;
        if (calibrate_pending) calibrate_sent <= 1'b1;
      end else if (dsp_copy_busy && !dsp_copy_done && dsp_copy_count != 6'(FAR_DEADLINE - 1)) begin
        dsp_copy_count <= dsp_copy_count + 6'd1;
      end

      if (dsp_copy_done) dsp_copy_busy <= 1'b0;

      if (unavailable[DSP] || (dsp_copy_done && dsp_copy_error) || dsp_config_write)
        dsp_copy_dirty <= 1'b1;

      if (unavailable[DSP])
        calibrate_pending <= 1'b0;
      else if (reg_write && reg_write_addr == ADDR_CONTROL && reg_write_data[1])
        calibrate_pending <= 1'b1;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  reg_xing #(.REQUEST_WIDTH(40), .RESPONSE_WIDTH(1), .FAR_LATENCY(0)) dsp_copy_xing (
    .ctrl_clk, .ctrl_rst,
    .start        (dsp_copy_start),
    .request      ({calibrate_pending, lms_enable_reg, delay_mu_reg, mu_reg, p_threshold_reg}),
    .withdraw     (unavailable[DSP] || dsp_copy_count == 6'(FAR_DEADLINE - 1)),
    .far_in_reset (unavailable[DSP]),
    .ready        (dsp_copy_ready),
    .done         (dsp_copy_done),
    .error        (dsp_copy_error),
    .response     (),
    .far_clk      (dsp_clk),
    .far_rst      (dsp_rst),
    .far_strobe   (dsp_copy_strobe),
    .far_request  (dsp_copy_value),
    .far_response (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      lms_enable       <= 1'b0;
      mu               <= MU_DEFAULT;
      delay_mu         <= DELAY_MU_DEFAULT;
      p_threshold      <= P_THRESHOLD_DEFAULT;
      calibrate        <= 1'b0;
      dsp_config_valid <= 1'b0;
    end else begin
      calibrate <= dsp_copy_strobe && dsp_copy_value[39];
      if (dsp_copy_strobe) begin
        lms_enable       <= dsp_copy_value[38];
        delay_mu         <= dsp_copy_value[37:35];
        mu               <= dsp_copy_value[34:32];
        p_threshold      <= dsp_copy_value[31:0];
        dsp_config_valid <= 1'b1;
      end
    end
  end

endmodule
