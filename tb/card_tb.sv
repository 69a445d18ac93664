// ============================================================================
// card_tb.sv
// Self-checking card testbench at the pins
// ============================================================================

`timescale 1ps/1ps

`ifndef HOST_WEIGHT_RAM
`define HOST_WEIGHT_RAM(set) dut.weighting.store.sets[set].ram
`endif

// Netlist probes, tb/netlist/card_top.sv
`ifdef NETLIST
`define EDGE_RULE dut.netlist.\clocks.tx_sync .edge_rule
`else
`define EDGE_RULE dut.clocks.tx_sync.edge_rule
`endif

module card_tb;

  import card_pkg::*;
  import tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        ref_clk;
  logic        sync_in;
  logic        rst_n;
  logic        layer_clk;
  logic [11:0] layer_data;
  logic        ant_clk;
  logic [15:0] ant_data;
  logic        obs_clk;
  logic [3:0]  obs_data;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        irq_n;
  logic        alarm_n;
  logic [3:0]  status_led;

  card_top dut (.*);

  fronthaul_model fronthaul (.layer_clk (layer_clk), .layer_data (layer_data));
  frontend_model  frontend  (.ant_clk (ant_clk), .ant_data (ant_data), .serializer_reset (dut.clocks.tx_div_rst));
  obs_link_driver obs_link  (.obs_clk (obs_clk), .obs_data (obs_data));
  spi_master      spi       (.spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi),
                             .spi_miso (spi_miso));

  // ==========================================================================
  // Settings
  // ==========================================================================

  // sync_in changes at the card pins 3.535 ns after the ref_clk rising edge,
  // the middle of the 2.5 to 4.57 ns that its budget allows, and the
  // fronthaul launches frame word 0 LAUNCH_WORDS after the symbol boundary.
  localparam longint REF_FIRST_EDGE_PS = 4000;
  localparam longint SYNC_LAUNCH_PS    = 3535;
  localparam int     LAUNCH_WORDS      = 60;
  localparam int     WEIGHT_SPI_LIMIT  = 64;
  localparam longint SETTLE_SYMBOLS    = 4;

  string  test_name;
  string  case_dir;
  int     seed;
  int     sync_symbols = 4;
  longint timeout_us   = 20_000;
  bit     timeout_given;

  // ==========================================================================
  // Result
  // ==========================================================================

  int    failures;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (first_failure == "") first_failure = reason;
    $display("[%0t] check failed: %s", $time, reason);
  endfunction

  task automatic finish_test();
    if (spi.timing_errors > 0) fail({"SPI ", spi.first_timing_error});
    if (frontend.reset_edges > 0)
      $display("antenna data edges at a serializer reset, not judged: %0d", frontend.reset_edges);
    if (frontend.window_errors > 0)
      fail($sformatf("%0d antenna data edges inside the receiver window, first at %0d ps",
                     frontend.window_errors, frontend.first_window_error));
    if (frontend.lane_errors > 0)
      fail($sformatf("%0d antenna words with the marker on some lanes only", frontend.lane_errors));
    if (miso_float_errors > 0)
      fail($sformatf("MISO driven while spi_cs_n high (%0d times)", miso_float_errors));
    if (failures == 0) $display("PASS %s", test_name);
    else if (failures == 1) $display("FAIL %s: %s", test_name, first_failure);
    else $display("FAIL %s: %s (and %0d more)", test_name, first_failure, failures - 1);
    $finish;
  endtask

  // ==========================================================================
  // Reference clock and sync
  // ==========================================================================

  longint sync_shift_ps = 0;
  longint ref_stop_from_ps;
  longint ref_stop_until_ps;

  // A stop keeps the edges that follow it on the grid of symbol_start.
  initial begin
    ref_clk = 1'b0;
    #(REF_FIRST_EDGE_PS);
    forever begin
      ref_clk = !($time >= ref_stop_from_ps && $time < ref_stop_until_ps);
      #(REF_PERIOD_PS / 2);
      ref_clk = 1'b0;
      #(REF_PERIOD_PS / 2);
    end
  end

  function automatic longint symbol_start(longint symbol);
    return REF_FIRST_EDGE_PS + symbol * SYMBOL_PS;
  endfunction

  // A pulse every sync_symbols symbols, one ref_clk period wide. sync_shift
  // moves every later pulse by whole ref_clk periods. The wait is cut into
  // steps so that a shift made during it still moves the pending pulse, and a
  // pulse that a shift moves into the past is dropped.
  longint sync_reload_times [$];
  longint sync_reload_shifts [$];
  longint sync_launched_shift_ps = 0;

  initial begin
    longint symbol = 1;
    sync_in = 1'b0;
    forever begin
      automatic longint launch = symbol_start(symbol) + sync_shift_ps + SYNC_LAUNCH_PS;
      while (launch > $time) begin
        #((launch - $time > 1_000_000) ? 1_000_000 : launch - $time);
        launch = symbol_start(symbol) + sync_shift_ps + SYNC_LAUNCH_PS;
      end
      if (launch == $time) begin
        if (sync_shift_ps != sync_launched_shift_ps) note_sync_reload();
        sync_in = 1'b1;
        #(REF_PERIOD_PS);
        sync_in = 1'b0;
      end
      symbol += sync_symbols;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef struct {
    int    frame;
    int    word;
    string action;
    string args [$];
  } case_event_t;

  int           frame_count;
  int           set_count;
  int           release_offset_case = 160;
  case_event_t  events [$];
  int           fault_frames [$];
  string        fault_kinds [$];
  logic [31:0]  weight_words [$];
  logic [63:0]  expected_words [$];

  function automatic string case_file(string name);
    return {case_dir, "/", name};
  endfunction

  task automatic read_case();
    int    fd;
    string line;
    string words [$];
    int    short_frames = -1;

    fd = $fopen(case_file("case.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("case.txt")});
      finish_test();
    end
    while ($fgets(line, fd) > 0) begin
      split_words(line, words);
      if (words.size() == 0) continue;
      case (words[0])
        "frames":         frame_count = words[1].atoi();
        "short_frames":   short_frames = words[1].atoi();
        "sets":           set_count = words[1].atoi();
        "seed":           ;
        "release_offset": release_offset_case = words[1].atoi();
        "loop":           loop_case = words[1] == "1";
        "obs_latency_ps": obs_latency_ps = parse_number(words[1]);
        "obs_frames":     obs_frame_count = words[1].atoi();
        "obs_first_symbol": begin
          obs_first_symbol = words[1].atoi();
          obs_first_given  = 1'b1;
        end
        "loop_end_ps":    loop_end_ps = parse_number(words[1]);
        "statistics":     statistics_case = words[1] == "1";
        "obs_power":      obs_power_free = parse_number(words[1]);
        "event": begin
          case_event_t item;
          item.frame  = words[1].atoi();
          item.word   = words[2].atoi();
          item.action = words[3];
          for (int i = 4; i < words.size(); i++) item.args.push_back(words[i]);
          events.push_back(item);
        end
        "fault": begin
          fault_frames.push_back(words[1].atoi());
          fault_kinds.push_back(words[2]);
        end
        default: fail({"unparsed line in case.txt: ", line});
      endcase
    end
    $fclose(fd);

`ifdef SHORT_FRAMES
    if (short_frames != 1) fail("case was not generated with short frames");
