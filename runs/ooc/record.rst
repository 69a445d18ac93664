.. ===========================================================================
.. record.rst
.. Out-of-context timing of the adaptation and statistics units
.. ===========================================================================

=====================================
Out-of-Context Unit Timing, Record
=====================================

1 Method
========

Each unit is synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed alone on the LFE5U-85F-8BG554 with nextpnr-ecp5 0.11.1 in
out-of-context mode, without pins, heap placer, seed 1:

   make ooc OOC_UNITS="obs_fft lms_engine correlator adapt_path" OOC_MHZ=120
   make ooc OOC_UNITS=stats_core OOC_MHZ=167

A unit alone is left about a third faster than its clock, because the full
device takes that back in routing. The dsp units therefore aim at 120 MHz for
the 90 MHz dsp clock, and the core units at 167 MHz for the 125 MHz core
clock. flow/ooc_summary.py fails a unit whose clock misses the target.

2 Results
=========

The runs were made on commit 04a6cb8. The results are given below.

==========  ============  ===========  ======  ==========  =============  ======
Unit        TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D  Fmax (MHz)     Target
==========  ============  ===========  ======  ==========  =============  ======
obs_fft     4,260         2,062        6       16          180.54         120
lms_engine  6,254         2,522        2       4           124.04         120
correlator  887           852          2       8           185.39         120
adapt_path  12,061        6,010        15      28          dsp 123.98,    120
                                                           core 310.95,
                                                           orx 354.74
stats_core  2,765         1,944        4       4           core 183.25,   167
                                                           ctrl 171.53
==========  ============  ===========  ======  ==========  =============  ======

adapt_path holds the capture, the FFT, the correlator, the LMS engine and the
correction link, so its dsp figure is that of the LMS engine placed with the
rest. Every unit meets its target.

3 Worst Paths
=============

The FFT and the correlator are limited by a DP16KD clock-to-out (4.26 ns)
into the fabric register that follows it:

::

   obs_fft     clk-to-q 4.26  stage pair 1 delay line DOB   5.54 ns total
   correlator  clk-to-q 4.26  bin buffer DOB                5.39 ns total

The LMS engine is limited by one CORDIC iteration, an add of the shifted
operand on a carry chain with 2.66 ns of logic and 5.40 ns of routing
(8.06 ns). Its margin over 120 MHz is 4 MHz, the smallest of the units.

4 Earlier Runs
==============

The units reached these figures after the changes below, each found from the
worst path of an earlier out-of-context run.

==========  ===========  ======================================================
Unit        Before       Change
==========  ===========  ======================================================
lms_engine  96 MHz       the bit length of the quotients split into two stages
adapt_path  128 MHz      the slot tag compare and the discard count registered
stats_core  116 to       the period counted down, the subband decision taken a
            169 MHz      stage early, the accumulator in LUT RAM and a register
                         after each DP16KD read
==========  ===========  ======================================================

The stats_core figures depend on net names. A change that only renamed
signals once moved core from 181 to 164 MHz, so a small margin can be lost
without a change of logic.

5 Calibration with the Correction in Force
==========================================

The calibration reference is formed with the correction in force since
commit 2001ce3 (specification 7.3.3). The product of the quotient and theta
runs on two of the four shared multipliers in a calibration slot, and W has
its own magnitude, bit length and two-stage trim. The LMS engine was run again
alone on that commit:

   make ooc OOC_UNITS=lms_engine

The results before and after the change are given below.

==========  ========  ============  ===========  ==========  ==========
Unit        Commit    TRELLIS_COMB  TRELLIS_FF   MULT18X18D  Fmax (MHz)
==========  ========  ============  ===========  ==========  ==========
lms_engine  04a6cb8   6,254         2,522        4           124.04
lms_engine  2001ce3   6,806         2,786        4           124.50
==========  ========  ============  ===========  ==========  ==========

The worst path is still one CORDIC iteration (8.03 ns, 2.52 ns of logic and
5.52 ns of routing), so the new logic sets no new limit. The operand muxes of
multipliers 2 and 3 now take three inputs, as those of multipliers 0 and 1
already did. The change costs 552 TRELLIS_COMB cells and 264 flip-flops. The
other units and the full device were not placed again for this change.

6 Per-Antenna Delay Term
========================

