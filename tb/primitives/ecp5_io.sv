// ============================================================================
// ecp5_io.sv
// Behavioural ECP5 DDR gearing, delay and buffer models
// ============================================================================

`timescale 1ps/1ps

// Both cells follow the vendor's simulation models register for register, so
// their bit order (D0 and Q0 first in time), their latency and the word
// boundary after a reset are the vendor's. RST is asynchronous, and a word
// counter in each cell starts on the first ECLK rising edge after RST falls,
// the same edge on which CLKDIVF starts SCLK when the edge clock is stopped
// during the release (Clock and Reset Plan, section 3).

// ============================================================================
// IDDRX2F
// ============================================================================

// D is sampled on both ECLK edges, and each sample passes two more ECLK
// rising edges. On every second rising edge of the word counter the four
// oldest samples are held, the one taken on a rising edge first, and SCLK
// takes the held word. ALIGNWD must stay low, because word slip is not
// modelled.
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  logic       rise_sample;
  logic       fall_sample;
  logic [1:0] rise_delayed;
  logic [1:0] fall_delayed;
  logic       count_hold;
  logic       count;
  logic       load;
  logic [3:0] held;
  logic [3:0] word;

  initial begin
    rise_sample  = 1'b0;
    fall_sample  = 1'b0;
    rise_delayed = '0;
    fall_delayed = '0;
    count_hold   = 1'b1;
    count        = 1'b0;
    load         = 1'b0;
    held         = '0;
    word         = '0;
  end

  // samples
  always @(posedge ECLK or posedge RST)
    if (RST) rise_sample <= 1'b0;
    else     rise_sample <= D;

  always @(negedge ECLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

  // index 1 holds the older sample
  always @(posedge ECLK or posedge RST)
    if (RST) begin
      rise_delayed <= '0;
      fall_delayed <= '0;
    end else begin
      rise_delayed <= {rise_delayed[0], rise_sample};
      fall_delayed <= {fall_delayed[0], fall_sample};
    end

  // word counter
  always @(posedge ECLK or posedge RST)
    if (RST) count_hold <= 1'b1;
    else     count_hold <= 1'b0;

  always @(posedge ECLK or posedge count_hold)
    if (count_hold) begin
      count <= 1'b0;
      load  <= 1'b0;
    end else begin
      count <= ~count;
      load  <= count;
    end

  always @(posedge ECLK)
    if (ALIGNWD === 1'b1 && !RST) $fatal(1, "IDDRX2F %m: ALIGNWD is not modelled");

  // held word, Q0 to Q3
  always @(posedge ECLK or posedge RST)
    if (RST)       held <= '0;
    else if (load) held <= {rise_delayed[1], fall_delayed[1], rise_delayed[0], fall_delayed[0]};

  always @(posedge SCLK or posedge RST)
    if (RST) word <= '0;
    else     word <= held;

  assign Q0 = word[3];
  assign Q1 = word[2];
  assign Q2 = word[1];
  assign Q3 = word[0];

endmodule

// ============================================================================
// ODDRX2F
// ============================================================================

// D0 to D3 are taken at each SCLK rising edge, as they stood just before it.
// On every second rising edge of the word counter the taken word is held,
// and the word held before it is split into the bits of the high phases (D0,
// D2) and of the low phases (D1, D3). A high-phase bit is registered on the
// falling edge before its phase and a low-phase bit on the rising edge, so
// D0 leaves in the high phase that starts three ECLK rising edges after the
// word was held.
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic [3:0] data;
  logic [3:0] data_before;
  realtime    data_time = -1;
  logic [3:0] taken;
  logic       count_hold;
  logic       count;
  logic       load;
  logic [3:0] held;
  logic [1:0] high_bits;
  logic [1:0] low_bits;
  logic       high_out;
  logic       low_out;

  initial begin
    data       = '0;
    taken      = '0;
    count_hold = 1'b1;
    count      = 1'b0;
    load       = 1'b0;
    held       = '0;
    high_bits  = '0;
    low_bits   = '0;
    high_out   = 1'b0;
    low_out    = 1'b0;
  end

  // taken word, D0 in bit 0
  always @(D0 or D1 or D2 or D3) begin
    if (data_time != $realtime) data_before = data;
    data      = {D3, D2, D1, D0};
    data_time = $realtime;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) taken <= '0;
    else     taken <= (data_time == $realtime) ? data_before : data;

  // word counter
  always @(posedge ECLK or posedge RST)
    if (RST) count_hold <= 1'b1;
    else     count_hold <= 1'b0;

  always @(posedge ECLK or posedge count_hold)
    if (count_hold) begin
      count <= 1'b0;
      load  <= 1'b0;
    end else begin
      count <= ~count;
      load  <= count;
    end

  // held word and the two bit pairs, index 0 leaving first
  always @(posedge ECLK or posedge RST)
    if (RST) begin
      held      <= '0;
      high_bits <= '0;
      low_bits  <= '0;
    end else if (load) begin
      held      <= taken;
      high_bits <= {held[2], held[0]};
      low_bits  <= {held[3], held[1]};
    end else begin
      high_bits <= {1'b0, high_bits[1]};
      low_bits  <= {1'b0, low_bits[1]};
    end

  always @(negedge ECLK or posedge RST)
    if (RST) high_out <= 1'b0;
    else     high_out <= high_bits[0];

  always @(posedge ECLK or posedge RST)
    if (RST) low_out <= 1'b0;
    else     low_out <= low_bits[0];

  assign Q = ECLK ? high_out : low_out;

endmodule

// ============================================================================
// DELAYG and DELAYF
// ============================================================================

// One delay tap is taken as 25 ps. ECLK_CENTERED matches the insertion
// delay of the edge clock, which the clock models here take as zero, so it
// adds nothing. Any other mode stops the simulation. DEL_VALUE is untyped,
// as in the cell library, because a mode's instance gives it as "DELAY0".
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter        DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  localparam longint TAP_PS = 25;

  // The mode is copied into a variable before it is compared, because Icarus
  // aborts on a string parameter compared with a literal of another length.
  string  mode;
  longint delay_ps;

  initial begin
    Z        = 1'b0;
    mode     = DEL_MODE;
    delay_ps = 0;
    if (mode == "USER_DEFINED")
      delay_ps = TAP_PS * longint'(DEL_VALUE);
    else if (mode != "ECLK_CENTERED")
      $fatal(1, "DELAYG %m: DEL_MODE %s has no model", mode);
  end

  always @(A) Z <= #(delay_ps) A;

endmodule

// DELAYF follows the vendor's model. The taps move on a falling edge of MOVE
// while CFLAG is low, in the direction taken at the move before, and that
// edge takes DIRECTION for the next move, so the first move after a change of
// DIRECTION still goes the old way. LOADN low loads DEL_VALUE and the up
// direction. CFLAG rises at 127 going up or at 0 going down, and it then
// blocks every move until LOADN. Only USER_DEFINED delays the input.
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam longint TAP_PS = 25;

  string mode;
  bit    user_defined;
  int    taps;
  bit    down;
  logic  move_enable;

  initial begin
    mode         = DEL_MODE;
    user_defined = mode == "USER_DEFINED";
    taps         = user_defined ? DEL_VALUE : 0;
    down         = 1'b0;
    Z            = 1'b0;
    CFLAG        = 1'b0;
  end

  assign move_enable = MOVE & ~CFLAG;

  // A move that CFLAG itself ends leaves the taps where they are.
  always @(negedge move_enable or negedge LOADN)
    if (!LOADN) begin
      taps = user_defined ? DEL_VALUE : 0;
      down = 1'b0;
    end else begin
      if (!down && (!CFLAG || taps == 0))       taps = (taps + 1) % 128;
      else if (down && (!CFLAG || taps == 127)) taps = (taps + 127) % 128;
      down = DIRECTION;
    end

  always @(taps) CFLAG = (taps == 127 && !down) || (taps == 0 && down);

  always @(A) Z <= #(user_defined ? TAP_PS * taps : 0) A;

endmodule

// ============================================================================
// OBZ
// ============================================================================

// T high sets the pad to high impedance.
module OBZ (
  input  logic I,
  input  logic T,
  output logic O
);

  assign O = T ? 1'bz : I;

endmodule
