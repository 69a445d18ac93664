// ============================================================================
// card_top.sv
// Beamforming and equalizer card top level
// ============================================================================

module card_top
  import card_pkg::*;
(
  input  logic        ref_clk,
  input  logic        sync_in,
  input  logic        rst_n,

  input  logic        layer_clk,
  input  logic [11:0] layer_data,

  output logic        ant_clk,
  output logic [15:0] ant_data,

  input  logic        obs_clk,
  input  logic [3:0]  obs_data,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        irq_n,
  output logic        alarm_n,
  output logic [3:0]  status_led
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_clk;
  logic       ctrl_clk;
  logic       dsp_clk;
  logic       lrx_clk;
  logic       orx_clk;
  logic       tx_eclk;

  logic       tx_phy_rst;
  logic       layer_eclk_stop;
  logic       layer_phy_rst;
  logic       obs_eclk_stop;
  logic       obs_phy_rst;

  logic       lrx_rst;
  // The framer's payload assertion, in simulation only, reads core_rst as data
  /* verilator lint_off SYNCASYNCNET */
  logic       core_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic       frame_rst;
  logic       orx_rst;
  logic       dsp_rst;
  logic       dsp_card_rst;
  logic       dsp_ready;
  logic       ctrl_rst;
  logic       cfg_rst;

  logic [4:0] domain_reset_req;
  logic [3:0] domain_in_reset;
  logic       lrx_clock_present;
  logic       orx_clock_present;
  logic       pll_alarm;

  clock_reset clocks (
    .ref_clk           (ref_clk),
    .rst_n             (rst_n),
    .core_clk          (core_clk),
    .ctrl_clk          (ctrl_clk),
    .dsp_clk           (dsp_clk),
    .tx_eclk           (tx_eclk),
    .lrx_clk           (lrx_clk),
    .orx_clk           (orx_clk),
    .tx_phy_rst        (tx_phy_rst),
    .layer_eclk_stop   (layer_eclk_stop),
    .layer_phy_rst     (layer_phy_rst),
    .obs_eclk_stop     (obs_eclk_stop),
    .obs_phy_rst       (obs_phy_rst),
    .lrx_rst           (lrx_rst),
    .core_rst          (core_rst),
    .frame_rst         (frame_rst),
    .orx_rst           (orx_rst),
    .dsp_rst           (dsp_rst),
    .dsp_card_rst      (dsp_card_rst),
    .ctrl_rst          (ctrl_rst),
    .cfg_rst           (cfg_rst),
    .dsp_ready         (dsp_ready),
    .reset_request     (domain_reset_req),
    .domain_in_reset   (domain_in_reset),
    .lrx_clock_present (lrx_clock_present),
    .orx_clock_present (orx_clock_present),
    .pll_alarm         (pll_alarm)
  );

  // ==========================================================================
  // Unread outputs
  // ==========================================================================

  // reg_bus takes the layer clock status from clock_reset
  /* verilator lint_off UNUSEDSIGNAL */
  logic        layer_clock_present;
  logic        core_config_valid;
  logic        dsp_config_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // sync_in input register
  // ==========================================================================

  (* syn_useioff = 1 *) logic sync_in_reg;

  always_ff @(posedge core_clk) sync_in_reg <= sync_in;

  // ==========================================================================
  // Layer link
  // ==========================================================================

  logic [47:0] lrx_nibbles;
  logic [11:0] lrx_lanes_locked;
  logic [31:0] lrx_crc_errors;
  logic [31:0] lrx_realigns;
  logic        lrx_crc_error_pulse;

  logic [11:0] timer_phase;
  logic [11:0] timer_phase_next;
  logic        timer_loaded;
  logic        sync_seen;
  logic        sync_error_pulse;
  logic [31:0] sync_errors;
  logic [11:0] release_offset;

  logic        rel_valid;
  logic [11:0] rel_index;
  logic [47:0] rel_word;
  logic        layer_up;
  logic [11:0] arrival_phase;
  logic        arrival_alarm_pulse;
  logic        loss_pulse;
  logic [31:0] absent_words;
  logic [31:0] arrival_errors;

  rx_phy #(.LANES(12)) layer_io (
    .link_clk    (layer_clk),
    .link_data   (layer_data),
    .eclk_stop   (layer_eclk_stop),
    .phy_rst     (layer_phy_rst),
    .word_clk    (lrx_clk),
    .nibbles     (lrx_nibbles)
  );

  layer_rx layer_link (
    .lrx_clk             (lrx_clk),
    .lrx_rst             (lrx_rst),
    .lrx_nibbles         (lrx_nibbles),
    .lrx_lanes_locked    (lrx_lanes_locked),
    .lrx_crc_errors      (lrx_crc_errors),
    .lrx_realigns        (lrx_realigns),
    .lrx_crc_error_pulse (lrx_crc_error_pulse),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .timer_phase         (timer_phase),
    .timer_loaded        (timer_loaded),
    .release_offset      (release_offset),
    .rel_valid           (rel_valid),
    .rel_index           (rel_index),
    .rel_word            (rel_word),
    .layer_up            (layer_up),
    .layer_clock_present (layer_clock_present),
    .arrival_phase       (arrival_phase),
    .arrival_alarm_pulse (arrival_alarm_pulse),
    .loss_pulse          (loss_pulse),
    .absent_words        (absent_words),
    .arrival_errors      (arrival_errors)
  );

  // ==========================================================================
  // Symbol timer
  // ==========================================================================

  symbol_timer timer (
    .core_clk         (core_clk),
    .frame_rst        (frame_rst),
    .sync_in          (sync_in_reg),
    .timer_phase      (timer_phase),
    .timer_phase_next (timer_phase_next),
    .timer_loaded     (timer_loaded),
    .sync_seen        (sync_seen),
    .sync_error_pulse (sync_error_pulse),
    .sync_errors      (sync_errors)
  );

  // ==========================================================================
  // Weighting
  // ==========================================================================

  logic        ant_valid;
  logic [11:0] ant_index;
  logic [63:0] ant_word;
  logic [1:0]  ant_saturated;
  logic        ant_bank;
  logic        ant_bank_ahead;
  logic        banks_valid;
  logic [15:0] symbol_count;

  logic        host_wr_en;
  logic [9:0]  host_addr;
  logic [31:0] host_wr_data;
  logic        host_wr_refused;
  logic        host_rd_en;
  logic [31:0] host_rd_data;
  logic        commit_req;
  logic        commit_pending;
  logic        fold_pending;
  logic        swap_pending;
  logic        committed_set;

  logic        corr_wr_en;
  logic [6:0]  corr_addr;
  logic [6:0]  corr_addr_ahead;
  logic [35:0] corr_data;
  logic        corr_update;
  logic        corr_busy;
  logic [2:0]  ref_rd_antenna;
  logic [2:0]  ref_rd_slot_ahead;
  logic [9:0]  ref_rd_subcarrier_ahead;
  logic [31:0] ref_rd_data;
  logic [15:0] ref_slot_tag [5];
  logic [4:0]  ref_slot_valid;
  logic [63:0] tx_word;
  logic        muted;
  logic        frame_header;

  weight_path weighting (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .frame_rst         (frame_rst),
    .rel_valid         (rel_valid),
    .rel_index         (rel_index),
    .rel_word          (rel_word),
    .sent_word         (tx_word),
    .sent_symbol       (symbol_count),
    .sent_muted        (muted),
    .ant_valid         (ant_valid),
    .ant_index         (ant_index),
    .ant_word          (ant_word),
    .ant_saturated     (ant_saturated),
    .ant_bank          (ant_bank),
    .ant_bank_ahead    (ant_bank_ahead),
    .banks_valid       (banks_valid),
    .corr_wr_en        (corr_wr_en),
    .corr_addr         (corr_addr),
    .corr_addr_ahead   (corr_addr_ahead),
    .corr_data         (corr_data),
    .corr_update       (corr_update),
    .corr_busy         (corr_busy),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .cfg_rst           (cfg_rst),
    .host_wr_en        (host_wr_en),
    .host_addr         (host_addr),
    .host_wr_data      (host_wr_data),
    .host_wr_refused   (host_wr_refused),
    .host_rd_en        (host_rd_en),
    .host_rd_data      (host_rd_data),
    .commit_req        (commit_req),
    .commit_pending    (commit_pending),
    .fold_pending      (fold_pending),
    .swap_pending      (swap_pending),
    .committed_set     (committed_set),
    .dsp_clk           (dsp_clk),
    .dsp_rst           (dsp_rst),
    .ref_rd_antenna    (ref_rd_antenna),
    .ref_rd_slot_ahead       (ref_rd_slot_ahead),
    .ref_rd_subcarrier_ahead (ref_rd_subcarrier_ahead),
    .ref_rd_data       (ref_rd_data),
    .ref_slot_tag      (ref_slot_tag),
    .ref_slot_valid    (ref_slot_valid)
  );

  // ==========================================================================
  // Antenna link
  // ==========================================================================

  antenna_tx antenna_link (
    .core_clk       (core_clk),
    .frame_rst      (frame_rst),
    .core_rst       (core_rst),
    .timer_phase    (timer_phase),
    .timer_phase_next (timer_phase_next),
    .timer_loaded   (timer_loaded),
    .sync_seen      (sync_seen),
    .release_offset (release_offset),
    .ant_valid      (ant_valid),
    .ant_index      (ant_index),
    .ant_word       (ant_word),
    .ant_bank       (ant_bank),
    .ant_bank_ahead (ant_bank_ahead),
    .layer_up       (layer_up),
    .banks_valid    (banks_valid),
    .tx_word        (tx_word),
    .symbol_count   (symbol_count),
    .muted          (muted),
    .frame_header   (frame_header)
  );

  antenna_phy antenna_io (
    .core_clk      (core_clk),
    .tx_eclk       (tx_eclk),
    .tx_phy_rst    (tx_phy_rst),
    .tx_word       (tx_word),
    .ant_data      (ant_data),
    .ant_clk       (ant_clk)
  );

  // ==========================================================================
  // Observation link
  // ==========================================================================

  logic [15:0] orx_nibbles;
  logic [3:0]  orx_lanes_locked;
  logic [31:0] orx_crc_errors;
  logic [31:0] orx_realigns;
  logic        obs_up;
  logic        orx_crc_error_pulse;
  logic        orx_loss_pulse;
  logic        orx_frame_start;
  logic [2:0]  orx_antenna;
  logic        orx_dpd_retrain;
  logic [15:0] orx_symbol;
  logic        orx_sample_valid;
  logic [10:0] orx_sample_index;
  logic [15:0] orx_sample_i;
  logic [15:0] orx_sample_q;
  logic        orx_frame_end;
  logic        orx_frame_good;

  rx_phy #(.LANES(4)) obs_io (
    .link_clk    (obs_clk),
    .link_data   (obs_data),
    .eclk_stop   (obs_eclk_stop),
    .phy_rst     (obs_phy_rst),
    .word_clk    (orx_clk),
    .nibbles     (orx_nibbles)
  );

  obs_rx obs_link (
    .orx_clk             (orx_clk),
    .orx_rst             (orx_rst),
    .orx_nibbles         (orx_nibbles),
    .orx_lanes_locked    (orx_lanes_locked),
    .orx_crc_errors      (orx_crc_errors),
    .orx_realigns        (orx_realigns),
    .obs_up              (obs_up),
    .orx_crc_error_pulse (orx_crc_error_pulse),
    .orx_loss_pulse      (orx_loss_pulse),
    .orx_frame_start     (orx_frame_start),
    .orx_antenna         (orx_antenna),
    .orx_dpd_retrain     (orx_dpd_retrain),
    .orx_symbol          (orx_symbol),
    .orx_sample_valid    (orx_sample_valid),
    .orx_sample_index    (orx_sample_index),
    .orx_sample_i        (orx_sample_i),
    .orx_sample_q        (orx_sample_q),
    .orx_frame_end       (orx_frame_end),
    .orx_frame_good      (orx_frame_good)
  );

  // ==========================================================================
  // Adaptation path
  // ==========================================================================

  logic [2:0]  mu;
  logic [2:0]  delay_mu;
  logic [31:0] p_threshold;
  logic        lms_enable;
  logic        calibrate;
  logic        calibrating;
  logic [8:0]  dsp_table_rd_addr;
  logic [31:0] dsp_table_rd_data;
  logic [17:0] dsp_table_rd_q;
  logic [31:0] dsp_updates [8];
  logic [15:0] dsp_corr_alarm [8];
  logic [7:0]  dsp_delay_alarm;
  logic [31:0] dsp_discards;
  logic [31:0] dsp_captures [8];
  logic [31:0] dsp_obs_power [8];

  adapt_path adaptation (
    .orx_clk           (orx_clk),
    .orx_rst           (orx_rst),
    .obs_up            (obs_up),
    .orx_frame_start   (orx_frame_start),
    .orx_antenna       (orx_antenna),
    .orx_dpd_retrain   (orx_dpd_retrain),
    .orx_symbol        (orx_symbol),
    .orx_sample_valid  (orx_sample_valid),
    .orx_sample_index  (orx_sample_index),
    .orx_sample_i      (orx_sample_i),
    .orx_sample_q      (orx_sample_q),
    .orx_frame_end     (orx_frame_end),
    .orx_frame_good    (orx_frame_good),
    .dsp_clk           (dsp_clk),
    .dsp_rst           (dsp_rst),
    .dsp_card_rst      (dsp_card_rst),
    .dsp_ready         (dsp_ready),
    .lms_enable        (lms_enable),
    .mu                (mu),
    .delay_mu          (delay_mu),
    .p_threshold       (p_threshold),
    .calibrate         (calibrate),
    .calibrating       (calibrating),
    .ref_rd_antenna    (ref_rd_antenna),
    .ref_rd_slot_ahead       (ref_rd_slot_ahead),
    .ref_rd_subcarrier_ahead (ref_rd_subcarrier_ahead),
    .ref_rd_data       (ref_rd_data),
    .ref_slot_tag      (ref_slot_tag),
    .ref_slot_valid    (ref_slot_valid),
    .table_rd_addr     (dsp_table_rd_addr),
    .table_rd_data     (dsp_table_rd_data),
    .table_rd_q        (dsp_table_rd_q),
    .updates           (dsp_updates),
    .corr_alarm        (dsp_corr_alarm),
    .delay_alarm       (dsp_delay_alarm),
    .discards          (dsp_discards),
    .captures          (dsp_captures),
    .obs_power         (dsp_obs_power),
    .core_clk          (core_clk),
    .frame_rst         (frame_rst),
    .corr_wr_en        (corr_wr_en),
    .corr_addr         (corr_addr),
    .corr_addr_ahead   (corr_addr_ahead),
    .corr_data         (corr_data),
    .corr_update       (corr_update),
    .corr_busy         (corr_busy)
  );

  // ==========================================================================
  // Statistics and snapshots
  // ==========================================================================

  logic [3:0]  stat_symbols;
  logic [31:0] saturated [ANTENNAS];
  logic [31:0] symbols_sent;
  logic [31:0] symbols_muted;
  logic        snapshot_arm;
  logic [2:0]  snapshot_antenna;
  logic        sent_held;
  logic [15:0] sent_symbol;
  logic        obs_held;
  logic [2:0]  obs_antenna;
  logic [15:0] obs_symbol;
  logic [6:0]  power_rd_addr;
  logic [31:0] power_rd_data;
  logic [9:0]  sent_rd_addr;
  logic [31:0] sent_rd_data;
  logic [9:0]  obs_rd_addr;
  logic [31:0] obs_rd_data;

  stats_core statistics (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .frame_rst          (frame_rst),
    .ant_valid          (ant_valid),
    .ant_index          (ant_index),
    .ant_word           (ant_word),
    .ant_saturated      (ant_saturated),
    .frame_header       (frame_header),
    .frame_mute         (muted),
    .frame_symbol       (symbol_count),
    .stat_symbols       (stat_symbols),
    .stat_symbols_valid (core_config_valid),
    .saturated          (saturated),
    .symbols_sent       (symbols_sent),
    .symbols_muted      (symbols_muted),
    .ctrl_clk           (ctrl_clk),
    .cfg_rst            (cfg_rst),
    .snapshot_arm       (snapshot_arm),
    .snapshot_antenna   (snapshot_antenna),
    .sent_held          (sent_held),
    .sent_symbol        (sent_symbol),
    .power_rd_addr      (power_rd_addr),
    .power_rd_data      (power_rd_data),
    .sent_rd_addr       (sent_rd_addr),
    .sent_rd_data       (sent_rd_data)
  );

  stats_obs obs_statistics (
    .orx_clk          (orx_clk),
    .orx_rst          (orx_rst),
    .obs_up           (obs_up),
    .orx_frame_start  (orx_frame_start),
    .orx_antenna      (orx_antenna),
    .orx_dpd_retrain  (orx_dpd_retrain),
    .orx_symbol       (orx_symbol),
    .orx_sample_valid (orx_sample_valid),
    .orx_sample_index (orx_sample_index),
    .orx_sample_i     (orx_sample_i),
    .orx_sample_q     (orx_sample_q),
    .orx_frame_end    (orx_frame_end),
    .orx_frame_good   (orx_frame_good),
    .ctrl_clk         (ctrl_clk),
    .cfg_rst          (cfg_rst),
    .snapshot_arm     (snapshot_arm),
    .obs_held         (obs_held),
    .obs_antenna      (obs_antenna),
    .obs_symbol       (obs_symbol),
    .obs_rd_addr      (obs_rd_addr),
    .obs_rd_data      (obs_rd_data)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        bus_req;
  logic        bus_write;
  logic [14:0] bus_addr;
  logic [31:0] bus_wr_data;
  logic        bus_done;
  logic [31:0] bus_rd_data;
  logic [1:0]  bus_status;

  // MISO enable, read by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic        spi_miso_oe;
  /* verilator lint_on UNUSEDSIGNAL */

  spi_slave spi (
    .ctrl_clk    (ctrl_clk),
    .ctrl_rst    (ctrl_rst),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wr_data (bus_wr_data),
    .bus_done    (bus_done),
    .bus_rd_data (bus_rd_data),
    .bus_status  (bus_status)
  );

  reg_bus registers (
    .ctrl_clk            (ctrl_clk),
    .ctrl_rst            (ctrl_rst),
    .cfg_rst             (cfg_rst),
    .bus_req             (bus_req),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wr_data         (bus_wr_data),
    .bus_done            (bus_done),
    .bus_rd_data         (bus_rd_data),
    .bus_status          (bus_status),
    .domain_in_reset     (domain_in_reset),
    .lrx_clock_present   (lrx_clock_present),
    .orx_clock_present   (orx_clock_present),
    .pll_alarm           (pll_alarm),
    .domain_reset_req    (domain_reset_req),
    .host_wr_en          (host_wr_en),
    .host_addr           (host_addr),
    .host_wr_data        (host_wr_data),
    .host_wr_refused     (host_wr_refused),
    .host_rd_en          (host_rd_en),
    .host_rd_data        (host_rd_data),
    .commit_req          (commit_req),
    .commit_pending      (commit_pending),
    .fold_pending        (fold_pending),
    .swap_pending        (swap_pending),
    .committed_set       (committed_set),
    .snapshot_arm        (snapshot_arm),
    .snapshot_antenna    (snapshot_antenna),
    .sent_held           (sent_held),
    .sent_symbol         (sent_symbol),
    .obs_held            (obs_held),
    .obs_antenna         (obs_antenna),
    .obs_symbol          (obs_symbol),
    .power_rd_addr       (power_rd_addr),
    .power_rd_data       (power_rd_data),
    .sent_rd_addr        (sent_rd_addr),
    .sent_rd_data        (sent_rd_data),
    .obs_rd_addr         (obs_rd_addr),
    .obs_rd_data         (obs_rd_data),
    .irq_n               (irq_n),
    .alarm_n             (alarm_n),
    .status_led          (status_led),
    .lrx_clk             (lrx_clk),
    .lrx_rst             (lrx_rst),
    .lrx_lanes_locked    (lrx_lanes_locked),
    .lrx_crc_errors      (lrx_crc_errors),
    .lrx_realigns        (lrx_realigns),
    .lrx_crc_error_pulse (lrx_crc_error_pulse),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .frame_rst           (frame_rst),
    .layer_up            (layer_up),
    .timer_loaded        (timer_loaded),
    .muted               (muted),
    .arrival_phase       (arrival_phase),
    .arrival_alarm_pulse (arrival_alarm_pulse),
    .loss_pulse          (loss_pulse),
    .absent_words        (absent_words),
    .arrival_errors      (arrival_errors),
    .sync_errors         (sync_errors),
    .sync_error_pulse    (sync_error_pulse),
    .saturated           (saturated),
    .symbols_sent        (symbols_sent),
    .symbols_muted       (symbols_muted),
    .release_offset      (release_offset),
    .stat_symbols        (stat_symbols),
    .core_config_valid   (core_config_valid),
    .orx_clk             (orx_clk),
    .orx_rst             (orx_rst),
    .orx_lanes_locked    (orx_lanes_locked),
    .orx_crc_errors      (orx_crc_errors),
    .orx_realigns        (orx_realigns),
    .obs_up              (obs_up),
    .orx_crc_error_pulse (orx_crc_error_pulse),
    .orx_loss_pulse      (orx_loss_pulse),
    .dsp_clk             (dsp_clk),
    .dsp_rst             (dsp_rst),
    .dsp_discards        (dsp_discards),
    .dsp_updates         (dsp_updates),
    .dsp_corr_alarm      (dsp_corr_alarm),
    .dsp_delay_alarm     (dsp_delay_alarm),
    .dsp_captures        (dsp_captures),
    .dsp_obs_power       (dsp_obs_power),
    .dsp_table_rd_addr   (dsp_table_rd_addr),
    .dsp_table_rd_data   (dsp_table_rd_data),
    .dsp_table_rd_q      (dsp_table_rd_q),
    .mu                  (mu),
    .delay_mu            (delay_mu),
    .p_threshold         (p_threshold),
    .lms_enable          (lms_enable),
    .calibrate           (calibrate),
    .calibrating         (calibrating),
    .dsp_config_valid    (dsp_config_valid)
  );

endmodule
