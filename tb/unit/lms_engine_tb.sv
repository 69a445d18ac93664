// ============================================================================
// lms_engine_tb.sv
// LMS engine unit testbench against model vectors
// ============================================================================

`timescale 1ns/1ps

module lms_engine_tb;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               card_rst = 1'b1;
  logic               lms_enable = 1'b0;
  logic [2:0]         mu = 3'd3;
  logic [2:0]         delay_mu = 3'd0;
  logic [31:0]        p_threshold = 32'h0010_0000;
  logic               calibrate = 1'b0;
  logic               calibrating;
  logic               start_next = 1'b0;
  logic [2:0]         antenna_next = '0;
  logic               busy;
  logic [3:0]         sum_addr;
  logic signed [40:0] sum_c_i;
  logic signed [40:0] sum_c_q;
  logic        [41:0] sum_q;
  logic        [37:0] sum_p;
  logic               corr_out_valid;
  logic [7:0]         corr_out_addr;
  logic [35:0]        corr_out_data;
  logic               corr_out_last;
  logic               reload_valid = 1'b0;
  logic [7:0]         reload_addr = '0;
  logic [35:0]        reload_data = '0;
  logic [8:0]         table_rd_addr = '0;
  logic [31:0]        table_rd_data;
  logic [17:0]        table_rd_q;
  logic [31:0]        updates [8];
  logic [15:0]        corr_alarm [8];
  logic [7:0]         delay_alarm;
  logic               alarm_event;

  always #5.5 clk = ~clk;

  lms_engine dut (.*);

  // ---------------------------------------------------------------- correlator sums
  // Data follow sum_addr by one cycle, as from the correlator's sum RAM.
  logic [40:0] capture_c_i [16];
  logic [40:0] capture_c_q [16];
  logic [41:0] capture_q   [16];
  logic [37:0] capture_p   [16];

  always @(posedge clk) begin
    sum_c_i <= capture_c_i[sum_addr];
    sum_c_q <= capture_c_q[sum_addr];
    sum_q   <= capture_q[sum_addr];
    sum_p   <= capture_p[sum_addr];
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  int    line_number;
  string line;
  int    runs;

  task automatic fail(string reason);
    $display("FAIL lms_engine: vectors line %0d: %s", line_number, reason);
    $fatal(1, "lms_engine_tb stopped at the first difference");
  endtask

  // ==========================================================================
  // Cycles and register reads
  // ==========================================================================

  // Inputs change on the falling edge and outputs are sampled 4 ns later,
  // 1.5 ns before the rising edge that ends the cycle.
  longint cycle;

  typedef struct {
    longint      due;
    logic [8:0]  address;
    logic [31:0] expected;
    int          line;
  } read_t;

  read_t reads [$];

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    reload_valid = 1'b0;
  endtask

  task automatic sample();
    #4;
    while (reads.size() > 0 && reads[0].due == cycle) begin
      read_t pending = reads.pop_front();
      if (table_rd_data !== pending.expected)
        fail($sformatf("table read 0x%03h (line %0d) returned %08h, expected %08h",
                       pending.address, pending.line, table_rd_data, pending.expected));
    end
  endtask

  // Reads are pipelined: the address goes out in this cycle and the data are
  // checked two cycles later, while other commands go on.
  task automatic issue_read(logic [8:0] address, logic [31:0] expected);
    read_t pending;
    pending.due      = cycle + 2;
    pending.address  = address;
    pending.expected = expected;
    pending.line     = line_number;
    table_rd_addr    = address;
    reads.push_back(pending);
  endtask

  task automatic drain_reads();
    while (reads.size() > 0) begin
      next_cycle();
      sample();
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  typedef struct {
    logic [7:0]  address;
    logic [35:0] data;
  } entry_t;

  // 16 corrections, then the delay word
  localparam int WORDS = 17;

  int vectors;

  task automatic read_line(output string text);
    if ($feof(vectors) || $fgets(text, vectors) == 0)
      fail("vectors end inside a run");
    line_number++;
  endtask

  task automatic run_capture(string header);
    int          run_antenna;
    string       kind;
    int          expected_busy;
    int          reset_at;
    int          calibrate_at;
    string       text;
    string       word;
    entry_t      expected_corr [$];
    entry_t      seen_corr [$];
    longint      seen_cycle [$];
    logic [8:0]  during_address [$];
    logic [31:0] during_data [$];
    int          expected_event;
    int          event_cycle;
    int          events;
    int          busy_cycles;
    int          busy_fall;
    int          last_cycle;
    int          run_line;

    run_line = line_number;
    if ($sscanf(header, "run %d %s %d %d %d", run_antenna, kind, expected_busy, reset_at,
                calibrate_at) != 5)
      fail("unreadable run line");
    runs++;

    // capture sums, then what the run must show
    for (int s = 0; s < 16; s++) begin
      read_line(text);
      if ($sscanf(text, "sum %h %h %h %h", capture_c_i[s], capture_c_q[s], capture_q[s],
                  capture_p[s]) != 4)
        fail("unreadable sum line");
    end
    expected_event = -1;
    forever begin
      logic [8:0]  address;
      logic [35:0] data;
      read_line(text);
      void'($sscanf(text, "%s", word));
      if (word == "done") break;
      if (word == "corr") begin
        entry_t entry;
        if ($sscanf(text, "corr %h %h", address, data) != 2) fail("unreadable corr line");
        entry.address = address[7:0];
        entry.data    = data;
        expected_corr.push_back(entry);
      end else if (word == "during") begin
        if ($sscanf(text, "during %h %h", address, data) != 2) fail("unreadable during line");
        during_address.push_back(address);
        during_data.push_back(data[31:0]);
      end else if (word == "event") begin
        if ($sscanf(text, "event %d", expected_event) != 1) fail("unreadable event line");
      end else begin
        fail({"unexpected line in a run: ", text});
      end
    end
    if (expected_event < 0) fail("run without an event line");

    // Cycle -1 announces the capture and cycle 0 is the start cycle. After a
    // reset the loop ends on the release cycle, so the next command acts in
    // the first cycle out of reset.
    last_cycle  = reset_at != 0 ? reset_at + 4 : expected_busy + 4;
    busy_cycles = 0;
    busy_fall   = -1;
    events      = 0;
    event_cycle = -1;
    for (int n = -1; n <= last_cycle; n++) begin
      next_cycle();
      start_next   = n == -1;
      antenna_next = 3'(run_antenna);
      if (calibrate_at != 0) calibrate = n == calibrate_at;
      if (reset_at != 0 && n == reset_at)     rst = 1'b1;
      if (reset_at != 0 && n == reset_at + 4) rst = 1'b0;
      if (n >= 8 && n - 8 < during_address.size())
        issue_read(during_address[n - 8], during_data[n - 8]);
      sample();
      if (n < 0) begin
        if (busy || corr_out_valid || alarm_event) fail($sformatf("run %0d (line %0d): engine active in the announcing cycle", runs, run_line));
        continue;
      end

      if (busy && busy_fall < 0) busy_cycles++;
      if (!busy && busy_fall < 0) busy_fall = n;
      if (corr_out_valid) begin
        entry_t entry;
        entry.address = corr_out_addr;
        entry.data    = corr_out_data;
        if (corr_out_last != (seen_corr.size() == WORDS - 1))
          fail($sformatf("run %0d (line %0d): corr_out_last %0d on entry %0d", runs, run_line,
                        corr_out_last, seen_corr.size()));
        seen_corr.push_back(entry);
        seen_cycle.push_back(n);
      end
      if (alarm_event) begin
        events++;
        event_cycle = n;
      end
    end

    // busy length
    if (reset_at == 0 && (busy_cycles != expected_busy || busy_fall != expected_busy))
      fail($sformatf("run %0d (line %0d, %s antenna %0d): busy high for %0d cycles, low from cycle %0d, expected %0d",
                     runs, run_line, kind, run_antenna, busy_cycles, busy_fall, expected_busy));
    if (reset_at != 0 && busy_fall != (reset_at < expected_busy ? reset_at : expected_busy))
      fail($sformatf("run %0d (line %0d, %s antenna %0d): busy fell in cycle %0d with a reset in cycle %0d",
                     runs, run_line, kind, run_antenna, busy_fall, reset_at));

    // corrections to core
    if (seen_corr.size() != expected_corr.size())
      fail($sformatf("run %0d (line %0d, %s antenna %0d): %0d corr_out entries, expected %0d",
                     runs, run_line, kind, run_antenna, seen_corr.size(), expected_corr.size()));
    foreach (seen_corr[i]) begin
      if (seen_corr[i].address !== expected_corr[i].address ||
          seen_corr[i].data !== expected_corr[i].data)
        fail($sformatf("run %0d (line %0d, %s antenna %0d): corr_out entry %0d is %02h %09h, expected %02h %09h",
                       runs, run_line, kind, run_antenna, i, seen_corr[i].address, seen_corr[i].data,
                       expected_corr[i].address, expected_corr[i].data));
      if (seen_cycle[i] != longint'(expected_busy - WORDS + i))
        fail($sformatf("run %0d (line %0d): corr_out entry %0d in cycle %0d, expected %0d",
                       runs, run_line, i, seen_cycle[i], expected_busy - WORDS + i));
    end

    // alarm event
    if (events != expected_event || (events == 1 && event_cycle != expected_busy))
      fail($sformatf("run %0d (line %0d, %s antenna %0d): %0d alarm events (last in cycle %0d), expected %0d in cycle %0d",
                     runs, run_line, kind, run_antenna, events, event_cycle, expected_event, expected_busy));
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  initial begin
    string path;
    string word;
    int    value;
    int    index;
    logic [35:0] data;
    logic [31:0] threshold;
    int          delay_shift;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL lms_engine: no +vectors=FILE");
      $fatal(1);
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $display("FAIL lms_engine: cannot open %s", path);
      $fatal(1);
    end

    forever begin
      if ($feof(vectors) || $fgets(line, vectors) == 0) fail("vectors end without an end line");
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      void'($sscanf(line, "%s", word));

      case (word)
        "card_reset": begin
          drain_reads();
          next_cycle();
          rst      = 1'b1;
          card_rst = 1'b1;
          repeat (4) next_cycle();
          rst      = 1'b0;
          card_rst = 1'b0;
        end
        "dsp_reset": begin
          drain_reads();
          next_cycle();
          rst = 1'b1;
          repeat (4) next_cycle();
          rst = 1'b0;
        end
        "config": begin
          next_cycle();
          if ($sscanf(line, "config %d %d %h %d", value, index, threshold, delay_shift) != 4)
            fail("unreadable config line");
          lms_enable  = value[0];
          mu          = 3'(index);
          p_threshold = threshold;
          delay_mu    = 3'(delay_shift);
          sample();
        end
        "calibrate": begin
          next_cycle();
          calibrate = 1'b1;
          sample();
          next_cycle();
          calibrate = 1'b0;
          sample();
        end
        "calibrating": begin
          if ($sscanf(line, "calibrating %d", value) != 1) fail("unreadable calibrating line");
          next_cycle();
          sample();
          if (calibrating !== value[0])
            fail($sformatf("calibrating is %0d, expected %0d", calibrating, value));
        end
        "reload": begin
          if ($sscanf(line, "reload %d %h", index, data) != 2) fail("unreadable reload line");
          next_cycle();
          reload_valid = 1'b1;
          reload_addr  = 8'(index);
          reload_data  = data;
          sample();
        end
        "read": begin
          logic [8:0]  address;
          logic [31:0] expected;
          if ($sscanf(line, "read %h %h", address, expected) != 2) fail("unreadable read line");
          next_cycle();
          issue_read(address, expected);
          sample();
        end
        "alarm": begin
          logic [16:0] expected;
          if ($sscanf(line, "alarm %d %h", index, expected) != 2) fail("unreadable alarm line");
          drain_reads();
          if ({delay_alarm[index], corr_alarm[index]} !== expected)
            fail($sformatf("CORR_ALARM[%0d] is %05h, expected %05h", index,
                           {delay_alarm[index], corr_alarm[index]}, expected));
        end
        "updates": begin
          logic [31:0] expected;
          if ($sscanf(line, "updates %d %d", index, expected) != 2) fail("unreadable updates line");
          drain_reads();
          if (updates[index] !== expected)
            fail($sformatf("UPDATES[%0d] is %0d, expected %0d", index, updates[index], expected));
        end
        "run": begin
          drain_reads();
          run_capture(line);
        end
        "end": begin
          drain_reads();
          $display("lms_engine: %0d runs, %0d vector lines, %0d cycles", runs, line_number, cycle);
          $display("PASS lms_engine");
          $finish;
        end
        default: fail({"unknown command: ", line});
      endcase
    end
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #50ms;
    $display("FAIL lms_engine: vectors line %0d: no end after 50 ms of simulated time", line_number);
    $fatal(1);
  end

endmodule