The delay term adds to the LMS engine the pair sum on multipliers 2 and 3,
the turn of the subbands that are not updated through the clamp's rotate
path, a closing slot that normalizes the slope sum in the normalization of C
and vectors it, and the delta filter on the LMS step. The correction link
carries 17 words and its mirror holds 136 entries. The budgets are 1.1 times
the release 1.0 figures of the per-unit synthesis, and the LMS engine alone
must keep its 120 MHz aim. The engine datapath was measured before the link
and the registers were changed, and everything again after, with

   make unit-util
   make ooc OOC_UNITS=lms_engine

The release 1.0 RTL was measured again on e1325d4, whose rtl/ equals that of
a45b66f. The per-unit figures are given below, in Comb cells of the
hierarchical synthesis.

===============================  ========  =====  ======  ==========  =====  ======  ==========
Run                              Commit    LMS    LMS     LMS         Fold   Fold    Fold
                                           Comb   DP16KD  MULT18X18D  Comb   DP16KD  MULT18X18D
===============================  ========  =====  ======  ==========  =====  ======  ==========
release 1.0                      e1325d4   8,488  5       12          1,130  1       4
engine datapath, link unchanged  b8a9fc1   9,127  5       12          1,130  1       4
link and registers added         8edb703   9,207  5       12          1,130  1       4
limit (1.1 x release 1.0)                  9,336  5       13          1,243  1       4
===============================  ========  =====  ======  ==========  =====  ======  ==========

The growth of the LMS unit is 719 Comb cells (8.5 %), of which the engine's
arithmetic takes 463, the engine's sequencing, delay word and table port 178,
and the correction link 82. The fold is unchanged, because it never sees a
delay word. The register bus grew by 15 Comb cells, counted under the
control unit.

The LMS engine alone is given below.

========  ============  ===========  ======  ==========  ==========
Commit    TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D  Fmax (MHz)
========  ============  ===========  ======  ==========  ==========
e1325d4   6,809         2,804        2       4           123.12
b8a9fc1   7,521         3,019        2       4           124.73
8edb703   7,521         3,019        2       4           124.73
9cf5215   7,531         3,020        2       4           128.70
========  ============  ===========  ======  ==========  ==========

The worst path is still one CORDIC iteration, from x to y through the shifted
operand and the carry chain:

::

   clk-to-q 0.40  arithmetic.passes.x  ...  setup arithmetic.passes.y  8.02 ns
   2.74 ns logic, 5.28 ns routing

The vectoring start angle only adds into the top three bits of z, and the new
CORDIC input and the turn angle enter through the load multiplexers, so the
iteration itself gained no logic. The engine of 8edb703 is the same as that of
b8a9fc1, and its run gave the same figures.

Earlier in this record the engine reached 124.04 MHz on 04a6cb8 and 124.50 MHz
on 2001ce3. The release 1.0 RTL gave 123.12 MHz in this run, so the
out-of-context figure moves by about 1 MHz between runs of nearly equal
logic. No budget was missed, and no part was redesigned.

The turn minimum of the specification (TURN_MIN, 128) was added to the engine
after these runs, a comparison of T and an adder for the carried turn. The
engine alone was run again on 9cf5215 with ``make ooc OOC_UNITS=lms_engine``
and met at 128.70 MHz with 10 more Comb cells. The per-unit figures of the
release are in section 7. The full card was not
placed and routed for this change, and the flat synthesis was run only in
``make test``.

7 Release 1.1
=============

``make unit-util`` in the release run on 9cf5215 gave the figures below, in
Comb cells of the hierarchical synthesis. The correlator and LMS grew 9.7 %
over release 1.0, with the turn minimum and the correction address given a
cycle ahead (Place and Route of the Card, Record, section 19) added since
8edb703. The fold shrank, because its copy lookup now selects 16 ways and
then 8 instead of 128.

===============================  ========  =====  ======  ==========  =====  ======  ==========
Run                              Commit    LMS    LMS     LMS         Fold   Fold    Fold
                                           Comb   DP16KD  MULT18X18D  Comb   DP16KD  MULT18X18D
===============================  ========  =====  ======  ==========  =====  ======  ==========
release 1.0                      e1325d4   8,488  5       12          1,130  1       4
release 1.1                      9cf5215   9,313  5       12          1,022  1       4
limit (1.1 x release 1.0)                  9,336  5       13          1,243  1       4
===============================  ========  =====  ======  ==========  =====  ======  ==========

Both units keep their limits, the correlator and LMS with 23 Comb cells to
spare.

8 Release 1.2
=============