`else
    if (short_frames != 0) fail("case was generated with short frames");
`endif
    if (frame_count <= 0 || set_count <= 0) fail("case.txt lacks frames or sets");

    read_hex48(case_file("layer_frames.hex"), frame_count * SYMBOL_CYCLES);
    for (int k = 0; k < set_count; k++) begin
      read_hex32(case_file($sformatf("weights_%0d.hex", k)), 1024);
      read_hex64(case_file($sformatf("expected_%0d.hex", k)), frame_count * PAYLOAD_WORDS);
    end
    if (statistics_case) begin
      if (obs_power_free < 0) fail("statistics case.txt lacks obs_power");
      for (int k = 0; k < set_count; k++) read_statistics(case_file($sformatf("statistics_%0d.hex", k)));
    end
    if (loop_case) begin
      read_loop_files();
      foreach (events[i])
        if (events[i].action == "obs_latency")
          if (events[i].args.size() != 1 || (latency_value_ps.size() > 0 && events[i].frame < latency_from_symbol[$])) begin
            fail("obs_latency events must each give one value, in frame order");
          end else begin
            latency_from_symbol.push_back(events[i].frame);
            latency_value_ps.push_back(parse_number(events[i].args[0]));
          end
    end
    if (failures > 0) finish_test();
  endtask

  task automatic read_hex48(string name, int count);
    int fd = $fopen(name, "r");
    logic [47:0] value;
    if (fd == 0) begin fail({"cannot open ", name}); return; end
    while ($fscanf(fd, "%h", value) == 1) fronthaul.frame_words.push_back(value);
    $fclose(fd);
    if (fronthaul.frame_words.size() != count)
      fail($sformatf("%s holds %0d words, expected %0d", name, fronthaul.frame_words.size(), count));
  endtask

  task automatic read_hex32(string name, int count);
    int fd = $fopen(name, "r");
    int count_before = weight_words.size();
    logic [31:0] value;
    if (fd == 0) begin fail({"cannot open ", name}); return; end
    while ($fscanf(fd, "%h", value) == 1) weight_words.push_back(value);
    $fclose(fd);
    if (weight_words.size() - count_before != count) fail({name, " has the wrong length"});
  endtask

  task automatic read_hex64(string name, int count);
    int fd = $fopen(name, "r");
    int count_before = expected_words.size();
    logic [63:0] value;
    if (fd == 0) begin fail({"cannot open ", name}); return; end
    while ($fscanf(fd, "%h", value) == 1) expected_words.push_back(value);
    $fclose(fd);
    if (expected_words.size() - count_before != count) fail({name, " has the wrong length"});
  endtask

  task automatic read_statistics(string name);
    int fd = $fopen(name, "r");
    int count_before = stats_words.size();
    logic [63:0] value;
    if (fd == 0) begin fail({"cannot open ", name}); return; end
    while ($fscanf(fd, "%h", value) == 1) stats_words.push_back(value);
    $fclose(fd);
    if (stats_words.size() - count_before != frame_count * STATS_WORDS)
      fail($sformatf("%s holds %0d words, expected %0d", name, stats_words.size() - count_before,
                     frame_count * STATS_WORDS));
  endtask

  // Set index set_count stands for a staging set of zero weights, as the
  // host weight RAM holds after configuration.
  function automatic logic [63:0] expected_word(int set, int frame, int p);
    if (set >= set_count) return '0;
    return expected_words[(set * frame_count + frame) * PAYLOAD_WORDS + p];
  endfunction

  // ==========================================================================
  // Host weights
  // ==========================================================================

  // staging model: what the card's staging set should hold, or unknown
  logic [31:0] staging [1024];
  bit          staging_known;
  int          committed_sets [$];
  longint      commit_times [$];
  int          backdoor_writes;

  // Entries go over SPI, and the commit waits for them. With +commit_on_time
  // they go over SPI only while they fit before the commit is due (one write
  // frame takes 9.2 us) and the rest by backdoor, so that the commit keeps
  // its place in the symbol.
  localparam longint WRITE_FRAME_PS = 7 * 8 * 160_000 + 160_000;

  task automatic load_staging(int set, longint due_ps = -1);
    int differing [$];
    int by_backdoor [$];
    logic [7:0] status;
    for (int i = 0; i < 1024; i++)
      if (!staging_known || staging[i] !== weight_words[set * 1024 + i]) differing.push_back(i);
    if (differing.size() == 0) return;

    wait_commit_idle();
    foreach (differing[n]) begin
      int i = differing[n];
      if (differing.size() > WEIGHT_SPI_LIMIT
          || (due_ps >= 0 && $test$plusargs("commit_on_time") && $time + 2 * WRITE_FRAME_PS > due_ps)) begin
        by_backdoor.push_back(i);
        continue;
      end
      spi.write_reg(REG_HOST_WEIGHT + 15'(i), weight_words[set * 1024 + i], status);
      if (status != STATUS_OK) fail($sformatf("staging write %0d of set %0d ended with %02x", i, set, status));
      staging[i] = weight_words[set * 1024 + i];
    end
    if (by_backdoor.size() > 0) backdoor_weights(set, by_backdoor);
    staging_known = 1'b1;
  endtask

  // A full set over SPI takes 9.2 ms of simulated time, so large loads are
  // written straight into the staging RAM. +spi_weights sends every entry over
  // SPI instead.
  task automatic backdoor_weights(int set, int entries [$]);
    logic [7:0] status;
    if ($test$plusargs("spi_weights")) begin
      foreach (entries[n]) begin
        int i = entries[n];
        spi.write_reg(REG_HOST_WEIGHT + 15'(i), weight_words[set * 1024 + i], status);
        if (status != STATUS_OK) fail($sformatf("staging write %0d of set %0d ended with %02x", i, set, status));
        staging[i] = weight_words[set * 1024 + i];
      end
      return;
    end
    foreach (entries[n]) begin
      int i = entries[n];
`ifdef NETLIST
      dut.backdoor_weight(dut.committed_set ? 0 : 1, i, weight_words[set * 1024 + i]);
`else
      if (dut.committed_set) `HOST_WEIGHT_RAM(0)[i] = weight_words[set * 1024 + i];
      else                   `HOST_WEIGHT_RAM(1)[i] = weight_words[set * 1024 + i];
`endif
      staging[i] = weight_words[set * 1024 + i];
    end
    backdoor_writes += entries.size();
    $display("[%0t] %0d staging entries of set %0d written by backdoor", $time, entries.size(), set);
  endtask

  task automatic wait_commit_idle();
    logic [31:0] value;
    logic [7:0]  status;
    for (int tries = 0; tries < 200; tries++) begin
      spi.read_reg(REG_COMMIT, value, status);
      if (status == STATUS_OK && value[2:0] == 3'b000) return;
    end
    fail("commit, fold or swap still pending after 200 reads of COMMIT");
  endtask

  // Expected COMMIT[3], moved by every accepted commit and cleared by a
  // full-card reset.
  bit committed_pointer;

  task automatic commit_set(int set);
    logic [7:0] status;
    load_staging(set);
    if (!$test$plusargs("commit_on_time")) wait_commit_free();
    spi.write_reg(REG_COMMIT, 32'd1, status);
    if (status != STATUS_OK) fail($sformatf("COMMIT write ended with %02x", status));
    book_commit(set);
  endtask

  function automatic void book_commit(int set);
    committed_sets.push_back(set);
    commit_times.push_back($time);
    committed_pointer = !committed_pointer;
    $display("[%0t] set %0d committed", $time, set);
  endfunction

  // A commit within COMMIT_BUSY_PS of the previous one can still find commit
  // pending set (two folds, two symbols and the 21 us copy), so the testbench
  // waits for it to clear instead of drawing 8'hA2.
  localparam longint COMMIT_BUSY_PS = 2 * SYMBOL_PS + 52_000_000;

  task automatic wait_commit_free();
    logic [31:0] value;
    logic [7:0]  status;
    if (commit_times.size() == 0 || $time - commit_times[$] > COMMIT_BUSY_PS) return;
    for (int tries = 0; tries < 50; tries++) begin
      spi.read_reg(REG_COMMIT, value, status);
      if (status == STATUS_OK && !value[0]) return;
    end
    fail("commit pending still set after 50 reads of COMMIT");
  endtask

  // ==========================================================================
  // Configuration kept by the testbench
  // ==========================================================================

  logic [31:0] config_value [logic [14:0]];
  int          release_offset_now;
  longint      shift_times [$];
  longint      shift_amounts [$];
  longint      exempt_from [$];
  longint      exempt_until [$];

  // A release offset or sync change moves the output frame, and the frames
  // released during the change are not judged.
  function automatic void add_latency_shift(longint amount, longint from);
    shift_times.push_back(from);
    shift_amounts.push_back(amount);
    exempt_from.push_back(from);
    exempt_until.push_back(from + 2 * SYMBOL_PS);
  endfunction

  function automatic longint latency_shift_at(longint t);
    longint total = 0;
    foreach (shift_times[i]) if (t >= shift_times[i]) total += shift_amounts[i];
    return total;
  endfunction

  // The first pulse after a shift is off phase and reloads the timer, which
  // moves the release and the antenna frames by the shift. The frame being
  // released at the reload is cut, so it is not judged.
  function automatic void note_sync_reload();
    longint amount = sync_shift_ps - sync_launched_shift_ps;
    sync_launched_shift_ps = sync_shift_ps;
    sync_reload_times.push_back($time);
    sync_reload_shifts.push_back(amount / REF_PERIOD_PS);
    shift_times.push_back($time);
    shift_amounts.push_back(amount);
    exempt_from.push_back($time - SYMBOL_PS);
    exempt_until.push_back($time);
    $display("[%0t] sync_in pulse moved by %0d cycles", $time, amount / REF_PERIOD_PS);
  endfunction

  function automatic bit exempt(longint t);
    foreach (exempt_from[i]) if (t >= exempt_from[i] && t <= exempt_until[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_config(logic [14:0] address);
    return address inside {REG_CONTROL, REG_RELEASE_OFFSET, REG_MU, REG_P_THRESHOLD, REG_ALARM_MASK, REG_DELAY_MU};
  endfunction

  function automatic void config_defaults();
    config_value.delete();
    config_value[REG_CONTROL]        = 32'd0;
    config_value[REG_RELEASE_OFFSET] = 32'(RELEASE_OFFSET_DEFAULT);
    config_value[REG_MU]             = 32'(MU_DEFAULT);
    config_value[REG_P_THRESHOLD]    = P_THRESHOLD_DEFAULT;
    config_value[REG_ALARM_MASK]     = 32'd0;
    config_value[REG_DELAY_MU]       = 32'd0;
  endfunction

  // ==========================================================================
  // Startup
  // ==========================================================================

  longint wait_limit_ps = 200_000_000;

  task automatic wait_card_ready();
    logic [31:0] value;
    logic [7:0]  status;
    longint      start = $time;
    while (dut.ctrl_rst !== 1'b0 || dut.core_rst !== 1'b0) begin
      #(100_000);
      if ($time - start > wait_limit_ps) begin
        fail("ctrl or core reset never released");
        finish_test();
      end
    end
    #(1_000_000);
    spi.read_reg(REG_ID, value, status);
    if (status != STATUS_OK || value != CARD_ID)
      fail($sformatf("ID read gave %08x status %02x", value, status));
    config_defaults();
  endtask

  // After a full-card reset set 0 is committed with whatever the host weight
  // RAM holds, which is the staging set from before the reset. The outputs
  // stay muted until the host commits again, so the testbench commits that
  // set over SPI as soon as commit pending clears.
  longint card_release_times [$];
  longint card_commit_times [$];
  longint core_release_ps;

  always @(negedge dut.core_rst) core_release_ps = $time;

  task automatic card_reset(longint low_ps, bit first = 1'b0);
    int held = set_count;
    rst_n = 1'b0;
    #(low_ps);
    rst_n = 1'b1;
    card_release_times.push_back($time);
    committed_pointer = 1'b0;
    $display("[%0t] rst_n released", $time);
    for (int k = 0; k < set_count; k++) begin
      bit same = 1'b1;
      for (int i = 0; i < 1024 && same; i++) same = (staging[i] === weight_words[k * 1024 + i]);
      if (same) begin held = k; break; end
    end
    if (held == set_count)
      for (int i = 0; i < 1024; i++) if (staging[i] !== '0) held = -1;
    wait_card_ready();
    if (release_offset_case != int'(RELEASE_OFFSET_DEFAULT)) write_config(REG_RELEASE_OFFSET, 32'(release_offset_case));
    if (!first) staging_check_after_reset();
    commit_after_reset(held);
  endtask

  // Commit pending must clear within the copy of set 0 into set 1 (1,024
  // ctrl cycles, 20.5 us) plus the fold start and handshake.
  localparam longint RESET_COPY_PS = 24_000_000;
  localparam longint WRITE_EFFECT_PS = 48 * 160_000;

  task automatic commit_after_reset(int held);
    logic [31:0] value;
    logic [7:0]  status;
    bit          cleared = 1'b0;

    for (int tries = 0; tries < 20 && !cleared; tries++) begin
      longint issue = $time + 16 * 160_000;
      spi.read_reg(REG_COMMIT, value, status);
      if (status != STATUS_OK) fail($sformatf("COMMIT read after the card reset ended with %02x", status));
      else if (!value[0]) cleared = 1'b1;
      else if (issue > core_release_ps + RESET_COPY_PS)
        fail($sformatf("commit pending still set at %0d ps, %0d ns after core_rst fell",
                       issue, (issue - core_release_ps) / 1000));
      if (status == STATUS_OK && value[3] != 1'b0)
        fail($sformatf("COMMIT read %08x after the card reset, set 0 not committed", value));
    end
    if (!cleared) begin
      fail("commit pending never cleared after the card reset");
      return;
    end

    card_commit_times.push_back($time + WRITE_EFFECT_PS);
    spi.write_reg(REG_COMMIT, 32'd1, status);
    if (status != STATUS_OK) fail($sformatf("COMMIT write after the card reset ended with %02x", status));
    if (held >= 0) begin
      book_commit(held);
    end else begin
      committed_pointer = !committed_pointer;
      $display("[%0t] staging set of unknown content committed after the card reset", $time);
    end
  endtask

  task automatic write_config(logic [14:0] address, logic [31:0] value);
    logic [7:0] status;
    spi.write_reg(address, value, status);
    if (status != STATUS_OK) fail($sformatf("write of %04x ended with %02x", address, status));
    else config_value[address] = value;
  endtask

  // ==========================================================================
  // Expected output state
  // ==========================================================================

  // Windows in which a muted frame is allowed, and windows in which every
  // word must be muted. Outside the first, every frame must carry payload.
  longint quiet_from [$];
  longint quiet_until [$];
  longint mute_from [$];
  longint mute_until [$];
  longint stop_from [$];
  longint stop_until [$];

  function automatic void allow_quiet(longint from, longint end_time);
    quiet_from.push_back(from);
    quiet_until.push_back(end_time);
  endfunction

  // A loss at t is declared within the specification's bound, so a marker
  // leaving later than t + FLAG_AFTER carries the flag and a payload word
  // reaching the pins later than t + ZERO_AFTER is zero (declaration bound
  // plus the 37-cycle pipeline and a margin).
  localparam longint FLAG_AFTER_CYCLES = 48;
  localparam longint ZERO_AFTER_CYCLES = 96;

  longint zero_from [$];
  longint zero_until [$];
  longint loss_time [$];
  int     disturbed_frame [$];
  int     disturbed_word [$];
  bit     disturbed_zero [$];
  longint cut_from [$];
  longint cut_until [$];

  function automatic void require_mute(longint loss, longint declare_cycles, longint end_time);
    longint flag_start = loss + (declare_cycles + FLAG_AFTER_CYCLES) * REF_PERIOD_PS;
    longint zero_start = loss + (declare_cycles + ZERO_AFTER_CYCLES) * REF_PERIOD_PS;
    if (end_time > flag_start) begin
      mute_from.push_back(flag_start);
      mute_until.push_back(end_time);
      loss_time.push_back(loss);
    end
    if (end_time > zero_start) begin
      zero_from.push_back(zero_start);
      zero_until.push_back(end_time);
    end
  endfunction

  // Words of a layer frame received after a disturbance are not compared.
  // With zero set they were never received and must leave as zero.
  function automatic void disturb(longint word_now, bit zero);
    disturbed_frame.push_back(int'(word_now / SYMBOL_CYCLES));
    disturbed_word.push_back(int'(word_now % SYMBOL_CYCLES));
    disturbed_zero.push_back(zero);
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================

  longint stream_start_ps;

  function automatic longint event_time(int frame, int word);
    return longint'(frame) * SYMBOL_CYCLES + word;
  endfunction

  function automatic string domain_of(logic [14:0] address);
    if (address inside {[15'h0010 : 15'h0011]})         return "lrx";
    if (address == 15'h000B || address inside {[15'h0012 : 15'h0014]}
        || address inside {[15'h0030 : 15'h0039]})       return "core";
    if (address inside {[15'h0018 : 15'h0019]})         return "orx";
    if (address == 15'h001A || address inside {[15'h0020 : 15'h002F]} || address inside {[15'h0040 : 15'h0057]}
        || address inside {[15'h1000 : 15'h117F]})       return "dsp";
    return "ctrl";
  endfunction

  function automatic bit inside_any(longint t, longint from [$], longint end_time [$], longint lead,
                                    longint lag);
    foreach (from[i]) if (t >= from[i] + lead && t <= end_time[i] + lag) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_read(logic [14:0] address, logic [31:0] value, logic [7:0] status,
                            longint access_time);
    string domain = domain_of(address);
    bit    stopped_surely  = 1'b0;
    bit    stopped_perhaps = 1'b0;

    if (loop_register(address)) begin
      check_loop_read(address, value, status, access_time);
      return;
    end
    if (domain == "lrx") begin
      stopped_surely  = inside_any(access_time, stop_from, stop_until, 2_000_000, 0);
      stopped_perhaps = inside_any(access_time, stop_from, stop_until, 0, 3_000_000);
    end

    if (stopped_surely) begin
      if (status != STATUS_RESET)
        fail($sformatf("read of %04x at %0d ps with the layer clock stopped ended with %02x, expected a1",
                       address, access_time, status));
      return;
    end
    if (stopped_perhaps && status == STATUS_RESET) return;
    if (status != STATUS_OK) begin
      fail($sformatf("read of %04x at %0d ps ended with %02x", address, access_time, status));
      return;
    end

    if (address == REG_ID && value != CARD_ID)
      fail($sformatf("ID read %08x", value));
    if (config_value.exists(address) && value != config_value[address])
      fail($sformatf("register %04x read %08x, expected %08x", address, value, config_value[address]));
    if (address inside {[REG_HOST_WEIGHT : REG_HOST_WEIGHT + 15'h3FF]} && staging_known
        && value != staging[address - REG_HOST_WEIGHT])
      fail($sformatf("staging entry %0d read %08x, expected %08x", address - REG_HOST_WEIGHT, value,
                     staging[address - REG_HOST_WEIGHT]));
    if (address == REG_COMMIT && value[3] != committed_pointer)
      fail($sformatf("COMMIT read %08x, committed set %0d expected", value, committed_pointer));
    if (address == REG_CORRECTION_I && value != 32'h0001_0000)
      fail($sformatf("CORRECTION_I entry 0 read %08x, expected unity 00010000", value));
    if (address == 15'h1080 && value != 32'd0)
      fail($sformatf("CORRECTION_Q entry 0 read %08x, expected 0", value));
    if (address == REG_LINK_STATUS && !stopped_perhaps && (value[0] != 1'b1 || value[4] != 1'b1))
      fail($sformatf("LINK_STATUS %08x with the layer link up and the timer loaded", value));
    if (address == REG_ARRIVAL_PHASE) begin
      int lead = (release_offset_now - int'(value[11:0]) + SYMBOL_CYCLES) % SYMBOL_CYCLES;
      if (lead < LEAD_MIN || lead > LEAD_MAX)
        fail($sformatf("ARRIVAL_PHASE %0d gives a lead of %0d cycles", value[11:0], lead));
    end
    // SYNC_ERR counts the reloads since the last frame reset, and is not
    // judged within 1 us of one.
    if (address == REG_SYNC_ERR) begin
      int expected = 0;
      bit near     = 1'b0;
      foreach (sync_reload_times[r])
        if (card_release_times.size() == 0 || sync_reload_times[r] > card_release_times[$]) begin
          if (sync_reload_times[r] < access_time - 1_000_000)      expected++;
          else if (sync_reload_times[r] < access_time + 1_000_000) near = 1'b1;
        end
      if (!near && value != 32'(expected))
        fail($sformatf("SYNC_ERR read %0d, expected %0d sync_in reloads", value, expected));
    end
    // OBS_DISCARD is not judged here. The free-running observation frames
    // echo the driver's own count, and the captures of muted symbols are
    // discarded, so the count depends on the start-up.
    if (address inside {REG_LAYER_CRC_ERR, REG_OBS_CRC_ERR, REG_UPDATES}
        && fault_frames.size() == 0 && value != 0)
      fail($sformatf("counter %04x read %0d, expected 0", address, value));
  endtask

  // Placed writes. spi_write_at starts its frame on a falling core clock
  // edge, so its SCK rising edges, 10 core cycles apart, fall in mid-cycle
  // and each has one timer phase.
  int sck_rise_phase [$];

  always @(negedge spi_cs_n) sck_rise_phase.delete();
  always @(posedge spi_sck) sck_rise_phase.push_back(int'(dut.timer_phase));

  task automatic place_write(int rise, int phase);
    int lead  = int'((2 * rise - 1) * SCK_PERIOD_PS / 2 / REF_PERIOD_PS);
    int first = ((phase - lead) % SYMBOL_CYCLES + SYMBOL_CYCLES) % SYMBOL_CYCLES;
    wait (!spi.busy);
    do @(negedge dut.core_clk); while (int'(dut.timer_phase) != first);
  endtask

  // release_offset_start must reach every cycle within START_WINDOW of a
  // framer start by a decrease and by an increase. The sets stay empty on a
  // netlist, so the test fails there.
  localparam int START_WINDOW = 5;

  bit offset_decrease_cycles [int];
  bit offset_increase_cycles [int];

  // new offset in core, +verbose
`ifndef NETLIST
  always @(dut.release_offset)
    if ($test$plusargs("verbose") && $time > 0)
      $display("[%0t] release_offset %0d in core at timer phase %0d", $time, dut.release_offset, dut.timer_phase);

  // Framer's offset arrivals against its start
  // Sampled at the rising edge, so each entry is the cycle that ends there.
  // The start at the old offset is due when the phase reaches load_phase.
  logic [11:0] framer_offset_last = RELEASE_OFFSET_DEFAULT;

  always @(posedge dut.core_clk) begin
    int cycle;
    cycle = (int'(dut.timer_phase) - int'(dut.antenna_link.load_phase) + 3 * SYMBOL_CYCLES / 2)
            % SYMBOL_CYCLES - SYMBOL_CYCLES / 2;
    if ($time > 0 && dut.antenna_link.release_offset != framer_offset_last) begin
      if (dut.antenna_link.release_offset > framer_offset_last) offset_increase_cycles[cycle] = 1'b1;
      else                                                      offset_decrease_cycles[cycle] = 1'b1;
      if ($test$plusargs("verbose"))
        $display("[%0t] framer sees release_offset %0d at timer phase %0d, cycle %0d from its start, start %b, taken %b",
                 $time, dut.antenna_link.release_offset, dut.timer_phase, cycle, dut.antenna_link.start,
                 dut.antenna_link.offset_taken);
    end else if ($test$plusargs("verbose") && $time > 0 && dut.antenna_link.offset_taken) begin
      $display("[%0t] framer takes release_offset %0d at timer phase %0d, start %b", $time,
               dut.antenna_link.release_offset, dut.timer_phase, dut.antenna_link.start);
    end
    framer_offset_last = dut.antenna_link.release_offset;
  end
`endif

  function automatic void check_placement(int rise, int phase);
    if (sck_rise_phase.size() < rise)
      fail($sformatf("placed write ended after %0d SCK rising edges, edge %0d expected", sck_rise_phase.size(), rise));
    else if (sck_rise_phase[rise - 1] != phase)
      fail($sformatf("SCK rising edge %0d of a placed write at timer phase %0d, expected %0d", rise,
                     sck_rise_phase[rise - 1], phase));
  endfunction

  // ALARM_MASK writes, for the interrupt check of a loop case
  bit          mask_writing;
  longint      mask_write_from [$];
  longint      mask_write_until [$];
  logic [31:0] mask_write_value [$];

  task automatic run_event(case_event_t item);
    logic [31:0] value;
    logic [7:0]  status;
    longint      start = $time;

    case (item.action)
      "commit": commit_set(item.args[0].atoi());

      "reset": begin
        if (item.args[0] == "card") begin
          longint low = 1_000_000 + longint'($urandom() % 2_000_000);
          longint end_time;
          card_reset(low);
          cut_from.push_back(start - SYMBOL_PS);
          cut_until.push_back($time);
          end_time = $time + (SETTLE_SYMBOLS + sync_symbols) * SYMBOL_PS + 20_000_000;
          allow_quiet(start, end_time);
        end else begin
          int bit_number = (item.args[0] == "lrx")  ? 0 :
                           (item.args[0] == "core") ? 1 :
                           (item.args[0] == "orx")  ? 2 :
                           (item.args[0] == "dsp")  ? 3 : 4;
          string domain = item.args[0];
          fork
            if (test_name == "domain_resets" || loop_case) first_cycle_access(domain);
            if (test_name == "calibrate_in_reset" && domain == "dsp") calibrate_in_reset();
            begin
              // The forced access of domain_resets lands during this frame and
              // its bus status reaches the status byte, so that byte is not
              // judged there.
              spi.write_reg(REG_RESET, 32'd1 << bit_number, status);
              if (bit_number != 4 && status != STATUS_OK && !loop_case
                  && !(test_name inside {"domain_resets", "calibrate_in_reset"}))
                fail($sformatf("RESET write for %s ended with %02x", domain, status));
            end
          join
          // The frame in flight when lrx or core enters reset keeps its
          // marker and header, and its remaining payload leaves as zero.
          if (bit_number <= 1) begin
            allow_quiet(start, $time + (SETTLE_SYMBOLS + sync_symbols) * SYMBOL_PS + 20_000_000);
            partial_from.push_back(start - SYMBOL_PS);
            partial_until.push_back($time);
          end
        end
      end

      "layer_clock_stop": begin
        longint length = longint'(item.args[0].atoi()) * WORD_PS;
        fronthaul.stop_until_ps = $time + length;
        stop_from.push_back($time);
        stop_until.push_back($time + length);
        require_mute($time, 32, $time + length);
        disturb(fronthaul.current_word, 1'b1);
        allow_quiet($time, $time + length + SETTLE_SYMBOLS * SYMBOL_PS);
      end

      "clock_stop_in_read": if (has_args(item, 1)) clock_stop_in_read(item.args[0].atoi());

      "lane_skew": begin
        fronthaul.skew_bits[item.args[0].atoi()] = item.args[1].atoi();
        disturb(fronthaul.current_word, 1'b0);
        allow_quiet($time, $time + SETTLE_SYMBOLS * SYMBOL_PS);
      end

      "skew_limit": if (has_args(item, 3)) skew_limit(item.args[0], item.args[1].atoi(), item.args[2].atoi());

      "skew_over": if (has_args(item, 5))
        skew_over(item.args[0], item.args[1].atoi(), item.args[2].atoi(), item.args[3].atoi(), item.args[4].atoi());

      "lane_stuck": begin
        fronthaul.stuck_lane       = item.args[0].atoi();
        fronthaul.stuck_until_word = fronthaul.current_word + item.args[1].atoi();
        disturb(fronthaul.current_word, 1'b0);
        require_mute($time + SYMBOL_PS, 0, $time + longint'(item.args[1].atoi()) * WORD_PS);
        allow_quiet($time, $time + longint'(item.args[1].atoi()) * WORD_PS + SETTLE_SYMBOLS * SYMBOL_PS);
      end

      "layer_shift": begin
        fronthaul.shift_ps += longint'(item.args[0].atoi()) * LINK_UI_PS;
        allow_quiet($time, $time + SETTLE_SYMBOLS * SYMBOL_PS);
      end

      "sync_shift": if (has_args(item, 1)) sync_shift_ps += parse_number(item.args[0]) * REF_PERIOD_PS;

      "spi_read": begin
        logic [14:0] address = 15'(parse_number(item.args[0]));
        longint      access_time = $time + 16 * 2 * 80_000;
        spi.read_reg(address, value, status);
        $display("[%0t] read %04x = %08x status %02x", $time, address, value, status);
        check_read(address, value, status, access_time);
      end

      "spi_write", "spi_write_at": begin
        logic [14:0] address = 15'(parse_number(item.args[0]));
        logic [31:0] data    = 32'(parse_number(item.args[1]));
        bit          placed  = item.action == "spi_write_at";
        int          rise    = placed ? item.args[2].atoi() : 0;
        if (placed) begin
          if (!has_args(item, 4)) return;
          place_write(rise, item.args[3].atoi());
          start = $time;
        end
        mask_writing = address == REG_ALARM_MASK;
        spi.write_reg(address, data, status);
        mask_writing = 1'b0;
        $display("[%0t] write %04x = %08x status %02x%s", $time, address, data, status,
                 placed ? $sformatf(", started at %0d ps, SCK rising edge %0d at timer phase %0d", start, rise,
                                    sck_rise_phase.size() >= rise ? sck_rise_phase[rise - 1] : -1) : "");
        if (placed) check_placement(rise, item.args[3].atoi());
        if (address inside {[REG_HOST_WEIGHT : REG_HOST_WEIGHT + 15'h3FF]}) begin
          if (status == STATUS_OK) staging[address - REG_HOST_WEIGHT] = data;
          else if (status != STATUS_REFUSED || !commit_recent(start))
            fail($sformatf("staging write %04x ended with %02x", address, status));
        end else if (status != STATUS_OK) begin
          fail($sformatf("write of %04x ended with %02x", address, status));
        end else if (address == REG_ALARM_MASK) begin
          config_value[address] = data;
          mask_write_from.push_back(start);
          mask_write_until.push_back($time);
          mask_write_value.push_back(data);
        end else if (address == REG_STAT_SYMBOLS) begin
          stat_k_from.push_back(start + WRITE_EFFECT_PS);
          stat_k_value.push_back(int'(data[3:0]));
        end else if (is_config(address)) begin
          config_value[address] = data;
          // The card takes the offset modulo a symbol
          if (address == REG_RELEASE_OFFSET) begin
            int offset_taken = int'(data[11:0]) % SYMBOL_CYCLES;
            add_latency_shift(longint'(offset_taken - release_offset_now) * REF_PERIOD_PS, start);
            offset_from.push_back(start);
            offset_delta.push_back(offset_taken - release_offset_now);
            release_offset_now = offset_taken;
          end
        end
      end

      "alarm_check": if (has_args(item, 1)) check_alarm(32'(parse_number(item.args[0])), "in the case");

      "release_offset": if (has_args(item, 1)) begin
        int offset = item.args[0].atoi();
        spi.write_reg(REG_RELEASE_OFFSET, 32'(offset), status);
        $display("[%0t] RELEASE_OFFSET written %0d, status %02x", $time, offset, status);
        if (status != STATUS_OK) begin
          fail($sformatf("RELEASE_OFFSET write at %0d ps ended with %02x", start, status));
        end else begin
          config_value[REG_RELEASE_OFFSET] = 32'(offset);
          add_latency_shift(longint'(offset - release_offset_now) * REF_PERIOD_PS, start);
          offset_from.push_back(start);
          offset_delta.push_back(offset - release_offset_now);
          release_offset_now = offset;
        end
      end

      "ref_clock_stop": if (has_args(item, 1)) begin
        core_clock_loss(parse_number(item.args[0]));
        cut_from.push_back(start - SYMBOL_PS);
        cut_until.push_back($time);
        allow_quiet(start, $time + (SETTLE_SYMBOLS + sync_symbols) * SYMBOL_PS + 20_000_000);
      end

      "transfer_reset": if (has_args(item, 3))
        fork
          transfer_reset(item.args[0], parse_number(item.args[1]), parse_number(item.args[2]));
        join_none

      "commit_again": begin
        spi.write_reg(REG_COMMIT, 32'd1, status);
        $display("[%0t] COMMIT written again, status %02x", $time, status);
        if (status != STATUS_REFUSED)
          fail($sformatf("COMMIT written at %0d ps with commit pending ended with %02x, expected a2",
                         start, status));
        refused_commit_times.push_back(start);
      end

      "ctrl_reset_in_copy": begin
        bit cleared = 1'b0;
        ctrl_reset_state = -1;
        spi.write_reg(REG_RESET, 32'h10, status);
        if (ctrl_reset_state != 2)
          fail($sformatf("ctrl reset at %0d ps missed the staging copy (store state %0d)", start, ctrl_reset_state));
        else
          $display("[%0t] ctrl reset at staging copy entry %0d", $time, ctrl_reset_entry);
        for (int tries = 0; tries < 20 && !cleared; tries++) begin
          spi.read_reg(REG_COMMIT, value, status);
          check_read(REG_COMMIT, value, status, $time);
          cleared = status == STATUS_OK && !value[0];
        end
        if (!cleared) fail("commit pending never cleared after the ctrl reset in the staging copy");
      end

      "calibrate": begin
        logic [31:0] control = (config_value[REG_CONTROL] & 32'h1) | 32'h2;
        spi.write_reg(REG_CONTROL, control, status);
        $display("[%0t] calibrate written, CONTROL %08x status %02x", $time, control, status);
        if (status != STATUS_OK) fail($sformatf("calibrate write at %0d ps ended with %02x", start, status));
      end

      "lms_enable": if (has_args(item, 1)) write_config(REG_CONTROL, 32'(item.args[0].atoi() & 1));
      "control_rmw": if (has_args(item, 1)) control_rmw(item.args[0].atoi() & 1);
      "correction_pair": if (has_args(item, 1)) correction_pair(item.args[0].atoi());
      "mu":         if (has_args(item, 1)) write_config(REG_MU, 32'(parse_number(item.args[0])));
      "delay_mu":   if (has_args(item, 1)) write_config(REG_DELAY_MU, 32'(parse_number(item.args[0])));
      "p_threshold": if (has_args(item, 1)) write_config(REG_P_THRESHOLD, 32'(parse_number(item.args[0])));

      "stats_read": if (has_args(item, 1)) stats_read(15'(parse_number(item.args[0])), value, status);
      "snapshot":   if (has_args(item, 1)) take_snapshot(item.args[0].atoi());

      "obs_clock_loss":  if (has_args(item, 1)) obs_clock_loss(item.args[0].atoi());
      "obs_reset_quiet": if (has_args(item, 1)) obs_reset_quiet(item.args[0]);

      "obs_link_stop": if (has_args(item, 1)) begin
        real length = real'(parse_number(item.args[0])) * 4.0 * OBS_UI_PS;
        obs_link.stop_until_ps = $realtime + length;
        $display("[%0t] observation link stopped for %0.0f ps", $time, length);
      end

      default:
        if (loop_case && model_only_action(item.action))
          $display("[%0t] model event %s", $time, item.action);
        else
          fail({"unknown event action ", item.action});
    endcase
  endtask

  // ==========================================================================
  // Lane skew at and beyond the deskew range
  // ==========================================================================

  // A lane moved mid-stream always costs one relink. At the largest skew
  // the link must then come up and stay up. One word beyond it the link must
  // stay down, restart its alignment every frame and set its loss alarm, and
  // for the layer link every frame must be muted.
  localparam int SKEW_RELINK_SYMBOLS = 12;
  localparam int SKEW_STABLE_SYMBOLS = 4;

  function automatic void set_skew(string link, int lane, int bits);
    if (link == "layer") begin
      // A late lane still carries older words, so the disturbance starts
      // where the latest lane is.
      int late_words = 0;
      foreach (fronthaul.skew_bits[i]) if ((fronthaul.skew_bits[i] + 3) / 4 > late_words)
        late_words = (fronthaul.skew_bits[i] + 3) / 4;
      fronthaul.skew_bits[lane] = bits;
      disturb(fronthaul.current_word - late_words, 1'b0);
      allow_quiet($time, $time + (SKEW_RELINK_SYMBOLS + SETTLE_SYMBOLS) * SYMBOL_PS);
    end else begin
      obs_link.skew_bits[lane] = bits;
    end
    $display("[%0t] %s lane %0d skewed by %0d bits", $time, link, lane, bits);
  endfunction

  task automatic wait_link_up(string link, int led);
    longint limit = $time + SKEW_RELINK_SYMBOLS * SYMBOL_PS;
    longint stable_from = -1;
    while ($time < limit && (stable_from < 0 || $time - stable_from < SKEW_STABLE_SYMBOLS * SYMBOL_PS)) begin
      #(100_000);
      if (status_led[led] !== 1'b1) stable_from = -1;
      else if (stable_from < 0)     stable_from = $time;
    end
    if (stable_from < 0 || $time - stable_from < SKEW_STABLE_SYMBOLS * SYMBOL_PS)
      fail($sformatf("%s link not up and steady within %0d symbols of the skew change", link, SKEW_RELINK_SYMBOLS));
    else
      $display("[%0t] %s link up since %0d ps", $time, link, stable_from);
  endtask

  task automatic skew_limit(string link, int lane, int bits);
    int     led   = (link == "layer") ? 0 : 1;
    longint limit = $time + 2 * SYMBOL_PS;
    if (link != "layer" && link != "obs") begin
      fail({"skew_limit on unknown link ", link});
      return;
    end
    set_skew(link, lane, bits);
    while ($time < limit && status_led[led] === 1'b1) #(100_000);
    if (status_led[led] === 1'b1) fail($sformatf("%s link stayed up through a lane slip of %0d bits", link, bits));
    wait_link_up(link, led);
  endtask

  task automatic skew_over(string link, int lane, int bits, int restore_bits, int symbols);
    int          led          = (link == "layer") ? 0 : 1;
    logic [14:0] realign      = (link == "layer") ? REG_LAYER_REALIGN : REG_OBS_REALIGN;
    int          alarm_bit    = (link == "layer") ? 0 : 4;
    longint      down_from    = $time + 2 * SYMBOL_PS;
    longint      finish       = $time + longint'(symbols) * SYMBOL_PS;
    bit          up_seen      = 1'b0;
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [31:0] alarm;
    logic [7:0]  status;

    if (link != "layer" && link != "obs") begin
      fail({"skew_over on unknown link ", link});
      return;
    end
    set_skew(link, lane, bits);
    if (link == "layer") begin
      require_mute($time + SYMBOL_PS, 0, finish);
      allow_quiet($time, finish + (SKEW_RELINK_SYMBOLS + SETTLE_SYMBOLS) * SYMBOL_PS);
    end

    #(down_from - $time);
    fork
      while ($time < finish) begin
        #(100_000);
        if (status_led[led] !== 1'b0 && !up_seen) begin
          up_seen = 1'b1;
          fail($sformatf("%s link up at %0d ps with a lane %0d bits late", link, $time, bits));
        end
      end
      begin
        spi.read_reg(realign, first_count, status);
        if (status != STATUS_OK) fail($sformatf("realign count read ended with %02x", status));
        spi.read_reg(REG_LINK_STATUS, last_count, status);
        if (status != STATUS_OK || last_count[led] !== 1'b0)
          fail($sformatf("LINK_STATUS %08x status %02x with the %s link beyond its skew range", last_count, status, link));
      end
    join
    spi.read_reg(realign, last_count, status);
    $display("[%0t] %s realigns %0d then %0d over %0d symbols beyond the skew range", $time, link, first_count,
             last_count, symbols);
    if (status != STATUS_OK || last_count - first_count < 2)
      fail($sformatf("%s alignment restarted %0d times in %0d symbols beyond the skew range", link,
                     last_count - first_count, symbols));
    spi.read_reg(REG_ALARM, alarm, status);
    if (status != STATUS_OK || !alarm[alarm_bit])
      fail($sformatf("ALARM %08x status %02x without the %s loss bit", alarm, status, link));

    set_skew(link, lane, restore_bits);
    wait_link_up(link, led);
  endtask

  // ==========================================================================
  // Observation link loss against ALARM bit 4
  // ==========================================================================

  // ctrl declares a stopped clock after 16 ctrl cycles without an edge. The
  // limit leaves room for the clock synchronizer and the output flop.
  localparam longint OBS_LOSS_ALARM_PS = 1_000_000;

  longint irq_n_falls [$];
  longint obs_led_falls [$];
  longint obs_led_rises [$];
  int     obs_losses;

  always @(negedge irq_n) irq_n_falls.push_back($time);
  always @(negedge status_led[1]) obs_led_falls.push_back($time);
  always @(posedge status_led[1]) obs_led_rises.push_back($time);

  function automatic longint first_edge(longint edges [$], longint from, longint last);
    foreach (edges[i]) if (edges[i] >= from && edges[i] <= last) return edges[i];
    return -1;
  endfunction

  task automatic obs_link_steady(string when, output bit steady);
    logic [31:0] value;
    logic [7:0]  status;
    spi.read_reg(REG_LINK_STATUS, value, status);
    steady = status == STATUS_OK && value[1] && value[3];
    if (!steady) fail($sformatf("LINK_STATUS %08x status %02x %s, observation link and clock expected", value,
                                status, when));
    check_alarm(32'h0, when);
  endtask

  // The link is taken as back once status_led[1] lights after a fall and
  // LINK_STATUS agrees.
  task automatic wait_obs_relink(string cause, longint from);
    longint      limit = from + SKEW_RELINK_SYMBOLS * SYMBOL_PS;
    longint      down_at;
    logic [31:0] value;
    logic [7:0]  status;

    do begin
      #(100_000);
      down_at = first_edge(obs_led_falls, from, $time);
    end while ($time < limit && !(down_at >= 0 && status_led[1] === 1'b1));
    if (down_at < 0) begin
      fail($sformatf("observation link never went down after the %s", cause));
      return;
    end
    if (status_led[1] !== 1'b1) begin
      fail($sformatf("observation link not up within %0d symbols of the %s", SKEW_RELINK_SYMBOLS, cause));
      return;
    end

    spi.read_reg(REG_LINK_STATUS, value, status);
    if (status != STATUS_OK || !value[1] || !value[3])
      fail($sformatf("LINK_STATUS %08x status %02x with status_led[1] lit after the %s", value, status, cause));
    else
      $display("[%0t] status_led[1] dark %0d ns and lit %0d ns after the %s, LINK_STATUS %08x", $time,
               (down_at - from) / 1000, (obs_led_rises[$] - from) / 1000, cause, value);
  endtask

  // obs_clk and the data stop for the given number of observation words.
  // LINK_STATUS is read from the stop on, so that the read is issued while
  // the clock is still stopped.
  task automatic obs_clock_loss(int words);
    real         length = real'(words) * 4.0 * OBS_UI_PS;
    logic [7:0]  mask   = config_value.exists(REG_ALARM_MASK) ? config_value[REG_ALARM_MASK][7:0] : 8'd0;
    string       cause;
    bit          steady;
    longint      stop;
    longint      issue;
    longint      alarm_at;
    longint      irq_at;
    logic [31:0] value;
    logic [7:0]  status;

    obs_losses++;
    cause = $sformatf("observation clock stop %0d", obs_losses);
    obs_link_steady({"before the ", cause}, steady);
    if (!steady) return;

    wait (!spi.busy);
    stop  = $time;
    issue = stop + READ_ISSUE_BIT * SCK_PERIOD_PS + SCK_PERIOD_PS / 2;
    obs_link.stop_until_ps = $realtime + length;
    $display("[%0t] %s for %0.0f ns, ALARM_MASK %02x", $time, cause, length / 1000.0, mask);
    spi.read_reg(REG_LINK_STATUS, value, status);
    $display("[%0t] LINK_STATUS %08x status %02x issued in the %s", $time, value, status, cause);
    if (status != STATUS_OK || value[1] || value[3])
      fail($sformatf("LINK_STATUS %08x status %02x issued %0d ns into the %s of %0.0f ns", value, status,
                     (issue - stop) / 1000, cause, length / 1000.0));
    wait_obs_relink(cause, stop);

    // bit 4 alone, at alarm_n and at irq_n when unmasked
    alarm_at = first_edge(alarm_n_falls, stop, $time);
    irq_at   = first_edge(irq_n_falls, stop, $time);
    $display("[%0t] %s: alarm_n fell after %0d ns, irq_n after %0d ns", $time, cause,
             alarm_at < 0 ? -1 : (alarm_at - stop) / 1000, irq_at < 0 ? -1 : (irq_at - stop) / 1000);
    if (alarm_at < 0 || alarm_at - stop > OBS_LOSS_ALARM_PS)
      fail($sformatf("alarm_n not low within %0d ns of the %s", OBS_LOSS_ALARM_PS / 1000, cause));
    if (mask[4] && (irq_at < 0 || irq_at - stop > OBS_LOSS_ALARM_PS))
      fail($sformatf("irq_n not low within %0d ns of the %s with ALARM_MASK %02x", OBS_LOSS_ALARM_PS / 1000,
                     cause, mask));
    if (!mask[4] && irq_at >= 0)
      fail($sformatf("irq_n fell %0d ns after the %s with ALARM_MASK %02x", (irq_at - stop) / 1000, cause, mask));
    check_alarm(32'h10, {"after the ", cause});

    spi.write_reg(REG_ALARM, 32'h10, status);
    if (status != STATUS_OK) fail($sformatf("ALARM clear after the %s ended with %02x", cause, status));
    check_alarm(32'h0, {"with bit 4 cleared after the ", cause});
  endtask

  // A RESET write of one domain with the observation link up. Events of a
  // domain in reset are ignored, so an orx reset must leave ALARM clear.
  task automatic obs_reset_quiet(string domain);
    int          bit_number = (domain == "lrx") ? 0 : (domain == "core") ? 1 : (domain == "orx") ? 2 : 3;
    string       cause      = {domain, " RESET write"};
    bit          steady;
    longint      start;
    longint      alarm_at;
    logic [7:0]  status;

    obs_link_steady({"before the ", cause}, steady);
    if (!steady) return;

    start = $time;
    spi.write_reg(REG_RESET, 32'd1 << bit_number, status);
    if (status != STATUS_OK) fail($sformatf("%s ended with %02x", cause, status));
    wait_obs_relink(cause, start);

    alarm_at = first_edge(alarm_n_falls, start, $time);
    if (alarm_at >= 0) fail($sformatf("alarm_n fell %0d ns after the %s", (alarm_at - start) / 1000, cause));
    check_alarm(32'h0, {"after the ", cause});
  endtask

  function automatic bit has_args(case_event_t item, int count);
    if (item.args.size() == count) return 1'b1;
    fail($sformatf("event %s at frame %0d word %0d needs %0d arguments", item.action, item.frame, item.word, count));
    return 1'b0;
  endfunction

  function automatic bit commit_recent(longint t);
    foreach (commit_times[i]) if (t >= commit_times[i] && t - commit_times[i] < 3 * SYMBOL_PS) return 1'b1;
    return 1'b0;
  endfunction

  // The host weight store is not cleared by a full-card reset (assumed), and
  // the staging set is a copy of the committed one. Two entries are read back
  // to confirm it, and the model is dropped if they disagree.
  task automatic staging_check_after_reset();
    logic [31:0] value;
    logic [7:0]  status;
    for (int n = 0; n < 2; n++) begin
      int i = (n == 0) ? 0 : 1023;
      spi.read_reg(REG_HOST_WEIGHT + 15'(i), value, status);
      if (status != STATUS_OK || value != staging[i]) begin
        $display("[%0t] staging entry %0d reads %08x after the card reset, reloading", $time, i, value);
        staging_known = 1'b0;
      end
    end
  endtask

  // The store state is taken one ctrl cycle ahead, because ctrl_rst clears it
  // asynchronously in the same time step.
  int          ctrl_reset_state;
  int          ctrl_reset_entry;
  logic [1:0]  store_state_last;
  logic [9:0]  store_entry_last;

  // The store state does not survive synthesis, so ctrl_reset_in_copy
  // cannot run on the netlist.
  always @(posedge dut.ctrl_clk) begin
`ifndef NETLIST
    store_state_last <= dut.weighting.store.state;
`endif
    store_entry_last <= dut.weighting.store.copy_addr;
  end

  always @(posedge dut.ctrl_rst) begin
    ctrl_reset_state = int'(store_state_last);
    ctrl_reset_entry = int'(store_entry_last);
  end

  // ==========================================================================
  // Banks and swaps
  // ==========================================================================

  longint word0_times [$];
  bit     word0_banks [$];
  longint swap_times [$];
  longint fold_times [$];
  longint core_reset_times [$];
  longint refused_commit_times [$];

  always @(posedge dut.core_clk) begin
    if (dut.ant_valid === 1'b1 && dut.ant_index == 12'd0) begin
      word0_times.push_back($time);
`ifdef NETLIST
      word0_banks.push_back(1'b0);
`else
      word0_banks.push_back(dut.ant_bank);
`endif
    end
    if (dut.weighting.fold.swap_now === 1'b1) begin
      swap_times.push_back($time);
      if ($test$plusargs("verbose")) $display("[%0t] swap", $time);
    end
    if (dut.weighting.fold.fold_start === 1'b1) begin
      fold_times.push_back($time);
      if ($test$plusargs("verbose")) $display("[%0t] fold of set %0d starts", $time, dut.weighting.fold.set_sync);
    end
  end

  always @(posedge dut.core_rst) core_reset_times.push_back($time);

  function automatic int count_between(longint times [$], longint from, longint end_time);
    int count = 0;
    foreach (times[i]) if (times[i] > from && times[i] <= end_time) count++;
    return count;
  endfunction

  // ==========================================================================
  // Access in the first ctrl cycle after a domain reset
  // ==========================================================================

  // An SPI frame needs 16 SCK periods (2.56 us) before its bus request, far
  // longer than a RESET pulse, so the request is placed on the register bus
  // by force, in the first ctrl cycle after the domain reset falls, while the
  // SPI master is busy with the status byte of the RESET write.
  int first_cycle_hits;

  function automatic logic domain_reset(string domain);
    case (domain)
      "lrx":   return dut.lrx_rst;
      "core":  return dut.core_rst;
      "orx":   return dut.orx_rst;
      "dsp":   return dut.dsp_rst;
      default: return dut.ctrl_rst;
    endcase
  endfunction

  function automatic logic [14:0] probe_register(string domain);
    case (domain)
      "lrx":   return REG_LAYER_CRC_ERR;
      "core":  return REG_ARRIVAL_ERR;
      "orx":   return REG_OBS_CRC_ERR;
      "dsp":   return REG_OBS_DISCARD;
      default: return REG_RELEASE_OFFSET;
    endcase
  endfunction

  task automatic first_cycle_access(string domain);
    logic [14:0] address = probe_register(domain);
    longint      start = $time;
    longint      release_time;
    int          cycles;
    logic        saved_request;
    logic        saved_write;
    logic [14:0] saved_address;

    while (domain_reset(domain) !== 1'b1) begin
      @(posedge dut.ctrl_clk);
      if ($time - start > 20_000_000) begin
        fail($sformatf("%s reset never asserted after the RESET write", domain));
        return;
      end
    end
    while (domain_reset(domain) !== 1'b0) begin
      #(100);
      if ($time - start > 40_000_000) begin
        fail($sformatf("%s reset never released", domain));
        return;
      end
    end
    release_time = $time;

    // apply the request between ctrl edges, so that the first rising edge
    // after the release samples it
`ifdef NETLIST
    fail("the register bus request cannot be forced in the netlist");
`else
    if (dut.ctrl_clk === 1'b1) @(negedge dut.ctrl_clk);
    saved_request = dut.bus_req;
    saved_write   = dut.bus_write;
    saved_address = dut.bus_addr;
    force dut.registers.bus_req   = 1'b1;
    force dut.registers.bus_write = 1'b0;
    force dut.registers.bus_addr  = address;
    #(1);
    if (dut.registers.bus_addr !== address || dut.registers.bus_req !== 1'b1)
      fail($sformatf("forcing the register bus request failed (%04x)", dut.registers.bus_addr));
    cycles = 0;
    do begin
      @(posedge dut.ctrl_clk);
      #(1);
      cycles++;
    end while (dut.bus_done !== 1'b1 && cycles < 400);
    begin
      logic [31:0] value  = dut.bus_rd_data;
      logic [1:0]  status = dut.bus_status;
      // Released variables keep the forced value until their next
      // assignment, so the idle request is deposited back by hand.
      @(negedge dut.ctrl_clk);
      release dut.registers.bus_req;
      release dut.registers.bus_write;
      release dut.registers.bus_addr;
      dut.bus_req   = saved_request;
      dut.bus_write = saved_write;
      dut.bus_addr  = saved_address;
      $display("[%0t] %s reset released at %0d ps, bus read of %04x in the next ctrl cycle: status %0d data %08x after %0d cycles",
               $time, domain, release_time, address, status, value, cycles);
      if (cycles >= 400) begin
        fail($sformatf("bus read of %04x just after the %s reset never completed", address, domain));
      end else if (status == 2'd0) begin
        if (domain != "ctrl" && value != 0)
          fail($sformatf("%s register %04x read %08x just after its reset, expected 0", domain, address, value));
        if (domain == "ctrl" && value != config_value[REG_RELEASE_OFFSET])
          fail($sformatf("RELEASE_OFFSET read %08x just after the ctrl reset, expected %08x",
                         value, config_value[REG_RELEASE_OFFSET]));
        first_cycle_hits++;
      end else if (status == 2'd1 && domain != "ctrl") begin
        first_cycle_hits++;
      end else begin
        fail($sformatf("bus read of %04x just after the %s reset ended with status %0d", address, domain, status));
      end
    end
`endif
  endtask

  // ==========================================================================
  // Calibrate command during a dsp reset
  // ==========================================================================

  // SPI cannot reach the 16 ctrl cycles of a dsp reset after its RESET write,
  // so the CONTROL write and its read-back are placed on the register bus by
  // force, as in first_cycle_access.
  task automatic forced_bus_access(logic write, logic [14:0] address, logic [31:0] data,
                                   output logic [31:0] value, output logic [1:0] status);
`ifdef NETLIST
    value  = 0;
    status = 0;
    fail("forced_bus_access forces the register bus, which the netlist does not have");
`else
    logic        saved_request = dut.bus_req;
    logic        saved_write   = dut.bus_write;
    logic [14:0] saved_address = dut.bus_addr;
    logic [31:0] saved_data    = dut.bus_wr_data;
    int          cycles = 0;

    if (dut.ctrl_clk === 1'b1) @(negedge dut.ctrl_clk);
    force dut.registers.bus_req     = 1'b1;
    force dut.registers.bus_write   = write;
    force dut.registers.bus_addr    = address;
    force dut.registers.bus_wr_data = data;
    @(posedge dut.ctrl_clk);
    @(negedge dut.ctrl_clk);
    release dut.registers.bus_req;
    release dut.registers.bus_write;
    release dut.registers.bus_addr;
    release dut.registers.bus_wr_data;
    dut.bus_req     = saved_request;
    dut.bus_write   = saved_write;
    dut.bus_addr    = saved_address;
    dut.bus_wr_data = saved_data;
    while (dut.bus_done !== 1'b1 && cycles < 100) begin
      @(posedge dut.ctrl_clk);
      #(1);
      cycles++;
    end
    value  = dut.bus_rd_data;
    status = dut.bus_status;
    if (cycles >= 100) fail($sformatf("forced bus access to %04x never completed", address));
    @(posedge dut.ctrl_clk);
    #(1);
`endif
  endtask

  // The write must end with 8'hA1 while dsp is in reset, and CONTROL[1] must
  // read 0 because the command is dropped.
  task automatic calibrate_in_reset();
`ifdef NETLIST
    fail("calibrate_in_reset forces the register bus, which the netlist does not have");
`else
    logic [31:0] control = config_value[REG_CONTROL] | 32'h2;
    logic [31:0] value;
    logic [1:0]  write_status;
    logic [1:0]  read_status;
    longint      give_up = $time + 20_000_000;

    while (dut.registers.unavailable[3] !== 1'b1 && $time < give_up) @(posedge dut.ctrl_clk);
    if (dut.registers.unavailable[3] !== 1'b1) begin
      fail("dsp never entered reset after the RESET write");
      return;
    end
    forced_bus_access(1'b1, REG_CONTROL, control, value, write_status);
    forced_bus_access(1'b0, REG_CONTROL, 32'd0, value, read_status);
    $display("[%0t] calibrate written by force in the dsp reset: status %0d, CONTROL read %08x status %0d",
             $time, write_status, value, read_status);
    if (dut.registers.unavailable[3] !== 1'b1)
      fail("dsp left reset before the forced calibrate write and its read-back ended");
    if (write_status != 2'd1)
      fail($sformatf("calibrate written in the dsp reset ended with status %0d, expected 1 (a1)", write_status));
    if (read_status != 2'd0 || value[1] !== 1'b0)
      fail($sformatf("CONTROL read %08x with status %0d after the dropped calibrate, expected bit 1 clear",
                     value, read_status));
`endif
  endtask

  // ==========================================================================
  // Layer clock stop in a register handshake
  // ==========================================================================

  // The layer clock stops 1 ps after the ctrl edge that raises the request of
  // the lrx crossing, so that ctrl declares the stop with the request open and
  // must withdraw it. The read must end with 8'hA1 and zero data.
  int lrx_withdrawals;

`ifndef NETLIST
  always @(posedge dut.ctrl_clk)
    if (dut.registers.lrx_xing.req && dut.registers.read_withdraw[0]) lrx_withdrawals++;
`endif

  task automatic clock_stop_in_read(int words);
`ifdef NETLIST
    fail("clock_stop_in_read watches the lrx crossing of reg_bus, which the netlist does not have");
`else
    logic [31:0] value;
    logic [7:0]  status;
    longint      length = longint'(words) * WORD_PS;
    int          withdrawals = lrx_withdrawals;
    bit          stopped = 1'b0;

    fork
      begin
        longint give_up = $time + 5_000_000;
        do begin
          @(posedge dut.ctrl_clk);
          #(1);
        end while (dut.registers.lrx_xing.req !== 1'b1 && $time < give_up);
        if (dut.registers.lrx_xing.req === 1'b1) begin
          fronthaul.stop_until_ps = $time + length;
          stop_from.push_back($time);
          stop_until.push_back($time + length);
          require_mute($time, 32, $time + length);
          disturb(fronthaul.current_word, 1'b1);
          allow_quiet($time, $time + length + SETTLE_SYMBOLS * SYMBOL_PS);
          stopped = 1'b1;
          $display("[%0t] layer clock stopped with the lrx request open", $time);
        end
      end
      spi.read_reg(REG_LAYER_REALIGN, value, status);
    join

    $display("[%0t] read %04x = %08x status %02x, %0d withdrawal(s)", $time, REG_LAYER_REALIGN, value, status,
             lrx_withdrawals - withdrawals);
    if (!stopped)
      fail("the lrx crossing never raised its request for the read");
    else if (status != STATUS_RESET || value != 0)
      fail($sformatf("read with the layer clock stopped in its handshake ended with %02x and %08x, expected a1 and 0",
                     status, value));
    else if (lrx_withdrawals - withdrawals != 1)
      fail($sformatf("the lrx crossing withdrew %0d requests, expected 1", lrx_withdrawals - withdrawals));
`endif
  endtask

  // ==========================================================================
  // Core start held on the wrong edge
  // ==========================================================================

  // With +eclk_wrong_edge=tx_sync the tx edge clock gate starts the core
  // divider on the wrong edge on every try. Each failed phase check raises
  // tx_div_rst again, so its rising edges count the failed tries.
  localparam int     EDGE_FREE        = 0;
  localparam int     EDGE_ODD         = 1;
  localparam int     EDGE_EVEN        = 2;
  localparam int     ALARM_TRIES      = 8;
  localparam longint ALARM_DELAY_PS   = 200_000;
  localparam longint CORE_START_PS    = 50_000_000;
  localparam longint CTRL_PERIOD_PS   = 20_000;
  localparam longint SCK_PERIOD_PS    = 160_000;
  localparam int     READ_ISSUE_BIT   = 15;

  longint failed_tries [$];
  longint alarm_n_falls [$];
  longint bus_req_rises [$];
  longint core_rst_falls [$];

  always @(posedge dut.clocks.tx_div_rst) failed_tries.push_back($time);
  always @(negedge alarm_n) alarm_n_falls.push_back($time);
`ifndef NETLIST
  always @(posedge dut.bus_req) bus_req_rises.push_back($time);
`endif
  always @(negedge dut.core_rst) core_rst_falls.push_back($time);

  task automatic wait_failed_tries(int count);
    longint start = $time;
    while (failed_tries.size() < count) begin
      #(100_000);
      if (dut.core_rst !== 1'b1) begin
        fail($sformatf("core started after %0d failed tries with the wrong edge forced", failed_tries.size()));
        finish_test();
      end
      if ($time - start > 50_000_000) begin
        fail($sformatf("%0d failed core phase checks in 50 us, %0d expected", failed_tries.size(), count));
        finish_test();
      end
    end
  endtask

  task automatic wait_core_start(string why);
    longint start = $time;
    while (dut.core_rst !== 1'b0) begin
      #(10_000);
      if ($time - start > CORE_START_PS) begin
        fail($sformatf("core_rst not released within 50 us of %s", why));
        finish_test();
      end
    end
  endtask

  // rst_n pulse, then the eighth failed try must set ALARM[7], seen first at
  // alarm_n, while irq_n stays high with the bit masked
  task automatic held_card_reset(bit booked);
    rst_n = 1'b0;
    #(1_000_000 + longint'($urandom() % 8000));
    `EDGE_RULE = EDGE_ODD;
    rst_n = 1'b1;
    failed_tries.delete();
    alarm_n_falls.delete();
    if (booked) card_release_times.push_back($time);
    committed_pointer = 1'b0;
    $display("[%0t] rst_n released with the core divider held to the wrong edge", $time);

    wait_failed_tries(ALARM_TRIES + 1);
    if (alarm_n_falls.size() != 1)
      fail($sformatf("alarm_n fell %0d times during %0d failed tries, once expected", alarm_n_falls.size(),
                     failed_tries.size()));
    else if (alarm_n_falls[0] <= failed_tries[ALARM_TRIES - 1]
             || alarm_n_falls[0] > failed_tries[ALARM_TRIES - 1] + ALARM_DELAY_PS)
      fail($sformatf("alarm_n fell at %0d ps, failed try %0d ended at %0d ps and try %0d at %0d ps",
                     alarm_n_falls[0], ALARM_TRIES - 1, failed_tries[ALARM_TRIES - 2], ALARM_TRIES,
                     failed_tries[ALARM_TRIES - 1]));
    else
      $display("[%0t] alarm_n fell %0d ps after failed try %0d", $time,
               alarm_n_falls[0] - failed_tries[ALARM_TRIES - 1], ALARM_TRIES);
    if (irq_n !== 1'b1) fail("irq_n low with ALARM_MASK clear");
  endtask

  function automatic longint try_period();
    longint period = failed_tries[1] - failed_tries[0];
    for (int n = 2; n < failed_tries.size(); n++)
      if (failed_tries[n] - failed_tries[n - 1] != period) begin
        fail($sformatf("failed tries %0d and %0d are %0d ps apart, earlier ones %0d ps", n - 1, n,
                       failed_tries[n] - failed_tries[n - 1], period));
        return period;
      end
    return period;
  endfunction

  task automatic check_alarm(logic [31:0] want, string when);
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  mask = config_value.exists(REG_ALARM_MASK) ? config_value[REG_ALARM_MASK][7:0] : 8'd0;
    spi.read_reg(REG_ALARM, value, status);
    #(2 * CTRL_PERIOD_PS);
    $display("[%0t] ALARM %08x %s, alarm_n %b, irq_n %b", $time, value, when, alarm_n, irq_n);
    if (status != STATUS_OK) fail($sformatf("ALARM read %s ended with %02x", when, status));
    else if (value != want) fail($sformatf("ALARM read %08x %s, expected %08x", value, when, want));
    if (alarm_n !== (want == 0))
      fail($sformatf("alarm_n %b %s with ALARM %08x expected", alarm_n, when, want));
    if (irq_n !== ((want[7:0] & mask) == 0))
      fail($sformatf("irq_n %b %s with ALARM %08x expected and mask %02x", irq_n, when, want, mask));
  endtask

  // Full-card reset with the core held, host reads and the mask write over
  // SPI while the tries go on, then the core start and the host commit.
  task automatic core_start_held(bit timed_read);
    logic [7:0] status;
    int         tries_before;

    if (!$test$plusargs("eclk_wrong_edge=")) begin
      fail("the test needs +eclk_wrong_edge=tx_sync");
      finish_test();
    end
    config_defaults();
    held_card_reset(1'b1);
    tries_before = failed_tries.size();

    check_alarm(32'h80, "after the eighth failed try");
    spi.write_reg(REG_ALARM_MASK, 32'h80, status);
    if (status != STATUS_OK) fail($sformatf("ALARM_MASK write ended with %02x", status));
    config_value[REG_ALARM_MASK] = 32'h80;
    check_alarm(32'h80, "with bit 7 unmasked");
    if (dut.core_rst !== 1'b1) fail("core_rst released with the wrong edge forced");
    $display("[%0t] %0d failed tries so far, %0d while the host read, %0d ps apart", $time,
             failed_tries.size(), failed_tries.size() - tries_before, try_period());
    if (failed_tries.size() - tries_before < ALARM_TRIES)
      fail($sformatf("only %0d failed tries while the host read ALARM", failed_tries.size() - tries_before));

    if (timed_read) begin
      timed_core_read();
    end else begin
      longint released = $time;
      int     tries = failed_tries.size();
      `EDGE_RULE = EDGE_FREE;
      wait_core_start("the wrong-edge rule release");
      $display("[%0t] core_rst released %0d ns after the rule was dropped, after %0d more failed tries",
               $time, (core_rst_falls[$] - released) / 1000, failed_tries.size() - tries);
    end

    wait_card_ready();
    write_config(REG_ALARM_MASK, 32'h80);
    if (release_offset_case != int'(RELEASE_OFFSET_DEFAULT)) write_config(REG_RELEASE_OFFSET, 32'(release_offset_case));
    commit_after_reset(set_count);
    check_alarm(32'h80, "after the core start");
  endtask

  // ==========================================================================
  // Core register read in the first ctrl cycle after core_rst falls
  // ==========================================================================

  // A RESET write cannot be followed by a read issued within the reset (see
  // the access by force above), but the core start can be timed. A try that
  // starts after the gate rule turns to even edges passes, and core_rst then
  // falls a fixed time after the rise of tx_div_rst that began the try. That
  // time is measured on one start, and after a second full-card reset a read
  // frame is started so that addr[0] is taken in the ctrl cycle that the
  // predicted fall ends. The read crosses to core, so it must end with A1,
  // or with A0 and zero.
  task automatic timed_core_read();
    longint delay;
    longint period;
    longint fall;
    longint issue_edge;
    longint frame_start;
    longint target_try;
    int     target_index;
    logic [31:0] value;
    logic [7:0]  status;
    bit     hit = 1'b0;

    @(posedge dut.clocks.tx_div_rst);
    `EDGE_RULE = EDGE_EVEN;
    target_try = $time;
    wait_core_start("the first even-edge try");
    delay = core_rst_falls[$] - target_try;
    $display("[%0t] core_rst fell %0d ps after the rise of tx_div_rst that began the try", $time, delay);

    void'(card_release_times.pop_back());
    held_card_reset(1'b1);
    period = try_period();
    wait (dut.ctrl_clk === 1'b0);
    @(posedge dut.ctrl_clk);
    issue_edge = $time;

    // the read is placed on the first try that leaves room for the frame
    target_index = failed_tries.size() - 1;
    target_try   = failed_tries[$];
    while (target_try + delay - $time < 2 * longint'(READ_ISSUE_BIT + 2) * SCK_PERIOD_PS) begin
      target_try += period;
      target_index++;
    end
    fall = target_try + delay;

    // addr[0] rises at the pins, passes two flops and sets bus_req on the
    // third ctrl edge. That edge must be the last one at or before the fall,
    // so that the first edge after the fall takes the request.
    while (issue_edge + CTRL_PERIOD_PS <= fall) issue_edge += CTRL_PERIOD_PS;
    frame_start = issue_edge - 3 * CTRL_PERIOD_PS + CTRL_PERIOD_PS / 2
                  - SCK_PERIOD_PS / 2 - READ_ISSUE_BIT * SCK_PERIOD_PS;
    $display("[%0t] core_rst expected to fall at %0d ps, read frame starts at %0d ps", $time, fall, frame_start);
    if (spi.busy) fail("SPI master busy before the timed read");

    fork
      begin
        wait (failed_tries.size() > target_index);
        if (failed_tries[target_index] != target_try)
          fail($sformatf("failed try %0d ended at %0d ps, predicted %0d ps", target_index,
                         failed_tries[target_index], target_try));
        `EDGE_RULE = EDGE_EVEN;
      end
      begin
        #(frame_start - $time);
        spi.read_reg(REG_ARRIVAL_ERR, value, status);
      end
    join

    if (core_rst_falls.size() == 0 || core_rst_falls[$] < fall - 100_000) begin
      fail("core_rst did not fall during the timed read");
      return;
    end
    foreach (bus_req_rises[i])
      if (bus_req_rises[i] <= core_rst_falls[$] && core_rst_falls[$] < bus_req_rises[i] + CTRL_PERIOD_PS)
        hit = 1'b1;
    $display("[%0t] core_rst fell at %0d ps (predicted %0d), bus_req rose at %0d ps, read of %04x: status %02x data %08x",
             $time, core_rst_falls[$], fall, bus_req_rises[$], REG_ARRIVAL_ERR, status, value);
    if (!hit)
      fail($sformatf("the read's bus request rose at %0d ps, not in the ctrl cycle before core_rst fell at %0d ps",
                     bus_req_rises[$], core_rst_falls[$]));
    else if (!(status == STATUS_RESET || (status == STATUS_OK && value == 0)))
      fail($sformatf("core read issued in the first ctrl cycle after core_rst fell ended with %02x and %08x",
                     status, value));
    else
      first_cycle_hits++;
  endtask

  // ==========================================================================
  // Core start with launch skew beyond its bound
  // ==========================================================================

  // run_tests.sh fixes the stop path at 1 ns and delays the 4 ns launch by
  // 2 ns more, so the first two tries start the divider on the wrong edge.
  // The 2 ns launch of the third try must start it with the core clock rising
  // on the 0 degree phase clock, and no alarm may be raised.
  localparam int SKEW_FAILED_TRIES = 2;

  realtime phase_clk_rise;

`ifndef NETLIST
  always @(posedge dut.clocks.phase_clk) phase_clk_rise = $realtime;
`endif

  task automatic core_start_skewed();
`ifdef NETLIST
    fail("core_start_skew reads the launch edge of clock_reset, which the netlist does not have");
`else
    int     tries = 0;
    longint released;

    if (!$test$plusargs("launch_skew=")) begin
      fail("the test needs +launch_skew=tx_sync,...");
      finish_test();
    end
    card_reset(1_000_000 + longint'($urandom() % 8000), 1'b1);
    released = card_release_times[$];
    foreach (failed_tries[i]) if (failed_tries[i] > released) tries++;
    $display("[%0t] core started after %0d failed tries, on launch %0d", $time, tries, dut.clocks.launch_edge);
    if (tries != SKEW_FAILED_TRIES)
      fail($sformatf("core started after %0d failed tries, %0d expected with the skew", tries, SKEW_FAILED_TRIES));
    if (dut.clocks.launch_edge !== 2'd2)
      fail($sformatf("core started on launch %0d, the 2 ns launch (2) expected", dut.clocks.launch_edge));

    @(posedge dut.core_clk);
    #1;
    if ($realtime - 1 != phase_clk_rise)
      fail($sformatf("core clock rose %0.0f ps after the 0 degree phase clock", $realtime - 1 - phase_clk_rise));
    check_alarm(32'h0, "after the skewed core start");
`endif
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // A commit reaches the air within a fold (about 1,100 cycles, taken as
  // 2,000) and two symbols.
  localparam longint SWAP_BOUND_PS = 2 * SYMBOL_PS + 2000 * REF_PERIOD_PS;

  longint latency_reference = -1;
  longint latency_max;
  int     frames_checked;
  int     frames_matched;
  int     frames_muted;
  int     commit_index;
  int     set_seen_index [$];

  function automatic int layer_frame_of(longint marker_time);
    for (int f = fronthaul.marker_nominal.size() - 1; f >= 0; f--)
      if (marker_time >= fronthaul.marker_nominal[f] && marker_time - fronthaul.marker_nominal[f] < SYMBOL_PS)
        return f;
    return -1;
  endfunction

  function automatic bit is_fault(int frame, string kind);
    foreach (fault_frames[i]) if (fault_frames[i] == frame && fault_kinds[i] == kind) return 1'b1;
    return 1'b0;
  endfunction

  // Every antenna must match one and the same set, and the commits must be
  // taken in order.
  longint payload_last_time = -1;
  int     payload_last_set;
  bit     payload_last_bank;

  function automatic void check_payload(AntennaFrame frame, int f);
    bit antenna_ok [8][];
    int candidates [$];
    int chosen = -1;
    for (int a = 0; a < 8; a++) antenna_ok[a] = new[set_count + 1];
    for (int k = 0; k <= set_count; k++)
      for (int a = 0; a < 8; a++) begin
        antenna_ok[a][k] = 1'b1;
        for (int s = 0; s < SUBCARRIERS && antenna_ok[a][k]; s++) begin
          logic [63:0] seen = frame.payload[4 * s + a / 2];
          logic [63:0] want = expected_word(k, f, 4 * s + a / 2);
          if ((a % 2 == 0) ? (seen[63:32] != want[63:32]) : (seen[31:0] != want[31:0]))
            antenna_ok[a][k] = 1'b0;
        end
      end

    // commit indices that this frame may show
    for (int j = commit_index; j < committed_sets.size(); j++) begin
      int  k = (committed_sets[j] < 0) ? set_count : committed_sets[j];
      bit  all = 1'b1;
      if (commit_times[j] > frame.marker_time) break;
      for (int a = 0; a < 8; a++) all &= antenna_ok[a][k];
      if (all) chosen = j;
    end

    frames_checked++;
    if (chosen >= 0) begin
      int set = (committed_sets[chosen] < 0) ? set_count : committed_sets[chosen];
      frames_matched++;
      layer_delivered[f] = 1'b1;
      layer_set[f] = set;
      if (set_frames.exists(set)) set_frames[set]++;
      else                        set_frames[set] = 1;
      if (payload_last_time >= 0 && frame.marker_time - payload_last_time <= SYMBOL_PS + 100
          && set != payload_last_set && frame.bank() == payload_last_bank)
        fail($sformatf("layer frame %0d at %0d ps moved from set %0d to set %0d with the bank flag unchanged",
                       f, frame.marker_time, payload_last_set, set));
      payload_last_time = frame.marker_time;
      payload_last_set  = set;
      payload_last_bank = frame.bank();
      commit_index = chosen;
      for (int j = chosen + 1; j < committed_sets.size(); j++)
        if (frame.marker_time > commit_times[j] + SWAP_BOUND_PS) begin
          fail($sformatf("layer frame %0d at %0d ps still on commit %0d, commit %0d was written at %0d ps",
                         f, frame.marker_time, chosen, j, commit_times[j]));
          break;
        end
      return;
    end

    begin
      bit each = 1'b1;
      int p_first = -1;
      for (int a = 0; a < 8; a++) begin
        bit any = 1'b0;
        for (int k = 0; k <= set_count; k++) any |= antenna_ok[a][k];
        each &= any;
      end
      if (each) begin
        string sets = "";
        for (int a = 0; a < 8; a++) begin
          int k0 = -1;
          for (int k = 0; k <= set_count; k++) if (antenna_ok[a][k] && k0 < 0) k0 = k;
          sets = {sets, $sformatf(" %0d", k0)};
        end
        fail($sformatf("mixed beam in layer frame %0d (marker at %0d ps), set per antenna:%s",
                       f, frame.marker_time, sets));
        return;
      end
      begin
        int k = (committed_sets.size() > 0) ? committed_sets[commit_index] : 0;
        int first = -1;
        int last  = -1;
        int count = 0;
        for (int p = 0; p < PAYLOAD_WORDS; p++)
          if (frame.payload[p] != expected_word(k, f, p)) begin
            if (first < 0) first = p;
            last = p;
            count++;
          end
        if (first >= 0)
          fail($sformatf("layer frame %0d word %0d at %0d ps: expected %016x, seen %016x (set %0d, %0d words differ, last %0d)",
                         f, first, frame.word_time(first), expected_word(k, f, first),
                         frame.payload[first], k, count, last));
      end
    end
  endfunction

  // Words received before the disturbance leave intact or as zero (when
  // released after the loss was declared), never as other data. Every output
  // word of a subcarrier is weighted from all four of its layer words, so a
  // word counts as received only with the whole subcarrier. With full frames
  // a lane skew is found only at the idle words, long after the subcarrier
  // it cut has left.
  function automatic void check_disturbed(AntennaFrame frame, int f, int word, bit zero);
    int sets [$];
    int k = set_count;
    for (int j = commit_index; j < committed_sets.size(); j++)
      if (commit_times[j] <= frame.marker_time)
        sets.push_back((committed_sets[j] < 0) ? set_count : committed_sets[j]);
    if (sets.size() == 0) sets.push_back(set_count);
    k = sets[$];
    frames_checked++;
    for (int p = 0; p < PAYLOAD_WORDS; p++) begin
      bit received = PAYLOAD_FIRST + 4 * (p / 4) + 3 < word;
      bit known = 1'b0;
      if (frame.payload[p] == 0) continue;
      foreach (sets[n]) if (frame.payload[p] == expected_word(sets[n], f, p)) known = 1'b1;
      if (received && known) continue;
      if (!received && !zero) continue;
      fail($sformatf("layer frame %0d word %0d at %0d ps, %s the disturbance at word %0d: expected %s, seen %016x",
                     f, p, frame.word_time(p), received ? "received before" : "lost in", word,
                     received ? $sformatf("%016x or zero", expected_word(k, f, p)) : "zero",
                     frame.payload[p]));
      return;
    end

    // A frame that left whole all the same is known to the statistics.
    foreach (sets[n]) begin
      bit whole = !frame.mute();
      for (int p = 0; p < PAYLOAD_WORDS && whole; p++) whole = frame.payload[p] == expected_word(sets[n], f, p);
      if (whole) layer_set[f] = sets[n];
    end
  endfunction

  longint partial_from [$];
  longint partial_until [$];

  // ---------------------------------------------------------------- release offset changes
  // Frames whose marker leaves within OFFSET_WINDOW_PS of a RELEASE_OFFSET
  // write are judged subcarrier by subcarrier, and at most one layer frame
  // may be lost to the change.
  localparam longint OFFSET_WINDOW_PS = 3 * SYMBOL_PS;

  longint offset_from [$];
  int     offset_delta [$];
  bit     layer_delivered [int];
  int     set_frames [int];

  // The write takes effect WRITE_EFFECT_PS after it starts, and the frame
  // then being released can have left up to a symbol earlier. With full
  // frames that is before the write started.
  function automatic int offset_window(longint t);
    foreach (offset_from[i]) begin
      longint first = offset_from[i] + WRITE_EFFECT_PS - SYMBOL_PS;
      if (first > offset_from[i]) first = offset_from[i];
      if (t >= first && t <= offset_from[i] + OFFSET_WINDOW_PS) return i;
    end
    return -1;
  endfunction

  // The frame being released when the new value arrives ends there. Its
  // earlier subcarriers leave intact and the rest as zero.
  function automatic void check_offset_frame(AntennaFrame frame, int f, int change);
    int sets [$];
    int set = set_count;
    int first_zero = -1;
    for (int j = commit_index; j < committed_sets.size(); j++)
      if (commit_times[j] <= frame.marker_time)
        sets.push_back((committed_sets[j] < 0) ? set_count : committed_sets[j]);
    if (sets.size() > 0) set = sets[$];
    frames_checked++;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      bit whole = 1'b0;
      bit zero  = 1'b1;
      foreach (sets[n]) begin
        bit same = 1'b1;
        for (int j = 0; j < 4; j++) same &= frame.payload[4 * s + j] == expected_word(sets[n], f, 4 * s + j);
        if (same) begin
          whole = 1'b1;
          set   = sets[n];
        end
      end
      for (int j = 0; j < 4; j++) zero &= frame.payload[4 * s + j] == 0;
      if (zero) begin
        if (first_zero < 0) first_zero = s;
      end else if (!whole || first_zero >= 0) begin
        int p = 4 * s;
        while (p < 4 * s + 3 && (whole || frame.payload[p] == expected_word(set, f, p))) p++;
        fail($sformatf("layer frame %0d subcarrier %0d at %0d ps, release offset written at %0d ps: %s, word %0d expected %016x, seen %016x",
                       f, s, frame.word_time(4 * s), offset_from[change],
                       !whole ? "neither its own payload nor zero"
                              : $sformatf("payload again after zero from subcarrier %0d", first_zero),
                       p, expected_word(set, f, p), frame.payload[p]));
        if ($test$plusargs("verbose"))
          for (int n = 0; n < PAYLOAD_WORDS; n++)
            $display("  word %0d seen %016x, frame %0d %016x, frame %0d %016x, frame %0d %016x", n,
                     frame.payload[n], f - 1, expected_word(set, f - 1, n), f, expected_word(set, f, n),
                     f + 1, expected_word(set, f + 1, n));
        return;
      end
    end
    if (first_zero < 0) begin
      layer_delivered[f] = 1'b1;
      frames_matched++;
    end else begin
      $display("layer frame %0d ended at subcarrier %0d by the release offset change", f, first_zero);
    end
  endfunction

  // One marker gap in the window may differ from a symbol, by the offset
  // change modulo a symbol, and never so little that frames overlap.
  function automatic void check_offset_gaps();
    foreach (offset_from[i]) begin
      int     odd = 0;
      longint step = longint'(offset_delta[i]) * REF_PERIOD_PS;
      for (int n = 1; n < frontend.frames.size(); n++) begin
        longint t   = frontend.frames[n].marker_time;
        longint gap = t - frontend.frames[n - 1].marker_time;
        if (t < offset_from[i] || t > offset_from[i] + OFFSET_WINDOW_PS + SYMBOL_PS) continue;
        if (gap >= SYMBOL_PS - 100 && gap <= SYMBOL_PS + 100) continue;
        odd++;
        if (((gap - step) % SYMBOL_PS + SYMBOL_PS) % SYMBOL_PS > 100
            && ((gap - step) % SYMBOL_PS + SYMBOL_PS) % SYMBOL_PS < SYMBOL_PS - 100)
          fail($sformatf("antenna marker at %0d ps follows the previous one by %0d ps after a release offset change of %0d",
                         t, gap, offset_delta[i]));
        if (gap < longint'(CRC_WORD + 1) * WORD_PS)
          fail($sformatf("antenna marker at %0d ps inside the previous frame", t));
      end
      if (odd > 1)
        fail($sformatf("%0d marker gaps differ from a symbol after the release offset write at %0d ps",
                       odd, offset_from[i]));
    end
  endfunction

  function automatic void check_offset_cost();
    foreach (offset_from[i]) begin
      int lost [$];
      for (int f = 0; f < fronthaul.marker_nominal.size(); f++) begin
        longint t = fronthaul.marker_nominal[f];
        if (t >= offset_from[i] - SYMBOL_PS && t <= offset_from[i] + OFFSET_WINDOW_PS && !layer_delivered.exists(f))
          lost.push_back(f);
      end
      $display("release offset change of %0d at %0d ps: %0d layer frames not delivered bit for bit",
               offset_delta[i], offset_from[i], lost.size());
      if (lost.size() > 1)
        fail($sformatf("release offset change at %0d ps cost %0d layer frames (%0d to %0d), at most one allowed",
                       offset_from[i], lost.size(), lost[0], lost[$]));
    end
  endfunction

  // ---------------------------------------------------------------- sync_in reloads
  // The first antenna marker after a reload follows the one before it by a
  // symbol plus the shift, also where that puts it straight after the CRC
  // word. Every other gap after the stream starts is one symbol.
  function automatic void check_sync_gaps();
    int reload_gaps [$];
    if (sync_reload_times.size() == 0) return;
    foreach (sync_reload_times[r]) begin
      longint want = SYMBOL_PS + sync_reload_shifts[r] * REF_PERIOD_PS;
      longint gap;
      int     n = 1;
      while (n < frontend.frames.size() && frontend.frames[n].marker_time <= sync_reload_times[r]) n++;
      if (n >= frontend.frames.size()) begin
        fail($sformatf("no antenna marker after the sync_in reload at %0d ps", sync_reload_times[r]));
        continue;
      end
      gap = frontend.frames[n].marker_time - frontend.frames[n - 1].marker_time;
      reload_gaps.push_back(n);
      $display("sync_in reload of %0d cycles at %0d ps: marker gap %0d cycles, %0d idle words after the CRC word",
               sync_reload_shifts[r], sync_reload_times[r], gap / WORD_PS, gap / WORD_PS - CRC_WORD - 1);
      if (gap < want - 100 || gap > want + 100)
        fail($sformatf("antenna marker at %0d ps follows the previous one by %0d cycles after the sync_in reload at %0d ps, expected %0d",
                       frontend.frames[n].marker_time, gap / WORD_PS, sync_reload_times[r], want / WORD_PS));
    end
    for (int n = 1; n < frontend.frames.size(); n++) begin
      longint gap = frontend.frames[n].marker_time - frontend.frames[n - 1].marker_time;
      bit     reload_gap = 1'b0;
      foreach (reload_gaps[i]) if (reload_gaps[i] == n) reload_gap = 1'b1;
      if (reload_gap || frontend.frames[n - 1].marker_time < stream_start_ps) continue;
      if (offset_window(frontend.frames[n].marker_time) >= 0) continue;
      if (gap < SYMBOL_PS - 100 || gap > SYMBOL_PS + 100)
        fail($sformatf("antenna marker at %0d ps follows the previous one by %0d cycles with no sync_in reload",
                       frontend.frames[n].marker_time, gap / WORD_PS));
    end
  endfunction

  // ---------------------------------------------------------------- bank flag
  // Payload word 0 leaves the weighting WORD0_LEAD_PS after the first marker
  // bit of its frame reaches the antenna pins.
  localparam longint WORD0_LEAD_PS = REF_PERIOD_PS / 2;
  localparam longint WORD0_SLACK_PS = 2 * REF_PERIOD_PS;
  localparam longint SWAP_AHEAD_PS = 16 * REF_PERIOD_PS;

  longint bank_last_word0 = -1;
  int     bank_last_flag;
  int     bank_frames;
  int     bank_toggles;

  function automatic longint word0_of(AntennaFrame frame, output bit bank);
    longint want = frame.marker_time + WORD0_LEAD_PS;
    foreach (word0_times[i])
      if (word0_times[i] >= want - WORD0_SLACK_PS && word0_times[i] <= want + WORD0_SLACK_PS) begin
        bank = word0_banks[i];
        return word0_times[i];
      end
    bank = 1'b0;
    return -1;
  endfunction

  function automatic void check_bank(AntennaFrame frame);
    bit     bank;
    longint word0 = word0_of(frame, bank);
    if (!frame.crc_ok) return;
    bank_frames++;
`ifdef NETLIST
    // ant_bank is read only by an assertion, so synthesis removes it and
    // the netlist run checks the flag against the swaps alone.
    bank = frame.bank();
`endif
    if (frame.bank() != bank) begin
      // Word 0 of the first frame at a new release offset can reach the
      // framer a cycle or two off its slot, inside the slack above. It is
      // then sent as zero and the flag stays clear, as for a word not valid.
      if (offset_window(frame.marker_time) >= 0 && !frame.bank() && frame.payload[0] == 0) return;
      fail($sformatf("antenna frame at %0d ps: bank flag %0d, payload word 0 %s", frame.marker_time,
                     frame.bank(), word0 < 0 ? "not valid" : $sformatf("from bank %0d", bank)));
      return;
    end
    if (word0 < 0) return;
    if (bank_last_word0 >= 0 && word0 - bank_last_word0 <= SYMBOL_PS + WORD0_SLACK_PS
        && count_between(core_reset_times, bank_last_word0, word0) == 0) begin
      int swaps = count_between(swap_times, bank_last_word0 - SWAP_AHEAD_PS, word0 - SWAP_AHEAD_PS);
      if ((swaps % 2 == 1) != (frame.bank() != bank_last_flag))
        fail($sformatf("antenna frame at %0d ps: bank flag %0d after %0d, with %0d swaps between",
                       frame.marker_time, frame.bank(), bank_last_flag, swaps));
      if (frame.bank() != bank_last_flag) bank_toggles++;
    end
    bank_last_word0 = word0;
    bank_last_flag  = frame.bank();
  endfunction

  function automatic bit partial(longint t);
    foreach (partial_from[i]) if (t >= partial_from[i] && t <= partial_until[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit quiet_allowed(longint t);
    foreach (quiet_from[i]) if (t >= quiet_from[i] && t <= quiet_until[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_latency(AntennaFrame frame, int f);
    longint actual  = frame.marker_time - fronthaul.marker_actual[f];
    longint nominal = frame.marker_time - fronthaul.marker_nominal[f] - latency_shift_at(frame.marker_time);
    if (actual > latency_max) latency_max = actual;
    if (actual > LATENCY_MAX_PS)
      fail($sformatf("latency %0d ps in layer frame %0d exceeds 3 us", actual, f));
    if (latency_reference < 0) begin
      latency_reference = nominal;
      $display("latency at the pins %0d ps (%0d ps without wander), layer frame %0d", actual, nominal, f);
    end else if (nominal - latency_reference > 50 || latency_reference - nominal > 50) begin
      fail($sformatf("latency moved from %0d ps to %0d ps at layer frame %0d (marker at %0d ps)",
                     latency_reference, nominal, f, frame.marker_time));
    end
  endfunction

  int frames_before_commit;

  function automatic void check_frame(AntennaFrame frame);
    int     f = layer_frame_of(frame.marker_time);
    bit     muted_zero = 1'b1;

    // muted from the release of rst_n until the host commits
    foreach (card_release_times[i])
      if (frame.crc_ok && frame.marker_time >= card_release_times[i]
          && (i >= card_commit_times.size() || frame.marker_time < card_commit_times[i])) begin
        frames_before_commit++;
        if (!frame.mute())
          fail($sformatf("frame at %0d ps not muted, rst_n released at %0d ps and no host commit since",
                         frame.marker_time, card_release_times[i]));
      end

    foreach (cut_from[i])
      if (frame.marker_time >= cut_from[i] && frame.marker_time <= cut_until[i]) return;

    if (!frame.crc_ok)    fail($sformatf("antenna frame at %0d ps has a bad CRC", frame.marker_time));
    if (!frame.header_ok) fail($sformatf("antenna frame at %0d ps has a bad header", frame.marker_time));

    // the payload and the mute flag of a loop frame were checked on arrival
    if (loop_case && f >= 0 && f < frame_count) begin
      if (!frame.mute() && !exempt(frame.marker_time)) check_latency(frame, f);
      return;
    end

    foreach (frame.payload[p]) if (frame.payload[p] != 0) muted_zero = 1'b0;

    foreach (mute_from[i])
      if (frame.marker_time >= mute_from[i] && frame.marker_time <= mute_until[i] && !frame.mute())
        fail($sformatf("frame at %0d ps not muted, layer link lost at %0d ps", frame.marker_time,
                       loss_time[i]));
    foreach (zero_from[i])
      for (int p = 0; p < PAYLOAD_WORDS; p++) begin
        longint t = frame.word_time(p);
        if (t >= zero_from[i] && t <= zero_until[i] && frame.payload[p] != 0) begin
          fail($sformatf("payload word %0d at %0d ps not zero after a layer link loss (zero expected from %0d ps)",
                         p, t, zero_from[i]));
          break;
        end
      end

    if (frame.mute()) begin
      frames_muted++;
      if (!muted_zero) fail($sformatf("muted frame at %0d ps carries payload", frame.marker_time));
      if (!quiet_allowed(frame.marker_time) && f >= 0 && !is_fault(f, "crc"))
        fail($sformatf("layer frame %0d muted at %0d ps with the card in normal operation",
                       f, frame.marker_time));
      return;
    end

    if (f < 0) begin
      if (!muted_zero) fail($sformatf("frame at %0d ps carries payload with no layer frame", frame.marker_time));
      else if (!quiet_allowed(frame.marker_time))
        fail($sformatf("frame at %0d ps is not muted and has no layer frame", frame.marker_time));
      return;
    end

    if (offset_window(frame.marker_time) >= 0) begin
      if (!is_fault(f, "crc")) check_offset_frame(frame, f, offset_window(frame.marker_time));
      return;
    end
    if (exempt(frame.marker_time)) return;
    check_latency(frame, f);

    if (is_fault(f, "crc")) return;
    if (partial(frame.marker_time)) begin
      check_disturbed(frame, f, PAYLOAD_FIRST + PAYLOAD_WORDS, 1'b0);
      return;
    end
    foreach (disturbed_frame[i])
      if (disturbed_frame[i] == f) begin
        check_disturbed(frame, f, disturbed_word[i], disturbed_zero[i]);
        return;
      end
    check_payload(frame, f);
  endfunction

  // ==========================================================================
  // Closed loop
  // ==========================================================================

  bit          loop_case;
  longint      obs_latency_ps   = -1;
  int          obs_frame_count  = -1;
  int          obs_first_symbol;
  bit          obs_first_given;
  longint      loop_end_ps      = -1;
  longint      loop_time_zero;
  int          loop_symbol [$];
  bit          loop_mute [$];
  bit          loop_bank [$];
  bit          loop_whole [$];
  bit          loop_seen [int];
  int          loop_frames_failed;
  logic [63:0] loop_expected [$];
  logic [15:0] obs_words [$];
  bit          obs_scheduled [int];

  // The model's events that the testbench only has to recognize, because
  // their effect is already in the vectors.
  function automatic bit model_only_action(string action);
    return action inside {"obs_latency", "frontend_step", "frontend_subband_step", "frontend_delay", "dpd", "obs_crc",
                          "empty_subbands"};
  endfunction

  // ---------------------------------------------------------------- model outcomes
  typedef struct {
    int           symbol;
    int           antenna;
    string        outcome;
    longint       time_ps;
    longint       end_ps;
    logic [575:0] entries;         // subband s at [36s +: 36], {I, Q}
    logic [15:0]  alarm_word;
    logic [35:0]  delay_word;      // {4'b0, delta, T}
    bit           delay_alarm;
    int           parts;
  } outcome_t;

  localparam int PART_CORR    = 1;
  localparam int PART_ALARM   = 2;
  localparam int PART_UPDATES = 4;
  localparam int PART_CAL     = 8;
  localparam int PART_END     = 16;
  localparam int PART_DELAY   = 32;

  outcome_t outcomes [$];
  int       update_outcomes [$];
  int       delay_lines;

  function automatic bit known_outcome(string name);
    return name inside {"discard_unclean", "discard_busy", "discard_slot", "discard_recheck", "idle",
                        "accumulate", "finish", "update", "dropped"};
  endfunction

  // A line after an obs line belongs to it, once, and names its antenna
  // (any antenna when given as -1).
  function automatic bit attach(int antenna, int part, int size, int words_given);
    if (outcomes.size() == 0 || words_given != size) return 1'b0;
    if (antenna >= 0 && outcomes[$].antenna != antenna) return 1'b0;
    if (outcomes[$].parts & part) return 1'b0;
    outcomes[$].parts |= part;
    return 1'b1;
  endfunction

  task automatic read_outcomes();
    int    fd;
    string line;
    string words [$];
    int    line_number = 0;

    fd = $fopen(case_file("outcomes.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("outcomes.txt")});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      bit ok = 1'b0;
      line_number++;
      split_words(line, words);
      if (words.size() == 0) continue;
      case (words[0])
        "obs":
          if (words.size() == 6 && known_outcome(words[3])) begin
            outcome_t item;
            item.symbol  = words[1].atoi();
            item.antenna = words[2].atoi();
            item.outcome = words[3];
            item.time_ps = parse_number(words[4]);
            item.end_ps  = -1;
            item.entries = '0;
            item.parts   = 0;
            outcomes.push_back(item);
            ok = 1'b1;
          end
        "corr":
          if (words.size() >= 2 && attach(words[1].atoi(), PART_CORR, 34, words.size())) begin
            for (int s = 0; s < 16; s++) begin
              outcomes[$].entries[36 * s + 18 +: 18] = 18'(words[2 + 2 * s].atohex());
              outcomes[$].entries[36 * s +: 18]      = 18'(words[3 + 2 * s].atohex());
            end
            ok = 1'b1;
          end
        "alarm":
          if (words.size() >= 2 && attach(words[1].atoi(), PART_ALARM, 3, words.size())) begin
            outcomes[$].alarm_word = 16'(words[2].atohex());
            ok = 1'b1;
          end
        "updates": ok = words.size() >= 2 && attach(words[1].atoi(), PART_UPDATES, 3, words.size());
        "delay":
          if (words.size() == 4 && (words[3] inside {"0", "1"}) && attach(words[1].atoi(), PART_DELAY, 4, words.size())) begin
            outcomes[$].delay_word  = 36'(parse_number({"0x", words[2]}));
            outcomes[$].delay_alarm = words[3] == "1";
            delay_lines++;
            ok = 1'b1;
          end
        "cal":     ok = words.size() >= 2 && attach(words[1].atoi(), PART_CAL, 18, words.size());
        "end":
          if (attach(-1, PART_END, 2, words.size())) begin
            outcomes[$].end_ps = parse_number(words[1]);
            ok = 1'b1;
          end
        default: ;
      endcase
      if (!ok) begin
        fail($sformatf("unparsed line %0d in outcomes.txt: %s", line_number, line));
        break;
      end
    end
    $fclose(fd);

    foreach (outcomes[i]) begin
      int want = (outcomes[i].outcome == "update") ? PART_CORR | PART_ALARM | PART_UPDATES | PART_END
                                                     | (delay_lines > 0 ? PART_DELAY : 0) :
                 (outcomes[i].outcome == "finish") ? PART_CAL | PART_END :
                 (outcomes[i].outcome == "accumulate") ? PART_END : 0;
      if (outcomes[i].parts != want) begin
        fail($sformatf("outcomes.txt: the %s observation of symbol %0d lacks or repeats a corr, alarm, updates, delay, cal or end line",
                       outcomes[i].outcome, outcomes[i].symbol));
        break;
      end
      if (outcomes[i].outcome == "update") update_outcomes.push_back(i);
    end
  endtask

  // ---------------------------------------------------------------- register values over time
  RegisterTimeline timelines [int];
  longint          unavailable_from [$];
  longint          unavailable_until [$];

  task automatic read_registers();
    int    fd;
    string line;
    string words [$];
    int    line_number = 0;

    fd = $fopen(case_file("registers.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("registers.txt")});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split_words(line, words);
      if (words.size() == 0) continue;
      if (words.size() == 4 && words[1] == "unavailable" && words[2] == "dsp") begin
        unavailable_from.push_back(parse_number(words[0]));
        unavailable_until.push_back(parse_number(words[3]));
      end else if (words.size() == 3) begin
        longint      t       = parse_number(words[0]);
        int          address = words[1].atohex();
        logic [31:0] value   = 32'(words[2].atohex());
        if (!timelines.exists(address)) begin
          if (t != 0) begin
            fail($sformatf("registers.txt line %0d: register %04x has no value at time 0", line_number, address));
            break;
          end
          timelines[address] = new(value);
        end else begin
          timelines[address].change(t, value);
        end
      end else begin
        fail($sformatf("unparsed line %0d in registers.txt: %s", line_number, line));
        break;
      end
    end
    $fclose(fd);

    if (!timelines.exists(int'(REG_CONTROL)) || !timelines.exists(int'(REG_OBS_DISCARD))
        || !timelines.exists(int'(REG_LMS_STATUS)))
      fail("registers.txt lacks CONTROL, LMS_STATUS or OBS_DISCARD");
    for (int i = 0; i < 128; i++)
      if (!timelines.exists(int'(REG_CORRECTION_I) + i) || !timelines.exists(int'(REG_CORRECTION_Q) + i)
          || !timelines.exists(int'(REG_CALIBRATION) + i)
          || (i < 8 && (!timelines.exists(int'(REG_UPDATES) + i) || !timelines.exists(int'(REG_CORR_ALARM) + i)))) begin
        fail($sformatf("registers.txt lacks a register of entry or antenna %0d", i));
        break;
      end
  endtask

  task automatic read_loop_files();
    int    fd;
    string line;
    string words [$];

    if (obs_latency_ps < 0 || obs_frame_count < 0 || !obs_first_given || loop_end_ps < 0)
      fail("loop case.txt lacks obs_latency_ps, obs_frames, obs_first_symbol or loop_end_ps");

    fd = $fopen(case_file("frames.txt"), "r");
    if (fd == 0) fail({"cannot open ", case_file("frames.txt")});
    else begin
      while ($fgets(line, fd) > 0) begin
        split_words(line, words);
        if (words.size() == 0) continue;
        if (words.size() != 5 || words[0].atoi() != loop_symbol.size() || !(words[2] inside {"0", "1"})
            || !(words[3] inside {"0", "1"}) || !(words[4] inside {"0", "1"})) begin
          fail({"unparsed line in frames.txt: ", line});
          break;
        end
        loop_symbol.push_back(words[1].atoi());
        loop_mute.push_back(words[2] == "1");
        loop_bank.push_back(words[3] == "1");
        loop_whole.push_back(words[4] == "1");
      end
      $fclose(fd);
      if (loop_symbol.size() != frame_count)
        fail($sformatf("frames.txt lists %0d frames, expected %0d", loop_symbol.size(), frame_count));
    end

    begin
      logic [63:0] value;
      fd = $fopen(case_file("expected_loop.hex"), "r");
      if (fd == 0) fail({"cannot open ", case_file("expected_loop.hex")});
      else begin
        while ($fscanf(fd, "%h", value) == 1) loop_expected.push_back(value);
        $fclose(fd);
        if (loop_expected.size() != frame_count * PAYLOAD_WORDS)
          fail($sformatf("expected_loop.hex holds %0d words, expected %0d", loop_expected.size(),
                         frame_count * PAYLOAD_WORDS));
      end
    end

    begin
      logic [15:0] value;
      fd = $fopen(case_file("obs_frames.hex"), "r");
      if (fd == 0) fail({"cannot open ", case_file("obs_frames.hex")});
      else begin
        while ($fscanf(fd, "%h", value) == 1) obs_words.push_back(value);
        $fclose(fd);
        if (obs_words.size() != obs_frame_count * OBS_FRAME_WORDS)
          fail($sformatf("obs_frames.hex holds %0d words, expected %0d", obs_words.size(),
                         obs_frame_count * OBS_FRAME_WORDS));
      end
    end

    read_outcomes();
    read_registers();
  endtask

  // ---------------------------------------------------------------- antenna frames
  // The model counts symbols from the one that carries layer frame 0, and
  // the card from its frame reset. The difference is taken from the first
  // frame and must then hold, and the observation frames echo the card's
  // number, as the front-end card does.
  localparam longint MARKER_AFTER_WORD0_PS = longint'(TX_MARKER_LEAD + PAYLOAD_FIRST) * REF_PERIOD_PS + 30_000;

  int     symbol_offset = 0;
  bit     symbol_offset_known;
  longint marker_offset_seen = -1;
  int     loop_frames_checked;

  function automatic int model_symbol_of(AntennaFrame frame);
    longint nominal = loop_time_zero + longint'(release_offset_case) * REF_PERIOD_PS + MARKER_AFTER_WORD0_PS;
    longint offset  = frame.marker_time - nominal;
    return int'((offset >= 0) ? (offset + SYMBOL_PS / 2) / SYMBOL_PS : -((-offset + SYMBOL_PS / 2) / SYMBOL_PS));
  endfunction

  // The bank flag is judged against the first unmuted frame, and again
  // after every core reset, which leaves the active bank to the card.
  int first_unmuted_bank = -1;
  int bank_reference_resets;

  function automatic void check_loop_frame(AntennaFrame frame, int f);
    int index = f * PAYLOAD_WORDS;
    loop_seen[f] = 1'b1;
    loop_frames_checked++;
    if (16'(loop_symbol[f] + symbol_offset) != 16'(frame.symbol))
      fail($sformatf("layer frame %0d at %0d ps left as symbol %0d, the model sends it as symbol %0d (card number %0d)",
                     f, frame.marker_time, frame.symbol - symbol_offset, loop_symbol[f],
                     16'(loop_symbol[f] + symbol_offset)));
    if (frame.mute() != loop_mute[f]) begin
      fail($sformatf("layer frame %0d at %0d ps has mute %0d, expected %0d", f, frame.marker_time, frame.mute(),
                     loop_mute[f]));
      loop_frames_failed++;
      return;
    end
    if (!frame.mute()) begin
      int resets = count_between(core_reset_times, 0, frame.marker_time);
      if (first_unmuted_bank < 0 || resets != bank_reference_resets) begin
        first_unmuted_bank    = frame.bank();
        bank_reference_resets = resets;
      end
      if ((frame.bank() ^ first_unmuted_bank[0]) != loop_bank[f])
        fail($sformatf("layer frame %0d at %0d ps: bank flag %0d, expected %0d (swaps since the reference frame, modulo 2: %0d)",
                       f, frame.marker_time, frame.bank(), loop_bank[f] ^ first_unmuted_bank[0], loop_bank[f]));
    end
    for (int p = 0; p < PAYLOAD_WORDS; p++) begin
      logic [63:0] want = loop_expected[index + p];
      if (frame.payload[p] == want || (!loop_whole[f] && frame.payload[p] == 0)) continue;
      fail($sformatf("layer frame %0d word %0d at %0d ps: expected %s, seen %016x", f, p, frame.word_time(p),
                     loop_whole[f] ? $sformatf("%016x", want) : $sformatf("%016x or zero", want),
                     frame.payload[p]));
      loop_frames_failed++;
      return;
    end
    if (!frame.mute() && loop_whole[f]) begin
      frames_matched++;
      layer_delivered[f] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------- observation frames
  int     latency_from_symbol [$];
  longint latency_value_ps [$];

  function automatic longint obs_latency_of(int symbol);
    longint value = obs_latency_ps;
    foreach (latency_from_symbol[i]) if (symbol >= latency_from_symbol[i]) value = latency_value_ps[i];
    return value;
  endfunction

  // The echoed symbol number is replaced and the CRC corrected by the CRC of
  // the difference alone, so a frame that the model sent with a bad CRC
  // keeps it.
  function automatic void send_observation(AntennaFrame frame, int symbol);
    int          first = (symbol - obs_first_symbol) * OBS_FRAME_WORDS;
    logic [15:0] words [] = new[OBS_FRAME_WORDS];
    logic [15:0] echoed;
    logic [31:0] crc_delta = '0;
    for (int w = 0; w < OBS_FRAME_WORDS; w++) words[w] = obs_words[first + w];
    if (words[2] != 16'(symbol))
      fail($sformatf("obs_frames.hex frame %0d echoes symbol %0d, expected %0d", symbol - obs_first_symbol,
                     words[2], symbol));
    echoed = 16'(frame.symbol) - 16'(symbol) + words[2];
    for (int w = 1; w < OBS_CRC_WORD; w++)
      crc_delta = crc32_bits(crc_delta, 64'((w == 2) ? words[2] ^ echoed : 16'd0), 16);
    words[2] = echoed;
    words[OBS_CRC_WORD]     ^= crc_delta[31:16];
    words[OBS_CRC_WORD + 1] ^= crc_delta[15:0];
    obs_scheduled[symbol] = 1'b1;
    obs_link.schedule_frame(frame.symbol, words, frame.marker_time + obs_latency_of(symbol));
  endfunction

  // Every antenna frame is checked as soon as it has been received, and the
  // observation of its symbol is then placed on the link.
  task automatic loop_frame_monitor();
    int next = 0;
    forever begin
      while (frontend.frames.size() <= next) #(100_000);
      begin
        AntennaFrame frame  = frontend.frames[next];
        int          symbol = model_symbol_of(frame);
        int          f      = layer_frame_of(frame.marker_time);
        next++;
        if (!symbol_offset_known && (f == 0 || symbol >= obs_first_symbol)) begin
          symbol_offset       = int'(16'(frame.symbol - symbol));
          symbol_offset_known = 1'b1;
          marker_offset_seen  = frame.marker_time - (loop_time_zero + longint'(symbol) * SYMBOL_PS
                                + longint'(release_offset_case) * REF_PERIOD_PS);
          $display("[%0t] model symbol %0d is card symbol %0d, antenna marker %0d ps after payload word 0 is read",
                   $time, symbol, frame.symbol, marker_offset_seen);
        end else if (symbol_offset_known && 16'(symbol + symbol_offset) != 16'(frame.symbol)) begin
          fail($sformatf("antenna frame at %0d ps carries symbol %0d, expected %0d", frame.marker_time,
                         frame.symbol, 16'(symbol + symbol_offset)));
        end
        if (f >= 0 && f < frame_count && f == symbol) check_loop_frame(frame, f);
        else if (f >= 0 && f < frame_count)
          fail($sformatf("layer frame %0d left in the antenna frame of model symbol %0d", f, symbol));
        if (symbol >= obs_first_symbol && symbol < obs_first_symbol + obs_frame_count && !obs_scheduled.exists(symbol))
          send_observation(frame, symbol);
        if (obs_link.schedule_error != "") begin
          fail(obs_link.schedule_error);
          obs_link.schedule_error = "";
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- correction transfers
  logic [35:0]  batch_data [16];
  int           batch_antenna = -1;
  int           batch_count;
  bit           batch_written [16];
  int           transfers_matched;
  int           transfers_extra;
  longint       transfer_delay_min = 64'h7fff_ffff_ffff_ffff;
  longint       transfer_delay_max = -64'h7fff_ffff_ffff_ffff;
  int           alarm_reads [$];

  function automatic void clear_batch();
    batch_antenna = -1;
    batch_count   = 0;
    foreach (batch_written[s]) batch_written[s] = 1'b0;
  endfunction

  // A batch is written through a core reset, so only the frame reset
  // clears it.
  always @(posedge dut.core_clk)
    if (loop_case && dut.frame_rst === 1'b1) begin
      clear_batch();
    end else if (loop_case) begin
      if (dut.weighting.corr_wr_en === 1'b1) take_correction(dut.weighting.corr_addr, dut.weighting.corr_data);
`ifdef NETLIST
      // corr_update has no name in the netlist, so a batch closes at its
      // 16th write.
      if (dut.weighting.corr_wr_en === 1'b1 && batch_count == 16) close_batch();
`else
      if (dut.weighting.corr_update === 1'b1) close_batch();
`endif
    end

  // The delay word of a batch reaches the mirror only. Words seen there and
  // words of the matched updates are paired in order, whichever comes first.
  int          delay_seen_antenna [$];
  logic [35:0] delay_seen_word [$];
  int          delay_want_antenna [$];
  logic [35:0] delay_want_word [$];
  int          delay_words_matched;

`ifndef NETLIST
  always @(posedge dut.core_clk)
    if (loop_case && dut.frame_rst !== 1'b1 && dut.adaptation.link.mirror_write === 1'b1
        && dut.adaptation.link.mirror_addr >= 8'd128) begin
      delay_seen_antenna.push_back(int'(dut.adaptation.link.mirror_addr) - 128);
      delay_seen_word.push_back(dut.adaptation.link.mirror_data);
      pair_delay_words();
    end
`endif

  function automatic void pair_delay_words();
    while (delay_seen_word.size() > 0 && delay_want_word.size() > 0) begin
      int          seen_antenna = delay_seen_antenna.pop_front();
      logic [35:0] seen_word    = delay_seen_word.pop_front();
      int          want_antenna = delay_want_antenna.pop_front();
      logic [35:0] want_word    = delay_want_word.pop_front();
      if (seen_antenna != want_antenna || seen_word != want_word)
        fail($sformatf("delay word into the mirror at %0d ps: antenna %0d %09x, the model's update has antenna %0d %09x",
                       $time, seen_antenna, seen_word, want_antenna, want_word));
      else
        delay_words_matched++;
    end
  endfunction

  function automatic void take_correction(logic [6:0] address, logic [35:0] data);
    int antenna = int'(address[6:4]);
    int subband = int'(address[3:0]);
    if (batch_antenna >= 0 && antenna != batch_antenna)
      fail($sformatf("correction transfer at %0d ps writes entry %0d inside a batch of antenna %0d", $time,
                     address, batch_antenna));
    else if (batch_written[subband])
      fail($sformatf("correction transfer at %0d ps writes entry %0d twice", $time, address));
    batch_antenna          = antenna;
    batch_written[subband] = 1'b1;
    batch_data[subband]    = data;
    batch_count++;
  endfunction

  function automatic void close_batch();
    logic [575:0] seen = '0;
    foreach (batch_data[s]) seen[36 * s +: 36] = batch_data[s];
    if (batch_count != 16) begin
      fail($sformatf("corr_update at %0d ps after %0d correction writes, expected 16", $time, batch_count));
    end else if (transfers_matched >= update_outcomes.size()) begin
      fail($sformatf("correction transfer of antenna %0d at %0d ps, but the model has only %0d updates",
                     batch_antenna, $time, update_outcomes.size()));
    end else begin
      outcome_t want = outcomes[update_outcomes[transfers_matched]];
      longint   delay = $time - (loop_time_zero + want.end_ps);
      // A transfer of another antenna is taken as one the model does not
      // have, so that the later ones are still compared in step.
      if (batch_antenna != want.antenna) begin
        fail($sformatf("correction transfer at %0d ps is of antenna %0d, the model's next update is of antenna %0d (symbol %0d)",
                       $time, batch_antenna, want.antenna, want.symbol));
        transfers_extra++;
        clear_batch();
        return;
      end else begin
        for (int s = 0; s < 16; s++)
          if (seen[36 * s +: 36] != want.entries[36 * s +: 36]) begin
            fail($sformatf("correction transfer %0d at %0d ps, antenna %0d subband %0d: expected I %05x Q %05x, seen I %05x Q %05x (symbol %0d)",
                           transfers_matched, $time, want.antenna, s, want.entries[36 * s + 18 +: 18],
                           want.entries[36 * s +: 18], seen[36 * s + 18 +: 18], seen[36 * s +: 18], want.symbol));
            break;
          end
      end
      if (delay_lines > 0) begin
        delay_want_antenna.push_back(want.antenna);
        delay_want_word.push_back(want.delay_word);
        pair_delay_words();
      end
      if (delay < transfer_delay_min) transfer_delay_min = delay;
      if (delay > transfer_delay_max) transfer_delay_max = delay;
      transfers_matched++;
      alarm_reads.push_back(batch_antenna);
    end
    clear_batch();
  endfunction

  // ---------------------------------------------------------------- correction range
  // Every correction written into the fold's table must lie within the
  // range of the clamp, in every test. +range_selfcheck narrows the range by
  // 0.05 dB and 0.05 degrees, so that a clamped correction fails, and ends
  // the test at the first one.
  real range_margin_db;
  real range_margin_deg;
  bit  range_selfcheck;
  int  range_checks;
  int  range_failures;

  always @(posedge dut.core_clk)
    if (dut.frame_rst !== 1'b1 && dut.weighting.corr_wr_en === 1'b1) begin
      check_range(int'(dut.weighting.corr_addr), dut.weighting.corr_data);
      if (range_selfcheck && range_failures > 0) finish_test();
    end

  function automatic void check_range(int address, logic [35:0] data);
    int radius;
    int angle;
    range_checks++;
    if (!correction_in_range(data, range_margin_db, range_margin_deg, radius, angle)) begin
      range_failures++;
      fail($sformatf("correction %0d written into the fold's table at %0d ps is outside the clamp's range: I %05x Q %05x, radius %0d, angle %0d",
                     address, $time, data[35:18], data[17:0], radius, angle));
    end
  endfunction

  // Values on either side of each limit, vectored by the specification's
  // CORDIC (radius low 726,424.3, high 1,026,148.6, angle 58,259.8).
  localparam int RANGE_POINT_I [11] = '{65536, 77891, 77892, 55141, 55140, 61584, 61583, 61584, 61583, -65536, 0};
  localparam int RANGE_POINT_Q [11] = '{0, 0, 0, 0, 0, 22415, 22416, -22415, -22416, 0, 65536};
  localparam bit RANGE_POINT_IN [11] = '{1, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0};

  function automatic void range_function_check();
    foreach (RANGE_POINT_I[k]) begin
      logic [35:0] entry = {18'(RANGE_POINT_I[k]), 18'(RANGE_POINT_Q[k])};
      int          radius;
      int          angle;
      if (correction_in_range(entry, 0.0, 0.0, radius, angle) != RANGE_POINT_IN[k])
        fail($sformatf("range test of I %0d Q %0d gave %s (radius %0d, angle %0d)", RANGE_POINT_I[k],
                       RANGE_POINT_Q[k], RANGE_POINT_IN[k] ? "outside" : "inside", radius, angle));
    end
  endfunction

  // ---------------------------------------------------------------- register reads
  // A read frame takes 64 SCK periods and the gap after it. A read starts
  // only when it ends a guard time before the next event is due, because the
  // model places every SPI event at its own time.
  localparam longint READ_FRAME_PS   = 64 * 160_000 + 80_000 + 160_000;
  localparam longint READ_ISSUE_PS   = 16 * 160_000;
  localparam longint READ_WINDOW_PS  = 2_000_000;
  localparam longint EVENT_GUARD_PS  = 1_000_000;

  longint next_event_due_ps = 64'h7fff_ffff_ffff_ffff;
  bit     event_running;
  bit     reader_stop;
  bit     reader_done;
  int     loop_reads;
  int     loop_reads_unavailable;
  int     rotation_reads;
  int     alarm_reads_done;
  int     last_alarm_antenna;

  function automatic string register_name(int address);
    if (address == int'(REG_CONTROL))     return "CONTROL";
    if (address == int'(REG_LMS_STATUS))  return "LMS_STATUS";
    if (address == int'(REG_OBS_DISCARD)) return "OBS_DISCARD";
    if (address == int'(REG_ALARM))       return "ALARM";
    if (address == int'(REG_DELAY_MU))    return "DELAY_MU";
    if (address >= int'(REG_DELAY) && address < int'(REG_DELAY) + 8)
      return $sformatf("DELAY of antenna %0d", address - int'(REG_DELAY));
    if (address >= int'(REG_UPDATES) && address < int'(REG_UPDATES) + 8)
      return $sformatf("UPDATES of antenna %0d", address - int'(REG_UPDATES));
    if (address >= int'(REG_CORR_ALARM) && address < int'(REG_CORR_ALARM) + 8)
      return $sformatf("CORR_ALARM of antenna %0d", address - int'(REG_CORR_ALARM));
    if (address >= int'(REG_CORRECTION_I) && address < int'(REG_CORRECTION_Q))
      return $sformatf("CORRECTION_I entry %0d", address - int'(REG_CORRECTION_I));
    if (address >= int'(REG_CORRECTION_Q) && address < int'(REG_CALIBRATION))
      return $sformatf("CORRECTION_Q entry %0d", address - int'(REG_CORRECTION_Q));
    if (address >= int'(REG_CALIBRATION) && address < int'(REG_CALIBRATION) + 128)
      return $sformatf("CALIBRATION entry %0d", address - int'(REG_CALIBRATION));
    return $sformatf("register %04x", address);
  endfunction

  function automatic bit loop_register(logic [14:0] address);
    return loop_case && timelines.exists(int'(address));
  endfunction

  function automatic bit dsp_unavailable(longint from, longint latest);
    foreach (unavailable_from[i])
      if (unavailable_from[i] <= latest && unavailable_until[i] >= from) return 1'b1;
    return 1'b0;
  endfunction

  // A CORRECTION_Q read of the entry whose CORRECTION_I was read last, with
  // no CORRECTION_Q read since, returns the Q part held by that read.
  int     pair_entry = -1;
  longint pair_issue;

  // reads that ended with 8'hA0, in model time, by address
  longint      pin_read_time  [int][$];
  logic [31:0] pin_read_value [int][$];

  // issue is when the card sees addr[0]
  function automatic void check_loop_read(logic [14:0] address, logic [31:0] value, logic [7:0] status,
                                          longint issue);
    RegisterTimeline timeline = timelines[int'(address)];
    longint from   = issue - loop_time_zero - READ_WINDOW_PS;
    longint latest = issue - loop_time_zero + READ_WINDOW_PS;
    bit     held   = 1'b0;
    loop_reads++;
    if (address inside {[REG_CORRECTION_Q : REG_CORRECTION_Q + 15'd127]}) begin
      held = pair_entry == int'(address - REG_CORRECTION_Q);
      pair_entry = -1;
    end else if (address inside {[REG_CORRECTION_I : REG_CORRECTION_I + 15'd127]}) begin
      pair_entry = status == STATUS_OK ? int'(address - REG_CORRECTION_I) : -1;
      pair_issue = issue;
    end
    // A dsp reset between the two reads drops the held part.
    if (held && !dsp_unavailable(pair_issue - loop_time_zero, latest)) begin
      from   = pair_issue - loop_time_zero - READ_WINDOW_PS;
      latest = pair_issue - loop_time_zero + READ_WINDOW_PS;
    end else if (held) begin
      from = pair_issue - loop_time_zero - READ_WINDOW_PS;
    end
    if (status == STATUS_RESET && domain_of(address) == "dsp" && dsp_unavailable(from, latest)) begin
      loop_reads_unavailable++;
      return;
    end
    if (status != STATUS_OK) begin
      fail($sformatf("read of %s at %0d ps ended with %02x", register_name(int'(address)), issue, status));
      return;
    end
    pin_read_time[int'(address)].push_back(issue - loop_time_zero);
    pin_read_value[int'(address)].push_back(value);
    if (address == REG_CONTROL) value = value & 32'h3;
    // The model follows only the delay bit of ALARM.
    if (address == REG_ALARM) value = value & ALARM_DELAY;
    if (!timeline.allows(from, latest, value))
      fail($sformatf("read of %s at %0d ps gave %08x, the model has %08x (%0d changes within 2 us)%s",
                     register_name(int'(address)), issue, value, timeline.at(from + READ_WINDOW_PS),
                     timeline.changes_between(from, latest),
                     held ? $sformatf(", judged at the CORRECTION_I read at %0d ps", pair_issue) : ""));
  endfunction

  task automatic loop_read(logic [14:0] address);
    logic [31:0] value;
    logic [7:0]  status;
    longint      issue = $time + READ_ISSUE_PS;
    spi.read_reg(address, value, status);
    if ($test$plusargs("verbose"))
      $display("[%0t] loop read %s = %08x status %02x", $time, register_name(int'(address)), value, status);
    check_loop_read(address, value, status, issue);
  endtask

  // ---------------------------------------------------------------- CONTROL read-modify-write
  // The write-back keeps every bit as read except LMS enable, as a host
  // driver would, and LMS_STATUS is read after it.
  task automatic control_rmw(int lms);
    logic [31:0] value;
    logic [7:0]  status;
    longint      issue = $time + READ_ISSUE_PS;

    spi.read_reg(REG_CONTROL, value, status);
    check_loop_read(REG_CONTROL, value, status, issue);
    value = (value & ~32'h1) | 32'(lms);
    spi.write_reg(REG_CONTROL, value, status);
    $display("[%0t] CONTROL read-modify-write %08x, status %02x", $time, value, status);
    if (status != STATUS_OK) fail($sformatf("CONTROL write-back at %0d ps ended with %02x", $time, status));
    else config_value[REG_CONTROL] = value;

    issue = $time + READ_ISSUE_PS;
    spi.read_reg(REG_LMS_STATUS, value, status);
    $display("[%0t] LMS_STATUS %08x after the write-back", $time, value);
    check_loop_read(REG_LMS_STATUS, value, status, issue);
  endtask

  // ---------------------------------------------------------------- correction pair
  // The case places an update of the entry between the two reads, and the
  // pair must equal the entry at one instant of the first read's window.
  task automatic correction_pair(int entry);
    RegisterTimeline timeline_i = timelines[int'(REG_CORRECTION_I) + entry];
    RegisterTimeline timeline_q = timelines[int'(REG_CORRECTION_Q) + entry];
    logic [31:0]     value_i;
    logic [31:0]     value_q;
    logic [7:0]      status_i;
    logic [7:0]      status_q;
    longint          issue_i = $time + READ_ISSUE_PS;
    longint          issue_q;
    longint          from;
    longint          latest;
    longint          instants [$];
    bit              matched = 1'b0;

    spi.read_reg(REG_CORRECTION_I + 15'(entry), value_i, status_i);
    check_loop_read(REG_CORRECTION_I + 15'(entry), value_i, status_i, issue_i);
    issue_q = $time + READ_ISSUE_PS;
    spi.read_reg(REG_CORRECTION_Q + 15'(entry), value_q, status_q);
    check_loop_read(REG_CORRECTION_Q + 15'(entry), value_q, status_q, issue_q);
    $display("[%0t] correction pair of entry %0d: I %08x Q %08x, the model has Q %08x at the second read",
             $time, entry, value_i, value_q, timeline_q.at(issue_q - loop_time_zero));

    from   = issue_i - loop_time_zero - READ_WINDOW_PS;
    latest = issue_i - loop_time_zero + READ_WINDOW_PS;
    if (timeline_q.changes_between(latest, issue_q - loop_time_zero - READ_WINDOW_PS) == 0) begin
      fail($sformatf("correction pair of entry %0d at %0d ps: the model changes its Q part nowhere between the reads",
                     entry, issue_i));
      return;
    end
    if (status_i != STATUS_OK || status_q != STATUS_OK) return;

    instants.push_back(from);
    foreach (timeline_i.times[k]) if (timeline_i.times[k] > from && timeline_i.times[k] <= latest)
      instants.push_back(timeline_i.times[k]);
    foreach (timeline_q.times[k]) if (timeline_q.times[k] > from && timeline_q.times[k] <= latest)
      instants.push_back(timeline_q.times[k]);
    foreach (instants[k])
      if (timeline_i.at(instants[k]) == value_i && timeline_q.at(instants[k]) == value_q) matched = 1'b1;
    if (!matched)
      fail($sformatf("correction pair of entry %0d read at %0d ps is I %08x Q %08x, not one value of the entry",
                     entry, issue_i, value_i, value_q));
  endtask

  // The rotation reads CONTROL or LMS_STATUS, OBS_DISCARD, UPDATES and the entries of the
  // antenna updated last, and walks CALIBRATION with a stride that is prime
  // to 128. A case that publishes DELAY also reads it in turn.
  function automatic logic [14:0] rotation_address(int step);
    int steps = timelines.exists(int'(REG_DELAY)) ? 7 : 6;
    int round = step / steps;
    int antenna = (alarm_reads_done > 0) ? last_alarm_antenna : round % 8;
    case (step % steps)
      0:       return REG_OBS_DISCARD;
      1:       return REG_UPDATES + 15'(round % 8);
      2:       return REG_CORRECTION_I + 15'(16 * antenna + round % 16);
      3:       return REG_CORRECTION_Q + 15'(16 * antenna + round % 16);
      4:       return REG_CALIBRATION + 15'((round * 37) % 128);
      5:       return round % 2 ? REG_LMS_STATUS : REG_CONTROL;
      default: return REG_DELAY + 15'(round % 8);
    endcase
  endfunction

  task automatic loop_reader();
    forever begin
      #(200_000);
      if (reader_stop) return;
      if (event_running || spi.busy || next_event_due_ps - $time < READ_FRAME_PS + EVENT_GUARD_PS) continue;
      if (alarm_reads.size() > 0) begin
        last_alarm_antenna = alarm_reads.pop_front();
        loop_read(REG_CORR_ALARM + 15'(last_alarm_antenna));
        alarm_reads_done++;
      end else begin
        loop_read(rotation_address(rotation_reads));
        rotation_reads++;
      end
    end
  endtask

  task automatic loop_final_reads();
    int addresses [$];
    foreach (timelines[address]) addresses.push_back(address);
    foreach (addresses[i]) loop_read(15'(addresses[i]));
    $display("[%0t] %0d registers read at the end of the loop", $time, addresses.size());
  endtask

  function automatic void loop_checks();
    for (int f = 0; f < frame_count; f++)
      if (!loop_seen.exists(f)) begin
        fail($sformatf("no antenna frame carried layer frame %0d", f));
        break;
      end
    for (int n = obs_first_symbol; n < obs_first_symbol + obs_frame_count; n++)
      if (!obs_scheduled.exists(n)) begin
        fail($sformatf("the observation frame of symbol %0d was never sent, no antenna frame of that symbol", n));
        break;
      end
    if (transfers_matched != update_outcomes.size())
      fail($sformatf("%0d correction transfers seen, the model has %0d updates", transfers_matched,
                     update_outcomes.size()));
`ifndef NETLIST
    if (delay_lines > 0 && (delay_seen_word.size() > 0 || delay_want_word.size() > 0
                            || delay_words_matched != transfers_matched))
      fail($sformatf("%0d delay words matched for %0d transfers, %0d seen and %0d expected left over",
                     delay_words_matched, transfers_matched, delay_seen_word.size(), delay_want_word.size()));
`endif
    if (obs_link.schedule_error != "") fail(obs_link.schedule_error);
    if (rotation_reads == 0) fail("no register read in rotation during the loop");
    if (obs_link.marker_offset_worst_ps > obs_link.wander_ps + 25.0)
      fail($sformatf("an observation marker left %0.0f ps from A_n + lambda", obs_link.marker_offset_worst_ps));
    $display("loop: %0d layer frames checked, %0d with a difference, symbol offset %0d, antenna marker %0d ps after word 0",
             loop_frames_checked, loop_frames_failed, symbol_offset, marker_offset_seen);
    $display("loop: %0d correction transfers matched, %0d not in the model, corr_update %0d to %0d ps after the model's end, %0d delay words matched",
             transfers_matched, transfers_extra, transfer_delay_min, transfer_delay_max, delay_words_matched);
    check_transfer_phases();
    check_fold_batch();
    outcome_checks();
    $display("loop: %0d register reads (%0d after updates, %0d in rotation), %0d ended with a1 in a dsp reload",
             loop_reads, alarm_reads_done, rotation_reads, loop_reads_unavailable);
    $display("loop: %0d observation frames sent, %0d stream moves, markers within %0.0f ps of A_n + lambda",
             obs_link.frame_word_sent.size(), obs_link.rephases, obs_link.marker_offset_worst_ps);
  endfunction

  // ==========================================================================
  // Outcomes of the adaptation
  // ==========================================================================

  // The transfers are compared with the model bit for bit, so these checks
  // judge the outcome that the specification requires of both. The
  // calibration and freeze checks run in every loop case. The others print
  // their figures whenever the case has the events they need, and judge them
  // when their plusarg gives a limit.
  localparam real SAMPLE_RATE_HZ = 36.0e6;

  function automatic real entry_phase(logic [35:0] entry);
    return $atan2(real'($signed(entry[17:0])), real'($signed(entry[35:18]))) * 180.0 / 3.14159265358979;
  endfunction

  function automatic real wrap_degrees(real angle);
    while (angle > 180.0) angle -= 360.0;
    while (angle <= -180.0) angle += 360.0;
    return angle;
  endfunction

  function automatic logic [35:0] outcome_entry(int index, int subband);
    return outcomes[index].entries[36 * subband +: 36];
  endfunction

  // Phase that a chain delay of ns needs at the centre of subband s, which
  // lies half a subcarrier off s - 7.5 because no subcarrier sits at DC
  function automatic real delay_phase(real ns, int subband);
    real spacing = SAMPLE_RATE_HZ / real'(FFT_POINTS);
    real centre  = real'(SUBBAND_WIDTH * subband) + real'(SUBBAND_WIDTH - 1) / 2.0
                   - real'(SUBCARRIERS / 2) + (subband >= SUBBANDS / 2 ? 1.0 : 0.0);
    return 360.0 * centre * spacing * ns * 1.0e-9;
  endfunction

  function automatic int event_value(string action, int frame, int fallback);
    int value = fallback;
    foreach (events[i]) if (events[i].action == action && events[i].frame < frame) value = events[i].args[0].atoi();
    return value;
  endfunction

  function automatic bit subband_listed(string list, int subband);
    string item = "";
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (item.len() > 0 && item.atoi() == subband) return 1'b1;
        item = "";
      end else begin
        item = {item, string'(list.getc(i))};
      end
    return 1'b0;
  endfunction

  function automatic bit subband_empty(int frame, int subband);
    bit empty = 1'b0;
    foreach (events[i])
      if (events[i].action == "empty_subbands" && events[i].frame <= frame)
        empty = subband_listed(events[i].args[0], subband);
    return empty;
  endfunction

  function automatic real real_plusarg(string name, real fallback);
    string text;
    if (!$value$plusargs({name, "=%s"}, text)) return fallback;
    return text.atoreal();
  endfunction

  function automatic int previous_update(int k);
    for (int j = k - 1; j >= 0; j--)
      if (outcomes[update_outcomes[j]].antenna == outcomes[update_outcomes[k]].antenna) return j;
    return -1;
  endfunction

  // A subband whose traffic returns is updated by the first update of its
  // antenna that sees it loaded, c1 = c0 + round_m(e - c0) unless clamped,
  // so its need e is c0 + (c1 - c0) 2^m within 2^(m-1) LSB. The needs of up
  // to FOLLOW_UPDATES such updates are summed, because one capture's need
  // moves with the data by about 0.5 degrees at short frames, and compared
  // with the correction in force when the traffic returns. Only the antennas
  // that a frontend_delay event moved are judged. The others are printed,
  // and show the floor of the measurement.
  localparam int FOLLOW_UPDATES = 4;

  function automatic int next_update(int k);
    for (int j = k + 1; j < update_outcomes.size(); j++)
      if (outcomes[update_outcomes[j]].antenna == outcomes[update_outcomes[k]].antenna) return j;
    return -1;
  endfunction

  function automatic bit delayed_antenna(int antenna);
    foreach (events[i])
      if (events[i].action == "frontend_delay" && events[i].args[0].atoi() == antenna) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit at_clamp(logic [35:0] entry);
    int radius;
    int angle;
    cordic_vector(int'($signed(entry[35:18])), int'($signed(entry[17:0])), radius, angle);
    return radius < RANGE_RADIUS_MIN + 2000 || radius > RANGE_RADIUS_MAX - 2000
           || angle > RANGE_PHASE_LIMIT - 200 || angle < -RANGE_PHASE_LIMIT + 200;
  endfunction

  function automatic void check_follow(real limit, real least_miss);
    real worst = 0.0;
    int  judged = 0;
    for (int k = 0; k < update_outcomes.size(); k++) begin
      int j = previous_update(k);
      int n = outcomes[update_outcomes[k]].symbol;
      if (j < 0) continue;
      for (int s = 0; s < SUBBANDS; s++) begin
        logic [35:0] in_force = outcome_entry(update_outcomes[j], s);
        real         sum_i = 0.0;
        real         sum_q = 0.0;
        int          used = 0;
        int          u;
        int          v;
        bit          clamped = 1'b0;
        string       note;
        real         miss;
        if (subband_empty(n, s) || !subband_empty(outcomes[update_outcomes[j]].symbol, s)) continue;
        u = k;
        v = j;
        while (u >= 0 && used < FOLLOW_UPDATES) begin
          logic [35:0] prior   = outcome_entry(update_outcomes[v], s);
          logic [35:0] updated = outcome_entry(update_outcomes[u], s);
          int          m = event_value("mu", outcomes[update_outcomes[u]].symbol, int'(MU_DEFAULT));
          if (subband_empty(outcomes[update_outcomes[u]].symbol, s)) break;
          if (at_clamp(updated)) begin
            clamped = 1'b1;
            break;
          end
          sum_i += real'($signed(prior[35:18])) + real'(int'($signed(updated[35:18])) - int'($signed(prior[35:18])))
                   * real'(1 << m);
          sum_q += real'($signed(prior[17:0])) + real'(int'($signed(updated[17:0])) - int'($signed(prior[17:0])))
                   * real'(1 << m);
          used++;
          v = u;
          u = next_update(u);
        end
        if (used == 0) begin
          $display("follow: antenna %0d subband %0d at symbol %0d is at the clamp, not judged",
                   outcomes[update_outcomes[k]].antenna, s, n);
          continue;
        end
        miss = wrap_degrees($atan2(sum_q, sum_i) * 180.0 / 3.14159265358979 - entry_phase(in_force));
        judged++;
        note = clamped ? ", then at the clamp" : "";
        $display("follow: antenna %0d subband %0d returns at symbol %0d, in force %0.3f degrees, needs %0.3f over %0d updates%s",
                 outcomes[update_outcomes[k]].antenna, s, n, entry_phase(in_force), entry_phase(in_force) + miss,
                 used, note);
        if (!delayed_antenna(outcomes[update_outcomes[k]].antenna)) continue;
        if ((miss < 0 ? -miss : miss) > worst) worst = miss < 0 ? -miss : miss;
        if (limit > 0.0 && (miss > limit || miss < -limit))
          fail($sformatf("antenna %0d subband %0d returned at symbol %0d %0.3f degrees from its need, limit %0.2f",
                         outcomes[update_outcomes[k]].antenna, s, n, miss, limit));
      end
    end
    $display("follow: %0d returning subbands, the largest %0.3f degrees from the need on a delayed antenna", judged,
             worst);
    if ((limit > 0.0 || least_miss > 0.0) && judged == 0) fail("follow check without a returning subband");
    if (least_miss > 0.0 && worst < least_miss)
      fail($sformatf("no returning subband beyond %0.2f degrees from its need, the largest %0.3f", least_miss, worst));
  endfunction

  // The antennas that a frontend_delay event moved, at the end, against the
  // correction before the first such event, turned by the delay and by the
  // phase of every frontend_step after that correction. A subband that is
  // empty in the last update is not updated and is not judged.
  // Subbands whose need lies within 0.5 degrees of the range limit are not
  // judged.
  function automatic void check_settle(real limit);
    for (int a = 0; a < ANTENNAS; a++) begin
      real ns = 0.0;
      real turn = 0.0;
      int  first = -1;
      int  reference = -1;
      int  last = -1;
      foreach (events[i])
        if (events[i].action == "frontend_delay" && events[i].args[0].atoi() == a) begin
          ns += events[i].args[1].atoreal();
          if (first < 0) first = events[i].frame;
        end
      if (first < 0) continue;
      foreach (update_outcomes[k])
        if (outcomes[update_outcomes[k]].antenna == a) begin
          if (outcomes[update_outcomes[k]].symbol < first) reference = update_outcomes[k];
          last = update_outcomes[k];
        end
      if (last < 0 || last == reference) begin
        if (limit > 0.0) fail($sformatf("settle check of antenna %0d without an update after its delay", a));
        continue;
      end
      // Without an update before the delay the antenna still holds unity.
      foreach (events[i])
        if (events[i].action == "frontend_step" && events[i].args[0].atoi() == a
            && (reference < 0 || events[i].frame > outcomes[reference].symbol))
          turn -= events[i].args[2].atoreal();
      for (int s = 0; s < SUBBANDS; s++) begin
        real need = (reference < 0 ? 0.0 : entry_phase(outcome_entry(reference, s))) + delay_phase(ns, s) + turn;
        real miss = wrap_degrees(entry_phase(outcome_entry(last, s)) - need);
        bit  alarm = outcomes[last].alarm_word[s];
        bit  empty = subband_empty(outcomes[last].symbol, s);
        string note = empty ? ", empty" : "";
        $display("settle: antenna %0d subband %0d needs %0.3f degrees after %0.3f ns and %0.3f degrees, holds %0.3f, alarm %0d%s",
                 a, s, need, ns, turn, entry_phase(outcome_entry(last, s)), alarm, note);
        if (limit <= 0.0 || empty) continue;
        if (need < 19.5 && need > -19.5) begin
          if (miss > limit || miss < -limit)
            fail($sformatf("antenna %0d subband %0d settled %0.3f degrees from its need of %0.3f, limit %0.2f",
                           a, s, miss, need, limit));
          if (alarm) fail($sformatf("antenna %0d subband %0d alarms with a need of %0.3f degrees", a, s, need));
        end else if (need > 20.5 || need < -20.5) begin
          if (!alarm) fail($sformatf("antenna %0d subband %0d needs %0.3f degrees without an alarm", a, s, need));
        end
      end
    end
  endfunction

  // Largest phase step of a correction between two updates of its antenna,
  // from the capture of symbol first on
  function automatic void check_step(real limit, int first);
    real worst = 0.0;
    int  worst_antenna = -1;
    int  worst_subband;
    int  worst_symbol;
    for (int k = 0; k < update_outcomes.size(); k++) begin
      int j = previous_update(k);
      if (j < 0 || outcomes[update_outcomes[k]].symbol < first) continue;
      for (int s = 0; s < SUBBANDS; s++) begin
        real step = wrap_degrees(entry_phase(outcome_entry(update_outcomes[k], s))
                                 - entry_phase(outcome_entry(update_outcomes[j], s)));
        if (step < 0) step = -step;
        if (step > worst) begin
          worst         = step;
          worst_antenna = outcomes[update_outcomes[k]].antenna;
          worst_subband = s;
          worst_symbol  = outcomes[update_outcomes[k]].symbol;
        end
      end
    end
    $display("step: from symbol %0d the largest correction step is %0.3f degrees, antenna %0d subband %0d at symbol %0d",
             first, worst, worst_antenna, worst_subband, worst_symbol);
    if (limit > 0.0 && worst > limit)
      fail($sformatf("antenna %0d subband %0d stepped %0.3f degrees in one update at symbol %0d, limit %0.2f",
                     worst_antenna, worst_subband, worst, worst_symbol, limit));
  endfunction

  // Updates follow each other every stride symbols while the LMS runs, so
  // the updated antennas rotate through all eight, and with a stride of 1
  // no capture is discarded as busy.
  function automatic void check_rotation(int stride);
    int gaps = 0;
    int busy = 0;
    int counts [ANTENNAS];
    foreach (outcomes[i]) if (outcomes[i].outcome == "discard_busy") busy++;
    for (int k = 1; k < update_outcomes.size(); k++)
      if (outcomes[update_outcomes[k]].symbol - outcomes[update_outcomes[k - 1]].symbol != stride) gaps++;
    foreach (update_outcomes[k]) counts[outcomes[update_outcomes[k]].antenna]++;
    $display("rotation: %0d updates, %0d gaps other than %0d symbols, %0d busy discards, per antenna %p",
             update_outcomes.size(), gaps, stride, busy, counts);
    if (gaps > 0) fail($sformatf("%0d gaps between updates other than %0d symbols", gaps, stride));
    if (stride == 1 && busy > 0) fail($sformatf("%0d captures discarded as busy", busy));
    foreach (counts[a])
      if (counts[a] < update_outcomes.size() / ANTENNAS)
        fail($sformatf("antenna %0d updated %0d times in %0d updates", a, counts[a], update_outcomes.size()));
    for (int a = 0; a < ANTENNAS; a++)
      if (timelines.exists(int'(REG_UPDATES) + a)
          && timelines[int'(REG_UPDATES) + a].at(64'h7fff_ffff_ffff_ffff) != 32'(counts[a]))
        fail($sformatf("UPDATES of antenna %0d ends at %0d in the model, %0d updates", a,
                       timelines[int'(REG_UPDATES) + a].at(64'h7fff_ffff_ffff_ffff), counts[a]));
  endfunction

  // No correction, alarm or delta changes while a calibration runs, and no
  // update comes from a capture whose frame carries the DPD flag.
  localparam longint CALIBRATION_GUARD_PS = 20_000_000;

  function automatic void check_holds(int wanted_alarms);
    RegisterTimeline status = timelines[int'(REG_LMS_STATUS)];
    int calibrations = 0;
    for (int i = 1; i < status.times.size(); i++) begin
      longint from = status.times[i];
      longint ending = 64'h7fff_ffff_ffff_ffff;
      if (status.values[i] != 32'd1) continue;
      for (int j = i + 1; j < status.times.size(); j++) if (status.values[j] == 32'd0) begin
        ending = status.times[j];
        break;
      end
      calibrations++;
      if (timelines.exists(int'(REG_DELAY))) begin
        int alarms = 0;
        for (int a = 0; a < ANTENNAS; a++)
          if (timelines[int'(REG_CORR_ALARM) + a].at(from) & CORR_ALARM_DELAY) alarms |= 1 << a;
        $display("holds: delay alarms %02x when the calibration from %0d ps of model time starts", alarms, from);
        if (wanted_alarms >= 0 && calibrations > 1 && alarms != wanted_alarms)
          fail($sformatf("delay alarms %02x at the calibration from %0d ps, expected %02x", alarms, from, wanted_alarms));
      end
      // an update already running when the command arrives still ends
      from += CALIBRATION_GUARD_PS;
      foreach (timelines[address])
        if ((address >= int'(REG_CORRECTION_I) && address < int'(REG_CALIBRATION))
            || (address >= int'(REG_CORR_ALARM) && address < int'(REG_CORR_ALARM) + 8)
            || (address >= int'(REG_DELAY) && address < int'(REG_DELAY) + 8))
          if (timelines[address].changes_between(from, ending - 1) > 0)
            fail($sformatf("%s changes during the calibration from %0d to %0d ps of model time",
                           register_name(address), from, ending));
      foreach (update_outcomes[k])
        if (outcomes[update_outcomes[k]].end_ps > from && outcomes[update_outcomes[k]].end_ps < ending)
          fail($sformatf("update of symbol %0d ends during the calibration", outcomes[update_outcomes[k]].symbol));
    end
    foreach (update_outcomes[k])
      if (event_value("dpd", outcomes[update_outcomes[k]].symbol + 1, 0) == 1)
        fail($sformatf("update from the capture of symbol %0d, which carries the DPD flag",
                       outcomes[update_outcomes[k]].symbol));
    $display("holds: %0d calibrations without a change of correction, alarm or delta", calibrations);
  endfunction

  // A subband that is not updated keeps its alarm, also when delta turns
  // it. With DELAY_MU never written nonzero every delay word is zero, and
  // unless the host clears ALARM, bit 8 ends set exactly when an update set a
  // delay alarm.
  function automatic void check_delay_words();
    bit delay_on = 1'b0;
    bit any_delay_alarm = 1'b0;
    bit alarm_cleared = 1'b0;
    int kept = 0;
    foreach (events[i]) begin
      if (events[i].action == "delay_mu" && events[i].args[0].atoi() != 0) delay_on = 1'b1;
      if (events[i].action == "spi_write" && parse_number(events[i].args[0]) == longint'(REG_ALARM))
        alarm_cleared = 1'b1;
    end
    for (int k = 0; k < update_outcomes.size(); k++) begin
      int j = previous_update(k);
      outcome_t item = outcomes[update_outcomes[k]];
      if (item.delay_alarm) any_delay_alarm = 1'b1;
      if (!delay_on && delay_lines > 0 && (item.delay_word != '0 || item.delay_alarm))
        fail($sformatf("update of symbol %0d leaves delay word %09x and delay alarm %0d with DELAY_MU 0",
                       item.symbol, item.delay_word, item.delay_alarm));
      if (j < 0) continue;
      for (int s = 0; s < SUBBANDS; s++)
        if (subband_empty(item.symbol, s)) begin
          kept++;
          if (item.alarm_word[s] != outcomes[update_outcomes[j]].alarm_word[s])
            fail($sformatf("antenna %0d subband %0d, empty at symbol %0d, changed its alarm", item.antenna, s,
                           item.symbol));
        end
    end
    if (timelines.exists(int'(REG_ALARM)) && !alarm_cleared
        && ((timelines[int'(REG_ALARM)].at(64'h7fff_ffff_ffff_ffff) & ALARM_DELAY) != 0) != any_delay_alarm)
      fail($sformatf("ALARM bit 8 ends at %0d in the model, and an update set a delay alarm: %0d",
                     (timelines[int'(REG_ALARM)].at(64'h7fff_ffff_ffff_ffff) & ALARM_DELAY) != 0, any_delay_alarm));
    // alarm_n and status LED 3 follow any ALARM bit
    if (any_delay_alarm && (alarm_n !== 1'b0 || status_led[3] !== 1'b1))
      fail($sformatf("a delay alarm is set and alarm_n is %b, status LED 3 %b at the end", alarm_n, status_led[3]));
    $display("delay: DELAY_MU %s, %0d alarms of subbands not updated kept, a delay alarm set: %0d",
             delay_on ? "written nonzero" : "zero throughout", kept, any_delay_alarm);
  endfunction

  // Corrections that updates leave at the phase limit, within 0.1 degrees
  function automatic void check_limit_hits(int least);
    int hits = 0;
    foreach (update_outcomes[k])
      for (int s = 0; s < SUBBANDS; s++) begin
        real angle = entry_phase(outcome_entry(update_outcomes[k], s));
        if (angle > 19.9 || angle < -19.9) hits++;
      end
    $display("limit: %0d corrections left at the phase limit by updates", hits);
    if (hits < least) fail($sformatf("%0d corrections at the phase limit, at least %0d expected", hits, least));
  endfunction

  // When the calibration forms K for an antenna, a subband whose alarm is
  // set, and every subband of an antenna whose delay alarm is set, keeps
  // its CALIBRATION entry, and those alarms stay set. Every other loaded
  // subband takes the new K. The model's registers are judged, and then the
  // card's own reads after the calibration: each CALIBRATION read of a kept
  // entry and each CORR_ALARM read of the antenna.
  // With least_alone of 0 or more, no entry may be kept by a delay alarm, and
  // at least least_alone entries must be kept by their own alarm between two
  // replaced ones. Subbands 15 and 0 count as neighbours, so that a hold
  // whose subband index wraps is caught too.
  // With least_beside of 0 or more, no entry may be kept by a delay alarm,
  // and at least least_beside entries must be kept by their own alarm with
  // an empty subband on one side, which keeps its entry, a replaced one on
  // the other, and DELAY of the antenna nonzero when K is formed.
  function automatic void check_calibration_kept(bit judge, int least_alone, int least_beside);
    RegisterTimeline status = timelines[int'(REG_LMS_STATUS)];
    int kept = 0;
    int kept_by_delay = 0;
    int kept_alone = 0;
    int kept_beside = 0;
    int replaced = 0;
    int unchanged = 0;
    int entry_reads = 0;
    int alarm_reads = 0;
    string reason;
    for (int i = 1; i < status.times.size(); i++) begin
      longint from = status.times[i];
      longint ending = 64'h7fff_ffff_ffff_ffff;
      if (status.values[i] != 32'd1) continue;
      for (int j = i + 1; j < status.times.size(); j++) if (status.values[j] == 32'd0) begin
        ending = status.times[j];
        break;
      end
      foreach (outcomes[k]) begin
        int          a = outcomes[k].antenna;
        int          alarm_address = int'(REG_CORR_ALARM) + a;
        longint      formed = outcomes[k].end_ps;
        logic [31:0] alarms;
        logic [31:0] delta = '0;
        if (outcomes[k].outcome != "finish" || formed <= from || formed > ending) continue;
        alarms = timelines[alarm_address].at(formed);
        if (timelines.exists(int'(REG_DELAY) + a)) delta = timelines[int'(REG_DELAY) + a].at(formed);
        $display("calibration: antenna %0d forms K at %0d ps of model time with CORR_ALARM %05x and DELAY %08x", a,
                 formed, alarms, delta);

        for (int s = 0; s < SUBBANDS; s++) begin
          int          address = int'(REG_CALIBRATION) + 16 * a + s;
          logic [31:0] old_entry = timelines[address].at(from);
          logic [31:0] new_entry = timelines[address].at(ending);
          if (alarms[s] || (alarms & CORR_ALARM_DELAY) != 0) begin
            int below = (s + SUBBANDS - 1) % SUBBANDS;
            int above = (s + 1) % SUBBANDS;
            kept++;
            if ((alarms & CORR_ALARM_DELAY) != 0) kept_by_delay++;
            else if (!alarms[below] && !alarms[above] && !subband_empty(outcomes[k].symbol, below)
                     && !subband_empty(outcomes[k].symbol, above)) kept_alone++;
            else if (!alarms[below] && !alarms[above] && delta != '0
                     && subband_empty(outcomes[k].symbol, below) != subband_empty(outcomes[k].symbol, above)) begin
              int empty_subband = subband_empty(outcomes[k].symbol, below) ? below : above;
              int empty_address = int'(REG_CALIBRATION) + 16 * a + empty_subband;
              kept_beside++;
              $display("calibration: antenna %0d subband %0d keeps K beside empty subband %0d, whose entry is %08x before and %08x after",
                       a, s, empty_subband, timelines[empty_address].at(from), timelines[empty_address].at(ending));
              if (judge && least_beside >= 0 && timelines[empty_address].at(ending) != timelines[empty_address].at(from))
                fail($sformatf("CALIBRATION entry %0d of an empty subband changed from %08x to %08x in the model's calibration from %0d ps",
                               16 * a + empty_subband, timelines[empty_address].at(from), timelines[empty_address].at(ending), from));
            end
            reason = alarms[s] ? "its alarm" : "the delay alarm";
            $display("calibration: antenna %0d subband %0d keeps K for %s, %08x before the calibration, %08x after it", a, s, reason,
                     old_entry, new_entry);
            if (judge && new_entry != old_entry)
              fail($sformatf("CALIBRATION entry %0d changed from %08x to %08x in the model's calibration from %0d ps, with %s set",
                             16 * a + s, old_entry, new_entry, from, reason));
            if (pin_read_time.exists(address))
              foreach (pin_read_time[address][r])
                if (pin_read_time[address][r] > ending) begin
                  entry_reads++;
                  if (judge && pin_read_value[address][r] != old_entry)
                    fail($sformatf("read of CALIBRATION entry %0d at %0d ps of model time gave %08x, %08x before the calibration, with %s set",
                                   16 * a + s, pin_read_time[address][r], pin_read_value[address][r], old_entry, reason));
                end
          end else if (!subband_empty(outcomes[k].symbol, s)) begin
            replaced++;
            if (new_entry == old_entry) unchanged++;
          end
        end

        if (alarms == 0) continue;
        foreach (update_outcomes[u]) begin
          outcome_t    item = outcomes[update_outcomes[u]];
          logic [31:0] word = {15'd0, item.delay_alarm, item.alarm_word};
          if (item.antenna != a || item.end_ps <= formed) continue;
          if (judge && (word & alarms) != alarms)
            fail($sformatf("update of antenna %0d at symbol %0d leaves CORR_ALARM %05x in the model, %05x was set when K was formed",
                           a, item.symbol, word, alarms));
        end
        if (pin_read_time.exists(alarm_address))
          foreach (pin_read_time[alarm_address][r])
            if (pin_read_time[alarm_address][r] > ending) begin
              alarm_reads++;
              if (judge && (pin_read_value[alarm_address][r] & alarms) != alarms)
                fail($sformatf("read of CORR_ALARM of antenna %0d at %0d ps of model time gave %05x, %05x was set when K was formed",
                               a, pin_read_time[alarm_address][r], pin_read_value[alarm_address][r], alarms));
            end
      end
    end
    $display("calibration: %0d entries kept for a set alarm, %0d read back after the calibration, %0d CORR_ALARM reads after it, %0d entries replaced of which %0d unchanged",
             kept, entry_reads, alarm_reads, replaced, unchanged);
    $display("calibration: %0d entries kept with a delay alarm set, %0d by their own alarm between two replaced entries, %0d beside an empty subband with DELAY nonzero",
             kept_by_delay, kept_alone, kept_beside);
    if (!judge) return;
    if ((least_alone >= 0 || least_beside >= 0) && kept_by_delay > 0)
      fail($sformatf("%0d CALIBRATION entries kept with a delay alarm set, none expected", kept_by_delay));
    if (least_alone >= 0 && kept_alone < least_alone)
      fail($sformatf("%0d CALIBRATION entries kept by their own alarm between two replaced entries, at least %0d expected",
                     kept_alone, least_alone));
    if (least_beside >= 0 && kept_beside < least_beside)
      fail($sformatf("%0d CALIBRATION entries kept by their own alarm beside an empty subband with DELAY nonzero, at least %0d expected",
                     kept_beside, least_beside));
    if (kept == 0 || entry_reads == 0 || alarm_reads == 0)
      fail("calibration kept check without an entry kept for a set alarm and read back after the calibration");
    if (unchanged > 0)
      fail($sformatf("%0d CALIBRATION entries that the calibration replaces keep their value", unchanged));
  endfunction

  function automatic void outcome_checks();
    int stride;
    int least;
    int first;
    int alarms;
    int alone;
    int beside;
    bit has_empty = 1'b0;
    bit has_delay = 1'b0;
    foreach (events[i]) begin
      if (events[i].action == "empty_subbands") has_empty = 1'b1;
      if (events[i].action == "frontend_delay") has_delay = 1'b1;
    end
    check_holds($value$plusargs("calibration_delay_alarms=%h", alarms) ? alarms : -1);
    check_delay_words();
    check_limit_hits($value$plusargs("min_at_limit=%d", least) ? least : 0);
    if (has_empty || $test$plusargs("follow_deg"))
      check_follow(real_plusarg("follow_deg", 0.0), real_plusarg("follow_miss_deg", 0.0));
    if (has_delay || $test$plusargs("settle_deg")) check_settle(real_plusarg("settle_deg", 0.0));
    check_step(real_plusarg("step_deg", 0.0), $value$plusargs("step_from=%d", first) ? first : 0);
    if ($value$plusargs("update_stride=%d", stride)) check_rotation(stride);
    check_calibration_kept($test$plusargs("calibration_kept"),
                           $value$plusargs("calibration_kept_alone=%d", alone) ? alone : -1,
                           $value$plusargs("calibration_kept_beside_empty=%d", beside) ? beside : -1);
    check_irq($test$plusargs("irq_states"));
  endfunction

  // ==========================================================================
  // Interrupt against ALARM bit 8
  // ==========================================================================

  // irq_n is low exactly while ALARM & ALARM_MASK is not zero, and alarm_n
  // while ALARM is. The model follows bit 8 of ALARM only, so irq_n is
  // judged while the mask holds no other bit, and alarm_n only while bit 8 is
  // set. Every 500 ns outside 2 us of a change of the model's bit 8 and
  // outside a mask write frame, the pins are compared, and the samples are
  // counted by state: bit 8 set or clear, masked or not.
  localparam longint IRQ_SAMPLE_PS = 500_000;
  localparam string  IRQ_STATES [4] = '{"set masked", "set unmasked", "clear unmasked", "clear masked"};

  int          irq_samples [string];
  int          irq_errors;

  task automatic irq_monitor();
    forever begin
      #(IRQ_SAMPLE_PS);
      if (reader_stop) return;
      if (timelines.exists(int'(REG_ALARM))) begin
        RegisterTimeline alarm = timelines[int'(REG_ALARM)];
        longint      t = $time - loop_time_zero;
        logic [31:0] mask = 32'd0;
        bit          writing = mask_writing;
        foreach (mask_write_from[i]) begin
          if ($time >= mask_write_from[i] && $time <= mask_write_until[i] + 2 * CTRL_PERIOD_PS) writing = 1'b1;
          if ($time > mask_write_until[i] + 2 * CTRL_PERIOD_PS) mask = mask_write_value[i];
        end
        if (t >= 0 && !writing && (mask & ~ALARM_DELAY) == 0
            && alarm.changes_between(t - READ_WINDOW_PS, t + READ_WINDOW_PS) == 0) begin
          bit    set = (alarm.at(t) & ALARM_DELAY) != 0;
          bit    low = set && mask[8];
          string state = {set ? "set" : "clear", mask[8] ? " unmasked" : " masked"};
          irq_samples[state]++;
          if (irq_n !== !low || (set && alarm_n !== 1'b0)) begin
            if (irq_errors++ < 4)
              fail($sformatf("irq_n %b, alarm_n %b at %0d ps of model time with ALARM bit 8 %0d and ALARM_MASK %03x",
                             irq_n, alarm_n, t, set, mask));
          end
        end
      end
    end
  endtask

  function automatic void check_irq(bit judge);
    string counts = "";
    foreach (IRQ_STATES[i])
      counts = {counts, $sformatf(", %s %0d", IRQ_STATES[i], irq_samples.exists(IRQ_STATES[i]) ? irq_samples[IRQ_STATES[i]] : 0)};
    $display("irq: samples by ALARM bit 8 and mask%s, %0d wrong", counts, irq_errors);
    if (judge)
      foreach (IRQ_STATES[i])
        if (!irq_samples.exists(IRQ_STATES[i]))
          fail({"irq check without a sample with ALARM bit 8 ", IRQ_STATES[i]});
  endfunction

  // ==========================================================================
  // Fold request against a correction batch
  // ==========================================================================

  // +fold_batch_sweep raises a fold request in cycle k of the k-th
  // correction batch, counted from the first cycle of corr_busy, so that
  // fold pending first reads 1 in that cycle, and walks k over every cycle
  // of the batch, again and again. The request is the commit request edge of
  // weight_fold, forced for one core cycle with the commit request itself low,
  // so no commit handshake follows. No fold may start while the batch is
  // written, so the request joins the fold that the batch starts, and the
  // frames and transfers must match the model, which has the batch alone.
  int fold_batch_hits [int];
  int fold_batch_length;
  int fold_batch_requests;
  int fold_batch_writes [int];

`ifdef NETLIST
  function automatic void check_fold_batch();
    if ($test$plusargs("fold_batch_sweep")) fail("fold_batch_sweep needs weight_fold by name");
  endfunction
`else
  int batch_cycle = -1;
  int batch_target = -1;
  int batch_aimed = -1;
  bit batch_forced;

  // sampled mid-cycle, and forced from there to the next mid-cycle
  always @(negedge dut.core_clk) begin
    if (batch_forced) begin
      release dut.weighting.fold.request_rise;
      batch_forced = 1'b0;
    end
    if (loop_case && $test$plusargs("fold_batch_sweep") && dut.frame_rst === 1'b0 && dut.core_rst === 1'b0) begin
      int upcoming;
      batch_cycle = (dut.corr_busy === 1'b1) ? batch_cycle + 1 : -1;
      upcoming = (dut.adaptation.link.writing === 1'b1) ? batch_cycle + 1 :
                 (dut.corr_busy === 1'b0 && dut.adaptation.link.req_seen === 1'b1
                  && dut.adaptation.link.acknowledge === 1'b0) ? 0 : -1;
      if (dut.corr_busy === 1'b1 && dut.weighting.fold.fold_start === 1'b1)
        fail($sformatf("fold started at %0d ps in cycle %0d of a correction batch", $time, batch_cycle));

      if (batch_cycle >= 0 && batch_cycle == batch_aimed) begin
        if (dut.weighting.fold.fold_pending === 1'b1 && dut.weighting.fold.folding === 1'b0
            && dut.weighting.fold.swap_pending === 1'b0)
          fold_batch_hits[batch_cycle]++;
        else
          fail($sformatf("fold request aimed at cycle %0d of a correction batch at %0d ps found fold pending %b, folding %b, swap pending %b",
                         batch_aimed, $time, dut.weighting.fold.fold_pending, dut.weighting.fold.folding,
                         dut.weighting.fold.swap_pending));
        batch_aimed = -1;
      end
      if (dut.corr_busy === 1'b1 && dut.adaptation.link.writing === 1'b0) fold_batch_length = batch_cycle + 1;
      if (batch_cycle >= 0 && dut.weighting.fold.corr_wr_en === 1'b1) fold_batch_writes[batch_cycle] = 1;

      if (upcoming < 0 && batch_cycle < 0) begin
        batch_target = -1;
      end else if (upcoming == 0 && batch_target == -1) begin
        batch_target = (fold_batch_length > 0) ? fold_batch_requests % fold_batch_length : 0;
        fold_batch_requests++;
      end
      if (upcoming >= 0 && upcoming == batch_target) begin
        force dut.weighting.fold.request_rise = 1'b1;
        batch_forced = 1'b1;
        batch_aimed  = batch_target;
        batch_target = -2;
      end
    end
  end

  function automatic void check_fold_batch();
    string missed = "";
    string landed = "";
    string writes = "";
    if (!$test$plusargs("fold_batch_sweep")) return;
    for (int k = 0; k < fold_batch_length; k++) begin
      if (!fold_batch_hits.exists(k)) missed = {missed, $sformatf(" %0d", k)};
      else landed = {landed, $sformatf(" %0d:%0d", k, fold_batch_hits[k])};
      if (fold_batch_writes.exists(k)) writes = {writes, $sformatf(" %0d", k)};
    end
    $display("fold batch: %0d batches of %0d cycles with corr_busy, corr_wr_en in cycles%s", fold_batch_requests,
             fold_batch_length, writes);
    $display("fold batch: requests landed in cycle:times%s", landed);
    if (fold_batch_length == 0) fail("fold_batch_sweep saw no correction batch");
    else if (missed != "") fail({"no fold request landed in cycle", missed, " of a correction batch"});
  endfunction
`endif

  // ==========================================================================
  // Resets inside a correction transfer
  // ==========================================================================

  // A transfer_reset event resets dsp or core a given time after the request
  // of the next correction transfer rises, for a given hold. An SPI frame
  // cannot be timed to the request, so the reset request of reg_bus is
  // forced, as a RESET write would set it.
  localparam int    TRANSFER_PHASE_COUNT = 5;
  localparam string TRANSFER_PHASES [TRANSFER_PHASE_COUNT] = '{
    "request raised", "batch written", "acknowledge raised", "request lowered", "acknowledge lowered"
  };
  localparam logic [35:0] UNITY_ENTRY = {18'sd65536, 18'sd0};

  int transfer_phase_hits [string];
  bit transfer_reset_domains [string];
  int table_checks;

`ifdef NETLIST
  // The netlist has none of the correction tables or handshake flops by name,
  // so these checks are left out of a netlist run.
  task automatic transfer_reset(string domain, longint offset_ns, longint hold_ns);
    fail($sformatf("transfer_reset of %s at %0d ns for %0d ns needs the reset request of reg_bus", domain, offset_ns, hold_ns));
  endtask

  task automatic core_clock_loss(longint periods);
    fail($sformatf("core_clock_loss of %0d periods writes the correction tables by backdoor", periods));
  endtask

  task automatic check_tables_now(string when, bit against_model);
    $display("tables %s: not compared, the netlist keeps no table by name (model %b)", when, against_model);
  endtask

  function automatic void check_transfer_phases();
  endfunction
`else
  // four-phase order of the correction handshake, seen at its two flops
  always @(posedge dut.adaptation.link.request)
    if (loop_case && dut.adaptation.link.acknowledge !== 1'b0)
      fail($sformatf("correction request raised at %0d ps while the acknowledge is high", $time));

  always @(negedge dut.adaptation.link.request)
    if (loop_case && dut.dsp_card_rst !== 1'b1 && dut.adaptation.link.acknowledge !== 1'b1)
      fail($sformatf("correction request withdrawn at %0d ps before the acknowledge", $time));

  always @(negedge dut.adaptation.link.acknowledge)
    if (loop_case && dut.frame_rst !== 1'b1 && dut.adaptation.link.request !== 1'b0)
      fail($sformatf("correction acknowledge lowered at %0d ps while the request is high", $time));

  function automatic int transfer_phase();
    if (dut.adaptation.link.writing === 1'b1)     return 1;
    if (dut.adaptation.link.acknowledge === 1'b1) return (dut.adaptation.link.request === 1'b1) ? 2 : 3;
    if (dut.adaptation.link.request === 1'b1)     return 0;
    if (int'(dut.adaptation.link.xfer_state) != 0) return 4;
    return -1;
  endfunction

  task automatic transfer_reset(string domain, longint offset_ns, longint hold_ns);
    int         bit_number = (domain == "core") ? 1 : 3;
    logic [4:0] saved;
    int         phase;
    longint     start;

    transfer_reset_domains[domain] = 1'b1;
    @(posedge dut.adaptation.link.request);
    #(offset_ns * 1000);
    start = $time;
    phase = transfer_phase();
    saved = dut.domain_reset_req;
    force dut.domain_reset_req = saved | 5'(1 << bit_number);
    #(1);
    if (domain_reset(domain) !== 1'b1)
      fail($sformatf("%s reset not asserted by the forced request at %0d ps", domain, start));
    $display("[%0t] %s reset %0d ns after the correction request, %s", start, domain, offset_ns,
             (phase < 0) ? "after the transfer" : TRANSFER_PHASES[phase]);
    if (phase >= 0) transfer_phase_hits[{domain, " reset, ", TRANSFER_PHASES[phase]}]++;

    // Released variables keep the forced value until their next assignment,
    // so the idle request is deposited back by hand.
    repeat (int'(hold_ns / 20)) @(posedge dut.ctrl_clk);
    release dut.domain_reset_req;
    dut.domain_reset_req = saved;
    if (domain == "core") begin
      allow_quiet(start, $time + (SETTLE_SYMBOLS + sync_symbols) * SYMBOL_PS + 20_000_000);
      partial_from.push_back(start - SYMBOL_PS);
      partial_until.push_back($time);
    end

    #(4_000_000);
    check_tables_now($sformatf("after the %s reset at %0d ps", domain, start), 1'b0);
  endtask

  // ---------------------------------------------------------------- core clock loss
  // Corrections away from unity are written into the fold's table, its
  // mirror and the dsp copy, as an adapted loop leaves them, and ref_clk is
  // then stopped. Both PLLs lose lock, and the full-card reset that follows
  // must return all three tables to unity together. Any entry left in the
  // fold's table would reach the pins after the next commit.
  function automatic logic [35:0] deposit_entry(int entry);
    logic signed [17:0] i_part = 18'sd65536 + 18'(1500 * (entry % 7 - 3));
    logic signed [17:0] q_part = 18'(700 * (entry % 5 - 2));
    return {i_part, q_part};
  endfunction

  localparam int CLOCK_LOSS_READS [4] = '{0, 37, 74, 127};

  task automatic core_clock_loss(longint periods);
    logic [31:0] value;
    logic [7:0]  status;
    longint      start;
    int          held = -1;

    for (int k = 0; k < set_count && held < 0; k++) begin
      bit same = 1'b1;
      for (int i = 0; i < 1024 && same; i++) same = (staging[i] === weight_words[k * 1024 + i]);
      if (same) held = k;
    end

    for (int entry = 0; entry < 128; entry++) begin
      dut.weighting.fold.corr_ram[{1'b0, 7'(entry)}] = deposit_entry(entry);
      dut.weighting.fold.corr_newest[entry]         = 1'b0;
      dut.weighting.fold.corr_written[entry]        = 1'b1;
      dut.adaptation.link.mirror[entry]             = deposit_entry(entry);
      dut.adaptation.link.written[entry]            = 1'b1;
      dut.adaptation.engine.table_ram[entry]        = deposit_entry(entry);
    end
    #(1);
    check_tables_now("with corrections written before the clock stop", 1'b0);
    if (fold_entry(9) != deposit_entry(9)) fail("corrections not written into the fold's table");

    start = REF_FIRST_EDGE_PS + (($time - REF_FIRST_EDGE_PS) / REF_PERIOD_PS + 1) * REF_PERIOD_PS;
    ref_stop_from_ps  = start;
    ref_stop_until_ps = start + periods * REF_PERIOD_PS;
    $display("[%0t] ref_clk stopped from %0d ps for %0d periods", $time, start, periods);
    #(ref_stop_until_ps - $time);
    if (dut.frame_rst !== 1'b1 || dut.dsp_rst !== 1'b1)
      fail("frame or dsp reset not asserted while ref_clk was stopped");
    begin
      longint core_edge = -1;
      fork
        begin @(posedge dut.core_clk); core_edge = $time; end
        #(1);
      join_any
      disable fork;
      if (core_edge >= 0) fail("core clock still running at the end of the ref_clk stop");
    end

    card_release_times.push_back($time);
    committed_pointer = 1'b0;
    wait_card_ready();
    if (release_offset_case != int'(RELEASE_OFFSET_DEFAULT)) write_config(REG_RELEASE_OFFSET, 32'(release_offset_case));
    commit_after_reset(held);

    check_tables_now("after the core clock loss", 1'b0);
    for (int entry = 0; entry < 128; entry++)
      if (fold_entry(entry) != UNITY_ENTRY) begin
        fail($sformatf("correction entry %0d is %09x after the core clock loss, expected unity", entry,
                       fold_entry(entry)));
        break;
      end
    foreach (CLOCK_LOSS_READS[k]) begin
      int entry = CLOCK_LOSS_READS[k];
      spi.read_reg(REG_CORRECTION_I + 15'(entry), value, status);
      if (status != STATUS_OK || value != 32'd65536)
        fail($sformatf("CORRECTION_I entry %0d read %08x status %02x after the core clock loss", entry, value, status));
      spi.read_reg(REG_CORRECTION_Q + 15'(entry), value, status);
      if (status != STATUS_OK || value != 32'd0)
        fail($sformatf("CORRECTION_Q entry %0d read %08x status %02x after the core clock loss", entry, value, status));
    end
    clock_losses++;
  endtask

  int clock_losses;

  // ---------------------------------------------------------------- the three tables
  // The fold's table, its mirror for the dsp reload and the dsp copy must
  // hold the same corrections whenever no batch and no reload is under way.
  function automatic logic [35:0] fold_entry(int entry);
    if (dut.weighting.fold.corr_written[entry] !== 1'b1) return UNITY_ENTRY;
    return dut.weighting.fold.corr_ram[{dut.weighting.fold.corr_newest[entry], 7'(entry)}];
  endfunction

  function automatic logic [35:0] mirror_entry(int entry);
    if (dut.adaptation.link.written[entry] !== 1'b1) return entry < 128 ? UNITY_ENTRY : '0;
    return dut.adaptation.link.mirror[entry];
  endfunction

  // Delay word of the model's last update of the antenna, zero before any
  function automatic logic [35:0] model_delay_word(int antenna);
    logic [35:0] word = '0;
    foreach (update_outcomes[k])
      if (outcomes[update_outcomes[k]].antenna == antenna) word = outcomes[update_outcomes[k]].delay_word;
    return word;
  endfunction

  function automatic bit tables_settled();
    return dut.dsp_ready === 1'b1 && int'(dut.adaptation.link.xfer_state) == 0
           && dut.adaptation.link.writing === 1'b0 && dut.adaptation.link.acknowledge === 1'b0
           && dut.adaptation.engine.write_valid === 1'b0 && dut.core_rst === 1'b0;
  endfunction

  task automatic check_tables_now(string when, bit against_model);
    int waited = 0;
    while (!tables_settled() && waited < 200_000) begin
      @(posedge dut.dsp_clk);
      waited++;
    end
    #(1);
    if (!tables_settled()) begin
      fail({"the correction tables never settled ", when});
      return;
    end
    table_checks++;
    for (int entry = 0; entry < 128; entry++) begin
      logic [35:0] fold   = fold_entry(entry);
      logic [35:0] mirror = mirror_entry(entry);
      logic [35:0] copy   = dut.adaptation.engine.table_ram[entry];
      if (fold != mirror || fold != copy) begin
        fail($sformatf("correction entry %0d %s: fold %09x, mirror %09x, dsp copy %09x", entry, when, fold,
                       mirror, copy));
        return;
      end
      if (against_model) begin
        logic [35:0] want = {timelines[int'(REG_CORRECTION_I) + entry].at(64'h7fff_ffff_ffff_ffff)[17:0],
                             timelines[int'(REG_CORRECTION_Q) + entry].at(64'h7fff_ffff_ffff_ffff)[17:0]};
        if (fold != want) begin
          fail($sformatf("correction entry %0d %s: %09x, the model ends with %09x", entry, when, fold, want));
          return;
        end
      end
    end
    // The delay words sit at 128 + a in the mirror and in the dsp copy.
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [35:0] mirror = mirror_entry(128 + a);
      logic [35:0] copy   = dut.adaptation.engine.table_ram[128 + a];
      if (mirror != copy) begin
        fail($sformatf("delay word of antenna %0d %s: mirror %09x, dsp copy %09x", a, when, mirror, copy));
        return;
      end
      if (against_model && mirror != model_delay_word(a)) begin
        fail($sformatf("delay word of antenna %0d %s: %09x, the model ends with %09x", a, when, mirror,
                       model_delay_word(a)));
        return;
      end
    end
    $display("[%0t] fold table, mirror and dsp copy agree %s", $time, when);
  endtask

  function automatic void check_transfer_phases();
    foreach (transfer_reset_domains[domain])
      for (int phase = 0; phase < TRANSFER_PHASE_COUNT; phase++) begin
        string key = {domain, " reset, ", TRANSFER_PHASES[phase]};
        if (!transfer_phase_hits.exists(key)) fail({"no transfer_reset event met the transfer in phase: ", key});
        else $display("transfer phases: %s, %0d times", key, transfer_phase_hits[key]);
      end
  endfunction
`endif

  // ==========================================================================
  // Statistics
  // ==========================================================================

  // Per layer frame and set the model gives SATURATED of antennas 0 to 7 and
  // the sent power of entries 16a + s, one word each.
  localparam int     STATS_WORDS     = 8 + 128;
  localparam int     ZERO_FRAME      = -1;
  localparam int     UNKNOWN_FRAME   = -2;

  // A read samples its register within FAR_SAMPLE_PS of the issue (20 ctrl
  // cycles, against about 8 needed). A counter follows its last word by up
  // to FLUSH_PS, and a SENT_POWER period is published by PUBLISH_PS after
  // its last word leaves the weighting.
  localparam longint FAR_SAMPLE_PS   = 400_000;
  localparam longint FLUSH_PS        = 200_000;
  localparam longint PUBLISH_PS      = 600_000;
  localparam longint CAPTURE_LAG_PS  = 2_000_000;

  bit          statistics_case;
  longint      obs_power_free = -1;
  logic [63:0] stats_words [$];
  int          layer_set [int];

  typedef struct {
    logic [14:0] address;
    logic [31:0] value;
    logic [7:0]  status;
    longint      issue;
  } stats_read_t;

  stats_read_t stats_reads [$];
  longint      stat_k_from [$];
  int          stat_k_value [$];
  longint      first_arm_ps = -1;

  // ---------------------------------------------------------------- weighting output
  // Every frame leaving the weighting since the last core reset, with its
  // first and last payload word and whether any word was not zero.
  longint wframe_start [$];
  longint wframe_end [$];
  bit     wframe_nonzero [$];

  always @(posedge dut.core_rst)
    if (statistics_case) begin
      wframe_start.delete();
      wframe_end.delete();
      wframe_nonzero.delete();
    end

  always @(posedge dut.core_clk)
    if (statistics_case && dut.ant_valid === 1'b1) begin
      if (dut.ant_index == 12'd0) begin
        wframe_start.push_back($time);
        wframe_end.push_back(-1);
        wframe_nonzero.push_back(1'b0);
      end
      if (wframe_start.size() > 0) begin
        if (dut.ant_word != '0) wframe_nonzero[$] = 1'b1;
        if (dut.ant_index == 12'(PAYLOAD_WORDS - 1)) wframe_end[$] = $time;
      end
    end

  // A frame that left as zeros adds nothing. Any other one must have reached
  // the pins bit for bit, so that its layer frame and set are known.
  function automatic int wframe_source(int i);
    int f;
    if (!wframe_nonzero[i]) return ZERO_FRAME;
    if (wframe_end[i] < 0) return UNKNOWN_FRAME;
    f = layer_frame_of(wframe_start[i] - WORD0_LEAD_PS);
    if (f < 0 || f >= frame_count || !layer_set.exists(f) || layer_set[f] >= set_count) return UNKNOWN_FRAME;
    return layer_set[f] * frame_count + f;
  endfunction

  function automatic longint stats_word(int source, int index);
    if (source == ZERO_FRAME) return 0;
    return longint'(stats_words[source * STATS_WORDS + index]);
  endfunction

  // ---------------------------------------------------------------- observation side
  longint power_event_time [$];
  int     power_event_antenna [$];
  int     correlations_seen;

  // power_valid and desc_valid do not survive synthesis, so the statistics
  // test cannot run on the netlist.
`ifndef NETLIST
  always @(posedge dut.dsp_clk)
    if (statistics_case && dut.adaptation.correlation.power_valid === 1'b1) begin
      power_event_time.push_back($time);
      power_event_antenna.push_back(int'(dut.adaptation.correlation.power_antenna));
    end
`endif

  // Clean captures as they are taken, since the last dsp reset. Each one is
  // given the antenna of the free-running frame that ended just before it,
  // so the count of an antenna is judged against the link and not against
  // the card's own antenna field.
  longint clean_t0 [$];

  always @(posedge dut.dsp_rst) clean_t0.delete();

`ifndef NETLIST
  always @(posedge dut.dsp_clk)
    if (statistics_case && dut.adaptation.desc_valid === 1'b1 && dut.adaptation.desc_clean === 1'b1
        && dut.adaptation.dsp_ready === 1'b1)
      clean_t0.push_back($time);
`endif

  // Free-running observation frame j ends with its CRC at this time.
  function automatic longint obs_frame_end(int j);
    return longint'(obs_link.base_ps + real'(longint'(obs_link.TRAINING_WORDS) + longint'(j) * OBS_FRAME_WORDS
                                             + OBS_CRC_WORD + 2) * 4.0 * OBS_UI_PS);
  endfunction

  // ---------------------------------------------------------------- reads
  task automatic stats_read(logic [14:0] address, output logic [31:0] value, output logic [7:0] status);
    stats_read_t item;
    item.address = address;
    item.issue   = $time + READ_ISSUE_PS;
    spi.read_reg(address, value, status);
    item.value  = value;
    item.status = status;
    stats_reads.push_back(item);
    if ($test$plusargs("verbose"))
      $display("[%0t] statistics read %04x = %08x status %02x", $time, address, value, status);
  endtask

  // ---------------------------------------------------------------- snapshot
  int          snapshot_antenna = -1;
  longint      snapshot_arm_ps;
  int          snapshot_obs_first;
  logic [31:0] snapshot_register;
  logic [31:0] snapshot_obs_register;
  logic [31:0] snapshot_sent [$];
  logic [31:0] snapshot_obs [$];
  logic [31:0] snapshot_beyond [2];
  int          snapshot_polls;

  task automatic take_snapshot(int antenna);
    logic [31:0] value;
    logic [7:0]  status;
    bit          held = 1'b0;

    snapshot_antenna   = antenna;
    snapshot_arm_ps    = $time + WRITE_EFFECT_PS;
    snapshot_obs_first = obs_link.symbol_number;
    spi.write_reg(REG_SNAPSHOT, 32'(antenna << 4) | 32'd1, status);
    if (first_arm_ps < 0) first_arm_ps = snapshot_arm_ps;
    if (status != STATUS_OK) fail($sformatf("SNAPSHOT write ended with %02x", status));

    // armed until both halves are held
    for (snapshot_polls = 0; snapshot_polls < 20 && !held; snapshot_polls++) begin
      spi.read_reg(REG_SNAPSHOT, value, status);
      if (status != STATUS_OK) fail($sformatf("SNAPSHOT read ended with %02x", status));
      held = value[2:1] == 2'b11;
      if (value[0] != !held)
        fail($sformatf("SNAPSHOT reads %08x, armed bit %0d with held bits %02b", value, value[0], value[2:1]));
      if (int'(value[6:4]) != antenna || value[15:7] != '0 || value[3] != 1'b0)
        fail($sformatf("SNAPSHOT reads %08x, antenna %0d armed", value, antenna));
      snapshot_register = value;
    end
    if (!held) begin
      fail($sformatf("snapshot of antenna %0d armed at %0d ps never held", antenna, snapshot_arm_ps));
      return;
    end

    spi.read_reg(REG_SNAPSHOT_OBS, snapshot_obs_register, status);
    if (status != STATUS_OK) fail($sformatf("SNAPSHOT_OBS read ended with %02x", status));
    snapshot_sent.delete();
    snapshot_obs.delete();
    for (int k = 0; k < SUBCARRIERS; k++) begin
      spi.read_reg(REG_SNAPSHOT_SENT + 15'(k), value, status);
      if (status != STATUS_OK) fail($sformatf("SNAPSHOT_SENT read %0d ended with %02x", k, status));
      snapshot_sent.push_back(value);
    end
    for (int n = 0; n < FFT_POINTS; n++) begin
      spi.read_reg(REG_OBS_SNAPSHOT + 15'(n), value, status);
      if (status != STATUS_OK) fail($sformatf("SNAPSHOT_OBS entry %0d read ended with %02x", n, status));
      snapshot_obs.push_back(value);
    end
    spi.read_reg(REG_SNAPSHOT_SENT + 15'(SUBCARRIERS), snapshot_beyond[0], status);
    spi.read_reg(REG_SNAPSHOT_SENT + 15'h3FF, snapshot_beyond[1], status);
    $display("[%0t] snapshot of antenna %0d read back: SNAPSHOT %08x, SNAPSHOT_OBS %08x after %0d polls",
             $time, antenna, snapshot_register, snapshot_obs_register, snapshot_polls);
  endtask

  function automatic void check_snapshot();
    int     symbol  = int'(snapshot_register[31:16]);
    int     obs_sym = int'(snapshot_obs_register[31:16]);
    int     found   = -1;
    int     wrong   = 0;

    // sent half, against the frame at the pins that carries its symbol
    foreach (frontend.frames[i])
      if (frontend.frames[i].symbol == symbol && frontend.frames[i].marker_time > snapshot_arm_ps - SYMBOL_PS
          && frontend.frames[i].marker_time < snapshot_arm_ps + 3 * SYMBOL_PS)
        found = i;
    if (found < 0) begin
      fail($sformatf("the sent snapshot holds symbol %0d, which left no antenna frame near the arm at %0d ps",
                     symbol, snapshot_arm_ps));
    end else begin
      AntennaFrame frame = frontend.frames[found];
      int          f     = layer_frame_of(frame.marker_time);
      if (frame.mute() || f < 0 || !layer_set.exists(f))
        fail($sformatf("the sent snapshot holds symbol %0d, whose frame at %0d ps was not delivered bit for bit",
                       symbol, frame.marker_time));
      if (found > 0 && frontend.frames[found - 1].marker_time + WORD0_LEAD_PS > snapshot_arm_ps + 2_000_000)
        fail($sformatf("the sent snapshot took symbol %0d, but the frame before it also followed the arm", symbol));
      for (int k = 0; k < SUBCARRIERS; k++) begin
        logic [63:0] word = frame.payload[4 * k + snapshot_antenna / 2];
        logic [31:0] want = (snapshot_antenna % 2 == 0) ? word[63:32] : word[31:0];
        if (snapshot_sent[k] != want) begin
          if (wrong == 0)
            fail($sformatf("SNAPSHOT_SENT sample %0d reads %08x, antenna %0d of symbol %0d sent %08x",
                           k, snapshot_sent[k], snapshot_antenna, symbol, want));
          wrong++;
        end
      end
      $display("sent snapshot: antenna %0d of symbol %0d (layer frame %0d), %0d of %0d samples differ",
               snapshot_antenna, symbol, f, wrong, SUBCARRIERS);
    end

    // observation half, against the free-running frame of its symbol
    wrong = 0;
    if (snapshot_obs_register[15:3] != '0 || int'(snapshot_obs_register[2:0]) != obs_sym % 8)
      fail($sformatf("SNAPSHOT_OBS reads %08x, the frame of symbol %0d is of antenna %0d", snapshot_obs_register,
                     obs_sym, obs_sym % 8));
    if (obs_sym < snapshot_obs_first || obs_sym > snapshot_obs_first + 3)
      fail($sformatf("the observation snapshot holds symbol %0d, frame %0d was on the link at the arm",
                     obs_sym, snapshot_obs_first));
    for (int n = 0; n < FFT_POINTS; n++) begin
      int          w    = OBS_PAYLOAD_FIRST + 2 * (PREFIX_SAMPLES + n);
      logic [31:0] want = {obs_link.frame[w], obs_link.frame[w + 1]};
      if (snapshot_obs[n] != want) begin
        if (wrong == 0)
          fail($sformatf("SNAPSHOT_OBS entry %0d reads %08x, sample %0d after the prefix was %08x",
                         n, snapshot_obs[n], n, want));
        wrong++;
      end
    end
    $display("observation snapshot: symbol %0d, antenna %0d, %0d of %0d samples differ", obs_sym,
             snapshot_obs_register[2:0], wrong, FFT_POINTS);
    if (snapshot_beyond[0] != 0 || snapshot_beyond[1] != 0)
      fail($sformatf("SNAPSHOT_SENT beyond the last sample reads %08x and %08x", snapshot_beyond[0],
                     snapshot_beyond[1]));
  endfunction

  // ---------------------------------------------------------------- judging
  function automatic int stat_k_at(longint t);
    int k = 4;
    foreach (stat_k_from[i]) if (stat_k_from[i] <= t) k = stat_k_value[i];
    return k;
  endfunction

  // SENT_POWER of a period ending with weighting frame e, or -1 when a frame
  // of it is unknown or it may have started under another k.
  function automatic longint period_power(int e, int k, int entry);
    longint total = 0;
    int     first = e - (1 << k) + 1;
    if (first < 0) return -1;
    // The period running at a STAT_SYMBOLS write ends under the old k, so a
    // window that starts within that period and two frames more is skipped.
    foreach (stat_k_from[i]) begin
      int     old_k = (i == 0) ? 4 : stat_k_value[i - 1];
      longint settled = stat_k_from[i] + longint'((1 << old_k) + 2) * SYMBOL_PS;
      if (wframe_start[first] < settled && wframe_start[e] > stat_k_from[i]) return -1;
    end
    for (int i = first; i <= e; i++) begin
      int source = wframe_source(i);
      if (source == UNKNOWN_FRAME) return -1;
      total += stats_word(source, 8 + entry);
    end
    return total >>> (k + 6);
  endfunction

  function automatic void check_statistics();
    bit     phase_possible [16];
    int     capture_antenna [$];
    longint muted_low  = 0;
    longint muted_high = 64'h7fff_ffff_ffff_ffff;
    int     judged [string];
    int     exact_saturated;
    int     unknown_frames;
    int     phase_k = -1;

    foreach (phase_possible[p]) phase_possible[p] = 1'b1;
    foreach (clean_t0[i]) begin
      int j = 0;
      while (obs_frame_end(j + 1) <= clean_t0[i]) j++;
      if (clean_t0[i] < obs_frame_end(j) || clean_t0[i] > obs_frame_end(j) + CAPTURE_LAG_PS)
        fail($sformatf("clean capture at %0d ps is %0d ps after the end of free-running frame %0d", clean_t0[i],
                       clean_t0[i] - obs_frame_end(j), j));
      capture_antenna.push_back(j % 8);
    end
    foreach (wframe_start[i]) if (wframe_source(i) == UNKNOWN_FRAME) unknown_frames++;
    foreach (power_event_time[i]) correlations_seen++;
    judged["power"] = 0;
    judged["saturated"] = 0;
    judged["frames"] = 0;
    judged["captures"] = 0;
    judged["obs_power"] = 0;
    judged["unheld"] = 0;

    foreach (stats_reads[r]) begin
      logic [14:0] address = stats_reads[r].address;
      logic [31:0] value   = stats_reads[r].value;
      longint      issue   = stats_reads[r].issue;
      longint      done    = issue + FAR_SAMPLE_PS;

      if (stats_reads[r].status != STATUS_OK) begin
        fail($sformatf("statistics read of %04x at %0d ps ended with %02x", address, issue, stats_reads[r].status));
        continue;
      end

      // snapshot RAM before any arm
      if (address >= REG_SNAPSHOT_SENT && address < REG_OBS_SNAPSHOT + 15'h400) begin
        if (first_arm_ps >= 0 && issue > first_arm_ps) continue;
        judged["unheld"]++;
        if (value != 0) fail($sformatf("snapshot RAM %04x reads %08x with nothing held", address, value));

      end else if (address >= REG_SENT_POWER && address < REG_SENT_POWER + 15'd128) begin
        int entry = int'(address - REG_SENT_POWER);
        int k     = stat_k_at(issue);
        bit match [16];
        bit any   = 1'b0;
        if (phase_k >= 0 && k != phase_k) begin
          fail("STAT_SYMBOLS changed between SENT_POWER reads, the testbench keeps one k");
          continue;
        end
        phase_k = k;
        for (int p = 0; p < (1 << k); p++) begin
          int     surely = -1;
          int     perhaps = -1;
          longint want;
          match[p] = 1'b0;
          foreach (wframe_end[e])
            if (e % (1 << k) == p && wframe_end[e] >= 0) begin
              if (wframe_end[e] + PUBLISH_PS < issue) surely = e;
              else if (wframe_end[e] < issue + FLUSH_PS && perhaps < 0) perhaps = e;
            end
          if (surely >= 0) begin
            want = period_power(surely, k, entry);
            if (want >= 0) any = 1'b1;
            if (want >= 0 && want == longint'(value)) match[p] = 1'b1;
          end
          if (perhaps >= 0) begin
            want = period_power(perhaps, k, entry);
            if (want >= 0) any = 1'b1;
            if (want >= 0 && want == longint'(value)) match[p] = 1'b1;
          end
        end
        if (!any) continue;
        judged["power"]++;
        begin
          bit left = 1'b0;
          for (int p = 0; p < (1 << k); p++) begin
            phase_possible[p] &= match[p];
            left |= phase_possible[p];
          end
          if (!left) begin
            fail($sformatf("SENT_POWER entry %0d read %08x at %0d ps, which is no period of 2^%0d frames in step with the reads before",
                           entry, value, issue, k));
            foreach (phase_possible[p]) phase_possible[p] = 1'b1;
          end
        end

      end else if (address >= REG_SATURATED && address < REG_SATURATED + 15'd8) begin
        int     antenna = int'(address - REG_SATURATED);
        longint low  = 0;
        longint high = 0;
        bit     known = 1'b1;
        foreach (wframe_start[i]) begin
          int     source = wframe_source(i);
          longint count;
          if (wframe_start[i] > done) break;
          if (source == UNKNOWN_FRAME) begin
            known = 1'b0;
            break;
          end
          count = stats_word(source, antenna);
          if (wframe_end[i] >= 0 && wframe_end[i] + FLUSH_PS < issue) low += count;
          high += count;
        end
        if (!known) continue;
        judged["saturated"]++;
        if (low == high) exact_saturated++;
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("SATURATED of antenna %0d read %0d at %0d ps, the model gives %0d to %0d",
                         antenna, value, issue, low, high));
        else
          $display("SATURATED of antenna %0d read %0d at %0d ps, model %0d to %0d", antenna, value, issue, low, high);

      end else if (address == REG_SYMBOLS_SENT || address == REG_SYMBOLS_MUTED) begin
        bit     want_mute = address == REG_SYMBOLS_MUTED;
        string  name = want_mute ? "SYMBOLS_MUTED" : "SYMBOLS_SENT";
        longint low  = 0;
        longint high = 0;
        foreach (frontend.frames[i]) begin
          AntennaFrame frame = frontend.frames[i];
          if (frame.marker_time < core_release_ps || frame.mute() != want_mute) continue;
          if (frame.marker_time + FLUSH_PS < issue) low++;
          if (frame.marker_time < done + FLUSH_PS) high++;
        end
        judged["frames"]++;
        $display("%s read %0d at %0d ps, %0d to %0d such frames seen at the pins", name, value, issue, low, high);
        if (!want_mute && (longint'(value) < low || longint'(value) > high))
          fail($sformatf("SYMBOLS_SENT read %0d at %0d ps, %0d to %0d unmuted frames left the pins",
                         value, issue, low, high));
        if (want_mute) begin
          // Muted frames before the receiver locked are not seen at the pins,
          // so only a constant surplus is allowed.
          if (longint'(value) - high > muted_low) muted_low = longint'(value) - high;
          if (longint'(value) - low < muted_high) muted_high = longint'(value) - low;
          if (muted_low > muted_high || muted_high < 0)
            fail($sformatf("SYMBOLS_MUTED read %0d at %0d ps, %0d to %0d muted frames seen, out of step with the reads before",
                           value, issue, low, high));
        end

      end else if (address >= REG_CAPTURES && address < REG_CAPTURES + 15'd8) begin
        int     antenna = int'(address - REG_CAPTURES);
        longint low  = 0;
        longint high = 0;
        foreach (clean_t0[i])
          if (capture_antenna[i] == antenna) begin
            if (clean_t0[i] < issue) low++;
            if (clean_t0[i] < done) high++;
          end
        judged["captures"]++;
        $display("CAPTURES of antenna %0d read %0d at %0d ps, %0d to %0d clean frames of it taken", antenna, value,
                 issue, low, high);
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("CAPTURES of antenna %0d read %0d at %0d ps, %0d to %0d clean frames of that antenna were taken",
                         antenna, value, issue, low, high));

      end else if (address >= REG_OBS_POWER && address < REG_OBS_POWER + 15'd8) begin
        int antenna = int'(address - REG_OBS_POWER);
        bit correlated = 1'b0;
        bit surely  = 1'b0;
        foreach (power_event_time[i])
          if (power_event_antenna[i] == antenna) begin
            if (power_event_time[i] < done) correlated = 1'b1;
            if (power_event_time[i] + FLUSH_PS < issue) surely = 1'b1;
          end
        judged["obs_power"]++;
        $display("OBS_POWER of antenna %0d read %08x, correlated before the read %0d, free-running value %08x",
                 antenna, value, correlated, obs_power_free);
        if (!(value == 0 && !surely) && !(correlated && longint'(value) == obs_power_free))
          fail($sformatf("OBS_POWER of antenna %0d read %08x at %0d ps, expected %s", antenna, value, issue,
                         surely ? $sformatf("%08x", obs_power_free)
                                : correlated ? $sformatf("0 or %08x", obs_power_free) : "0"));

      end else begin
        fail($sformatf("statistics read of %04x is not judged by the testbench", address));
      end
    end

    if (snapshot_antenna >= 0) check_snapshot();
    else fail("no snapshot was taken");

    begin
      string phases = "";
      for (int p = 0; p < 16; p++) if (phase_k >= 0 && p < (1 << phase_k) && phase_possible[p])
        phases = {phases, $sformatf(" %0d", p)};
      $display("statistics: %0d weighting frames, %0d unknown, %0d correlations seen",
               wframe_start.size(), unknown_frames, correlations_seen);
      $display("statistics: judged %0d SENT_POWER (period phase%s), %0d SATURATED (%0d exact), %0d frame counts, %0d CAPTURES, %0d OBS_POWER, %0d unheld snapshot reads",
               judged["power"], phases, judged["saturated"], exact_saturated, judged["frames"], judged["captures"],
               judged["obs_power"], judged["unheld"]);
      $display("statistics: muted frames not seen at the pins %0d to %0d", muted_low, muted_high);
    end
    if (judged["power"] < 4 || exact_saturated < 2 || judged["frames"] < 4 || judged["captures"] < 4
        || judged["obs_power"] < 1 || judged["unheld"] < 2)
      fail("too few statistics reads could be judged");
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int miso_float_errors;

  // progress report, +verbose
  initial begin
    if ($test$plusargs("verbose"))
      forever begin
        #(SYMBOL_PS);
        $display("[%0t] rst %b%b%b%b%b timer %0d loaded %b layer_up %b muted %b banks %b frontend bits %0d locked %b frames %0d",
                 $time, dut.lrx_rst, dut.core_rst, dut.orx_rst, dut.dsp_rst, dut.ctrl_rst,
`ifdef NETLIST
                 dut.timer_phase, dut.timer_loaded, dut.layer_up, dut.muted, 1'bx,
`else
                 dut.timer_phase, dut.timer_loaded, dut.layer_up, dut.muted, dut.banks_valid,
`endif
                 frontend.bit_count, frontend.locked, frontend.frames.size());
      end
  end

  always @(spi_cs_n or dut.spi_miso_oe)
    if (spi_cs_n === 1'b1 && dut.spi_miso_oe === 1'b1 && $time > 0) miso_float_errors++;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("case=%s", case_dir)) case_dir = {"build/cases/", test_name};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("sync_symbols=%d", sync_symbols));
    timeout_given = $value$plusargs("timeout_us=%d", timeout_us);
    void'($urandom(seed));
    failures           = 0;
    staging_known      = 1'b1;
    committed_pointer  = 1'b0;
    foreach (staging[i]) staging[i] = '0;
    backdoor_writes    = 0;
    latency_max        = 0;
    frames_checked     = 0;
    frames_matched     = 0;
    frames_muted       = 0;
    commit_index       = 0;
    first_cycle_hits   = 0;
    miso_float_errors  = 0;
    rst_n              = 1'b0;

    range_selfcheck  = $test$plusargs("range_selfcheck");
    range_margin_db  = range_selfcheck ? 0.05 : 0.0;
    range_margin_deg = range_selfcheck ? 0.05 : 0.0;
    range_function_check();

    read_case();
    release_offset_now = release_offset_case;
    obs_link.loop_mode = loop_case;

    // A loop case runs for its own length plus the final reads of every
    // table entry (about 4.2 ms).
    if (loop_case && !timeout_given && loop_end_ps / 1_000_000 + 10_000 > timeout_us)
      timeout_us = loop_end_ps / 1_000_000 + 10_000;

    fork
      begin
        #(timeout_us * 1_000_000);
        fail($sformatf("time-out after %0d us", timeout_us));
        finish_test();
      end
    join_none

    if (test_name inside {"core_phase_alarm", "first_cycle_spi"})
      core_start_held(test_name == "first_cycle_spi");
    else if (test_name == "core_start_skew")
      core_start_skewed();
    else
      card_reset(1_000_000 + longint'($urandom() % 8000), 1'b1);
    allow_quiet(0, $time + 4 * SYMBOL_PS);
    run_case();
  end

  task automatic run_case();
    longint frame_zero_symbol;
    longint stream_end_ps;
    int     next = 0;

    // A case without a commit in frame 0 runs on set 0, committed before the
    // stream starts. The first committed set is loaded ahead of time.
    begin
      int first_commit[$] = events.find_first_index(item) with (item.action == "commit");
      if (first_commit.size() == 0 || events[first_commit[0]].frame > 0) begin
        commit_set(0);
        wait_commit_idle();
      end
      if (first_commit.size() > 0) load_staging(events[first_commit[0]].args[0].atoi());
    end

    frame_zero_symbol = ($time - REF_FIRST_EDGE_PS) / SYMBOL_PS + 2;

    // The model places sync_in on the boundaries of symbols 0, 4, 8 and so on.
    if (loop_case) begin
      while ((frame_zero_symbol - 1) % sync_symbols != 0) frame_zero_symbol++;
      loop_time_zero = symbol_start(frame_zero_symbol);
    end
    stream_start_ps   = symbol_start(frame_zero_symbol) + LAUNCH_WORDS * WORD_PS;
    fronthaul.start_word = (stream_start_ps - fronthaul.base_ps) / WORD_PS;
    stream_start_ps   = fronthaul.base_ps + fronthaul.start_word * WORD_PS;
    stream_end_ps     = stream_start_ps + longint'(frame_count) * SYMBOL_PS;
    $display("[%0t] layer frame 0 leaves at %0d ps", $time, stream_start_ps);
    if (events.size() == 0 || events[0].frame > 0 || events[0].word > 0)
      allow_quiet($time, stream_start_ps + 2 * SYMBOL_PS);
    allow_quiet(stream_start_ps, stream_start_ps + 2 * SYMBOL_PS);
    foreach (fault_frames[i])
      if (fault_kinds[i] == "marker") begin
        longint t = stream_start_ps + longint'(fault_frames[i]) * SYMBOL_PS;
        allow_quiet(t, t + SETTLE_SYMBOLS * SYMBOL_PS);
        require_mute(t, 8, t + 2 * SYMBOL_PS);
        disturbed_frame.push_back(fault_frames[i]);
        disturbed_word.push_back(0);
        disturbed_zero.push_back(1'b1);
      end

    if (loop_case)
      fork
        loop_frame_monitor();
        irq_monitor();
        begin
          loop_reader();
          reader_done = 1'b1;
        end
      join_none

    // events, each at its word of the layer stream
    foreach (events[i]) begin
      longint target = event_time(events[i].frame, events[i].word);
      next_event_due_ps = stream_start_ps + target * WORD_PS;
      wait (fronthaul.current_word >= target);
      if (fronthaul.current_word > target + 8)
        $display("[%0t] event %0d (%s) runs %0d words late", $time, i, events[i].action,
                 fronthaul.current_word - target);
      if (events[i].action == "commit" && committed_sets.size() == 0)
        allow_quiet(stream_start_ps, $time + (SETTLE_SYMBOLS + sync_symbols) * SYMBOL_PS + 20_000_000);
      event_running = 1'b1;
      run_event(events[i]);

      // load the set of the next commit while there is time
      if (i + 1 < events.size() && events[i + 1].action == "commit")
        load_staging(events[i + 1].args[0].atoi(),
                     stream_start_ps + event_time(events[i + 1].frame, events[i + 1].word) * WORD_PS);
      event_running = 1'b0;
    end
    next_event_due_ps = 64'h7fff_ffff_ffff_ffff;

    if ($time < stream_end_ps + 2 * SYMBOL_PS) #(stream_end_ps + 2 * SYMBOL_PS - $time);
    if (loop_case) begin
      if ($time < loop_time_zero + loop_end_ps) #(loop_time_zero + loop_end_ps - $time);
      reader_stop = 1'b1;
      wait (reader_done);
      loop_final_reads();
      check_tables_now("at the end of the loop", 1'b1);
      loop_checks();
    end
    allow_quiet(stream_end_ps, stream_end_ps + 4 * SYMBOL_PS);
    check_all();
    finish_test();
  endtask

  // A refused commit starts no fold and no swap, so the accepted commit
  // before it is served by exactly one of each. A commit is booked when its
  // write frame ends, WRITE_TAIL_PS after it took effect.
  localparam longint WRITE_TAIL_PS = 2_000_000;

  function automatic void check_refused_commits();
    foreach (refused_commit_times[r]) begin
      longint from  = -1;
      longint end_time = $time;
      int     folds;
      int     swaps;
      foreach (commit_times[j])
        if (commit_times[j] <= refused_commit_times[r]) from = commit_times[j];
        else if (commit_times[j] - WRITE_TAIL_PS < end_time) end_time = commit_times[j] - WRITE_TAIL_PS;
      if (from < 0) begin
        fail($sformatf("refused commit at %0d ps with no commit before it", refused_commit_times[r]));
        continue;
      end
      if (count_between(core_reset_times, from - WRITE_TAIL_PS, end_time) > 0) continue;
      folds = count_between(fold_times, from - WRITE_TAIL_PS, end_time);
      swaps = count_between(swap_times, from - WRITE_TAIL_PS, end_time);
      $display("commit at %0d ps with a refused commit at %0d ps: %0d folds, %0d swaps",
               from, refused_commit_times[r], folds, swaps);
      if (folds != 1 || swaps != 1)
        fail($sformatf("commit at %0d ps and the refused one at %0d ps gave %0d folds and %0d swaps, expected 1 and 1",
                       from, refused_commit_times[r], folds, swaps));
    end
  endfunction

  task automatic check_all();
    foreach (frontend.frames[i]) begin
      if ($test$plusargs("verbose"))
        $display("antenna frame %0d: marker %0d ps, symbol %0d, flags %0d, crc %b, layer frame %0d, nonzero words %0d",
                 i, frontend.frames[i].marker_time, frontend.frames[i].symbol, frontend.frames[i].flags,
                 frontend.frames[i].crc_ok, layer_frame_of(frontend.frames[i].marker_time),
                 frontend.frames[i].payload.sum() with (int'(item != 0)));
      if ($test$plusargs("verbose"))
        foreach (word0_times[n])
          if (word0_times[n] > frontend.frames[i].marker_time - SYMBOL_PS / 2
              && word0_times[n] < frontend.frames[i].marker_time + SYMBOL_PS / 2)
            $display("  payload word 0 of bank %0d at marker plus %0d ps", word0_banks[n],
                     word0_times[n] - frontend.frames[i].marker_time);
      check_frame(frontend.frames[i]);
      check_bank(frontend.frames[i]);
    end
    check_offset_gaps();
    check_sync_gaps();
    check_offset_cost();
    check_refused_commits();
    if (statistics_case) check_statistics();

    $display("antenna frames %0d, checked %0d, matched %0d, muted %0d, latency max %0d ps",
             frontend.frames.size(), frames_checked, frames_matched, frames_muted, latency_max);
    if (latency_reference >= 0)
      $display("latency at the pins %0d ps without wander (limit %0d ps)", latency_reference, LATENCY_MAX_PS);
    if (backdoor_writes > 0) $display("staging entries written by backdoor: %0d", backdoor_writes);

    if (frontend.frames.size() == 0) fail("no antenna frames seen");
    else if (frames_matched == 0)    fail("no antenna frame carried payload");

    if (!loop_case && committed_sets.size() > 0 && commit_index != committed_sets.size() - 1)
      fail($sformatf("the last commit (set %0d) never reached the air", committed_sets[$]));

    $display("clamp range: %0d corrections written into the fold's table, %0d outside", range_checks,
             range_failures);
    if (loop_case && transfers_matched > 0 && range_checks < 16 * transfers_matched)
      fail($sformatf("%0d corrections range-tested for %0d transfers", range_checks, transfers_matched));
    $display("bank flag checked in %0d frames, %0d toggles", bank_frames, bank_toggles);
    foreach (set_frames[k]) $display("set %0d carried %0d frames bit for bit", k, set_frames[k]);
    $display("frames between a card reset and its host commit: %0d, all must be muted", frames_before_commit);
    if (bank_frames == 0) fail("no frame for the bank flag check");
    if (test_name == "smoke")
      for (int k = 0; k < set_count; k++)
        if (!set_frames.exists(k) || set_frames[k] < 2)
          fail($sformatf("set %0d carried %0d frames, at least 2 expected", k,
                         set_frames.exists(k) ? set_frames[k] : 0));
    // Frame 0 only brings the layer link up, so smoke needs every later one.
    if (test_name == "smoke")
      for (int f = 1; f < frame_count; f++)
        if (!layer_delivered.exists(f)) begin
          fail($sformatf("layer frame %0d never reached the air bit for bit", f));
          break;
        end
    if (test_name == "release_offset_start")
      for (int cycle = -START_WINDOW; cycle <= START_WINDOW; cycle++) begin
        if (!offset_decrease_cycles.exists(cycle))
          fail($sformatf("no RELEASE_OFFSET decrease reached the framer %0d cycles from its start", cycle));
        if (!offset_increase_cycles.exists(cycle))
          fail($sformatf("no RELEASE_OFFSET increase reached the framer %0d cycles from its start", cycle));
      end
    if (test_name == "first_cycle_spi" && first_cycle_hits != 1)
      fail("no core read in the first ctrl cycle after core_rst fell");
    if (test_name == "domain_resets" && first_cycle_hits < 5)
      fail($sformatf("access in the first ctrl cycle after the reset reached for %0d of 5 domains",
                     first_cycle_hits));
  endtask

endmodule
