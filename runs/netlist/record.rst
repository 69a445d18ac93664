.. ===========================================================================
.. record.rst
.. Netlist simulation and four-state run of the card
.. ===========================================================================

=============================================
Netlist Simulation and Four-State Run, Record
=============================================

1 Netlist Runs
==============

``make netlist-smoke`` ran smoke and tb_selfcheck at full frame size on the
netlist that nextpnr places, and ``make netlist-loop`` ran loop_step on a
netlist synthesized with SHORT_FRAMES. Both were run on commit 564f707 with
yosys 0.69 and Verilator 5.046, with JOBS=2 each, while the machine carried
a load of 40 to 90. Both passed. The method and the probes that the netlist
lacks are described in the Card Testbench and Test Plan, section 6.6.

The first build stopped at once, because the netlist written back from the
JSON keeps the tri-state buffer of spi_miso as a yosys internal cell:

::

   %Error: card_top_netlist.v:327927:13: Can't resolve module reference: '$_TBUF_'

yosys's simcells.v, which holds that cell, was added to the file list. The
second build compiled the C++ at -O2, as the RTL build does. After 15
minutes its three compiler processes had each run for 9 to 12 minutes on
one unit, so it was stopped, and the netlist build now compiles at -O1. One
of the netlist's 3 MB files took 37 s at -O1 and 16 s at -O0 under the same
load.

The cells of the netlist and the model that each one ran with are listed
below.

=====================================  ======  ================================
Cell                                   Count   Model
=====================================  ======  ================================
LUT4                                   16,961  yosys, ecp5/common_sim.vh
TRELLIS_FF                             22,285  yosys, ecp5/common_sim.vh
CCU2C                                  4,405   yosys, ecp5/ccu2c_sim.vh
TRELLIS_DPR16X4                        235     yosys, ecp5/common_sim.vh
$_TBUF_ (spi_miso)                     1       yosys, simcells.v
DP16KD                                 108     testbench, black box in yosys
MULT18X18D                             100     testbench, none in yosys
EHXPLLL                                2       testbench, black box in yosys
ECLKSYNCB                              3       testbench, black box in yosys
CLKDIVF                                3       testbench, black box in yosys
ECLKBRIDGECS                           1       testbench, black box in yosys
IDDRX2F                                16      testbench, black box in yosys
ODDRX2F                                17      testbench, black box in yosys
DELAYG                                 1       testbench, black box in yosys
=====================================  ======  ================================

The counts are those of the full-size netlist (the synthesis statistics of
``make synth``).

A first look at the netlist showed that yosys's ECP5 library declares
DP16KD only as a black box, with parameters and no behaviour. A DP16KD
model was written for the testbench from the cell's parameters and from the
way yosys connects it. The netlist holds 108 DP16KD in five configurations,
all of them covered by the model, as listed below.

=========  =====  ============================================================
Width      Count  Use
=========  =====  ============================================================
4          64     true dual port, READBEFOREWRITE
9          4      true dual port, READBEFOREWRITE
18         10     true dual port, READBEFOREWRITE, byte enables from the
                  write enable
18         2      read-only with INITVAL (FFT twiddle tables)
36         28     port A writes with byte enables, port B reads
=========  =====  ============================================================

2 Netlist Results
=================

The summary lines of the two targets were:

::

   make netlist-smoke                 make netlist-loop
   PASS smoke                         PASS loop_step
   PASS tb_selfcheck                  1 passed, 0 failed
   2 passed, 0 failed

The figures of the netlist beside those of the RTL are given below.

====================================  ====================  ====================
Figure                                RTL                   Netlist
====================================  ====================  ====================
smoke, antenna frames checked         7 of 7 bit for bit    7 of 7 bit for bit
smoke, latency without wander         1,110.763 ns          1,110.763 ns
tb_selfcheck, word named              frame 4, word 17      frame 4, word 17
loop_step, layer frames               1,600 bit for bit     1,600 bit for bit
loop_step, correction transfers       214 matched           214 matched
loop_step, register reads             1,001                 1,001
batch close after the engine end      219.333 ns            195.333 ns
loop_step simulation speed            127 µs/s              18.4 µs/s
====================================  ====================  ====================

The batch close differs by 24 ns, three core cycles, because corr_update
has no name in the netlist and the netlist run closes a batch at its 16th
write instead. The wall times were 22 min 10 s for ``make netlist-smoke``
(2.5 min synthesis, 18 min Verilator build, 92 s per test) and 31 min 12 s
for ``make netlist-loop`` (13 min build, 1,072 s simulation), with the
short-frame synthesis made beforehand in 3 min 57 s.

3 Netlist Runs Not Checked
==========================

The netlist runs have zero delay, and the routed netlist was not simulated.
The clock, I/O, MULT18X18D and DP16KD cells are the testbench's own models in
the netlist as in the RTL runs. The bank beside payload word 0, the
corr_update pulse and the other probes listed in the test plan are not
checked on the netlist, and only smoke, tb_selfcheck and loop_step were run.

4 Four-State Run
================