``make unit-util`` in the release runs on 4324c06 and 28d9c22 gave the figures below, in
Comb cells of the hierarchical synthesis, beside those of ab82810, which
keeps K over a set alarm in a calibration and takes the turn without a mean
error, and of aceb2a1. aceb2a1 registered the alarm that keeps K in the LMS
engine and went over the limit; 4324c06 takes that alarm into the finish
result select alone instead (Card Testbench and Test Plan, section 6.11).

===============================  ========  =====  ======  ==========  =====  ======  ==========
Run                              Commit    LMS    LMS     LMS         Fold   Fold    Fold
                                           Comb   DP16KD  MULT18X18D  Comb   DP16KD  MULT18X18D
===============================  ========  =====  ======  ==========  =====  ======  ==========
release 1.0                      e1325d4   8,488  5       12          1,130  1       4
release 1.1                      9cf5215   9,313  5       12          1,022  1       4
calibration hold, turn           ab82810   9,328  5       12          1,022  1       4
registered hold                  aceb2a1   9,339  5       12          1,022  1       4
first release 1.2 candidate      4324c06   9,336  5       12          1,022  1       4
release 1.2                      28d9c22   9,333  5       12          1,022  1       4
limit (1.1 x release 1.0)                  9,336  5       13          1,243  1       4
===============================  ========  =====  ======  ==========  =====  ======  ==========

Both units keep their limits in release 1.2, the correlator and LMS with 3
Comb cells to spare, after the alarm copy described below; 4324c06 had none
to spare. The lms_engine module alone was 1,383 LUT4 on ab82810
and 1,396 on aceb2a1, and a variant of aceb2a1 that registered the hold
together with the run kind gave 9,358 for the unit, so a change of a few
LUTs in the engine moves the unit across the limit. The
9,339 of aceb2a1 and the variant were run by hand on scratch copies of the
tree; the figure of 4324c06 is the release run's.

The LMS engine was then run alone with ``make ooc OOC_UNITS=lms_engine``.
With the engine of 4324c06 it missed its aim, on a path of nine LUTs from
the run antenna's register through the selection of the alarm that keeps K
into the finish result:

::

   clk-to-q 0.40  run_antenna  ...  setup arithmetic.result[30]  10.17 ns
   2.02 ns logic, 8.15 ns routing

28d9c22 takes the hold from a copy of the antenna's alarms registered a
cycle before (Card Testbench and Test Plan, section 6.11). Its worst path is
then the register read of the table RAM, from the EBR output through five
LUTs of the field select:

::

   clk-to-q 4.26  table_ram DOB13  ...  setup table_rd_data[19]  8.60 ns
   5.16 ns logic, 3.44 ns routing

========  ============  ===========  ======  ==========  ==========  ===========
Commit    TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D  Fmax (MHz)  Unit Comb
========  ============  ===========  ======  ==========  ==========  ===========
9cf5215   7,531         3,020        2       4           128.70      9,313
4324c06   7,631         3,020        2       4           98.36       9,336
28d9c22   7,611         3,037        2       4           123.40      9,333
========  ============  ===========  ======  ==========  ==========  ===========

The unit column is the correlator and LMS of ``make unit-util`` against the
limit of 9,336. The runs of 4324c06 and 28d9c22 were made on the working
tree with the engine of that commit, the unit figure of 28d9c22 in a build
folder of its own. A first form of the copy, taken at the start of a run
from the selection by the incoming antenna, reached 116.24 MHz and gave
9,361 for the unit, over the limit, and was not kept.


9 Release 1.3
=============

Release 1.3 (b46609a) adds one register to the LMS engine, calibrating,
which the synchronizer into ctrl now samples instead of an OR of two flops
(Place and Route of the Card, Record, section 23). ``make unit-util`` in its
release run gave the correlator and LMS 9,303 Comb cells, 5 DP16KD and 12
MULT18X18D against the limits of 9,336, 5 and 13, and the fold 1,022, 1 and
4 against 1,243, 1 and 4.

``make ooc OOC_UNITS=lms_engine`` on the tree of a35a567, whose RTL is that
of b46609a, missed the 120 MHz aim on the same path as 28d9c22, the table
RAM read through five LUTs of the field select, with 0.54 ns more routing:

::

   clk-to-q 4.26  table_ram DOB13  ...  setup table_rd_data[28]  9.14 ns
   5.16 ns logic, 3.98 ns routing

