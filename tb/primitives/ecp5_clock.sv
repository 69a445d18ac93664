// ============================================================================
// ecp5_clock.sv
// Behavioural ECP5 PLL, edge clock and divider models
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// EHXPLLL
// ============================================================================

// The feedback output is aligned to the divided reference. Every output is
// delayed after its divider by the vendor's rule, (CPHASE + 1) VCO cycles for
// CPHASE below DIV - 1 and (CPHASE - DIV + 1) from there on, plus FPHASE/8,
// and it sits that delay less the feedback output's own from the feedback
// output. CLKFB is taken as wired to the output that FEEDBK_PATH names. The
// ENCLKx ports are not modelled.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Lock is reported a fixed time after the outputs start, far shorter than
  // the device's lock time, so that simulation starts quickly.
`ifdef TB_PLL_LOCK_PS
  localparam longint LOCK_PS = `TB_PLL_LOCK_PS;
`else
  localparam longint LOCK_PS = 2_000_000;
`endif

  // ---------------------------------------------------------------- settings
  // Functions rather than array parameters, which Icarus does not take
  function automatic int divide(int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase(int index);
    int coarse;
    int fine;
    case (index)
      0:       begin coarse = CLKOP_CPHASE;  fine = CLKOP_FPHASE;  end
      1:       begin coarse = CLKOS_CPHASE;  fine = CLKOS_FPHASE;  end
      2:       begin coarse = CLKOS2_CPHASE; fine = CLKOS2_FPHASE; end
      default: begin coarse = CLKOS3_CPHASE; fine = CLKOS3_FPHASE; end
    endcase
    coarse = coarse - divide(index) + 1;
    if (coarse < 0) coarse = coarse + divide(index);
    return real'(coarse) + real'(fine) / 8.0;
  endfunction

  // String parameters are copied into variables before they are compared,
  // because Icarus aborts on a parameter compared with a literal of another
  // length and folds constant string functions wrongly.
  function automatic int feedback_index(string path);
    if (path == "CLKOS"  || path == "INT_OS")  return 1;
    if (path == "CLKOS2" || path == "INT_OS2") return 2;
    if (path == "CLKOS3" || path == "INT_OS3") return 3;
    return 0;
  endfunction

  function automatic bit enabled(int index);
    string setting;
    case (index)
      0:       setting = CLKOP_ENABLE;
      1:       setting = CLKOS_ENABLE;
      2:       setting = CLKOS2_ENABLE;
      default: setting = CLKOS3_ENABLE;
    endcase
    return setting == "ENABLED";
  endfunction

  string feedback_path;
  int    FB;

  initial begin
    feedback_path = FEEDBK_PATH;
    FB            = feedback_index(feedback_path);
    if (feedback_path == "USERCLOCK")
      $display("EHXPLLL %m: FEEDBK_PATH USERCLOCK is modelled as CLKOP");
  end

  // ---------------------------------------------------------------- reference
  realtime last_edge;
  realtime ref_period;
  realtime anchor;
  realtime vco_period;
  int      edges_seen;
  bit      running;
  int      generation;
  logic [3:0] outputs;

  initial begin
    outputs    = '0;
    LOCK       = 1'b0;
    running    = 1'b0;
    edges_seen = 0;
    generation = 0;
    last_edge  = 0;
  end

  always @(posedge CLKI or posedge RST or posedge STDBY) begin
    if (RST || STDBY) begin
      running    = 1'b0;
      edges_seen = 0;
      generation = generation + 1;
    end else begin
      if (edges_seen > 0) ref_period = $realtime - last_edge;
      last_edge  = $realtime;
      edges_seen = edges_seen + 1;

      // two measured periods, then start on the next divided reference edge
      if (!running && edges_seen >= 3 && (edges_seen % CLKI_DIV) == 0) begin
        vco_period = ref_period * real'(CLKI_DIV) / (real'(CLKFB_DIV) * real'(divide(FB)));
        anchor     = $realtime;
        running    = 1'b1;
        generation = generation + 1;
      end
    end
  end

  // ---------------------------------------------------------------- outputs
  task automatic drive(input int index);
    realtime period;
    realtime offset;
    realtime edge_time;
    longint  cycle;
    int      owner;
    forever begin
      wait (running);
      owner  = generation;
      period = vco_period * real'(divide(index));
      offset = (phase(index) - phase(FB)) * vco_period;
      while (offset < 0) offset = offset + period;
      cycle = 0;
      while (running && owner == generation) begin
        edge_time = anchor + offset + real'(cycle) * period;
        if (edge_time > $realtime) #(edge_time - $realtime);
        if (!running || owner != generation) break;
        outputs[index] = enabled(index) || index == FB;
        edge_time = edge_time + period / 2.0;
        if (edge_time > $realtime) #(edge_time - $realtime);
        outputs[index] = 1'b0;
        cycle = cycle + 1;
      end
      outputs[index] = 1'b0;
      if (owner == generation) wait (owner != generation);
    end
  endtask

  initial drive(0);
  initial drive(1);
  initial drive(2);
  initial drive(3);

  always begin
    wait (running);
    begin : lock_wait
      int owner;
      owner = generation;
      #(LOCK_PS);
      if (running && owner == generation) LOCK = 1'b1;
      wait (!running || owner != generation);
      LOCK = 1'b0;
    end
  end

  // A reference that stays silent for four of its periods stops the outputs
  // and drops lock, and the model locks again once it returns, so that a
  // testbench can take the clocks away by stopping CLKI.
  always begin
    wait (running);
    #(ref_period);
    if (running && $realtime - last_edge > 4.0 * ref_period) begin
      running    = 1'b0;
      edges_seen = 0;
      generation = generation + 1;
    end
  end

  assign CLKOP    = outputs[0];
  assign CLKOS    = outputs[1];
  assign CLKOS2   = outputs[2];
  assign CLKOS3   = outputs[3];
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = outputs[FB];

endmodule

// ============================================================================
// ECLKSYNCB
// ============================================================================

// STOP reaches the gate through a path whose delay is not known before place
// and route. The model draws that delay afresh for every change of STOP, from
// 0 to one ECLKI period, so that a release can land on either ECLKI edge.
// The gate itself changes only on a falling ECLKI edge, so ECLKO never
// glitches.
//
// +eclk_wrong_edge=<instance> holds the named instance's gate closed until
// the falling edge before an odd ECLKI rising edge, counted from the first
// one. With ECLKI on CLKOP of a PLL aligned to its reference, the even edges
// are those of the reference, so a CLKDIVF behind the gate always starts on
// the wrong edge, as a stop path that always fails the phase check would.
// The testbench releases the rule by setting edge_rule to EDGE_FREE, or to
// EDGE_EVEN, which gives the wanted edge on the next try.
//
// +launch_skew=<instance>,<a>,<b>,<c>,<d> adds a ps to a fall of STOP at 0 ns
// into the period of the even ECLKI edges, b at 2 ns, c at 4 ns and d at 6 ns.
// These are the core-start launches on the rising and falling edges of the 0
// and 90 degree phase clocks (stop_at_0, stop_at_90, stop_at_180 and
// stop_at_270), so the knob stands for skew between the launch nets.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  localparam int EDGE_FREE = 0;
  localparam int EDGE_ODD  = 1;
  localparam int EDGE_EVEN = 2;

  longint stop_delay_ps = -1;
  logic   stop_late;
  logic   gate;
  int unsigned seed;
  int     edge_rule;
  string  wrong_edge_instance;
  string  own_name;
  bit     last_rise_even;
  bit     rises_seen;
  realtime last_even_rise;
  string  skew_text;
  longint launch_skew_ps [4];
  bit     skewed;

  initial begin
    void'($value$plusargs("stop_delay_ps=%d", stop_delay_ps));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed      = seed ^ 32'h5bd1_e995;
    stop_late = 1'b1;
    gate      = 1'b0;
    edge_rule = EDGE_FREE;
    own_name  = $sformatf("%m");
    if ($value$plusargs("eclk_wrong_edge=%s", wrong_edge_instance)
        && own_name.len() >= wrong_edge_instance.len()
        && own_name.substr(own_name.len() - wrong_edge_instance.len(), own_name.len() - 1) == wrong_edge_instance) begin
      edge_rule = EDGE_ODD;
      $display("ECLKSYNCB %s: starts held to odd ECLKI edges", own_name);
    end
    last_rise_even = 1'b0;
    rises_seen     = 1'b0;
    last_even_rise = 0;
    launch_skew_ps = '{0, 0, 0, 0};
    skewed         = 1'b0;
    if ($value$plusargs("launch_skew=%s", skew_text)) begin
      int comma = 0;
      while (comma < skew_text.len() && skew_text[comma] != ",") comma++;
      if (comma < skew_text.len() && own_name.len() >= comma
          && own_name.substr(own_name.len() - comma, own_name.len() - 1) == skew_text.substr(0, comma - 1)) begin
        if ($sscanf(skew_text.substr(comma + 1, skew_text.len() - 1), "%d,%d,%d,%d", launch_skew_ps[0],
                    launch_skew_ps[1], launch_skew_ps[2], launch_skew_ps[3]) != 4)
          $fatal(1, "ECLKSYNCB %s: cannot read +launch_skew=%s", own_name, skew_text);
        skewed = 1'b1;
        $display("ECLKSYNCB %s: launch skew %0d, %0d, %0d, %0d ps", own_name, launch_skew_ps[0],
                 launch_skew_ps[1], launch_skew_ps[2], launch_skew_ps[3]);
      end
    end
  end

  // ECLKI runs from the PLL without a break, so the edge parity never resets
  always @(posedge ECLKI) begin
    last_rise_even = rises_seen ? !last_rise_even : 1'b1;
    rises_seen     = 1'b1;
    if (last_rise_even) last_even_rise = $realtime;
  end

  // A fall in the same time step as an even edge not yet counted is 8 ns
  // after the last one, which rounds to the 0 ns launch as well.
  function automatic int launch_of(realtime now);
    return int'((now - last_even_rise) / 2000.0) % 4;
  endfunction

  // A change of STOP during the delay is picked up when the delay ends.
  longint stop_path_ps;

  always @(STOP) begin
    stop_path_ps = stop_delay_ps;
    if (stop_path_ps < 0) begin
      seed         = seed * 1103515245 + 12345;
      stop_path_ps = longint'((seed >> 8) % 4000);
    end
    if (skewed && STOP === 1'b0) stop_path_ps += launch_skew_ps[launch_of($realtime)];
    #(stop_path_ps);
    stop_late = STOP;
  end

  // The gate opens before an odd rising edge under EDGE_ODD, an even one
  // under EDGE_EVEN.
  always @(negedge ECLKI)
    if (stop_late)                                       gate <= 1'b0;
    else if (edge_rule == EDGE_ODD && !last_rise_even)   gate <= gate;
    else if (edge_rule == EDGE_EVEN && last_rise_even)   gate <= gate;
    else                                                 gate <= 1'b1;

  assign ECLKO = ECLKI & gate;

endmodule

// ============================================================================
// CLKDIVF
// ============================================================================

// DIV "2.0" only. RST is asynchronous. A release at the same instant as a
// CLKI rising edge counts as after that edge, as a register driving RST
// would have it. ALIGNWD holds the output for one CLKI cycle.
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  realtime release_time = -1;
  logic    divided;

  initial begin
    divided = 1'b0;
    if (DIV != "2.0") $display("CLKDIVF %m: DIV %s is not modelled, using 2.0", DIV);
  end

  always @(negedge RST) release_time = $realtime;

  always @(posedge CLKI or posedge RST) begin
    if (RST)                              divided <= 1'b0;
    else if (release_time == $realtime)   divided <= 1'b0;
    else if (ALIGNWD)                     divided <= divided;
    else                                  divided <= ~divided;
  end

  assign CDIVX = divided;

endmodule

// ============================================================================
// ECLKBRIDGECS
// ============================================================================

module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule

// ============================================================================
// DCCA
// ============================================================================

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable = 1'b1;

  always @(negedge CLKI) enable <= CE;

  assign CLKO = CLKI & enable;

endmodule
