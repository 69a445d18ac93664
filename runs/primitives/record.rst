.. ===========================================================================
.. record.rst
.. Primitive models against the vendor's simulation models
.. ===========================================================================

========================
Primitive Models, Record
========================

1 Comparison
============

The testbench simulates the ECP5 cells of the card with its own behavioural
models (Card Testbench and Test Plan, section 2). Each model that the design
uses was run side by side with the vendor's simulation model of the cell,
where one could be found, in Icarus Verilog 13.0 and Verilator 5.046. The
vendor's files are not part of the project, so the copies and the benches
were kept in the build folder, outside the repository, with the vendor's
modules renamed so that both models of a cell elaborate in one bench. The
benches need the vendor's files to run, so they are not committed either.

The vendor's models were found as copies of the vendor's simulation library
held in public repositories. The files are given in the following table. The
repository of each was not recorded by the index that served the copies,
except for EHXPLLL.

==========  =================================================  ===========================================
Cell        Header of the vendor's file                        Where found
==========  =================================================  ===========================================
IDDRX2F     Simulation Library File for IDDRX2F in ECP5U/M,    public repository, not named by the index
            LIFMD
ODDRX2F     Simulation Library File for ODDRX2F in ECP5U/M,    public repository, not named by the index
            LIFMD
DELAYF      Simulation Library File for DELAYF in ECP5U/M,     public repository, not named by the index
            LIFMD
MULT18X18D  Simulation Library File for MULT18X18D in          public repository, not named by the index
            ECP5U/M
DELAYG      Simulation Library File for DELAYG in LIFMD        public repository, not named by the index
EHXPLLL     Simulation Library File for EHXPLLL in ECP5U/M     C-Elegans/ddr3_controller,
                                                               primitives/EHXPLLL.v, commit eeb324a
CLKDIVG     Simulation Library File for CLKDIVG in LIFMD       public repository, not named by the index
==========  =================================================  ===========================================

No vendor model of ECLKSYNCB, CLKDIVF or DP16KD was found, under the file
header or the module declaration. The CLKDIVG of the CrossLink family (LIFMD)
stands nearest to CLKDIVF and was used only to see how much the DDR latency
depends on the divider (section 3). It was cut down to its DIV "2.0" path for
the run. The DELAYG found is also the CrossLink one.

2 Results
=========

The results of each cell are given in the following table. The DDR cells
were run with the testbench's CLKDIVF making SCLK, their reset released
while the edge clock was stopped, as the card does (Clock and Reset Plan,
section 3), a pseudo-random stream centred on the edge clock into IDDRX2F
and pseudo-random words into ODDRX2F from a register on SCLK. Each run
covers a start and a second reset, at 500 and 360 Mb/s.

==========  ==========================================  =============================================
Cell        Testbench model of commit 8c61aa1           After the change (commit 8bad45a)
==========  ==========================================  =============================================
IDDRX2F     same bit order and word boundary, 4 bit     485 of 485 words identical after the start
            periods earlier than the vendor's model     and after the reset, at both rates
            (8 ns at 500 Mb/s, 11.111 ns at 360 Mb/s),
            43 of 485 words identical
ODDRX2F     same bit order, 6 bit periods earlier       1,940 of 1,940 and 1,937 of 1,937 bits
            (12 ns), 974 of 1,940 bits identical        identical
DELAYF      2,655 of 3,000 random steps of MOVE,        0 of 3,000 steps differ
            DIRECTION and LOADN differ in delay or
            CFLAG
DELAYG      USER_DEFINED 0 and 40 taps: the same delay  unchanged
            (0 and 1,000 ps). ECLK_CENTERED: 0 ps
            against 700 ps (28 taps) in the CrossLink
            model
MULT18X18D  20,000 products, the extremes first, no     unchanged
            difference in Verilator, each the product
            of the operands two CLK0 edges before
==========  ==========================================  =============================================

The earlier run on commit e1325d4 found IDDRX2F 5 bit periods late with the
word boundary one bit away. This run, with the stream centred on the edge
clock as at the card's pins, gives 4 bit periods and the same boundary. The
card runs of section 4 fit either, because both move the marker's arrival by
one core cycle at the testbench's send time.

In Icarus the vendor's MULT18X18D gives each product one CLK0 edge later than
in Verilator. Its input register, multiplier and output register are written
in one combinational block that both sets the multiplier's operand and reads
its product, and Icarus does not wake that block again when the product
changes. Verilator runs it as written, so the Icarus result is taken as a
property of that model, not of the cell.

The vendor's MULT18X18D has no clock enables, treats A and B as signed
whatever SIGNEDA and SIGNEDB say, and clears every register from RST0
asynchronously. The design ties every CE high and every RST low and uses
signed operands, so the two agree in that mode, and the testbench model still
stops the simulation on a reset, an unsigned operand or a shifted source.