========  ============  ===========  ======  ==========  ==========  ===========
Commit    TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D  Fmax (MHz)  Unit Comb
========  ============  ===========  ======  ==========  ==========  ===========
28d9c22   7,611         3,037        2       4           123.40      9,333
b46609a   7,612         3,038        2       4           109.41      9,303
========  ============  ===========  ======  ==========  ==========  ===========

The path and its five LUTs are those of 28d9c22, so the miss comes from the
placement of the engine alone, not from the new register, which lies on no
path of the table read. On the whole device of the same release, dsp runs at
109.84 to 116.66 MHz against the 94.5 MHz aim, and its worst path on the
committed seed is a CORDIC iteration. The field select was not changed in
this release.


10 Release 1.4
==============

The register read of the LMS engine's table RAM was the worst path of the
engine alone in release 1.3 (section 9), with the field select of
table_rd_data after the EBR output. The select is now decoded beside the RAM
read into five flags, with an invalid reference entry folded into its flag,
so the EBR output passes only an AND-OR of at most three terms. The read
still takes two cycles and returns the same values. With that change alone
the engine reached 119.23 MHz, limited by the CORDIC load:

::

   clk-to-q 0.40  arithmetic.cn_i  ...  setup arithmetic.passes.y[14]  8.39 ns
   2.40 ns logic, 5.98 ns routing

The CORDIC input was selected by three LUTs in front of the load negation,
and each step selected between a sum and a difference after its carry
chain. The input is now selected a cycle ahead, from the values that the
source registers take in the load cycle, so the negation starts from a
register. A step adds the inverted operand with a carry in, which is the
same two's complement result with one carry chain per register and no
select after it. With the input registered alone the engine gave 117.83 MHz,
limited by the step through the shifter, the carry chain and the select
after it. With both changes it meets the aim:

::

   clk-to-q 0.40  updated  ...  arithmetic.v_next_i  ...  setup arithmetic.cordic_in_x[14]  8.13 ns
   2.34 ns logic, 5.80 ns routing

===========  ============  ===========  ======  ==========  ==========
Commit       TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D  Fmax (MHz)
===========  ============  ===========  ======  ==========  ==========
b46609a      7,612         3,038        2       4           109.41
482d1cb      7,636         3,040        2       4           119.23
412a10e      7,516         3,059        2       4           122.96
===========  ============  ===========  ======  ==========  ==========

The runs were ``make ooc OOC_UNITS=lms_engine`` at seed 1. The run with the
input registered and the old step was made on the working tree between the
two commits and is not in the table. The results are bit for bit those of
release 1.3 in the 53 card tests and the LMS unit test of 1,626 runs, which
read every table field through the register port.

``make ooc`` of all four units on 412a10e gave the following figures.

==========  ============  ===========  ======  ==========  ================  ======
Unit        TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D  Fmax (MHz)        Target
==========  ============  ===========  ======  ==========  ================  ======
obs_fft     4,266         2,062        6       16          185.39            120
lms_engine  7,516         3,059        2       4           122.96            120
correlator  1,000         902          2       8           181.49            120
adapt_path  13,804        7,162        15      28          dsp 119.55,       120
                                                           core 250.94,
                                                           orx 332.45
==========  ============  ===========  ======  ==========  ================  ======

adapt_path missed its dsp target by 0.45 MHz. Its worst path was the
engine's start decision, from engine_antenna through the compare with the
calibration head, start_run and busy into the correlator's start, with
1.66 ns of logic and 6.71 ns of routing (8.36 ns). The same unit on the RTL
of release 1.3 (2ebeb79) gave dsp 112.71 MHz, on the same decision into the
run registers' enables (8.87 ns, 1.84 ns logic), so the miss predates this
release and was not measured in release 1.2 or 1.3. The whole card met the
dsp clock on every seed (Place and Route of the Card, Record). Release 1.5
mends the path (section 11).

``make unit-util`` in the release run on a93d1b3 gave the figures below, in
Comb cells of the hierarchical synthesis.

===============================  ========  =====  ======  ==========  =====  ======  ==========
Run                              Commit    LMS    LMS     LMS         Fold   Fold    Fold
                                           Comb   DP16KD  MULT18X18D  Comb   DP16KD  MULT18X18D
===============================  ========  =====  ======  ==========  =====  ======  ==========
release 1.3                      b46609a   9,303  5       12          1,022  1       4
release 1.4                      a93d1b3   9,211  5       12          1,022  1       4
limit (1.1 x release 1.0)                  9,336  5       13          1,243  1       4
===============================  ========  =====  ======  ==========  =====  ======  ==========

