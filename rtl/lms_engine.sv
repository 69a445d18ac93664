// ============================================================================
// lms_engine.sv
// Calibration, complex LMS update, correction and calibration tables
// ============================================================================

module lms_engine
  import card_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               card_rst,

  // configuration
  input  logic               lms_enable,
  input  logic [2:0]         mu,
  input  logic [2:0]         delay_mu,
  input  logic [31:0]        p_threshold,
  input  logic               calibrate,
  output logic               calibrating,

  // capture hand-off: a capture announced in one cycle may start a run in
  // the next
  input  logic               start_next,
  input  logic [2:0]         antenna_next,
  output logic               busy,
  output logic [3:0]         sum_addr,
  input  logic signed [40:0] sum_c_i,
  input  logic signed [40:0] sum_c_q,
  input  logic        [41:0] sum_q,
  input  logic        [37:0] sum_p,

  // new corrections to core
  output logic               corr_out_valid,
  output logic [7:0]         corr_out_addr,
  output logic [35:0]        corr_out_data,
  output logic               corr_out_last,

  // reload after a dsp reset
  input  logic               reload_valid,
  input  logic [7:0]         reload_addr,
  input  logic [35:0]        reload_data,

  // registers
  input  logic [8:0]         table_rd_addr,
  output logic [31:0]        table_rd_data,
  output logic [17:0]        table_rd_q,
  output logic [31:0]        updates [8],
  output logic [15:0]        corr_alarm [8],
  output logic [7:0]         delay_alarm,
  output logic               alarm_event
);

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  // The subbands are worked in slots of 94 cycles. A closing slot follows,
  // in which the slope sum is vectored and the delay filtered, and the run
  // ends with the 16 entries and the delay word, one per cycle.
  localparam int UPDATE_CYCLES        = 1600;
  localparam int SLOT_CYCLES          = 94;
  localparam int ACCUMULATE_CYCLES    = 32;
  localparam int CALIBRATION_CAPTURES = 8;
  localparam int WORDS                = SUBBANDS + 1;
  localparam int WRITE_FIRST          = UPDATE_CYCLES - WORDS - 1;
  localparam int ENTRIES              = ANTENNAS * SUBBANDS;

  typedef enum logic [1:0] {
    RUN_ACCUMULATE,
    RUN_FINISH,
    RUN_UPDATE
  } run_kind_t;

  // ---------------------------------------------------------------- start decode
  // A capture of the antenna at the head of the calibration queue is taken
  // for calibration. Any other capture while calibrating, and every capture
  // with LMS disabled, leaves the engine idle.
  //
  // The decision is registered in the cycle that announces the capture, from
  // the values that the queue and the run counters take at its end (the
  // *_next terms below), so that the start cycle judges registers only, and
  // LMS enable as it stands in the start cycle. The check at the end of the
  // module compares it with the decision taken in the start cycle itself.
  logic       calibration_active;
  logic       calibrate_pending;
  logic [2:0] calibration_head;
  logic [2:0] capture_count;
  logic       running;
  logic [2:0] antenna;
  logic       start_calibration;
  logic       start_update;
  logic       busy_fixed;
  logic       start_run;
  run_kind_t  start_kind;

  assign start_run = start_calibration || (start_update && lms_enable);
  always_comb begin
    if (!calibration_active)                                 start_kind = RUN_UPDATE;
    else if (capture_count == 3'(CALIBRATION_CAPTURES - 1)) start_kind = RUN_FINISH;
    else                                                     start_kind = RUN_ACCUMULATE;
  end

  // busy covers the start cycle itself, so that it falls exactly the run
  // length after start.
  assign busy = busy_fixed || (start_update && lms_enable);

  // ---------------------------------------------------------------- run counters
  run_kind_t   run_kind;
  logic [2:0]  run_antenna;
  logic        run_first;
  logic [2:0]  run_mu;
  logic [2:0]  run_delay_mu;
  logic [31:0] run_threshold;
  logic [10:0] counter;
  logic [6:0]  phase;
  logic [3:0]  subband;
  logic        slots_done;
  logic        slot_active;
  logic        closing;
  logic        run_last;

  always_ff @(posedge clk) begin
    if (start_run) begin
      run_first     <= capture_count == '0;
      run_mu        <= mu;
      run_delay_mu  <= delay_mu;
      run_threshold <= p_threshold;
    end
  end

  assign run_last = running && counter == (run_kind == RUN_ACCUMULATE ? 11'(ACCUMULATE_CYCLES - 1)
                                                                      : 11'(UPDATE_CYCLES - 1));

  // slot_active and closing are registers of their own, set and cleared with
  // the counters, because they fan out across the arithmetic (check below).
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running     <= 1'b0;
      run_kind    <= RUN_UPDATE;
      run_antenna <= '0;
      counter     <= '0;
      phase       <= '0;
      subband     <= '0;
      slots_done  <= 1'b0;
      slot_active <= 1'b0;
      closing     <= 1'b0;
    end else if (start_run) begin
      running     <= 1'b1;
      run_kind    <= start_kind;
      run_antenna <= antenna;
      counter     <= 11'd1;
      phase       <= '0;
      subband     <= '0;
      slots_done  <= 1'b0;
      slot_active <= start_kind != RUN_ACCUMULATE;
      closing     <= 1'b0;
    end else if (running) begin
      running <= !run_last;
      counter <= counter + 1'b1;
      if (phase == 7'(SLOT_CYCLES - 1)) begin
        phase   <= '0;
        subband <= subband + 1'b1;
        if (subband == 4'(SUBBANDS - 1)) begin
          slots_done  <= 1'b1;
          slot_active <= 1'b0;
          closing     <= run_kind == RUN_UPDATE;
        end
      end else begin
        phase <= phase + 1'b1;
      end
      if (run_last) begin
        slot_active <= 1'b0;
        closing     <= 1'b0;
      end
    end
  end

  // An accumulation reads subband n in cycle n + 1 of the run, every other run
  // holds the address for the whole subband slot.
  assign sum_addr = run_kind == RUN_ACCUMULATE ? phase[3:0] : subband;

  // ---------------------------------------------------------------- calibration queue
  // A calibrate command that meets a run takes effect when the run ends, as
  // if the capture had come first.
  logic hold_command;
  logic restart;

  assign hold_command = (running && !run_last) || start_run;
  assign restart      = (calibrate && !hold_command) || (run_last && calibrate_pending);

  // calibrating crosses into ctrl, so it is a register of its own. The OR of
  // calibration_active and calibrate_pending could drop for a moment on the
  // edge that hands a queued command over to the calibration.
  logic       pending_next;
  logic       active_next;
  logic [2:0] head_next;
  logic       head_step;
  logic       finish_last;

  assign pending_next = hold_command && (calibrate_pending || calibrate);
  assign head_step    = run_last && run_kind == RUN_FINISH;
  assign finish_last  = head_step && calibration_head == 3'(ANTENNAS - 1);
  assign active_next  = restart || (calibration_active && !finish_last);

  always_comb begin
    head_next = calibration_head;
    if (head_step) head_next = calibration_head + 3'd1;
    if (restart)   head_next = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      calibration_active <= 1'b0;
      calibrate_pending  <= 1'b0;
      calibrating        <= 1'b0;
      calibration_head   <= '0;
      capture_count      <= '0;
    end else begin
      calibrate_pending  <= pending_next;
      calibration_active <= active_next;
      calibrating        <= pending_next || active_next;
      calibration_head   <= head_next;
      if (run_last && run_kind == RUN_ACCUMULATE) capture_count <= capture_count + 1'b1;
      if (head_step || restart) capture_count <= '0;
    end
  end

  // ---------------------------------------------------------------- registered start decision
  logic running_next;
  logic head_match_next;

  assign running_next    = start_run || (running && !run_last);
  assign head_match_next = antenna_next == head_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_calibration <= 1'b0;
      start_update      <= 1'b0;
      busy_fixed        <= 1'b0;
    end else begin
      start_calibration <= start_next && !running_next && active_next && head_match_next;
      start_update      <= start_next && !running_next && !active_next;
      busy_fixed        <= running_next || (start_next && active_next && head_match_next);
    end
  end

  always_ff @(posedge clk) begin
    if (start_next) antenna <= antenna_next;
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  // ---------------------------------------------------------------- calibration sums
  // Sums of C and Q over the captures so far, 16 entries in distributed RAM.
  logic [132:0]       sums_ram [SUBBANDS];
  logic [SUBBANDS-1:0] sums_loaded;
  logic [3:0]         read_subband;
  logic [132:0]       sums_read;
  logic               add_sums;

  assign sums_read = sums_ram[read_subband];
  assign add_sums  = run_kind == RUN_FINISH || (run_kind == RUN_ACCUMULATE && !run_first);

  // ---------------------------------------------------------------- input stage
  logic signed [43:0] total_c_i;
  logic signed [43:0] total_c_q;
  logic        [44:0] total_q;
  logic               power_loaded;
  logic               loaded_before;
  logic [3:0]         total_subband;

  always_ff @(posedge clk) begin
    read_subband  <= sum_addr;
    total_subband <= read_subband;
    total_c_i     <= 44'(sum_c_i) + (add_sums ? sums_read[132:89] : '0);
    total_c_q     <= 44'(sum_c_q) + (add_sums ? sums_read[88:45] : '0);
    total_q       <= 45'(sum_q) + (add_sums ? sums_read[44:0] : '0);
    power_loaded  <= sum_p >= 38'(run_threshold);
    loaded_before <= !add_sums || sums_loaded[read_subband];
  end

  // ---------------------------------------------------------------- accumulate
  logic accumulate_write;

  assign accumulate_write = running && run_kind == RUN_ACCUMULATE &&
                            counter >= 11'd3 && counter < 11'(3 + SUBBANDS);

  always_ff @(posedge clk) begin
    if (accumulate_write) begin
      sums_ram[total_subband]    <= {total_c_i, total_c_q, total_q};
      sums_loaded[total_subband] <= loaded_before && power_loaded;
    end
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  // One RAM holds the corrections at 0x000-0x07F, the delay words at
  // 0x080-0x087 and two banks of the calibration reference at 0x100-0x17F
  // and 0x180-0x1FF. A finished calibration writes the idle bank of its
  // antenna and swaps banks in its last cycle, so a dsp reset never leaves an
  // antenna half written.
  logic [35:0]         table_ram [512];
  logic [ENTRIES-1:0]  reference_valid;
  logic [ANTENNAS-1:0] reference_bank;

  // ---------------------------------------------------------------- engine port
  logic        write_valid;
  logic [4:0]  write_index;
  logic [35:0] write_data;
  logic        engine_write;
  logic [8:0]  engine_addr;
  logic [35:0] engine_data;
  logic [35:0] engine_read;
  logic [6:0]  run_entry;
  logic [8:0]  delay_entry;

  assign run_entry   = {run_antenna, subband};
  assign delay_entry = {6'b010000, run_antenna};

  // A finished calibration has no delay word to write.
  always_comb begin
    engine_write = 1'b0;
    engine_data  = write_data;
    if (write_valid) begin
      engine_write = !(run_kind == RUN_FINISH && write_index[4]);
      if (run_kind == RUN_FINISH) engine_addr = {1'b1, !reference_bank[run_antenna], run_antenna, write_index[3:0]};
      else if (write_index[4])    engine_addr = delay_entry;
      else                        engine_addr = {2'b00, run_antenna, write_index[3:0]};
    end else if (slot_active) begin
      if (phase == '0)                         engine_addr = {2'b00, run_entry};
      else if (phase == 7'd2 && subband == '0) engine_addr = delay_entry;
      else                                     engine_addr = {1'b1, reference_bank[run_antenna], run_entry};
    end else begin
      engine_write = reload_valid;
      engine_addr  = {1'b0, reload_addr};
      engine_data  = reload_data;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_write) table_ram[engine_addr] <= engine_data;
    engine_read <= table_ram[engine_addr];
  end

  // ---------------------------------------------------------------- register port
  logic [8:0]  register_addr;
  logic [35:0] register_read;

  always_comb begin
    case (table_rd_addr[8:7])
      2'b10:   register_addr = {1'b1, reference_bank[table_rd_addr[6:4]], table_rd_addr[6:0]};
      2'b11:   register_addr = {6'b010000, table_rd_addr[2:0]};
      default: register_addr = {2'b00, table_rd_addr[6:0]};
    endcase
  end

  // The field is decoded beside the RAM read, with an invalid reference
  // entry folded in, because the EBR output comes late in the cycle. Bits
  // 0 to 17 select one of three words, and bits 18 to 31 take either the
  // reference word or one sign bit shared by all of them.
  logic field_correction_i;
  logic field_low;
  logic field_correction_q;
  logic field_reference;
  logic field_delay;

  always_ff @(posedge clk) begin
    register_read      <= table_ram[register_addr];
    field_correction_i <= table_rd_addr[8:7] == 2'b00;
    field_correction_q <= table_rd_addr[8:7] == 2'b01;
    field_reference    <= table_rd_addr[8:7] == 2'b10 && reference_valid[table_rd_addr[6:0]];
    field_low          <= table_rd_addr[8:7] == 2'b01
                          || (table_rd_addr[8:7] == 2'b10 && reference_valid[table_rd_addr[6:0]]);
    field_delay        <= table_rd_addr[8:7] == 2'b11;
  end

  // The terms are kept as nets of their own, so that synthesis leaves every
  // bit two LUT levels after the EBR instead of chaining the shared sign.
  (* keep *) logic        sign_correction;
  (* keep *) logic        sign_delay;
  (* keep *) logic [17:0] low_picked;

  assign sign_correction = (field_correction_i && register_read[35]) || (field_correction_q && register_read[17]);
  assign sign_delay      = field_delay && register_read[31];

  always_comb begin
    for (int b = 0; b < 18; b++)
      low_picked[b] = (field_correction_i && register_read[18 + b]) || (field_low && register_read[b]);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 18; b++)
      table_rd_data[b] <= low_picked[b] || (field_delay && register_read[b < 16 ? 16 + b : 31]);
    for (int b = 18; b < 32; b++)
      table_rd_data[b] <= sign_correction || sign_delay || (field_reference && register_read[b]);
    table_rd_q <= register_read[17:0];
  end

  // ==========================================================================
  // Subband arithmetic
  // ==========================================================================

  logic [35:0] theta;
  logic [31:0] reference;
  logic        result_valid;
  logic [35:0] result;
  logic        result_updated;
  logic        result_alarm_valid;
  logic [3:0]  result_alarm_subband;
  logic        result_alarm;
  logic        slope_valid;
  logic        slope_alarm;
  logic signed [15:0] delay_new;
  logic signed [15:0] turn_new;

  // Whether the subband has a reference is selected a cycle before the
  // reference is taken (check below). reference_valid changes only at the
  // end of a run and on a card reset, which also resets the run.
  logic reference_known;

  always_ff @(posedge clk) begin
    reference_known <= reference_valid[run_entry];
    if (slot_active && phase == 7'd1) theta     <= engine_read;
    if (slot_active && phase == 7'd2) reference <= reference_known ? engine_read[31:0] : '0;
  end

  // ---------------------------------------------------------------- delay word
  // delta and the pending turn T are read in the first slot. Subband s turns
  // by a_s = ((2s - 15) T) >>> 1, with (2s - 15) T stepped by 2T per slot.
  // A T below TURN_MIN (128) is carried to the next run instead, because
  // every turn costs the correction a CORDIC round trip.
  logic signed [15:0] delay;
  logic signed [15:0] turn;
  logic signed [15:0] turn_odd;
  logic               turn_applied;
  logic signed [15:0] turn_carried;
  logic signed [20:0] turn_product;
  logic [2:0]         arithmetic_mu;

  // T is applied with bit 0 set and the difference carried, so the shift of
  // a_s drops exactly half a unit, which the rotation gives back on average.
  assign turn_odd = {turn[15:1], 1'b1};

  always_ff @(posedge clk) begin
    if (slot_active && subband == '0 && phase == 7'd3) begin
      delay <= engine_read[31:16];
      turn  <= engine_read[15:0];
    end
    if (slot_active && subband == '0 && phase == 7'd4) begin
      turn_product <= 21'(turn_odd) - (21'(turn_odd) <<< 4);
      turn_applied <= turn >= 16'sd128 || turn <= -16'sd128;
    end
    else if (slot_active && phase == 7'(SLOT_CYCLES - 1))
      turn_product <= turn_product + (21'(turn_odd) <<< 1);
  end

  assign arithmetic_mu = closing ? run_delay_mu - 3'd1 : run_mu;
  assign turn_carried  = turn_applied ? {16{!turn[0]}} : turn;

  // ---------------------------------------------------------------- calibration hold
  // A finished calibration keeps K of a subband in alarm, and of every
  // subband while the antenna's delay alarm is set. K formed with a
  // correction held at the clamp would read the need as in range and clear
  // the alarm while the chain still needs more.
  // The hold goes to the finish run's result select only. It is 0 in every
  // other run, so the update arithmetic's skip decision does not wait on it.
  // It reads a copy of the antenna's alarms taken a cycle before, because
  // the selection among 128 alarm bits put nine LUTs in front of the result.
  // The alarms change only in the last cycle of an update run, so from the
  // second cycle of a run the copy is exact.
  logic [SUBBANDS-1:0] antenna_alarm;
  logic [SUBBANDS-1:0] alarm_copy;
  logic                delay_alarm_copy;
  logic                reference_held;

  assign antenna_alarm  = corr_alarm[run_antenna];
  assign reference_held = run_kind == RUN_FINISH && (alarm_copy[subband] || delay_alarm_copy);

  lms_subband arithmetic (
    .clk            (clk),
    .rst            (rst),
    .active         (slot_active),
    .phase          (phase),
    .subband        (subband),
    .finish         (run_kind == RUN_FINISH),
    .closing        (closing),
    .mu             (arithmetic_mu),
    .c_i            (total_c_i),
    .c_q            (total_c_q),
    .q              (total_q),
    .loaded         (loaded_before && power_loaded),
    .held           (reference_held),
    .theta          (theta),
    .reference      (reference),
    .turn           (turn_applied),
    .turn_angle     (turn_product >>> 1),
    .delay          (delay),
    .result_valid   (result_valid),
    .result         (result),
    .result_updated (result_updated),
    .alarm_valid    (result_alarm_valid),
    .alarm_subband  (result_alarm_subband),
    .alarm          (result_alarm),
    .slope_valid    (slope_valid),
    .slope_alarm    (slope_alarm),
    .delay_new      (delay_new),
    .turn_new       (turn_new)
  );

  // ---------------------------------------------------------------- results
  // New values wait here until the end of the run.
  logic [35:0]         results_ram [SUBBANDS];
  logic [SUBBANDS-1:0] updated;
  logic [SUBBANDS-1:0] alarm;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      results_ram[subband] <= result;
      updated[subband]     <= result_updated;
    end
    if (result_alarm_valid) alarm[result_alarm_subband] <= result_alarm;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  // ---------------------------------------------------------------- delay result
  // d = 0, no pair or a zero slope sum hold delta and the delay alarm. d = 0
  // also drops the carried turn.
  logic               delay_update;
  logic signed [15:0] turn_next;
  logic [35:0]        delay_word;

  assign delay_update = run_delay_mu != '0 && slope_valid;

  always_comb begin
    if (delay_update)            turn_next = turn_carried + turn_new;
    else if (run_delay_mu != '0) turn_next = turn_carried;
    else                         turn_next = '0;
  end

  assign delay_word = {4'b0, delay_update ? delay_new : delay, turn_next};

  // ---------------------------------------------------------------- table write
  // The 16 entries and then the delay word leave in the last 17 cycles of the
  // run, to the table and, after an update, to core.
  logic       write_next;
  logic [4:0] write_next_index;

  assign write_next       = running && run_kind != RUN_ACCUMULATE &&
                            counter >= 11'(WRITE_FIRST) && counter < 11'(UPDATE_CYCLES - 1);
  assign write_next_index = 5'(counter - 11'(WRITE_FIRST));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_valid <= 1'b0;
    else     write_valid <= write_next;
  end

  always_ff @(posedge clk) begin
    write_index <= write_next_index;
    write_data  <= write_next_index[4] ? delay_word : results_ram[write_next_index[3:0]];
  end

  assign corr_out_valid = write_valid && run_kind == RUN_UPDATE;
  assign corr_out_addr  = write_index[4] ? {5'b10000, run_antenna} : {1'b0, run_antenna, write_index[3:0]};
  assign corr_out_data  = write_data;
  assign corr_out_last  = corr_out_valid && write_index[4];

  // ---------------------------------------------------------------- counters and event
  // The new UPDATES count and alarm word of the antenna are formed ahead of
  // the last cycle. Neither source changes in the last 20 cycles of a run.
  logic [31:0] updates_selected;
  logic [31:0] updates_next;
  logic [15:0] alarm_next;

  always_ff @(posedge clk) begin
    updates_selected <= updates[run_antenna];
    updates_next     <= updates_selected + 1'b1;
    alarm_next       <= (antenna_alarm & ~updated) | (alarm & updated);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int a = 0; a < ANTENNAS; a++) updates[a] <= '0;
      alarm_event <= 1'b0;
    end else begin
      alarm_event <= run_last && run_kind == RUN_UPDATE && (updated & alarm) != '0;
      if (run_last && run_kind == RUN_UPDATE) updates[run_antenna] <= updates_next;
    end
  end

  // ---------------------------------------------------------------- card state
  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) begin
      for (int a = 0; a < ANTENNAS; a++) corr_alarm[a] <= '0;
      delay_alarm      <= '0;
      reference_valid  <= '0;
      reference_bank   <= '0;
      alarm_copy       <= '0;
      delay_alarm_copy <= 1'b0;
    end else begin
      alarm_copy       <= antenna_alarm;
      delay_alarm_copy <= delay_alarm[run_antenna];
      if (run_last && run_kind == RUN_UPDATE) begin
        corr_alarm[run_antenna] <= alarm_next;
        if (delay_update) delay_alarm[run_antenna] <= slope_alarm;
      end else if (run_last && run_kind == RUN_FINISH) begin
        reference_valid[16*run_antenna +: 16] <= reference_valid[16*run_antenna +: 16] | updated;
        reference_bank[run_antenna]           <= !reference_bank[run_antenna];
      end
    end
  end

  // ---------------------------------------------------------------- checks
`ifndef SYNTHESIS
  // The capture as it stands in the start cycle, and the decision that the
  // start cycle would take from it.
  logic start;
  logic start_direct;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) start <= 1'b0;
    else     start <= start_next;
  end

  assign start_direct = start && !running && (calibration_active ? antenna == calibration_head : lms_enable);

  always_ff @(posedge clk) begin
    if ((start_run != start_direct || busy != (running || start_direct)))
      $error("lms_engine: registered start %0d busy %0d, in the start cycle start %0d busy %0d",
             start_run, busy, start_direct, running || start_direct);
    if (start && running)
      $error("lms_engine: start while busy");
    if (slot_active != (running && run_kind != RUN_ACCUMULATE && !slots_done)
        || closing != (running && run_kind == RUN_UPDATE && slots_done))
      $error("lms_engine: slot_active %0d closing %0d, running %0d kind %0d slots done %0d", slot_active, closing,
             running, run_kind, slots_done);
    if (slot_active && phase == 7'd2 && reference_known != reference_valid[run_entry])
      $error("lms_engine: reference of entry %0d selected as %0d, valid %0d", run_entry, reference_known,
             reference_valid[run_entry]);
    if (reload_valid && running)
      $error("lms_engine: reload during a run");
    if (running && counter != 11'd1 && (alarm_copy != antenna_alarm || delay_alarm_copy != delay_alarm[run_antenna]))
      $error("lms_engine: alarm copy %04x %b of antenna %0d, alarms %04x %b", alarm_copy, delay_alarm_copy,
             run_antenna, antenna_alarm, delay_alarm[run_antenna]);
  end
`endif

endmodule