3 Change
========

Commit 8bad45a rewrote the IDDRX2F and ODDRX2F models to follow the vendor's
models register for register, and the DELAYF model to follow the vendor's
DELAYF. The DDR latency is given in the Clock and Reset Plan, section 3. The
new DDR models were checked against the vendor's in both simulators with the
same benches (section 2), and they agree in both. The DELAYF and EHXPLLL
benches ran in Icarus only, because the vendor's DELAYF does not finish a
time step in Verilator. The new DELAYF model runs in both.

The word counter of each DDR cell starts on the first edge-clock rising edge
after RST falls, the edge on which the testbench's CLKDIVF starts SCLK. With
the CrossLink CLKDIVG in place of CLKDIVF, whose output rises one edge-clock
period later, the vendor's models and the new models still agree with each
other, but IDDRX2F is 2 bit periods shorter (13 ns instead of 17 ns from the
start of the Q0 bit) and ODDRX2F 2 bit periods longer, as given below.

==================================  ====================  ====================
Bench result at 500 Mb/s            testbench CLKDIVF     CrossLink CLKDIVG
==================================  ====================  ====================
IDDRX2F, Q0 bit start to SCLK edge  17 ns                 13 ns
ODDRX2F, SCLK edge before the one   24 ns                 28 ns
that takes the word, to D0 at Q
==================================  ====================  ====================

The vendor's RST of both DDR cells is asynchronous, so the new ODDRX2F sets
the antenna lanes low at the instant tx_phy_rst rises. The earlier model
changed its output only on edge-clock edges. At a full-card reset the edge
clock still runs at that instant, and three of the ten card resets of
latency_resets put an antenna data edge less than 0.5 ns after an ant_clk
edge, with the vendor's models built into the card as well as with the new
models:

::

    FAIL latency_resets: 3 antenna data edges inside the receiver window, first at 923489180 ps

That edge comes from the reset, which cuts the frame in flight, and the
front-end model realigns on the idle pattern afterwards. Commit 83c5415 gives
the front-end model the serializer reset (clocks.tx_div_rst) and counts an
edge at the instant it rises apart, without judging it against the receiver
window. Every other edge is judged as before. A copy of the tree with the
antenna clock delay cut from 40 to 10 taps, so that every clock edge comes
250 ps after its data edge, still fails smoke on the window check (section
4).

4 Card Runs
===========

The card testbench was built once with the vendor's IDDRX2F and ODDRX2F in
place of the testbench's, outside the repository, and run on the smoke and
latency_resets cases. The figures below compare it with the testbench models
before and after the change.

========================================  ===============  ===============  ===============
Figure                                    8c61aa1 models   vendor models    new models
========================================  ===============  ===============  ===============
latency at the pins, smoke, no wander     1,118.763 ns     1,130.763 ns     1,130.763 ns
latency at the pins, smoke, with wander   1,118.719 ns     1,130.719 ns     1,130.719 ns
latency after ten card and ten core       1,118.763 ns     1,130.763 ns     1,130.763 ns
resets (latency_resets)
ARRIVAL_PHASE read in spi_timing and      69 (lead 91)     not read         70 (lead 90)
release_offset_write, release_offset 160
window errors in latency_resets           0                3                3 before 83c5415,
                                                                            0 after
========================================  ===============  ===============  ===============

The latency grew by the 12 ns of the antenna lanes only. The layer lanes add
8 ns before the core, but the release and the framer follow the timer, so
they shorten the lead by one cycle and leave the latency as it was.

The whole testbench ran on commit 83c5415 with ``JOBS=3 make tb
BUILD=build``, and the other stages as given in the following table.

=========================================  ==============================================
Stage                                      Result on 83c5415
=========================================  ==============================================
``make lint``                              clean
``make tb`` (short frames)                 48 of 48 pass
latency at the pins without wander         1,130.763 ns in the 45 tests at release
                                           offset 160, 1,450.763 ns in domain_resets
                                           (200) and 2,050.763 ns in sync_reload (275),
                                           each identical through the test
ARRIVAL_PHASE reads                        70 in all six reads, lead 90
antenna edges at a serializer reset        3, all in latency_resets, not judged
``make unit``                              8 of 8 pass with their self-checks
``make tb-full`` (full-size frames)        smoke and tb_selfcheck pass, 7 of 7 frames
                                           bit for bit, latency 1,130.763 ns without
                                           wander, 1,131.044 ns at most with it
``make netlist-smoke``                     smoke and tb_selfcheck pass on the
                                           synthesized netlist, 7 of 7 frames bit for
                                           bit, latency 1,130.763 ns without wander