The correlator and LMS shrank by 92 Comb cells. In the engine alone the
field select added 24 and the registered CORDIC input 7, and the CORDIC step
without its second adder per register took off 127. The register bus and statistics grew
from 5,133 to 5,143 Comb cells with the ALARM term for a stopped
observation clock.

11 Release 1.5
==============

adapt_path alone missed its dsp aim on the LMS engine's start decision
(section 10): the engine compared its antenna with the calibration head,
formed start_run and busy, and busy reached the correlator's start and its
run registers in the same cycle, across the unit. Inside the engine the same
decision fed the calibration queue and the enables of the run registers.

The engine now takes the capture a cycle before its start cycle and
registers the decision from the values that the calibration queue and the
run counters take at the end of that cycle: a calibration start, an update
start that still waits for LMS enable in the start cycle, and busy apart
from that update. The sequencer registers the slot lookup, its match and
its slot from the cycle before the lookup. The correlation start is then
one LUT of registers. Every change keeps each result and cycle, and carries
a check in the RTL against the form it replaced (Test Plan, section 6.19).

Each run below was ``make ooc`` on the working tree at seed 1, adding one
change, and the worst dsp path of each run gave the next change.

============================================  ==========  ==========  ================================================
Change                                        lms_engine  adapt_path  Worst path of the unit that missed
                                              (MHz)       dsp (MHz)
============================================  ==========  ==========  ================================================
none (412a10e)                                122.96      119.55      adapt_path: engine_antenna to the correlator's
                                                                      start, 8.36 ns, 1.66 ns logic
start decision and lookup registered          118.16      122.16      lms_engine: subband through the 128:1 select
                                                                      of reference_valid to reference, 8.46 ns,
                                                                      2.12 ns logic
reference select taken a cycle earlier        124.22      119.93      adapt_path: register read, EBR clock-to-out
                                                                      4.26 ns and four LUTs to table_rd_data,
                                                                      8.34 ns, 5.16 ns logic
register read terms kept as nets              115.73      126.87      lms_engine: run registers through closing into
                                                                      the LMS step's base, the v_next adder and the
                                                                      CORDIC input, 8.64 ns, 2.37 ns logic
slot_active and closing registered (660b4ab)  126.31      129.43      none
============================================  ==========  ==========  ================================================

The worst dsp path of the card on seed 2 of release 1.4 ran through closing
into the same select of the LMS step's base (Place and Route of the Card,
Record, section 24.1). The register read had
been decoded beside the RAM read in release 1.4 (section 10), but synthesis
chained the shared sign bit through four LUTs after the EBR again. Its sign
and low-word terms are now kept nets, which leaves two LUTs after the EBR.

``make ooc`` of all four units on 660b4ab gave the following figures.

==========  ============  ===========  ======  ==========  ================  ======
Unit        TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D  Fmax (MHz)        Target
==========  ============  ===========  ======  ==========  ================  ======
obs_fft     4,266         2,062        6       16          185.39            120
lms_engine  7,590         3,067        2       4           126.31            120
correlator  1,000         902          2       8           181.49            120
adapt_path  13,857        7,166        15      28          dsp 129.43,       120
                                                           core 286.62,
                                                           orx 344.47
==========  ============  ===========  ======  ==========  ================  ======

Every unit meets its target. The worst path of the engine alone is now a
CORDIC register through the range compare of the candidate (7.92 ns, 3.04
ns logic), and that of adapt_path's dsp clock a CORDIC register through
the slope alarm compare (7.73 ns, 3.15 ns logic).

``make unit-util`` in the release run on 660b4ab gave the figures below, in
Comb cells of the hierarchical synthesis.

===============================  ========  =====  ======  ==========  =====  ======  ==========
Run                              Commit    LMS    LMS     LMS         Fold   Fold    Fold
                                           Comb   DP16KD  MULT18X18D  Comb   DP16KD  MULT18X18D
===============================  ========  =====  ======  ==========  =====  ======  ==========
release 1.4                      a93d1b3   9,211  5       12          1,022  1       4
release 1.5                      660b4ab   9,275  5       12          1,022  1       4
limit (1.1 x release 1.0)                  9,336  5       13          1,243  1       4
===============================  ========  =====  ======  ==========  =====  ======  ==========

The registered decisions and the kept nets add 64 Comb cells to the
correlator and LMS, which stay 61 under the limit.