``make four-state`` was run on commit 4cc95bb with Icarus Verilog 13.0. The
card testbench cannot be compiled by Icarus, so the run uses the smaller
bench tb/four_state_tb.sv, described in the Card Testbench and Test Plan,
section 6.7. Before the card compiled, Icarus needed three changes. It
rejected the array parameters of the EHXPLLL model, aborted on a string
parameter compared with a literal of another length, and wanted a cast on
an enum select in lms_engine. The model now reads its settings through
functions and string variables, and lms_engine chooses the run kind with an
if. The RTL's behaviour is unchanged, and smoke, core_phase_alarm and
loop_step passed in Verilator on the changed tree.

The first run of the bench read every register twice and had not finished
after 34 minutes at a load of about 60, so it was stopped. The second set its
``+inject_x`` X into the counter after 20 reported X checks on spi_miso, and
its read of the counter was not reported, so the script's grep would have
missed it. Failed register reads are now always reported, and only pin
failures stop at 20.

The results of the third run are given below.

====================================  =======================  ====================
Run                                   Result                   End
====================================  =======================  ====================
clean                                 pass, no X at a pin,     504.6 µs, 45 reads
                                      no X in a read
``+inject_x`` at 74.964 µs            fail, read of 0010 X     504.6 µs, 3,584
                                      at 221.684 µs            failed checks
====================================  =======================  ====================

The third run took 55 min 31 s of wall time for both simulations side by
side, at a load of 30 to 97. The 3,600 s limit of tb/four_state.sh would
have stopped them at 56 minutes, so the limit process was ended at 42
minutes and both simulations ran to their end. The limit is now 7,200 s.
``make four-state`` was then run again on the same commit at a load of 5
to 19, and it ended as below in 26 min 39 s, with the same figures.

::

   PASS four_state
   PASS four_state_selfcheck

5 Four-State Run Not Checked
============================

X that stays inside the card, the pins before rst_n is released, full-size
frames, single-domain resets and the registers and RAM entries that are not
read are not covered. The host weight RAM is filled by the bench at time 0,
and every other RAM starts as X. The netlist was not run in four-state,
because yosys's TRELLIS_FF model starts at its reset value.

5 Release Run
=============

``make release`` runs ``make netlist-smoke``, ``make netlist-loop`` and
``make four-state`` beside the seeds. The first release run, on 3f258f0,
failed all three, because the tests added since 564f707 read internal nets
that the netlist lacks (the register bus request, the core-start launch edge,
the correction tables) and the new DELAYG model compared a string parameter
with a literal of another length, on which Icarus aborts. Commit a45b66f
leaves those checks out of a netlist build with a failure that names why,
publishes frame_rst in the wrapper and compares the DELAYG mode as a
variable. In both release runs on a45b66f all three passed, as listed below.

=================================  ==============================================
Run                                Result
=================================  ==============================================
smoke at full size, netlist        pass, 7 of 7 frames bit for bit, latency
                                   1,118.763 ns as the RTL
tb_selfcheck at full size          pass, names the changed word
loop_step, short-frame netlist     pass, 1,600 frames and 214 corrections bit
                                   for bit, 1,002 register reads
four_state                         pass, no X at a pin to 504.6 µs, 45 reads
four_state_selfcheck               the +inject_x run fails on the read of 0010
=================================  ==============================================

The release 1.1 run on 9cf5215 gave the same results. loop_step on the
short-frame netlist matched 1,599 frames and 214 corrections, and the delay
term's probes are left out of the netlist runs like the other internal
nets.

The release 1.2 run on 4324c06, with the testbench's DDR cell models that
follow the vendor's, passed all five. smoke matched 7 of 7 frames with a
latency of 1,130.763 ns, as the RTL on the same commit, loop_step on the
short-frame netlist matched 1,600 frames and 214 corrections, and the
four-state run saw no X at a pin to 504.6 µs and none in 45 reads, while the
+inject_x run failed with 3,578 failed X checks.


6 SPI Pad Cell
==============

Commit 073e4ee drives spi_miso through an OBZ, which synthesis turns into a
TRELLIS_IO cell in the netlist. The first netlist build after it stopped in
Verilator:

::

   %Error-UNSUPPORTED: .../card_top_netlist.v:316750:6: Unsupported: tristate in top-level IO: 'T'
   316750 |     .T(\spi.miso_off )

yosys' model of the cell compares T with z, which Verilator cannot carry
through the hierarchy. Commit 9715cb7 maps every output TRELLIS_IO of the
netlist back to a tri-state assign before the netlist is written, as the RTL
had it, and the wrapper forms spi_miso_oe from spi.miso_off and
spi.pin_clear. spi_timing then passed on the short-frame netlist of that
commit. smoke, tb_selfcheck and loop_step were not run on the netlist after
the change.

``make four-state`` ran on b1ac8a5, with the OBZ model and sync_in launched
3.535 ns after the ref_clk edge, in 19 min 17 s. The clean run passed with
no X or Z at a pin to 504.6 µs and 45 register reads, and the run with
``+inject_x`` failed as required, with 3,581 failed checks as before.