planted faults, flow/plant_faults.py       11 caught, 0 missed, F1 equivalent
``make four-state``                        pass, no X at a pin from the release of rst_n
                                           to 504.6 µs or in 45 register reads; the run
                                           with an X put into the CRC error counter
                                           fails (3,578 failed checks)
window check, clock 250 ps behind data     smoke fails: 52,213 antenna data edges inside
                                           the receiver window, first at 2.404 µs
=========================================  ==============================================

The same run on commit 8bad45a, before the front-end model took the
serializer reset, passed 47 of 48 and failed latency_resets as in section 3.

5 Not Checked
=============

No vendor model of ECLKSYNCB, CLKDIVF or DP16KD was found, so those models
stay as written from the cells' parameters. The start edge of CLKDIVF sets
the DDR latency (section 3), and with a divider that starts one edge-clock
period later the latency at the pins would be 4 ns longer, 1,134.763 ns.
That was not run on the card. The DELAYG found is the CrossLink one, so the
delay of ECLK_CENTERED on the ECP5 stays unknown in simulation. The vendor's
MULT18X18D has no clock enables and no register resets but RST0, so the
enables and resets of the testbench model were not compared. Whether the
device keeps CLKOP on ref_clk at the card's CPHASE settings, as the testbench
model does and the vendor's model does not, was not found (section 6). The
short-frame netlist run (``make netlist-loop``), the full-size loop runs and
line coverage were not repeated with the new models. The vendor's primitive
descriptions were not read.

6 EHXPLLL
=========

Both PLLs of the card were run with the vendor's EHXPLLL and the testbench's
side by side from one 125 MHz reference, with CLKFB on CLKOP as in the card,
and the rising edges of every output were compared 10 µs after the start.
The vendor's model prints, for both PLLs:

::

    Warning! FEEDBK_PATH is CLKOP or INT_OP, there should be no static phase shift on CLKOP

Its output divider delays each output by (CPHASE + 1) VCO periods for CPHASE
below DIV - 1, by none at DIV - 1 and by CPHASE - DIV + 1 above it, plus
FPHASE/8. It starts the VCO on a reference edge and does not close the
feedback loop, so a feedback output with a delay of its own leaves the
reference. The testbench model of commit 8c61aa1 took CPHASE itself as the
delay, which gives the same phases only at settings like the card's. Commit
58bae7c takes the vendor's rule for the phases between outputs and keeps the
feedback output on the reference. The results are given in the following
table, as the time from a testbench model edge to the vendor's.

==========  =========  ===================  ====================  ====================
Output      Period     Card settings,       Vendor's convention,  Vendor's convention,
                       8c61aa1 and 58bae7c  58bae7c               8c61aa1
==========  =========  ===================  ====================  ====================
CLKOP       4 ns       2.000 ns             0.000 ns              0.000 ns
CLKOS       8 ns       2.000 ns             0.000 ns              4.000 ns
CLKOS3      8 ns       2.000 ns             0.000 ns              4.000 ns
CLKOS2      20 ns      14.000 ns            12.000 ns             16.000 ns
dsp CLKOP   11.111 ns  1.771 to 1.773 ns    0.382 to 0.384 ns     0.382 to 0.384 ns
==========  =========  ===================  ====================  ====================

The card settings are CPHASE 0, 0, 0 and 1 on CLKOP, CLKOS, CLKOS2 and
CLKOS3 and 0 on the dsp CLKOP. The run at the vendor's convention took CPHASE
1, 3, 9 and 5, with FPHASE 3 on CLKOS3 to try the fine step, and 7 on the dsp
CLKOP. A third run with CPHASE 1, 3, 9 and 4 and 7 gave the card's phases in
both models without the warning: CLKOP and CLKOS on the reference edges and
CLKOS3 2 ns after them, and the other outputs as in the second run.

At the card's settings the two models differ by one VCO period on every
PLL_UR output, so the phases between outputs are the same and only the
place against the reference differs. The vendor's model has CLKOP 2 ns after
the reference, because of the delay that its warning names. The testbench
model keeps CLKOP on the reference, as a closed loop would. Which of the two
the device does at these settings was not found in the material read. With
the vendor's convention both models put CLKOP, CLKOS and CLKOS3 on the same
edges. CLKOS2 (50 MHz) and the dsp clock start on an edge that each model
picks for itself, so their place against the reference differs by a fixed
amount in both runs. Both reach the other clocks only through synchronizers.

The vendor's LOCK rose 0.26 µs after the reference started, the testbench's
2.0 µs, which is kept short of the device's lock time on purpose. For its
first four feedback edges the vendor's model drives every output with a
100 MHz placeholder clock, which the testbench model does not copy.
