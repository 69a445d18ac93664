.. ===========================================================================
.. verification.rst
.. Card testbench and test plan
.. ===========================================================================

=====================================
Card Testbench and Test Plan
=====================================

1 Testbench
===========

The card is verified at its pins by one self-checking testbench, card_tb,
which runs in Verilator 5.046 with timing. CI builds it with SHORT_FRAMES
(500-cycle symbols), and ``make tb-full`` builds it with full-size frames
outside CI (section 6.4). It drives the
layer link bit by bit, receives the antenna link bit by bit, keeps the
observation link up and reaches the registers over SPI. The expected antenna
payload comes from the bit-exact model, written by
``python3 -m model.generate tests/cases/<case>.json build/cases/<case>``.

The testbench is made of the models listed below.

============================  =================================================
File                          Content
============================  =================================================
tb/card_tb.sv                 clocks, sync_in, case reader, events, checks
tb/fronthaul_model.sv         layer link transmitter on its own clock
tb/frontend_model.sv          antenna link receiver and frame parser
tb/obs_link_driver.sv         observation link, idle and valid frames
tb/spi_master.sv              SPI master with the board delay budget
tb/tb_pkg.sv                  constants, register map, CRC, frame record
tb/primitives/\*.sv           behavioural ECP5 clock, I/O, multiplier and block
                              RAM cells
tb/run_tests.sh               vector generation, build and parallel runs
tb/netlist/card_top.sv        netlist in place of card_top, with the RTL's probe
                              names (section 6.6)
tb/netlist/trellis_io_map.v   output pad cells of the netlist as tri-state
                              assigns (section 2)
tb/four_state_tb.sv           smaller bench for the four-state run in Icarus
                              (section 6.7)
============================  =================================================

1.1 Stimulus
------------

ref_clk runs at exactly 125 MHz. sync_in is a one-period pulse every four
symbols (+sync_symbols), launched 3.535 ns after the ref_clk rising edge, the
middle of the 2.5 to 4.57 ns after the edge in which the FPGA Interface
Specification, section 3.5, requires the source to change it.

The fronthaul model sends layer_frames.hex after a stretch of idle words,
with frame 0 leaving 60 words after a symbol boundary, so that the arrival
lead at the default release offset is 90 cycles. Every bit leaves at
its nominal time plus a slow wander (300 ps amplitude, 37 µs period), so the
fronthaul is frequency-locked to ref_clk on average. The forwarded clock edge
sits half a UI after each bit. The model can stop its clock (data and clock
freeze, and the stream resumes at the bit then due), delay one lane by whole
bits, hold one lane at zero, and shift its timing.

The observation driver sends 200 idle words, then valid frames (marker,
antenna in rotation, symbol number, a ramp as samples, CRC, idle) back to
back at 360 Mb/s per lane with a centred 180 MHz clock. It can delay one lane
by whole bits, up to 28.

1.2 Antenna receiver
--------------------

The front-end model samples the 16 antenna pairs on both edges of ant_clk.
It locks when one nibble rotation shows 4'b1100 on every lane for 16 words,
frames on the marker, checks the header (zero fields), the CRC-32 and the
idle words, and stores every frame with the time of its first marker bit at
the pins. A marker nibble on some lanes only counts as a lane error.

Every antenna data edge must lie 0.5 ns or more from every ant_clk edge
(section 1.3). An edge at the instant the card's serializer reset
(clocks.tx_div_rst) rises is counted apart and not judged, because that
reset is asynchronous and cuts the frame in flight (Clock and Reset Plan,
section 3). The log gives the count.

1.3 Board and receiver budget
-----------------------------

The figures below are assumptions, used only by the testbench.

==================================================  ==========  ===========
Figure                                              Value       Status
==================================================  ==========  ===========
SPI SCK                                             6.25 MHz    specified
SCK, CS_n and MOSI, master to card pin              2.0 ns      assumed
MISO, card pin to master                            2.0 ns      assumed
master MISO setup before its SCK rising edge        10 ns       assumed
master MISO hold after its SCK rising edge          5 ns        assumed
CS_n high between frames                            160 ns      assumed
sync_in launch after the ref_clk rising edge        3.535 ns    specified
front-end receiver window around an ant_clk edge    ±0.5 ns     assumed
layer link wander amplitude                         300 ps      assumed
==================================================  ==========  ===========

The SPI master samples MISO at its own SCK rising edge, 4 ns before that edge
reaches the card, and fails the test on any setup or hold violation in the
data and status bytes. MISO must not be driven while spi_cs_n is high (read
from spi_miso_oe in card_top, the enable of the MISO tri-state register with
its set by spi_cs_n applied).

2 Primitive Models
==================

The behavioural models of the ECP5 cells that the RTL instantiates use the
port and parameter names of the yosys ECP5 cell library. They are listed
below.

=============  ==============================================================
Cell           Behaviour
=============  ==============================================================
EHXPLLL        VCO period from the measured CLKI period, CLKI_DIV, CLKFB_DIV
               and the divider of the output named by FEEDBK_PATH. That
               output is aligned to CLKI, and every other output sits from
               it by the difference of their divider delays, taken by the
               vendor's rule (Clock and Reset Plan, section 2). Disabled
               outputs stay low.
               LOCK rises 2 µs after the outputs start. A CLKI silent
               for four of its periods stops the outputs and drops LOCK,
               and the model locks again once CLKI returns. ENCLKx and the
               dynamic phase ports are not modelled.
ECLKSYNCB      The gate follows STOP on the falling ECLKI edge. STOP reaches
               the gate through a delay drawn per change from 0 to 4 ns
               (+stop_delay_ps fixes it), so a release can land on either
               edge-clock edge of a reference period. +launch_skew adds a
               delay per core-start launch (section 3.3.5).
CLKDIVF        DIV "2.0". Asynchronous RST. The first CLKI rising edge after
               the release sets CDIVX, so the divided phase follows the real
               release edge (design review finding R4). ALIGNWD holds one
               cycle.
ECLKBRIDGECS   multiplexer on SEL
IDDRX2F        the vendor's model register for register. D sampled on both
               ECLK edges, passed through two more ECLK rising edges and
               held on every second rising edge of a word counter that
               starts on the first one after RST falls. SCLK takes the held
               word, Q0 the earliest sample (a rising-edge one), four ECLK
               periods after the edge that sampled it. Asynchronous RST.
               ALIGNWD high stops the simulation.
ODDRX2F        the vendor's model register for register. D0 to D3 taken at
               each SCLK rising edge, held on every second rising edge of
               the word counter and split into high-phase (D0, D2) and
               low-phase (D1, D3) bits, D0 leaving four ECLK periods after
               the SCLK edge that took it. Asynchronous RST, which sets Q
               low at once.
DELAYG         transport delay of DEL_VALUE taps of 25 ps (USER_DEFINED).
               ECLK_CENTERED adds nothing, because it matches an edge clock
               insertion that the clock models take as zero. Any other mode
               stops the simulation.
DELAYF         the vendor's model. One tap per falling MOVE edge while CFLAG
               is low, in the direction taken at the move before. LOADN low
               loads DEL_VALUE and the up direction. CFLAG at 127 going up
               or 0 going down blocks moves until LOADN. Only USER_DEFINED
               delays. Not instantiated by the RTL.
OBZ            O follows I, and T high sets O to high impedance
DCCA           clock gate on the falling edge
MULT18X18D     signed A and B with input and output registers on CLK0, each
               with its selected clock enable, as dsp_mult uses the block,
               so the product follows its operands by two CLK0 edges.
               Any other parameter value, an asserted register reset, an
               unsigned operand or a shifted source stops the simulation.
DP16KD         netlist runs only (tb/primitives/ecp5_ram.sv). Both ports of
               one width, 4, 9 or 18 with READBEFOREWRITE, or 36 with port A
               writing and port B reading, no output register, byte enables
               on the low address bits at widths 18 and 36, INITVAL at
               widths 9, 18 and 36. Any other setting, or RST asserted in
               ASYNC mode, stops the simulation.
=============  ==============================================================

The models take Q0 and D0 as first in time. rx_phy and antenna_phy map Q0
and D0 to bit 4n+3, the first bit of the nibble, which agrees with them.

The IDDRX2F, ODDRX2F, DELAYF, DELAYG, MULT18X18D and EHXPLLL models were run
side by side with the vendor's simulation models, outside the repository,
because the vendor's files are not part of the project (Primitive Models,
Record). IDDRX2F, ODDRX2F and DELAYF give the same outputs as the vendor's
models, and MULT18X18D the same products in the mode that dsp_mult uses. The
vendor's MULT18X18D has no clock enables and resets every register from RST0,
so the enables and resets of the model here were not compared. The DELAYG
model gives the same delay as the vendor's CrossLink DELAYG in USER_DEFINED
mode, the only vendor DELAYG found. That model delays
ECLK_CENTERED by 28 taps, where the model here adds nothing, because the mode
matches an insertion delay that the clock models take as zero. No vendor model
of ECLKSYNCB, CLKDIVF or DP16KD was found. The vendor's EHXPLLL gives the same
periods and the same phases between outputs, but it does not close the
feedback loop, so at the card's settings it places the outputs later against
CLKI (Clock and Reset Plan, section 2). Its LOCK rises about 0.26 µs after the
reference starts, against 2 µs here, and for its first four feedback edges its
outputs carry a 100 MHz placeholder clock, which the model here does not copy.
The vendor's primitive descriptions were not read.

The netlist runs of section 6.6 take the cells that synthesis adds (LUT4,
TRELLIS_FF, CCU2C, TRELLIS_DPR16X4) from yosys's own simulation models,
read where yosys installs them (ecp5/common_sim.vh, ecp5/ccu2c_sim.vh and
simcells.v). The output pad cell of spi_miso (TRELLIS_IO) is mapped back to a
tri-state assign before the run by tb/netlist/trellis_io_map.v, because
Verilator takes no tri-state through yosys' model of the cell. The yosys cell library
declares DP16KD only as a black box without behaviour, and it has no model
of MULT18X18D or of the clock and I/O cells, so the testbench's models above
stand in for them. The DP16KD model was written from the cell's parameters
and from the way yosys connects the cell. No vendor model of the cell was
found to compare it with.

3 Cases and Events
==================

Each test reads its case folder (+case=, by default build/cases/<test>).
case.txt must hold frames, short_frames, sets, seed, release_offset and the
events, and any other line fails the test. An event runs when the fronthaul
launches the given word of the given frame, and later if the previous event
still holds the SPI bus. A case without a commit in frame 0 runs on set 0,
committed before the stream starts. The actions are listed below.

==================================  =========================================
Action                              Effect
==================================  =========================================
commit <k>                          COMMIT written, staging already holds set k
commit_again                        COMMIT written again at once, 8'hA2
                                    expected
reset card                          rst_n low for 1 to 3 µs, released at a
                                    random picosecond, then a host commit
reset lrx|core|orx|dsp|ctrl         RESET written with the domain's bit
ctrl_reset_in_copy                  RESET bit 4 written at once after a
                                    commit, so that ctrl_rst rises during
                                    the staging copy
layer_clock_stop <words>            forwarded clock and data stopped
clock_stop_in_read <words>          LAYER_REALIGN read over SPI, and the
                                    layer clock stopped for the given words
                                    1 ps after the ctrl edge that raises the
                                    lrx crossing's request. 8'hA1, zero data
                                    and one withdrawal expected
lane_skew <lane> <bits>             lane delayed by whole bits from then on
lane_stuck <lane> <words>           lane held at zero
layer_shift <bits>                  fronthaul timing moved by whole bits
sync_shift <cycles>                 later sync_in pulses moved
spi_read <addr>                     register read, result checked
spi_write <addr> <data>             register write, status checked
spi_write_at <addr> <data> <k>      register write started at the first
<phase>                             falling core clock edge that puts SCK
                                    rising edge k in the core cycle of the
                                    given timer phase, at most a symbol
                                    after the event's word. The phase at
                                    edge k is checked.
==================================  =========================================

The staging set for a commit is loaded ahead of it, after the previous event,
over SPI (one write frame takes 9.2 µs), and the commit waits for the load.
In commit_phase_sweep (+commit_on_time) the entries that do not fit before
the commit is due are written by backdoor, so that each commit keeps its
place in the symbol. Loads of more than 64 entries, such as a whole set after
configuration, are written straight into the staging RAM of
host_weight_store, because 1,024 entries over SPI take 9.2 ms of simulated
time. The log reports every
backdoor write, and +spi_weights sends every entry over SPI. The host weight
RAM is taken to keep its content through a full-card reset, so set 0 then
holds the staging set from before the reset (checked by two read-backs after
the reset). After every full-card reset, including the one at the start, the
testbench reads COMMIT until commit pending clears and then commits over SPI.
Commit pending must read 0 in a read issued 24 µs after core_rst falls (the
copy of 1,024 entries takes 20.5 µs). A commit within two symbols plus
52 µs of the previous one (60 µs with short frames) first waits for commit
pending to clear, except in commit_phase_sweep.

3.1 Frame size
--------------

``tb/run_tests.sh --full BUILD_DIR [TEST ...]`` builds the model without
SHORT_FRAMES into BUILD_DIR/obj_full and runs each test on its full-size case,
tests/cases/<test>_full.json. Without a test name it runs smoke, tb_selfcheck,
release_offset_jump and release_offset_start, the tests with a full-size case
(smoke_full, release_offset_jump_full and release_offset_start_full).
loop_step_full and loop_delay_step_full are full-size cases of their own and
run only when named (section 6.4).
The testbench fails a case whose short_frames line does not match the model.
Without --full the script builds and runs exactly as in CI. In both modes a
test that runs longer than TEST_TIMEOUT seconds of wall time (900 by default)
is stopped and fails, as does a simulation that runs past +timeout_us
(20 ms of simulated time by default). The RTL's assertions are compiled in,
and the first one that fails stops the simulation. The test then fails with
the assertion's message as its summary line.

3.2 Closed-loop cases
---------------------

A loop case replays the whole adaptation loop of the bit-exact model at the
pins. The model runs the card, the front-end card and the adaptation path on
one time line and writes what the card must send, what it must transfer into
the fold and what its registers must hold. The testbench drives the layer link
as in every other test, returns the model's observation frames on the
observation link at the model's return latency, and compares the card with the
model bit for bit. ``case.txt`` holds ``loop 1`` for such a case, and its files
are listed below.

=====================  ======================================================
File                   Content
=====================  ======================================================
frames.txt             per layer frame: symbol, mute flag, bank flag and
                       whether every word is predicted
expected_loop.hex      antenna payload of every layer frame with the
                       corrections in force, muted frames as zeros
obs_frames.hex         whole observation frames from the first modelled
                       symbol on, idle words included
outcomes.txt           the decision on every capture, and after each update
                       its corrections, alarms and count
registers.txt          every change of the dsp registers, and each dsp reset
                       with its reload
=====================  ======================================================

3.2.1 Time base and symbol numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Model time 0 is the symbol boundary at which the fronthaul launches layer frame
0, 60 words ahead of its marker. The model places sync_in on the boundaries of
symbols 0, 4, 8 and so on, so in a loop case the testbench delays the stream by
up to three symbols until a sync_in pulse falls on that boundary.

The model numbers the antenna frame that carries layer frame 0 as symbol 0. The
card numbers its frames from the frame reset, so the two numbers differ by a
constant (32 in every short-frame case and 9 in loop_step_full). The testbench
takes the model symbol of each antenna frame from its marker time, takes the
difference from the first frame and fails the test if any later frame differs
from it. Each observation frame then carries the card's own number, as the
front-end card echoes it. The echoed word is replaced and the CRC is corrected
by the CRC of the difference alone, so a frame that the model sent with a bad
CRC keeps its error.

3.2.2 Observation link
~~~~~~~~~~~~~~~~~~~~~~

The observation driver sends idle words on a stream that is locked to the
symbol, with a word period of exactly one symbol divided by OBS_FRAME_WORDS
(11.111 ns). The forwarded clock and the data wander together by a sine of 1 ns
amplitude and 97 µs period. When antenna frame n has been received and checked,
the observation frame of symbol n is placed so that its marker's first bit
leaves at A_n + lambda before the wander, where A_n is the first bit of that
antenna marker at the pins and lambda is the return latency of the case or of
its latest ``obs_latency`` event. Idle words fill every gap. A frame that does
not fall on the word grid within 20 ps moves the grid later by less than a
word, inside the idle words ahead of it. This happens once at the start of
every case and at every change of lambda that is not a whole number of words
(twice in loop_late_return). A frame that would start before its antenna frame
was checked, or inside the previous observation frame, fails the test. An
``obs_link_stop`` event freezes clock and data for the given number of words,
and the stream resumes at the bit then due. Outside loop cases the driver keeps
its free-running frames of section 1.1 without wander.

3.2.3 Events
~~~~~~~~~~~~

The events of a loop case act on the pins and the registers as listed below.
The model's other events (``frontend_step``, ``frontend_subband_step``,
``frontend_delay``, ``dpd``, ``obs_crc``, ``empty_subbands`` and
``obs_latency``) are already in the vectors, and any other name fails the
test. ``frontend_step <a> <dB> <deg>`` steps the gain and phase of chain a in
every subband, and ``frontend_subband_step <a> <s> <dB> <deg>`` in subband s
alone (0 to 15), so that one subband can be taken beyond the correction range
while its neighbours stay in it. ``frontend_delay <a> <ns>`` adds ns to the
delay of chain a, and ``empty_subbands`` names the subbands that carry zeros
from its frame on, or ``none``. The model refuses a step or delay event with
the wrong number of arguments, an antenna or subband out of range, a value
that is not a number or a word other than 0.

====================  ==========================================================
Action                Effect
====================  ==========================================================
calibrate             CONTROL written with bit 1 set and bit 0 as it stands
lms_enable <0|1>      CONTROL bit 0 written
control_rmw <0|1>     CONTROL read, written back with bit 0 replaced and every
                      other bit as read, then LMS_STATUS read
mu <m>                MU written
delay_mu <d>          DELAY_MU written
p_threshold <p>       P_THRESHOLD written
spi_read <addr>       register read, judged against registers.txt
spi_write <addr> <d>  ALARM or ALARM_MASK written, the only registers that a
                      loop case writes this way. A write of ALARM bit 8
                      clears it in the model unless a delay alarm is set
correction_pair <e>   CORRECTION_I and then CORRECTION_Q of entry e read in
                      two frames
reset <domain>        RESET written, and a register access forced in the first
                      ctrl cycle after the domain reset ends (section 4)
obs_link_stop <w>     observation clock and data stopped for w words
release_offset <r>    RELEASE_OFFSET written, the latency and marker gap
                      checks told of the move
sync_shift <k>        every later sync_in pulse moved by k ref_clk periods, so
                      the first of them reloads the symbol timer
transfer_reset        the dsp or core reset request of reg_bus forced t ns
<domain> <t> <h>      after the next correction request rises, for h ns
                      rounded to ctrl cycles (section 3.2.7)
====================  ==========================================================

Every SPI event starts its frame at the launch of its layer word, because the
model takes the write to act 7.68 µs later (18.16 µs for control_rmw, whose
write follows a read frame). The register reads of section 3.2.5 therefore
never start less than 11.5 µs (a read frame and 1 µs) before an event is due. The model refuses a case in which an SPI event starts less than
16 µs after the start of the last frame of the one before.

A case can name configuration writes in its ``written_in_update`` expectation.
The model then refuses the case unless every write of those registers reaches
dsp while the engine runs an update, so that a test of a write during an
update cannot drift off the update when the case changes.

In the same way, ``kept_at_calibration`` names an antenna with its alarmed and
its empty subbands. The model refuses the case unless, when the last
calibration forms K of that antenna, exactly those subband alarms are set,
the delay alarm is clear, DELAY_MU and delta are nonzero, exactly the empty
subbands were below P_THRESHOLD in one of the eight captures, exactly the
alarmed and empty subbands keep their K, and at least one alarmed subband lies
between an empty subband and one that takes a new K.

3.2.4 Checks
~~~~~~~~~~~~

The checks of a loop case are listed below. The CRC, header, latency and bank
checks of section 4 also apply.

=======================  =====================================================
Check                    Rule
=======================  =====================================================
antenna frame            on arrival, the symbol number, the mute flag and
                         every payload word against frames.txt and
                         expected_loop.hex. The first differing word is
                         named with its frame, expected and seen values. A
                         frame cut by a core reset may hold zero in place of
                         any word.
bank flag                on unmuted frames, the flag relative to the first
                         unmuted frame, and to the first one after every
                         core reset, equals the number of swaps modulo 2
correction transfer      the 16 writes at corr_wr_en, corr_addr and corr_data
                         and the corr_update pulse in weight_path equal the
                         next update of outcomes.txt, entry for entry, also
                         while core is in reset. A batch that is repeated or
                         has fewer than 16 writes fails.
                         A transfer of another antenna fails and is not
                         matched, so the later ones are still compared in
                         step.
delay word               when the case has delay lines, every delay word
                         written into the mirror of corr_link (mirror_write,
                         mirror_addr 128 + a and mirror_data) equals that of
                         the matched update, in order, and there are as many
                         as transfers
CORR_ALARM               read over SPI after every transfer, for the updated
                         antenna, delay alarm in bit 16 included
registers in rotation    CONTROL, LMS_STATUS, OBS_DISCARD, UPDATES,
                         CORRECTION_I, CORRECTION_Q and CALIBRATION against
                         registers.txt, and DELAY when the case publishes it.
                         ALARM is judged on bit 8 only, the one bit that the
                         model follows
correction pair          the two parts read equal the entry at one instant
                         within 2 µs of the CORRECTION_I read, and the model
                         changes the Q part between the two reads (else the
                         case is wrong and the test fails)
final registers          after the last predicted change, every register of
                         registers.txt (412 reads, 413 when the
                         case uses the delay term)
completeness             every layer frame seen, every observation frame
                         sent, as many transfers as updates
handshake order          the correction request rises only with the
                         acknowledge low, falls only with it high, and the
                         acknowledge falls only with the request low
correction tables        the fold's table, the mirror and the dsp copy agree
                         in all 128 entries after every transfer_reset and at
                         the end, and at the end they equal the model's last
                         CORRECTION_I and CORRECTION_Q. The 8 delay words of
                         the mirror and the dsp copy (entries 128 + a) agree
                         at the same points, and at the end each equals the
                         delay word of the model's last update of its antenna
correction range         every correction written into the fold's table, in
                         every test (section 4.1)
outcomes                 the checks of section 3.2.8
=======================  =====================================================

3.2.5 Register read limit
~~~~~~~~~~~~~~~~~~~~~~~~~

A read frame takes 64 SCK periods at 6.25 MHz and the 160 ns gap, 10.5 µs in
all. The whole set of dsp registers (three tables of 128 entries, 16 per-
antenna registers, OBS_DISCARD, CONTROL and LMS_STATUS) takes 4.2 ms to read,
about 1,050 short-frame symbols. With short frames an update is taken every
fifth symbol (20 µs), so between two updates there is time for the CORR_ALARM
read and one more, and the entries cannot all be read after every update. The rotation reads
OBS_DISCARD, UPDATES of the next antenna, CORRECTION_I and CORRECTION_Q of the
next subband of the antenna updated last, CALIBRATION with a stride of 37
entries, CONTROL and LMS_STATUS in turn, and DELAY of the next antenna when
the case publishes it. The table, the alarms and the
calibration are read whole only at the end.

3.2.6 Timing margins
~~~~~~~~~~~~~~~~~~~~

The model predicts every decision of the adaptation path from nominal figures,
and it refuses a scenario in which a decision lies within its margin of a
boundary. The margins are given below.

======================================  ==========================  ============
Decision                                Boundary                    Margin
======================================  ==========================  ============
fold end                                payload word 0 read         400 ns
busy check at correlation start         engine end                  30 dsp cycles
slot lookup or recheck                  slot invalid or valid       30 dsp cycles
any dsp decision, fold start or end     SPI write effect, reset     1 µs
                                        edge, link stop or restart
orx restart                             start of the idle words     1 µs
observation marker missing after a      observation marker or CRC   100 ns
later frame                             end
RELEASE_OFFSET reaching the release,    last payload read and next  100 ns
timer reload                            payload word 0 read
ALARM write taking effect               engine end                  900 ns
two SPI events                          each other                  16 µs
======================================  ==========================  ============

A register read is issued when the card sees addr[0], 2.56 µs after spi_cs_n
falls. It may return any value that registers.txt gives the register from
2 µs before to 2 µs after that time. Within that window of a dsp reset or its
reload a dsp register may also end with 8'hA1. A CORRECTION_Q read that
follows the CORRECTION_I read of the same entry, with no CORRECTION_Q read
between, returns the part held by that read (specification 10.2), so it is
judged at the CORRECTION_I read's issue time instead, or at either time when
a dsp reset lies between the two.

The model refuses a release_offset or sync_shift event that does not take
effect while the release is idle, or that would place the next marker before
the CRC word of the frame ahead, and it checks at the end that every frame was
released at the time that its time line gives. An observation frame that
comes later than the stream period, after a latency step, a timer reload or
an offset write, is taken as a missing marker, and one that comes earlier is
refused, because the observation driver cannot start a frame less than one
symbol after the previous one.

The testbench measured the figures below against the model's nominal values.
They are the same in every short-frame loop test, except that corr_update
came one core cycle earlier on some transfers of loop_freeze.

======================================  ==========  ============  ============
Figure                                  Model       Short frames  Full frames
======================================  ==========  ============  ============
antenna marker after payload word 0     310 ns      308 ns        308 ns
read
corr_update after the engine end        400 ns      211.3 to      220.2 ns
                                                    219.3 ns
======================================  ==========  ============  ============

Every observation marker left within 1,000 ps of A_n + lambda, the wander
amplitude, and the testbench fails a marker more than 25 ps beyond it.

3.2.7 Resets inside a correction transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A correction transfer lasts about 250 ns, and an SPI frame cannot be timed to
it, so a ``transfer_reset`` event forces the dsp or core bit of the reset
request that reg_bus drives into clock_reset, starting a given time after the
request of the next transfer rises. The model takes that transfer as the first
update that ends after the event, places the reset at the run end plus 31 ns
plus the given time, and refuses an event within 500 ns of a run end. It
judges the reset against every decision and core point, except the run end,
the corr_update and the fold of its own transfer, with the margin of section
3.2.6. When the reset is asserted, the testbench names the phase of the
transfer from the handshake flops, as listed below, and fails the test when
a domain that had a transfer_reset missed a phase.

=====================  ======================================================
Phase                  Flops
=====================  ======================================================
request raised         request high, core not yet writing
batch written          core writing the 16 entries
acknowledge raised     acknowledge and request high
request lowered        acknowledge high, request low
acknowledge lowered    both low, dsp side not yet idle
=====================  ======================================================

3.2.8 Outcome checks
~~~~~~~~~~~~~~~~~~~~

The model refuses to write a loop case whose expectations (``expect`` in its
scenario) it does not meet, and the card must then match the model bit for
bit. The testbench judges the model's updates in outcomes.txt, which the
transfers have matched, against the outcomes that the specification
requires. The phase of a correction is taken from its two 18-bit parts.

The phase that a chain delay of tau needs at subband s is 360° f_s tau, where
f_s is the frequency of the subband's centre, (W s + (W - 1)/2 - 8W + 1 for
s of 8 or more, else 0) times 36 MHz / FFT_POINTS, with W = SUBBAND_WIDTH.
With short frames W is 5 and FFT_POINTS 128, so a subband spans 1.40625 MHz
and 1 ns turns 0.50625° per subband, against 0.63281° at full size, and
DELAY_LIMIT is 5.267 ns instead of 4.214 ns. The short cases therefore step
2.5 ns where the full-size figure is 2 ns and 6.25 ns where it is 5 ns, so
that the phase per subband is the same.

The checks are listed in the following table. The first two run in every
loop case. The others print their figures whenever the case has the events
that they need, and judge them when run_tests.sh gives their plusarg.

==================  ===================  =======================================================
Check               Plusarg              Rule
==================  ===================  =======================================================
holds               none                 From 20 µs after LMS_STATUS rises in registers.txt
                                         until it falls, no CORRECTION_I, CORRECTION_Q,
                                         CORR_ALARM or DELAY changes and no update ends. No
                                         update comes from a capture whose frame carries the
                                         DPD flag.
delay words         none                 With DELAY_MU never written nonzero, every delay word
                                         and delay alarm of outcomes.txt is zero. A subband
                                         that is empty in an update's capture keeps its alarm
                                         bit. Unless the case writes ALARM, bit 8 ends set
                                         exactly when an update set a delay alarm, and then
                                         alarm_n is low and status LED 3 lit at the end.
follow              +follow_deg=x,       A subband loaded again after being empty is updated
                    +follow_miss_deg=y   by each update that sees it loaded, c1 = c0 +
                                         round_m(e - c0), so its need is e = c0 + (c1 - c0)
                                         2^m within 2^(m-1) LSB. The needs of the first four
                                         such updates are summed, since the need of one
                                         capture moves with the data by up to 0.8° at short
                                         frames, and the phase of the sum must lie within x
                                         of the correction in force when the traffic
                                         returned. Only antennas that a frontend_delay event
                                         moved are judged, and the others are printed. An
                                         update whose result lies within 2,000 of a radius
                                         limit (0.024 dB) or within 200 of PHASE_LIMIT
                                         (0.07°) ends the sum. With y at least one judged
                                         subband must lie beyond y.
settle              +settle_deg=x        For an antenna with frontend_delay events, its need
                                         at the end is the correction before the first of them
                                         turned by the delay and by the phase of every later
                                         frontend_step. Where the need lies within ±19.5° the
                                         last correction is within x of it and its alarm is
                                         clear. Where it lies beyond ±20.5° the alarm is set.
                                         A subband empty in the last update is not judged.
step                +step_deg=x,         No correction turns by more than x between two
                    +step_from=n         updates of its antenna, from the capture of symbol n.
rotation            +update_stride=n     Consecutive updates lie exactly n symbols apart,
                                         every antenna is updated at least a count/8 times,
                                         and its UPDATES ends at its count. With n = 1 no
                                         capture is discarded as busy.
limit               +min_at_limit=n      At least n corrections are left beyond ±19.9° by
                                         updates.
calibration alarms  +calibration_delay   The delay alarms, one bit per antenna, are h at the
                    _alarms=h            start of every calibration after the first.
calibration kept    +calibration_kept,   When a calibration forms K of an antenna, every
                    +calibration_kept    subband whose CORR_ALARM bit is set, and every
                    _alone=n,            subband when its delay alarm is set, keeps its
                                         CALIBRATION entry in registers.txt and in every read
                                         of the entry after the calibration. Those CORR_ALARM
                                         bits stay set in every later update of the antenna
                                         and in every CORR_ALARM read of it after the
                                         calibration. Every other subband that is loaded
                                         takes a new entry. At least one kept entry and one
                                         CORR_ALARM read must be judged. With n, no entry may
                                         be kept by a delay alarm, and at least n entries must
                                         be kept by their own alarm while the subbands on both
                                         sides take a new entry. Subbands 15 and 0 count as
                                         neighbours, so that a hold whose subband index wraps
                                         is caught too.
                    +calibration_kept    With m, no entry may be kept by a delay alarm either,
                    _beside_empty=m      and at least m entries must be kept by their own
                                         alarm while DELAY of the antenna is nonzero, with
                                         an empty subband on one side, whose entry must stay
                                         as it was, and a subband taking a new entry on the
                                         other.
interrupt           +irq_states          In every case that publishes ALARM, every 500 ns
                                         outside 2 µs of a change of bit 8 in registers.txt
                                         and outside an ALARM_MASK write, and while the mask
                                         holds no bit but bit 8, irq_n is low exactly when
                                         bit 8 is set and unmasked, and alarm_n is low while
                                         bit 8 is set. The plusarg requires samples in all
                                         four states of the bit and its mask.
==================  ===================  =======================================================

The limits that run_tests.sh gives are listed in the following table with
their reason.

============================  ==============================  ===============================================
Test                          Limits                          Reason
============================  ==============================  ===============================================
loop_delay_step,              follow 1°                       the figure of the Beamforming and Equalizer
loop_delay_step_full                                          Card, Design Review, finding D1
loop_delay_off                follow beyond 5°                without the term the returning subbands of
                                                              antenna 3 keep the phase they had before the
                                                              2.5 ns step, 9.4° from the need at subband 15
loop_delay_limit              settle 1.7°                     the noise of the settled figure over five noise
                                                              seeds (section 3.2.9)
loop_delay_switch             step 2.8°                       one update's turn at DELAY_MU 3 is at most
                                                              7.5 (1/4 x 1.27° + 0.044°) = 2.71° for the
                                                              2.5 ns slope, the last term being a turn
                                                              below TURN_MIN carried from the update
                                                              before. The loaded subbands step by less
                                                              than 0.3°. The whole slope at once would be
                                                              9.5°.
loop_delay_clamp              limit 4                         the two empty subbands reach the clamp in at
                                                              least two updates
loop_delay_calibration        step 1.5° from symbol 780,      the loop has settled before the calibration at
                              alarms 40, calibration kept     frame 800, and a return towards unity would
                                                              step by several degrees. Antenna 6 is beyond
                                                              DELAY_LIMIT, so its delay alarm and the alarms
                                                              of subbands 1 and 14 are set when its K is
                                                              formed, and the case reads its 16 entries
                                                              before the calibration
loop_calibration_alarm        step 1.5° from symbol 780,      as for loop_delay_calibration. The case steps
                              calibration kept, 4 kept        subbands 5 and 15 of antenna 2 and 0 and 9 of
                              alone                           antenna 5 beyond the range with the delay term
                                                              off, and each has both neighbours in range
loop_calibration_alarm_delay  step 1.5° from symbol 780,      as for loop_delay_calibration. The case delays
                              calibration kept, 1 kept        antenna 3 by 2.5 ns, within DELAY_LIMIT, and
                              alone, 2 kept beside an empty   steps its subbands 3, 8 and 11 beyond the range
                              subband                         with subbands 7 and 12 empty. Subband 3 has
                                                              both neighbours in range, 8 and 11 an empty
                                                              neighbour on one side (section 6.14)
loop_delay_alarm              interrupt states                the case sets bit 8 with the mask clear, unmasks
                                                              it, clears it and sets it again
loop_updates_rotate           stride 5                        an update of 1,600 dsp cycles takes one capture
                                                              in five at 360 dsp cycles a symbol
                                                              (specification 7.5)
loop_step_full,               stride 1                        an update ends 471 cycles before the next
loop_delay_step_full                                          capture's busy check at full size (design
                                                              review finding D2)
============================  ==============================  ===============================================

3.2.9 Settle limit of loop_delay_limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settle check compares the last correction of a subband with a need that
is formed from the correction before the first delay, so its figure carries
the noise of two single updates. At mu 1/2 each update moves halfway to the
need of one capture. The limit is therefore taken from the spread of the
figure over noise seeds. The case was generated with seeds 20 to 24 in place
of its own seed 19, and the figures were taken from outcomes.txt with the
rules of the check. On seeds 21 to 23 antenna 2 ends with the alarm of a
subband whose need lies between 19.5° and 20.5°, which the check does not
judge, so the model's expectation on the alarm antennas was left out for
these runs. The figures of the judged subbands are given below.

======  =======  ========  =======  ========
Seed    Judged   Mean      RMS      Largest
======  =======  ========  =======  ========
19      25       +0.142°   0.384°   0.880°
20      23       +0.051°   0.356°   0.679°
21      23       +0.151°   0.465°   0.954°
22      24       -0.012°   0.309°   0.670°
23      23       -0.002°   0.412°   1.012°
24      23       +0.079°   0.482°   1.309°
======  =======  ========  =======  ========

Over seeds 20 to 24 the 116 judged subbands have a mean of +0.053° and a
standard deviation of 0.408°. The limit is 1.7°, 4.2 standard deviations,
which a normal spread of 25 subbands exceeds in fewer than one seed in a
thousand. It lies 0.39° above the largest figure seen. The former limit of
1° was passed by 0.12° on seed 19 and missed on seeds 23 and 24. The limit
still fails a residual of the size that design review finding D1 describes,
2.7° on subbands 2 to 13 after a 5 ns step.

3.2.10 Fold request against a correction batch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fold latches the copy bits of the correction table at its start, and each
correction write chooses its copy two cycles ahead, from corr_addr_ahead in
the cycle before corr_wr_en. No fold may therefore start while a batch is
written (specification section 8, step 3). A host commit cannot be placed on
a core cycle over SPI, so loop_fold_batch runs the case of
loop_updates_rotate with ``+fold_batch_sweep``, which forces request_rise of
weight_fold high for one core cycle, with the commit request itself low so
that no commit handshake follows. Fold pending then first reads 1 in cycle k
of the k-th batch, counted from the first cycle of corr_busy, and k walks
over the 22 cycles of corr_busy again and again. The 16 corrections are
written with corr_wr_en in cycles 2 to 17, so the requests land before, on
and after the lookup of every write.

The request must join the fold that the batch starts (Interface
Specification, section 7, correction update against a fold), so every frame
and transfer must match the model, which has the batch alone. The test also
fails when fold_start rises while corr_busy is high and when a cycle of the
batch was not hit. A request one cycle after corr_busy would meet the fold
start of the batch and give one more fold, and one before it would start a
fold with the old table, so neither is placed.

3.3 Directed timing cases
-------------------------

Four tests place events that ordinary traffic does not give.

3.3.1 Timer reload after the CRC word (sync_reload)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer is busy from its start to its CRC word, and a start in the next
cycle must be taken. sync_reload places starts there by moving sync_in. Every
pulse after a sync_shift event leaves the given number of ref_clk periods
earlier or later. The first moved pulse is off phase, reloads the symbol timer
and counts in SYNC_ERR, and the pulses after it are on phase again. A pulse
moved by -177 cycles reloads the timer 323 cycles after the previous start in
short frames (CRC word 322), so the next marker follows the CRC word with no
idle word. A move of -176 cycles leaves one idle word.

The case runs 48 layer frames on one set at release offset 275. The moves are
given in the following table.

=====================  ==========  ====================  =========================
Event (frame, word)    Move        Expected marker gap   Lead after the reload
=====================  ==========  ====================  =========================
8, 100                 -177        323 cycles            17 cycles
20, 100                +177        677 cycles            194 cycles
32, 100                -176        324 cycles            18 cycles
44, 100                SYNC_ERR    reads 3               \-
=====================  ==========  ====================  =========================

A reload that puts a start right after the CRC word brings the release 177
cycles closer to the layer stream. The lead must therefore be at least 185
cycles before it to stay at 8 or more after it, so the case starts with a lead
of 194. That is outside the window of 8 to 135, so the arrival alarm is set
until the first reload, which the test does not read. The case ends with the lower lead, because a first version that moved back a
second time lost the last 8 subcarriers of its last layer frame
when the stream ended at lead 195.

The testbench checks the following:

* The first antenna marker after each reload follows the one before it by a
  symbol plus the move, within 100 ps. Every other gap after the stream
  starts is one symbol.
* The frame being released at the reload is not judged. Every later frame is
  judged bit for bit, with its latency moved by the move (1,110.763 ns plus
  115 cycles at offset 275, 2,030.763 ns without wander).
* SYNC_ERR equals the number of reloads since the last frame reset, except
  within 1 µs of a reload.

3.3.2 Access in the first ctrl cycle over SPI (first_cycle_spi)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A RESET write cannot be followed by a read whose addr[0] lands in the first
ctrl cycle after the domain reset ends. At 6.25 MHz one SCK period is 8 ctrl
cycles. The write takes effect at data[0] and the domain is held for 16 ctrl
cycles, so core_rst falls about 17 ctrl cycles after data[0] and dsp_rst about
as soon. The next frame needs cs_n seen high (3 ctrl cycles or more through its
synchronizer) and then 16 SCK periods (128 ctrl cycles) to addr[0], so its read
is issued at least 131 ctrl cycles after data[0], more than 110 cycles late.
Reaching the cycle would need SCK above 50 MHz. A full-card reset also resets
ctrl, and the SPI slave ignores a frame that runs across its reset, so the
first read after rst_n is again at least 131 ctrl cycles after ctrl_rst falls,
while dsp_rst falls within a few cycles of it.

The core reset after a full-card reset ends only when a core start passes its
phase check, and that time can be set through the clock model. With the rule
of section 3.3.3 the testbench lets one start pass and measures the time from the
rise of tx_div_rst that began the passing try to the fall of core_rst (328 ns).
After a second full-card reset the failed tries repeat every 264 ns, so the
testbench predicts the fall, starts a read frame of ARRIVAL_ERR 2.5 µs ahead
and turns the rule to the wanted edge at the try before the fall. The read
must meet both conditions below.

* The read's bus_req rises at the last ctrl edge at or before the fall of
  core_rst, so that the first ctrl edge after the fall takes the request (the
  rule of the access by force in domain_resets).
* It ends with A1, or with A0 and zero.

In the CI run core_rst fell at 44,340,000 ps as predicted, on the same edge
that raised bus_req, and the read ended with A1. The test then brings the
card up and runs 12 layer frames. The dsp domain is not reached, and lrx and
orx, whose resets end when a stopped forwarded clock returns, were not tried.
The access by force in domain_resets is kept.

3.3.3 Core phase check alarm (core_phase_alarm)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECLKSYNCB model takes ``+eclk_wrong_edge=<instance>``. The named instance
then opens its gate only before an odd ECLKI rising edge, counted from the
first one. ECLKI is CLKOP of PLL_UR, whose even edges are those of ref_clk, so
the core divider starts 4 ns late and the phase check fails on every try,
whatever the launch edge and stop delay. run_tests.sh passes
``+eclk_wrong_edge=tx_sync`` to core_phase_alarm and first_cycle_spi. The
testbench releases the rule by writing the model's edge_rule. Failed tries are
counted on the rising edges of clocks.tx_div_rst.

The sequence and its checks are given in the following table.

====  ================================  ===========================================
Step  Action                            Check
====  ================================  ===========================================
1     rst_n released, rule held         core_rst stays high, tries 264 ns apart
2     ninth failed try                  alarm_n falls once, after the eighth
                                        failed try and within 200 ns of it
                                        (72 ns seen), irq_n high
3     ALARM read                        8'h80, alarm_n low, irq_n high
4     ALARM_MASK written 8'h80          ALARM 8'h80, irq_n low, at least 8 more
                                        failed tries during the reads
5     rule released                     core_rst falls within 50 µs (622 ns,
                                        two more failed tries)
6     host commit, ALARM read           8'h80, alarm_n and irq_n low
7     12 layer frames, ALARM read       8'h80 at frame 3, payload bit for bit
8     ALARM written 8'h80, then read    8'h00, alarm_n and irq_n high
====  ================================  ===========================================

Step 8 failed when the test was first run, because reg_bus took the phase
alarm, which clock_reset holds until a full-card reset, as a level, so the bit
set again in the cycle after the clear. reg_bus now takes its rising edge, and
the test passes.

3.3.4 Lane skew at the deskew limit (layer_skew_limit, obs_skew_limit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two events drive a receive link at the edges of its skew budget (FPGA
Interface Specification, section 3.6). ``skew_limit link lane bits`` delays
one lane by the largest skew that deskew absorbs (12 UI) in mid-stream. The
link must drop within 2 symbols, then come up within 12 symbols and stay up
for 4. ``skew_over link lane bits restore symbols`` delays it by 16 UI for the
given number of symbols. From 2 symbols after the change the link's status LED
must stay low, LINK_STATUS must show the link down, the realign counter must
grow by at least 2 and the loss bit of ALARM must be set. For the layer link
every antenna frame in that time must be muted, and for the observation link
every antenna frame must still match the model. The lane then returns to
12 UI, and the link must come up again as after skew_limit. On the layer link
the words that the late lane had not yet delivered when it moved are not
compared. skew_selfcheck runs skew_over at 12 UI, where the link comes up, and
passes only if the checks report it.

3.3.5 Launch skew beyond its bound (core_start_skew)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECLKSYNCB model takes ``+launch_skew=<instance>,<a>,<b>,<c>,<d>``. A fall
of STOP on the named instance is delayed by a, b, c or d ps more when it
comes 0, 2, 4 or 6 ns after an even ECLKI rising edge, which are the times of
the stop_at_0, stop_at_90, stop_at_180 and stop_at_270 launches. run_tests.sh
passes ``+stop_delay_ps=1000 +launch_skew=tx_sync,0,0,2000,0`` to
core_start_skew, so the 4 ns launch reaches the gate 2 ns late, far beyond the
0.4 ns routing bound of the Clock and Reset Plan, section 5.4. The 0 ns and
4 ns launches then both start the core divider on the wrong edge. The test
resets the card and requires the following.

* Exactly two failed tries after the release of rst_n, counted on the rising
  edges of clocks.tx_div_rst.
* The passing try used the 2 ns launch (launch_edge 2).
* The first core clock edge after the start coincides with a rising edge of
  the 0 degree phase clock.
* ALARM reads 8'h00 after the start and at frame 3, and the 12 layer frames
  reach the antenna pins bit for bit.

Run by hand with ``+launch_skew=tx_sync,0,0,0,0`` on commit 066e2ab, the same
case started on the 4 ns launch after one failed try and the test failed
with "core started after 1 failed tries, 2 expected with the skew", so the
test depends on the skew.

3.3.6 Core clock loss (core_clock_loss)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``ref_clock_stop <n>`` event writes corrections away from unity into the
fold's table, its mirror and the dsp copy by backdoor (the same value in all
three, up to 0.62 dB and 1.3° from unity), checks that the three agree, and
then holds ref_clk low for n periods on its own grid. Both PLL models lose
lock, and the core clock stops with every other PLL clock. The case stops
ref_clk for 250 periods (2 µs) at layer frame 20 and for 2,000 periods
(16 µs) at frame 60. The checks are given in the following table.

=====================================  ======================================
Step                                   Check
=====================================  ======================================
end of the stop                        frame and dsp resets asserted, no core
                                       clock edge
restart, host commit after it          muted until the commit, as after rst_n
tables after the commit                fold's table, mirror and dsp copy
                                       agree and are unity in all 128
                                       entries
CORRECTION_I and _Q of entries 0, 37,  65,536 and 0 over SPI
74 and 127
frames after the commit                payload bit for bit with unity
                                       corrections, latency unchanged
=====================================  ======================================

No update runs after the stop in this test, because the full-card reset
clears the calibration and LMS enable, and the closed-loop model has no
full-card reset. That the next update starts from the corrections on the air
rests on the three tables agreeing, which the loop tests check after every
transfer_reset and at their end.

3.4 Statistics
--------------

A scenario with a ``statistics`` section also gets statistics_<set>.hex, which
holds, per layer frame, the eight saturation counts and the 128 subband powers
from model/statistics.py, and the observed power of the free-running
observation frame. The statistics test writes STAT_SYMBOLS, reads the
statistics over SPI and judges them as listed below.

==================  ==========================================================
Register            Judged against
==================  ==========================================================
SENT_POWER          the model's sums over 4 frames, bit for bit. The period
                    phase is fitted once from the first read and then held
                    for every read.
SATURATED           the model's counts over the frames that left the
                    weighting before the read
SYMBOLS_SENT,       the frames seen at the pins, across a layer clock stop
SYMBOLS_MUTED
CAPTURES            the clean captures, each given the antenna of its frame
OBS_POWER           the model's value for the free-running frame
snapshot            the sent half against the frame at the pins and the
                    observation half against the frame that was sent, bit
                    for bit, with their symbol and antenna fields
empty snapshot      reads of the snapshot RAMs before any arm return zero
==================  ==========================================================

4 Checks
========

Every antenna frame is matched to the layer frame whose marker left less than
one symbol before its own. The checks are listed below.

===============================  ============================================
Check                            Rule
===============================  ============================================
CRC, header, idle                CRC-32 correct, zero header fields, idle
                                 words between frames
payload                          every word bit for bit against
                                 expected_<k>.hex, all eight antennas on
                                 one set (else a mixed beam is reported)
commit order                     a frame shows the latest commit written
                                 before its marker, or an earlier one, never
                                 going back, and never later than 2 symbols
                                 plus 2,000 cycles after the COMMIT write
latency                          first marker bit at the layer pins to first
                                 marker bit at the antenna pins at most
                                 3 µs, and, with the known wander removed,
                                 within 50 ps of the first measurement
                                 after every reset and relink
mute                             muted frames carry zero payload. Outside
                                 the windows opened by events, every frame
                                 carries payload.
mute after a full-card reset     every frame from the release of rst_n
                                 until the host commit takes effect
                                 (data[0] of the COMMIT write) is muted
bank flag                        header flag bit 1 equals the bank beside
                                 payload word 0 at the weighting output,
                                 or 0 when that word is not valid. In the
                                 window of a release offset change a clear
                                 flag is also taken when payload word 0
                                 leaves as zero (section 6.15). Between
                                 two frames it changes exactly when an odd
                                 number of swaps landed between their
                                 words 0, and it must change where the
                                 payload moves to another set.
release offset change            frames whose marker leaves from a symbol
                                 before the RELEASE_OFFSET write takes
                                 effect until 3 symbols after it starts
                                 carry, per subcarrier, their own payload
                                 and then only zero. At most one layer frame
                                 is lost, and at most one marker gap
                                 differs from a symbol, by the change.
refused commit                   8'hA2, COMMIT[3] as before, and the
                                 accepted commit before it gives exactly
                                 one fold and one swap
loss                             after a loss at t, markers leaving after
                                 t + declaration bound + 48 cycles carry the
                                 flag, and payload words at the pins after
                                 t + bound + 96 cycles are zero
disturbed frame                  subcarriers received whole before a
                                 disturbance leave intact or as zero, never
                                 as other data
delivery (smoke)                 every layer frame after frame 0 reaches
                                 the air bit for bit, and every set
                                 carries at least two frames
register reads                   ID, configuration, staging entries,
                                 LINK_STATUS, ARRIVAL_PHASE lead, counters
                                 and the correction table at unity
status byte                      A0, or A1 for lrx while the layer clock is
                                 stopped. A2 is accepted for a staging write
                                 within three symbols of a commit.
COMMIT read                      bit 3 equals the set pointer kept by the
                                 testbench (0 after a full-card reset,
                                 moved by every accepted commit)
SPI timing                       MISO setup and hold at the master
antenna clock                    no data edge within 0.5 ns of an ant_clk
                                 edge
correction range                 every correction written into the fold's
                                 table within the range of the clamp
                                 (section 4.1)
===============================  ============================================

A register access in the first ctrl cycle after a RESET write cannot be made
over SPI, because a frame needs 16 SCK periods (2.56 µs) before its bus
request and a RESET pulse is 16 ctrl cycles (section 3.3.2). domain_resets
therefore watches
the domain reset through the hierarchy and forces a read request onto the
reg_bus inputs between the ctrl edges, so that the first rising edge after
the release samples it. The read must end within 400 cycles with status 0
and a cleared counter (RELEASE_OFFSET for ctrl), or with status 1.
calibrate_in_reset forces a CONTROL write with bit 1 set and a read of
CONTROL in the same way while dsp is still in reset. The write must end with
status 1 and the read must show CONTROL[1] clear.

The bank flag, the swaps, the folds and the store state are read through the
hierarchy (ant_valid, ant_index and ant_bank in card_top, swap_now and
fold_start in weight_fold, state and copy_addr in host_weight_store), so these
checks depend on those names. The correction range is judged at corr_wr_en,
corr_addr and corr_data of weight_path, and the delay words at mirror_write,
mirror_addr and mirror_data of corr_link, at mirror and written of corr_link
and at table_ram of the LMS engine. The rest is judged at the pins and over SPI.

A test that cannot run (missing file, unparsed line, no antenna frame, no
payload, no frame for the bank check, time-out) fails.

4.1 Correction range
--------------------

Every correction that core writes into the fold's table (corr_wr_en,
corr_addr and corr_data of weight_path) is range-tested as it is written, in
every test. The testbench vectors it with the CORDIC of specification 7.4.1,
16 iterations with 3 guard bits and the table of A(i), and requires
RADIUS_MIN <= r <= RADIUS_MAX and -PHASE_LIMIT <= phi <= PHASE_LIMIT of
specification 7.4.2, widened by the clamp's own rounding error that
specification 7.4.2 gives for its result, 2 x 10^-4 dB and 2 x 10^-3
degrees. The widening is needed, because a clamped correction vectors just
outside the range. A sweep of the clamp's result over the boundary in the
arithmetic of the specification found radii up to 11 below RADIUS_MIN and 15
above RADIUS_MAX and no angle beyond PHASE_LIMIT, and loop_clamp writes a
correction of radius 726,435, 6 below RADIUS_MIN. The widened limits are
radius 726,424.3 to 1,026,148.6 and angle ±58,259.8. The range is the one
that the turn of specification 7.7.4 must keep (design review finding D3), so
the check also covers the corrections that delta turns.

The test is checked in two ways. At the start of every test the function
judges eleven values on either side of each limit (unity, I of 77,891 and
77,892, 55,141 and 55,140, and the pairs 61,584 ±j22,415 and 61,583 ±j22,416
on either side of ±PHASE_LIMIT, -1 and j), and a wrong verdict fails the
test. range_selfcheck runs loop_clamp with ``+range_selfcheck``, which
narrows the range by 0.05 dB and 0.05°, so that the corrections that
loop_clamp clamps fall outside it, and ends the test at the first one. It
passes only if the check names such a correction.

5 Tests
=======

The tests are listed below with their status on commit 30074bc (section 6).
The tests added later have the status of the commit named in their row.

======================  ===========================  ============================  =========  ===========  ============
Test                    Drives                       Checks                        Section    Findings     Status
======================  ===========================  ============================  =========  ===========  ============
smoke                   24 frames, set 0, then set   payload bit for bit on both   3, 4.4,    \-           pass
                        1 (saturating) committed at  sets, latency                 5.2
                        frame 12
latency_resets          10 full-card and 10 core     latency within 50 ps after    4.4, 8,    R4, S5, S8   pass
                        resets, random release,      every restart, muted until
                        each card reset followed by  the host commit, payload
                        a host commit
link_loss_mute          clock stop, 2-bit lane       flag and zero payload after   3.4, 3.5,  \-           pass
                        skew, missing marker, bad    the loss, relink, latency     4.2, 5.3
                        CRC
spi_weights_commit      24 staging entries over      swap on one frame for all     8, 10.1    S4           pass
                        SPI, commit, refused write   antennas, A2, read-back
commit_phase_sweep      24 commits spread over the   no mixed beam, commit order   8          R6           pass
                        symbol against the fold
domain_resets           each domain reset alone,     latency, payload, settings    9.2        R2, R3, S1,  pass
                        then ctrl and core,          kept, read in the first ctrl             S5, S7, S13
                        release offset 200, mu 5,    cycle after each reset
                        P threshold 2^18
spi_timing              reads from every domain at   setup and hold at the         10.1,      R9           pass
                        6.25 MHz, offset write       master, values                10.2
clock_stop_access       layer clock stopped for      A1 while stopped, A0 after    9.2        S2           pass
                        1,500 words, lrx reads       relink
release_offset_write    RELEASE_OFFSET 160 to 200,   whole subcarriers or zero,    4.2        S6           pass
                        200 to 130 and 130 to 160    one frame lost at most, one
                        while frames flow            marker gap, latency moved by
                                                     the change, then bit for bit
commit_while_pending    three COMMIT writes while    A2, committed set unchanged,  8, 10.1    S10          pass
                        commit pending, after        one fold and one swap per
                        commits of sets 1 and 0      accepted commit
ctrl_reset_in_copy      ctrl reset at entry 454 of   commit pending clears,        8, 9.2     S11          pass
                        the staging copy, then a     COMMIT bit 3, staging entry
                        two-entry update of          1,023, payload of the
                        antenna 1                    partial update on all
                                                     antennas
bank_flag               commits of the same set and  bank flag against the swaps   5.2, 8     S12          pass
                        of a changed set, a core     and the payload set
                        reset
tb_selfcheck            smoke vectors with one       the smoke checks name the     \-         \-           pass
                        expected word changed        changed word
loop_step               calibration, LMS on, a 1     every frame and transfer bit  7          R1           pass
                        dB, 10° step on antenna 2,   for bit, registers,
                        1,600 frames                 convergence as the model
loop_calibration        calibration through a 6 ns   no alarm, static error        7.3.3      R1           pass
                        observation delay and        within the model's figures
                        ripple, then LMS with no
                        step
loop_recalibration      steps of -1.4 dB, -18° and   every frame and transfer bit  7.3.3      S19          pass
                        +1.4 dB, +18° that the loop  for bit, no alarm, every
                        follows, a second            correction within 0.15 dB
                        calibration with LMS on,     and 0.85° of its value at
                        1,760 frames                 the second calibration
loop_calibration_alarm  subbands 5 and 15 of         every frame and transfer bit  7.3.3      D7           pass
                        antenna 2 and 0 and 9 of     for bit, the four alarmed                              (section
                        antenna 5 beyond the range,  subbands keep K with both                              6.13)
                        their 32 entries read, a     neighbours replaced, their
                        second calibration with LMS  alarms still set, no delay
                        on, 1,480 frames             alarm
loop_empty_subbands     -2 dB on antenna 4,          corrections and alarms kept   7.3.5      R5           pass
                        subbands 2, 7 and 13 then    while not updated
                        empty, the step undone
loop_late_return        return latency grown to      recheck and slot discards     7.5        R7           pass
                        12.33 µs and to 14 µs        counted, no update
loop_clamp              antenna 2 at -1.4 dB, -10°   clamp, CORR_ALARM, no         7.4        S3           pass
                        turned to +10°, antenna 5    trapped loop
                        stepped by 2 dB, mu 1/2
loop_freeze             DPD flag, six bad CRCs, an   no correction change, frames  7.5        \-           pass
                        observation clock stop       unchanged, resume on the
                                                     first clean capture
loop_resets             orx and dsp resets in mid-   reload, first-cycle access,   7.6, 9.2   R2, R3, S9,  pass
                        capture and mid-update,      table kept in core, muted                S16, S24
                        core reset in mid-fold       frames not correlated
loop_registers          calibration, a               calibration end and updates   7.6, 10.2  S20, S21,    pass
                        read-modify-write of         as the model, LMS_STATUS,                S22
                        CONTROL that sets LMS        the pair one value of the
                        enable in it, MU 3 to 1,     entry, every frame and
                        P_THRESHOLD to 2^32 - 1 and  transfer bit for bit
                        LMS disabled during
                        updates, a correction pair
                        read across an update
loop_transfer_resets    20 dsp and 20 core resets,   every frame and transfer bit  7.6, 8,    S17          pass
                        0 to 280 ns after a          for bit, handshake order,     9.2
                        correction request, 1,126    every phase hit by each
                        frames (section 3.2.7)       domain, the three tables
                                                     agree
loop_fold_batch         loop_updates_rotate case,    every frame and transfer bit  8          \-           pass
                        a fold request forced into   for bit, no fold start with               (section
                        each of the 22 cycles of     corr_busy high, every cycle               6.10)
                        corr_busy in turn (section   hit
                        3.2.10)
loop_offset_change      sync_in moved 25 cycles,     every frame and transfer bit  4.1, 4.2,  \-           pass
                        then RELEASE_OFFSET 160 to   for bit, 22 updates after     7.5
                        185, while the loop adapts   the write, marker gaps
sync_reload             sync_in moved by -177, +177  marker gaps, payload bit for  4.1, 5.2   F4           pass
                        and -176 ref_clk periods,    bit after each reload,
                        release offset 275           SYNC_ERR
first_cycle_spi         a read timed over SPI to     bus request in that cycle,    9.2        R2           pass
                        the first ctrl cycle after   A1 or A0 with zero
                        a core start
core_phase_alarm        every core start on the      ALARM bit 7 after the eighth  9.1, 10.2  S14          pass
                        wrong tx edge, then          try, irq_n, alarm_n,
                        released                     retries, host clear
core_start_skew         4 ns launch 2 ns late at     two failed tries, start on    9.1        R4           pass,
                        the ECLKSYNCB, stop path     the 2 ns launch in phase,                             066e2ab
                        1 ns                         no alarm, payload bit for
                                                     bit
core_clock_loss         ref_clk stopped for 2 and    tables back to unity          7.6, 9.2   S18          pass
                        16 µs with corrections away  together, payload, latency,
                        from unity (section 3.3.6)   muted until the commit
statistics              760 frames, STAT_SYMBOLS 2,  SENT_POWER, SATURATED,        10.3       \-           pass
                        a saturating set, a layer    SYMBOLS_SENT and _MUTED,
                        clock stop, the snapshot     CAPTURES, OBS_POWER, both
                        armed                        snapshots bit for bit
stats_selfcheck         statistics vectors with one  the check names the changed   \-         \-           pass
                        saturation count changed     count
release_offset_modulo   RELEASE_OFFSET 2,660, 4,095  taken modulo 500: latency     4.2        \-           pass
                        and 1,160 while frames flow  moved by 0, -65 and +65
                                                     cycles, lead, read-back
release_offset_jump     RELEASE_OFFSET lowered and   every subcarrier its own      4.2        \-           pass, failed
                        raised by 1 to 10 while      payload or zero on all                                on the RTL of
                        frames flow, 20 writes       eight antennas, one frame                             040ed79
                        placed to reach core just    lost at most, one marker                              (section
                        before or in the first       gap, no failed RTL                                    6.15)
                        subcarriers of a release     assertion
release_offset_start    RELEASE_OFFSET lowered and   every subcarrier its own      4.2        \-           pass, failed
                        raised by 1 to 10, 26        payload or zero on all                                on the RTL of
                        writes placed to reach the   eight antennas, one frame                             2ebeb79
                        framer in each cycle from 5  lost at most, no failed RTL                           (section
                        before to 5 after its        assertion, every cycle of                             6.16)
                        start, each both ways        the window reached
clock_stop_in_read      layer clock stopped in the   8'hA1 and zero data, one      9.2        \-           pass
                        handshake of an lrx read     withdrawal, A0 after relink
calibrate_in_reset      calibrate written by force   8'hA1, CONTROL[1] reads 0     9.2        \-           pass
                        on the register bus during   then and over SPI later
                        a dsp reset
loop_fold_saturation    full-scale random host       fold saturated both ways,     7.4, 8     \-           pass
                        weights, antenna 5 loses     every frame and transfer bit
                        2 dB and is clamped at       for bit, CORR_ALARM
                        +1.5 dB, 820 frames
layer_skew_limit        layer lane 11 at 12 UI in    relink and payload bit for    3.4, 5.3   \-           pass on
                        mid-stream, then 16 UI for   bit at 12 UI; at 16 UI link                           adf4340
                        12 symbols, then 12 UI       down, realigns, ALARM bit 0,
                                                     every frame muted
obs_skew_limit          observation lane 3 at 12     relink at 12 UI; at 16 UI     6.2, 7.5   \-           pass on
                        UI, then 16 UI for 12        link down, realigns, ALARM                            adf4340
                        symbols, then 12 UI          bit 4, antenna payload bit
                                                     for bit throughout
obs_clock_loss          obs_clk and data stopped     ALARM bit 4 alone within 1    3.5, 6.2,  \-           pass on
                        for 3.0 to 3.9 µs four       µs of each stop, alarm_n,     9.2, 10.2               bfeaa5a,
                        times with the link up,      irq_n against the mask,                               failed on
                        ALARM_MASK 0, 8'h10 and      LINK_STATUS[1] and [3] 0                              6038cb6
                        8'hEF, an orx reset between  while stopped and 1 after                             (section
                        the stops                    the relink, ALARM clear                               6.17)
                                                     after the orx reset
skew_selfcheck          skew_over at 12 UI, inside   the skew checks report the    \-         \-           pass on
                        the deskew range             link up                                               adf4340
loop_step_full          full-size frames, 80 µs      as loop_step, convergence     7          R1           pass,
                        return latency, step on      criterion met                                         outside CI
                        antenna 2, 700 frames,
                        outside CI
======================  ===========================  ============================  =========  ===========  ============

release_offset_modulo, clock_stop_in_read, calibrate_in_reset and
loop_fold_saturation were added after that run. Their status comes from the
coverage run of section 10 and from ``JOBS=4 make test`` on commit f06921e,
in which every stage passed, the testbench step gave ``29 passed, 0 failed``
and the planted faults ``9 caught, 0 missed``.

The bank flag check runs in every test, and the mute check after a full-card
reset runs in every test after the first reset and in latency_resets after
ten more.

5.1 Delay term
--------------

The tests of the per-antenna delay term are listed in the following table,
with their status in the run of section 6.9. Every one of them compares the
antenna frames, the correction transfers and the registers with the model bit
for bit, range-tests every correction written into the fold's table (section
4.1) and runs the outcome checks of section 3.2.8 with the limits given there.
The short cases step the chains by 2.5 and 6.25 ns, which give the phase per
subband of 2 and 5 ns at full size (section 3.2.8).

============================  ==============================  ==============================  ============  ========  ==============
Test                          Drives                          Checks                          Section       Findings  Status
============================  ==============================  ==============================  ============  ========  ==============
range_selfcheck               loop_clamp with the range       the range check names a         4.1           D3        pass
                              narrowed by 0.05 dB and 0.05°   clamped correction
loop_delay_step               DELAY_MU 3, subbands 0, 7 and   every frame and transfer bit    7.7           D1, D3    pass
                              15 empty, antenna 3 delayed by  for bit, delta 2.5 ns within
                              2.5 ns, subbands 0 and 15       0.2 ns, subbands 0 and 15
                              loaded again, 1,260 frames      within 1° of their need on
                                                              return
loop_delay_off                as loop_delay_step with         every frame and transfer bit    7.7           D1        pass
                              DELAY_MU 0                      for bit, DELAY 0, every delay
                                                              word zero, no delay alarm,
                                                              subbands 0 and 15 beyond 5° on
                                                              return
loop_delay_limit              mu 1/2, DELAY_MU 2, antenna 2   needs within ±19.5° met within  7.7.2 to      D1, D3    pass
                              at -10°, then subbands 14 and   1° without alarm, alarms        7.7.4
                              15 empty and a 3.5 ns drift,    beyond ±20.5°, delay alarm of
                              antenna 5 delayed by 7 ns,      antenna 5 only, ALARM bit 8,
                              beyond DELAY_LIMIT, 1,600       delta at the limit, every
                              frames                          correction in range
loop_delay_switch             term off, subbands 0, 1, 14     no correction step beyond       7.7           D1        pass
                              and 15 empty, 2.5 ns drift on   2.8°, delta held once the term
                              antenna 6, DELAY_MU 3 then 0    is off
                              in service, 1,200 frames
loop_delay_clamp              mu 1/2, 7° step on antenna 1,   the turned subbands clamped at  7.7.4         D3        pass
                              subbands 14 and 15 empty, 4 ns  20° with their alarms kept,
                              drift, 1,160 frames             every correction in range
loop_delay_calibration        antenna 2 at 2.5 ns, antenna 6  delta, pending turn and delay   7.3.3, 7.7.3  \-        pass, ab82810
                              at 6.25 ns, calibration in      alarms kept through it, no                                (section
                              service with LMS on, the 16     step beyond 1.5° after it,                                6.10)
                              entries of antenna 6 read       the entries of antenna 6 kept
                              before it, 1,400 frames         and its alarms still set
loop_calibration_alarm_delay  mu 1/2, DELAY_MU 2, antenna 3   the three alarmed subbands      7.3.3, 7.7    D7        pass, 4334d8c
                              at 2.5 ns with subbands 3, 8    keep K, 8 and 11 beside an                                (section
                              and 11 beyond the range,        empty subband that keeps K and                            6.14)
                              subbands 7 and 12 empty, its    a neighbour that takes a new
                              16 entries read, calibration    K, alarms still set, no delay
                              in service with LMS on, 1,480   alarm, no step beyond 1.5°,
                              frames                          every frame and transfer bit
                                                              for bit
loop_delay_alarm              mu 1/2, DELAY_MU 2, antenna 5   ALARM bit 8 and irq_n with the  7.7.3, 10.2   \-        pass
                              stepped by 7 ns and back and    bit masked and unmasked, set                              (section
                              by 7 ns again, ALARM_MASK bit   and cleared, host clears kept                             6.10)
                              8 set and cleared, two host     while a delay alarm is set,
                              clears of bit 8, 1,000 frames   every frame and transfer bit
                                                              for bit
loop_delay_freeze             antenna 3 delayed while delta   no update from a flagged        7.5           \-        pass
                              moves, DPD flag with a further  capture, nothing changes while
                              1 ns, observation clock stop,   frozen, resume on the first
                              900 frames                      clean capture
loop_delay_transfer_resets    as loop_transfer_resets with    as loop_transfer_resets, and    7.6, 7.7.5    S17       pass
                              the term on and a nonzero       the delay words of mirror and
                              delay word in every transfer,   dsp copy agree and end as the
                              1,126 frames                    model's
loop_updates_rotate           DELAY_MU 3, antenna 4 delayed,  updates 5 symbols apart, every  7.5, 7.6      D2        pass
                              subbands 3 and 12 empty, 720    antenna's UPDATES advances
                              frames
loop_delay_step_full          full-size frames, 80 µs         within 1° on return, every      7.7           D1, D2    pass, outside CI
                              return, DELAY_MU 5, antenna 2   capture updated, none busy
                              delayed by 2 ns, subbands 0, 7
                              and 15 empty, 960 frames,
                              outside CI
============================  ==============================  ==============================  ============  ========  ==============

DELAY_MU 3 (mu_d = 1/4) is used in most short cases and DELAY_MU 2 in
loop_delay_limit, loop_delay_clamp, loop_delay_calibration and
loop_calibration_alarm_delay, so that delta settles within the frames that CI
can spend, while the loop study chose DELAY_MU 5 (mu_d = 1/16) with TURN_MIN
128 for service. The full-size case runs at DELAY_MU 5. Those four short
cases run at mu 1/2 for the same reason. All but
loop_delay_transfer_resets and loop_updates_rotate give the observation path
an SNR of 50 dB, as loop_clamp does.

6 Results
=========

6.1 Testbench
-------------

The whole set ran in CI form (``.ci/run`` on a clean clone with an empty
HOME) on commit 30074bc, and it passed in 10 min 58 s with nothing else
running. Every stage passed. The unit testbenches gave 8 passed, the
testbench step ended with the summary line ``25 passed, 0 failed``, and the
planted faults gave ``9 caught, 0 missed``. The last lines of the testbench
step were:

::

   PASS loop_freeze
   PASS loop_resets
   PASS sync_reload
   PASS core_phase_alarm
   PASS first_cycle_spi
   PASS statistics
   PASS stats_selfcheck
   25 passed, 0 failed

``JOBS=4 make test`` on commit 1c07ded passed every stage in 49 min, on a
machine shared with other work (load average about 87 on 15 cores). The model tests gave 162 passed, the unit
testbenches 8 passed, the testbench step ``28 passed, 0 failed`` and the
planted faults ``10 caught, 0 missed``. loop_transfer_resets matched 88
transfers and 1,126 frames in 117 s of wall time, and 16 of its register
reads ended with 8'hA1 inside a dsp reload, as the model allows.
loop_offset_change matched 38 transfers and 720 frames in 66 s, and
core_clock_loss took 7 s.

Each closed-loop test took 51 to 89 s of wall time, most of it simulated
symbols, and the Verilator build 61 s. The figures in the rest
of this section come from earlier runs, whose commits are named with them.
They were not taken again, but every test that they come from passed again
in the run above.

loop_recalibration was added with commit 6087148 and passed in
``JOBS=4 make test`` on that commit, with the summary line ``26 passed, 0
failed``, and the planted faults gave ``9 caught, 0 missed`` with F7 at its
new line 459. All 1,760 layer frames and 143 correction transfers matched the
model, and 1,057 register reads, the CALIBRATION entries among them, agreed.
After the second calibration no correction moved by more than 0.027 dB and
0.46° from its value at calibration, against 0.15 dB and 0.85° allowed, and no
alarm was set. The same case on the RTL of d6f1911, which forms K without the
correction, failed with ``read of CALIBRATION entry 4 at 4326441497 ps gave
c79435ae, the model has c7fdb347 (and 870 more)``. In the model, K formed
without the correction fails the case's own expectation, because every
antenna walks back towards unity after the second calibration.

release_offset_write failed when it was added in commit 5d5bbfd, because
lowering RELEASE_OFFSET from 200 to 130 sent a corrupted subcarrier. It passes
since commit 4aabada, which moves the read position to a new offset only at a
subcarrier boundary, ends the rest of the frame from the first read at the
new base and decides a subcarrier only over four consecutive reads. The
frames that each change ended and the layer frames that were not delivered
bit for bit are given below. The latency moved by exactly the change each
time.

==================  ================================  ===========
RELEASE_OFFSET      Frame ended                       Frames lost
==================  ================================  ===========
160 to 200          layer frame 10 at subcarrier 0    1
200 to 130          layer frame 22 at subcarrier 34   1
130 to 160          none                              0
==================  ================================  ===========

On commit 06f16b4, in commit_while_pending all three extra COMMIT writes
ended with 8'hA2, and
each accepted commit gave one fold and one swap. In ctrl_reset_in_copy the
ctrl reset reached the staging copy at entry 454. Commit pending cleared
after the copy was made again, entry 1,023 read back the committed value, and
the later two-entry update of antenna 1 reached the air with the other
antennas unchanged. Over the 12 tests the bank flag was checked in 1,720
frames with 100 changes, and 244 frames fell between a full-card reset and its
host commit, all of them muted.

When these checks were added in commit 5d5bbfd, each was run once against a
copy of the tree with one line of the RTL changed, and each failed as listed
below. These runs were not repeated on 06f16b4.

==========================================  ====================  ==========================================
RTL change in the copy                      Test                  First failure
==========================================  ====================  ==========================================
banks_valid without the host commit         latency_resets        frame at 149.592 µs not muted, rst_n
(weight_path)                                                     released at 127.310 µs and no host commit
                                                                  since (and 74 more)
second commit taken, status A0 (reg_bus)    commit_while_pending  COMMIT written with commit pending ended
                                                                  with a0, expected a2 (and 2 more)
bank flag tied to 0 (antenna_tx)            bank_flag             bank flag 0, payload word 0 from bank 1
                                                                  (and 84 more)
commit pending cleared by ctrl_rst          ctrl_reset_in_copy    staging entry 1023 read efe20f0b,
(host_weight_store)                                               expected efa100e2 (and 11 more)
==========================================  ====================  ==========================================

The latency at the pins, with the wander removed, is given below. It grows by
exactly the release offset change, 8 ns per core cycle, as specification 4.4
gives. The framer restructured in commit a29a63d left it unchanged.

================  ===============  ===========================================
Release offset    Latency          Tests
================  ===============  ===========================================
160 (default)     1,110.763 ns     every test except domain_resets, and
                                   release_offset_write before its first write
200               1,430.763 ns     domain_resets, release_offset_write
================  ===============  ===========================================

With the wander the largest latency seen was 1,111.063 ns at offset 160 and
1,431.063 ns at offset 200. All figures are for short frames.

``make test`` runs its stages side by side, eight at most, and the planted
faults after them, ten at a time. Every Verilator model is compiled through
ccache where it is installed, with the cache in the build folder and without
precompiled headers, which GCC writes differently on every build. A planted
fault then compiles only the C++ files that its change touches. The locale is
left out of the cache key, because Python sets LC_CTYPE for the builds it
starts. The testbench writes its scenarios side by side while the card model
builds. The stage times of ``make test`` in a clean clone with an empty
environment are given below, each run with one place-and-route run on the
machine. The run on b933cfc shared it also with a second card-test run. The
middle two ran on uncommitted steps between bb0271d and 6f11d51.

===================================  ===========  ===========  ===========
Run                                  Before the   Planted      Whole run
                                     faults       faults
===================================  ===========  ===========  ===========
bb0271d, stages one after another,   14 min 2 s   17 min 10 s  31 min 12 s
faults seven at a time
ccache with precompiled headers,     11 min 45 s  11 min 18 s  23 min 3 s
stages one after another
the same, stages side by side,       7 min 39 s   11 min 58 s  19 min 39 s
faults ten at a time
b933cfc                              8 min 2 s    7 min 30 s   15 min 32 s
5bdfb66, with one more card test     6 min 33 s   5 min 52 s   12 min 26 s
===================================  ===========  ===========  ===========

In the two middle runs most planted faults built their card model in full,
up to 8 min with ten builds at once, because the locale and the precompiled
headers changed the cache key. On b933cfc 16 of the 19 fault builds took 8
to 87 s. F5, F11 and X2 change the code of the testbench's main process and
build in full, in about 5 min. CI itself passed on bb0271d in 30 min 19 s,
on a machine shared with other work.

6.2 Core start with fixed stop delays
-------------------------------------

latency_resets was also run outside CI with the STOP path delay of ECLKSYNCB
held at one value (``+stop_delay_ps``), so that every release of the edge
clock stop lands at the same point of the reference period. Before the core
start retried from four phase-clock edges, a delay of 0 to 1.5 ns always gave
the wrong core phase and core_rst was never released. The results are given
below.

=================  ==============================  ================================
Stop delay         Before the four-edge retry      Commit 2bb9c7b
=================  ==============================  ================================
0 to 1.5 ns        hung, core_rst never released   pass, 1,110.763 ns
2 to 3.5 ns        not recorded                    pass, 1,110.763 ns
=================  ==============================  ================================

The 2bb9c7b runs took steps of 0.5 ns from 0 to 3.5 ns. They were not
repeated on 06f16b4.

6.3 Model
---------

The model tests (``make model-test``, pytest on model/tests) gave 162 passed
in the run of section 6.1, among them the six model tests of the test plan
and the closed-loop model's own tests.

6.4 Full-size frames
--------------------

``make tb-full`` runs ``tb/run_tests.sh --full build/tb-full smoke
tb_selfcheck release_offset_jump release_offset_start`` with 4,000-cycle
symbols, 3,200 payload words and 2,880-word observation frames. It is not
part of ``make test``. release_offset_jump is given in section 6.15 and
release_offset_start in section 6.16. Before release_offset_jump was added,
the target was run on an export
of commit 89f5163 (RTL and model unchanged since 06f16b4) with the testbench
described here, and exited with status 0. The smoke_full case sends 8 layer
frames under set 0 and commits set 1 (gain 2.5) at frame 4. The results are
given below.

=======================================  ===================================
Figure                                   Value
=======================================  ===================================
antenna frames received                  16, of which 9 muted (up to layer
                                         frame 0 and after the stream)
layer frames checked bit for bit         7 of 8 (frames 1 to 7)
frames on set 0 and set 1                4 and 3
bank flag checks                         16 frames, 3 changes
latency at the pins, release offset 160  1,110.763 ns without wander
largest latency with wander              1,111.044 ns
tb_selfcheck                             smoke named layer frame 4 word 17
wall time, empty build folder            1 min 43 s (about 1 min 35 s of it
                                         the Verilator build)
wall time, model already built           4 s
=======================================  ===================================

Layer frame 0 only brings the link up, because framing needs two markers.
The fixed pipeline of the specification (4 + 32 + 1 core cycles) sends the
antenna marker at timer phase release_offset + 35 = 195, and the fronthaul
model launches the layer marker 60 words after the symbol boundary, so 135
core cycles (1,080 ns) of the latency lie between the two phases. The other
30.763 ns lie outside the core pipeline. No part of this depends on the frame
length, and the figure equals the short-frame one of section 6.1 to the
picosecond. The latency is 138.8 core cycles against the limit of 375, a
margin of 1,889 ns.

Three rules of the testbench held only for short frames and were changed.
With full frames a RELEASE_OFFSET write (7.7 µs to data[0]) lands inside the
frame whose marker left just before the write began. That frame was judged
word by word and failed, although it ended at a subcarrier boundary as the
specification requires. The window of the release offset check now opens a
symbol before the write takes effect. Every output word of a subcarrier is
weighted from all four of its layer words, so a word now counts as received
before a disturbance only with its whole subcarrier. With short frames a lane
skew was declared before the cut subcarrier was read, so it left as zero, but
with full frames the skew is found only at the idle words. The wait after a
commit grew from 60 µs to two symbols plus 52 µs. Both short-frame windows
are unchanged and the received-word rule is stricter after a clock stop.
smoke now requires every layer frame after frame 0 to reach the air bit for
bit, where two could be missing before, and tb_selfcheck takes the frame
length from its vectors instead of 320 words. On the same export the
short-frame set still gave 12 passed and 1 failed (spi_timing, listed).

To find such rules, the twelve short-frame scenarios were also run once at
full size from scratch copies with short_frames set to false. These copies
are not test cases, because their events are placed for 500-cycle symbols
(commit_phase_sweep, for example, then covers only the first eighth of a
symbol). The two that failed are given in the following table, with the first
failure before the change.

====================  ==========================================  =========
Test                  First failure before the change             After
====================  ==========================================  =========
release_offset_write  layer frame 8 word 1,024 at 393.800 µs,     pass
                      expected f1b7e3c6fd3231f2, seen zero
                      (and frame 20 from word 1,132)
link_loss_mute        layer frame 20 word 248 at 771.592 µs,      pass
                      before the skew at word 251, expected
                      d72efbc321c8f9cb or zero, seen
                      c588e6a6174c0488
====================  ==========================================  =========

After the change every other scenario passed at full size as well, except
spi_timing for its listed reason. Every test measured 1,110.763 ns without
wander at offset 160, and domain_resets 1,430.763 ns at offset 200. The longest run,
commit_phase_sweep, took 143 s for 16 ms of simulated time.

The full-size checks were seen to fail on bad input, run on the model that
``make tb-full`` built. With the marker of layer frame 5 replaced by an idle
word, smoke reported frames 5 and 6 muted in
normal operation, set 1 on one frame only and frame 5 never delivered. With
+timeout_us=300 it failed with ``time-out after 300 us``, and with
TEST_TIMEOUT=2 ``make tb-full`` printed ``FAIL smoke: stopped after 2 s of
wall time`` and exited with status 2.

6.5 Register requests
---------------------

loop_registers covers review findings S20 to S22 at the pins. It calibrates
all eight antennas from frame 2, as loop_calibration does, and sets LMS
enable at frame 200 by a read-modify-write of CONTROL, so the updates start
as soon as the calibration ends. LMS_STATUS is read 12.5 µs before and 6 µs
after the model's end of the calibration. MU (3 to 1), P_THRESHOLD (2^32 - 1)
and LMS enable (1 to 0) are each written so that they reach dsp inside an
update, which the model checks through the case's ``written_in_update``
expectation. Entry 37 (antenna 2, subband 5) is read as a correction pair
across its update at 2,411.5 µs of model time.

The test passed on commit 5ef8346 in ``JOBS=3 tb/run_tests.sh build/tb
loop_registers loop_resets loop_step``, where all three passed. Its figures
are given below.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
CONTROL read in the read-modify-write       00000000, written back as 00000001
LMS_STATUS after the write-back             00000001
LMS_STATUS before and after the end         00000001 and 00000000
correction transfers                        35, each bit for bit, none missing
correction pair of entry 37                 I 0000ffae and Q 00000064, both
                                            from before the update (Q reads
                                            000000e7 after it)
MU, P_THRESHOLD and LMS enable at dsp       8.63, 8.55 and 14.11 µs into
                                            updates of 17.07 µs
layer frames and registers                  760 frames bit for bit, 681 reads
==========================================  ==================================

The model test test_control_rmw_leaves_the_calibration_alone runs the case
to frame 540 with and without the read-modify-write. The calibration ends at
the same time in both (2,111.517 µs of model time), and a calibrate command
at the same place restarts it, so that it has not ended by frame 540.

The test was run once against copies of the tree of commit 5ef8346, taken
before its DSP_FAR_LATENCY parameter was named, each with one line of the RTL
changed. Each copy failed, as listed below.

==========================================  ==========================================
RTL change in the copy                      First failures of loop_registers
==========================================  ==========================================
CONTROL[1] reads the calibration status     CONTROL read 00000002 during the
again (reg_bus)                             calibration, LMS_STATUS 00000001 after
                                            the model's end, 0 correction transfers
                                            against 35 (865 failed checks)
CORRECTION_Q never returns the held part    CORRECTION_Q of entry 37 read 000000e7,
(reg_bus)                                   and the pair I 0000ffae Q 000000e7 is not
                                            one value of the entry
the subband arithmetic takes MU as it       correction transfer 6, antenna 2, subband
stands instead of the run's copy            8: expected I 0ffc6 Q 3fffe, seen I 0ff19
(lms_engine)                                Q 3fff8 (and 214 more)
the power gate takes P_THRESHOLD as it      correction transfer 24, antenna 4,
stands (lms_engine)                         subband 7: expected I 1003a Q 0011e, seen
                                            I 1009e Q 00104 (and 124 more)
==========================================  ==========================================

No copy changed LMS enable, because the engine samples it only when a capture
arrives and never reads it during a run.

The whole set then ran with ``JOBS=4 make test`` on commit bade77b, on a
machine shared with other runs, and every stage passed. The model tests gave
165 passed, the unit testbenches 8 passed, the testbench ``26 passed, 0
failed`` and the planted faults ``9 caught, 0 missed``.

6.6 Netlist
-----------

``make netlist-smoke`` takes the JSON netlist of ``make synth``, the one
that nextpnr places and routes, writes it out again as Verilog with yosys
(``read_json``, the top renamed card_top_netlist, ``write_verilog
-noattr``) and runs smoke and tb_selfcheck on it at full frame size.
``make netlist-loop`` synthesizes the card with SHORT_FRAMES by the same
yosys commands into build/synth-short and runs loop_step on that netlist.
Both call flow/netlist_sim.sh, which hands the Verilog to
tb/run_tests.sh through NETLIST. The testbench is then built with the
netlist, the cell models of section 2 and tb/netlist/card_top.sv in place
of the RTL, with NETLIST defined and the C++ compiled at -O1, because g++
-O2 takes over ten minutes for some of the netlist's files. The wall-time
limit of a test is 3 hours. Neither target is part of ``make test``.

The netlist is flat, so every net inside card_top carries its RTL path as
one escaped name (``\weighting.fold.swap_now``). tb/netlist/card_top.sv
takes the place of card_top, instantiates the netlist and publishes the
nets that card_tb reads under their RTL paths. The probes that do not
survive synthesis are handled under NETLIST as listed below.

================================  ====================  =====================================
Probe                             In the netlist        Under NETLIST
================================  ====================  =====================================
ant_bank, banks_valid             removed, read only    bank flag checked against the swap
                                  by an assertion and   count, not against the bank beside
                                  the progress report   payload word 0
weighting.corr_update             no name left          a correction batch closes at its 16th
                                                        write, 3 core cycles before the
                                                        pulse, so the pulse itself is not
                                                        checked
weighting.store.state             re-encoded            not read, so ctrl_reset_in_copy
                                                        cannot run
bus_req, bus_write, bus_done      removed or renamed    the register access in the first
and the forced registers.bus_*                          ctrl cycle fails with a message, so
                                                        domain_resets, loop_resets and
                                                        first_cycle_spi cannot run
adaptation.desc_valid,            no name left          not read, so statistics cannot run
correlation.power_valid
weighting.store.sets[s].ram       two DP16KD per set    backdoor into the DP16KD models,
                                                        data bits 17:0 in ``.0.0`` and 31:18
                                                        in ``.0.1``, as synthesis maps them
clocks.tx_sync.edge_rule          ECLKSYNCB instance    reached as
                                  ``\clocks.tx_sync``   ``dut.netlist.\clocks.tx_sync``
spi_miso_oe                       removed, read only    formed from spi.miso_off and
                                  by the testbench      spi.pin_clear as in the RTL
================================  ====================  =====================================

A backdoor mapping that no longer matches the synthesis would load wrong
weights and fail the payload check, not pass silently. Every other check
of smoke and loop_step runs unchanged.

The runs were made on commit 564f707 while the machine carried a load of
40 to 90. The results are given below beside the same tests on the RTL.

====================================  ====================  ====================
Figure                                RTL                   Netlist
====================================  ====================  ====================
smoke at full size                    pass                  pass
antenna frames, checked bit for bit   16, 7 of 7            16, 7 of 7
frames on set 0 and set 1             4 and 3               4 and 3
bank flag                             16 frames, 3 changes  16 frames, 3 changes
latency without wander, largest       1,110.763 ns,         1,110.763 ns,
with wander                           1,111.044 ns          1,111.044 ns
tb_selfcheck at full size             names frame 4 word    names frame 4 word
                                      17                    17
loop_step, short frames               pass                  pass
layer frames bit for bit              1,600                 1,600
correction transfers matched          214                   214
register reads                        1,001                 1,001
batch close after the engine end      219.333 ns            195.333 ns (16th
                                      (corr_update)         write)
simulation speed, loop_step           127 µs/s              18.4 µs/s
====================================  ====================  ====================

The RTL column of smoke is section 6.4, and that of loop_step comes from a
run of the RTL testbench on the same tree. ``make netlist-smoke`` took
22 min 10 s of wall time, of which 2.5 min were the synthesis, 18 min the
Verilator build and 92 s each test, which simulated 512 µs. ``make
netlist-loop`` took 31 min 12 s with the short-frame synthesis already made
(3 min 57 s), 13 min of it the Verilator build and 1,072 s the simulation
of 11 ms.

The netlist runs do not check the following:

* Timing. The netlist is simulated with zero delay, the routed netlist of
  nextpnr is not simulated, and the placed delays are judged only by the
  timing report.
* The clock, I/O, multiplier and block RAM cells, which are the
  testbench's own models in both the RTL and the netlist runs (section 2).
* The probes of the table above, and every test other than smoke,
  tb_selfcheck and loop_step. The tests that the table names cannot run on
  the netlist, and the others were not run on it.

6.7 Four-state run
------------------

card_tb and tb_pkg cannot be compiled by Icarus Verilog 13, which rejects
classes with queues, unpacked structs, ``inside``, ``ref`` arguments and
the ``getc`` string method, so none of the tests of section 5 runs in
Icarus. ``make four-state`` runs tb/four_state.sh instead, which generates
the vectors of the smoke case and builds the RTL with SHORT_FRAMES, the
clock, I/O and multiplier models of section 2 and tb/four_state_tb.sv with
``iverilog -g2012``. The bench drives the card through the steps below.

#. ref_clk, sync_in, the layer link and the observation link run from time
   0, the links with idle words. rst_n is held low for 1 µs.
#. After rst_n is released, the PLLs lock and the core starts. ID is read
   over SPI once ctrl_rst and core_rst are low.
#. COMMIT is read until nothing is pending, then written, as after every
   full-card reset.
#. 24 layer frames of the smoke case leave 60 words after a symbol
   boundary. The observation link sends free-running frames from word 200,
   antennas in rotation, a ramp as samples.
#. Three symbols after layer frame 0, once the layer link has framed,
   LINK_STATUS is read, then 41 more reads: every scalar register, the
   per-antenna registers of antenna 0, entries 0 and 127 of CORRECTION_I,
   CORRECTION_Q, CALIBRATION and SENT_POWER, the first entry of each
   snapshot and host weight entry 0.

Every register is X until its reset, as Icarus starts it, and the RAM
arrays are X until written, except the host weight RAM, which the bench
fills with set 0 at time 0 as if the host had loaded it before the reset.
From the release of rst_n, every output pin is checked for X or Z at every
change and at every ref_clk rising edge (spi_miso for X only, because it is
released to Z outside the driven bytes), and every register read must
return data and status without X or Z. The SPI master runs at 6.25 MHz with
no board delay.

``+inject_x`` puts X into the layer CRC error counter three symbols after
layer frame 0, and the run must then fail on the read of that counter
(0010). tb/four_state.sh runs both and fails unless the clean run passes and
the other fails there.

The run was made on commit 4cc95bb with Icarus Verilog 13.0. The clean run
passed, with no X or Z at a pin from the release of rst_n to the end at
504.6 µs and 45 register reads without X. The run with ``+inject_x``
failed as required, on the read of the layer CRC error counter and on
spi_miso while that read was sent. The log lines were:

::

   [74964000] LINK_STATUS 0f0fff3f
   [504644000] 45 registers read
   PASS four_state

   [74964000] X put into the layer CRC error counter
   [221684000] X check failed: read of 0010 gave xxxxxxxx
   FAIL four_state: 3584 X checks failed

``make four-state`` ended with ``PASS four_state`` and ``PASS
four_state_selfcheck`` in 26 min 39 s of wall time, the two simulations side
by side at about 3.2 s per simulated microsecond, while the machine carried
a load of 5 to 19. An earlier run of the same commit took 55 min 31 s at a
load of 30 to 97 and gave the same lines. At this length the run stays
outside CI.

The four-state run does not check X inside the card that never reaches a
pin or a register read, the pins before rst_n is released, full-size
frames, a reset of one domain alone, the registers and RAM entries that are
not read, or the netlist, whose TRELLIS_FF model starts at its reset value.

6.8 Release run
---------------

``make release`` ran on the commit 660b4ab (release 1.5) from a clean
checkout and passed every stage in 35 min, with the results below. Release
1.4 (a93d1b3) passed the same way with 228 model tests, 55 card tests, 19
planted faults and 98.22 % line coverage, and release 1.3 (b46609a) with
228 model tests, 52 card tests, 19 planted faults and 98.22 %. The candidate for release 1.2,
28d9c22, passed every stage with 210 model tests, 50 card tests, 18 planted
faults and 98.21 % line coverage, but seed 4 of its place and route never
ended (Place and Route of the Card, Record, section 22). Release 1.1
(9cf5215) passed the same way with 201 model tests, 48 card tests, 11
planted faults, 98.19 % line coverage and a latency of 1,118.763 ns, before
the primitive models followed the vendor's (Primitive Models, Record).
Release 1.0 (a45b66f) ran twice with 168 model tests, 38 card tests and 10
planted faults, all passing.

====================================  ==============================================
Stage                                 Result
====================================  ==============================================
model tests                           228 passed
unit testbenches                      8 of 8 pass, with their self-checks; the LMS
                                      engine in 1,626 runs
card testbench, short frames          55 of 55 pass, no known failure
planted faults                        19 caught (11 drawn; X1 to X8 directed),
                                      0 missed, F1 equivalent
line coverage (section 10)            98.24 %, 2,793 of 2,843 lines
``make tb-full``                      smoke, tb_selfcheck, release_offset_jump and
                                      release_offset_start pass, smoke with 7 of 7
                                      antenna frames bit for bit, latency
                                      1,130.763 ns without wander
loop_step_full                        pass, 700 frames and 232 corrections bit
                                      for bit, no busy discard
loop_delay_step_full                  pass, 960 frames, 492 corrections and 492
                                      delay words bit for bit, no busy discard,
                                      returning subbands within 0.471° of their
                                      need
netlist smoke and tb_selfcheck        pass, 7 of 7 antenna frames bit for bit,
                                      latency 1,130.763 ns
netlist loop_step                     pass, 1,600 frames and 214 corrections bit
                                      for bit
four-state run                        pass, no X at a pin or in 45 register
                                      reads; the +inject_x run fails as required
                                      (3,578 failed X checks)
place and route, four seeds           every seed met (Place and Route of the Card,
                                      Record, section 25)
====================================  ==============================================

The latency is 12 ns longer than release 1.1's, because the testbench's
models of the DDR cells follow the vendor's latency (Primitive Models,
Record); no RTL cycle was added. Release 1.1's 1,118.763 ns was one core
cycle longer than in section 6.4, because the antenna framer's start inputs
cross the device as register copies and the weighting pipeline holds the
payload a cycle longer to match (specification 4.4). Every test that
measures the latency found it identical after each reset and relink and
equal on all eight antennas.

6.9 Delay term
--------------

The tests of section 5.1 ran on commit ba7e5a1, which merges main at
c0e5455 (the delay term with TURN_MIN 128 in the model and the LMS engine),
in ``JOBS=4 make lint model-test pins report-check unit tb synth pack``.
Every stage passed in 11 min 6 s of wall time on the shared machine. The
model tests gave 201 passed and the testbench ``48 passed, 0 failed``. The
figures of the delay tests are given below. The wall time is that of the
test alone, from a run of the built testbench with up to four tests side by
side at a load of 5 to 9.

==========================  ======  =========  =====  ===========================================
Test                        Frames  Transfers  Time   Figures
==========================  ======  =========  =====  ===========================================
loop_delay_step             1,260   146        96 s   delta of antenna 3 2.468 ns, its subbands 0
                                                      and 15 returned 0.360° and 0.283° from their
                                                      need
loop_delay_off              1,260   146        96 s   DELAY 0 throughout, subbands 0 and 15 of
                                                      antenna 3 returned 9.921° and 9.259° from
                                                      their need
loop_delay_limit            1,600   214        112 s  delta of antenna 5 at DELAY_LIMIT, its
                                                      subbands 3 to 13 at most 0.88° from their
                                                      need, alarms at 0 to 2 (2 needs 19.86°, not
                                                      judged), antenna 2 within 0.65°, 62
                                                      corrections at the phase limit
loop_delay_switch           1,200   134        90 s   largest step 2.195° (antenna 6 subband 0, the
                                                      first turn), delta 1.956 ns held after the
                                                      term is off
loop_delay_clamp            1,160   126        85 s   subbands 14 and 15 of antenna 1 at 19.999°
                                                      and 20.000° from symbol 1,065, alarms clear,
                                                      6 corrections at the phase limit
loop_delay_calibration      1,400   71         95 s   delay alarm of antenna 6 set at the
                                                      calibration, largest step after symbol 780
                                                      1.102°, delta of antenna 2 2.367 ns
loop_delay_freeze           900     58         75 s   captures of symbols 640 to 719 discarded,
                                                      first update at 720, 5 captures dropped by
                                                      the clock stop
loop_delay_transfer_resets  1,126   88         83 s   every phase hit 3 to 5 times by each domain,
                                                      17 reads ended with 8'hA1 in a dsp reload
loop_updates_rotate         720     38         66 s   updates 5 symbols apart, 4 or 5 per antenna,
                                                      184 busy discards
range_selfcheck             \-      \-         35 s   radius 726,435 named at 3,407.820 µs
==========================  ======  =========  =====  ===========================================

The times of the tests whose cases did not change since commit 2ba64df were
taken there, on the RTL before TURN_MIN, and the figures of those tests
were the same on both commits. loop_delay_switch ran again with its step
limit raised from 2.5° to 2.8°, when the limit was derived again with
TURN_MIN, and passed with the same 2.195°. After main was merged at eaba85b
(commit f0efc25, with the weighting and fold changes of the core paths),
``JOBS=4 make lint tb`` passed again with ``48 passed, 0 failed`` in
11 min 32 s.

Every frame and transfer matched the model bit for bit, every delay word
entered the mirror as the model's update gave it, and no correction written
into the fold's table left the range. The new tests take 837 s of CPU time
together, against 102 s for loop_step, and add nine vector generations of
about 5 s each, which run one after another. In CI the testbench runs 15
tests side by side, so the step should grow by about two minutes, and the
planted fault F12 adds one build and one run to ``make faults`` (section 7).
The testbench step with JOBS=4 took 11 min 6 s here, against 20 min 40 s
with JOBS=2 at a higher load before. CI was not run in its own form on this
commit, so its time is not measured.

``make tb-loop-full`` ran on commit ba7e5a1 with JOBS=2 and passed in 10 min
24 s, of which 4 min 19 s were the vector generation and the build.
loop_step_full took 4 min 34 s and matched 700 frames and 232 transfers bit
for bit. loop_delay_step_full took 5 min 53 s and matched 960 frames, 492
transfers and 492 delay words bit for bit. In both every capture while the LMS
ran was updated, one a symbol, 29 per antenna in loop_step_full and 61 or 62
in loop_delay_step_full, none was discarded as busy, and the latency was
1,118.763 ns without wander. At the service DELAY_MU 5, delta of antenna 2
reached 1.956 ns of 2 ns, its subbands 0 and 15 returned 0.483° and 0.439°
from their need, against 9.5° without the term, and its loaded subbands
settled within 0.341° of their need. The other antennas' returning subbands
lay within 0.2° of theirs.

The outcome checks were each run once against a bad input, from the
testbench of commit 2ba64df on copies of the generated cases or with a
tighter limit. Every run failed as listed below. The follow check sums four
updates since, and on ba7e5a1 loop_delay_off still finds 9.921°, which its
+follow_miss_deg=5.0 requires.

===========================================  ===========================================================
Bad input                                    First failure
===========================================  ===========================================================
loop_delay_off with +follow_deg=1.0          antenna 3 subband 0 returned at symbol 1115 -9.613 degrees
                                             from its need, limit 1.00
loop_delay_limit with +settle_deg=0.1        antenna 2 subband 0 settled -0.468 degrees from its need of
                                             -3.708, limit 0.10
loop_delay_switch with +step_deg=1.0         antenna 6 subband 0 stepped 2.195 degrees in one update at
                                             symbol 870, limit 1.00
loop_updates_rotate with +update_stride=6    37 gaps between updates other than 6 symbols
loop_delay_calibration with                  delay alarms 40 at the calibration from 3208560000 ps,
+calibration_delay_alarms=00                 expected 00
loop_delay_clamp with +min_at_limit=100      6 corrections at the phase limit, at least 100 expected
a DELAY change of antenna 2 put into         DELAY of antenna 2 changes during the calibration, besides
registers.txt during the calibration         the reads that differ
one bit of T changed in the 40th delay       delay word into the mirror at 3067972000 ps: antenna 5
line of loop_delay_step                      0ffe1ffd5, the model's update has antenna 5 0ffe1ffd4
a nonzero delay word in loop_delay_off       the same mirror check, and update of symbol 725 leaves delay
                                             word 000000001 and delay alarm 0 with DELAY_MU 0
a DPD flag over frames 560 to 600 added to   update from the capture of symbol 560, which carries the
case.txt of loop_delay_freeze                DPD flag
the alarm of empty subband 15 set in the     antenna 1 subband 15, empty at symbol 825, changed its alarm
60th alarm line of loop_delay_step
===========================================  ===========================================================

6.10 Calibration alarm, interrupt and fold against a batch
----------------------------------------------------------

The checks of sections 3.2.8 to 3.2.10 and the tests loop_delay_alarm and
loop_fold_batch were added with commit ba71e54, on the RTL and the model of
release 1.1. ``JOBS=3 make tb BUILD=build`` on commit f1ff2a8 ended with
``49 passed, 1 failed`` in 16 min 6 s, the failure being the listed
loop_delay_calibration, and ``make lint`` and the model tests (205 passed,
2 expected failures) passed. The figures of the new and changed tests are
given below, with the wall time of the test alone at three tests side by
side.

======================  ======  =========  =====  ===========================================
Test                    Frames  Transfers  Time   Figures
======================  ======  =========  =====  ===========================================
loop_delay_calibration  1,400   71         105 s  fails, 16 entries of antenna 6 replaced
                                                  with its delay alarm set, subband alarms
                                                  1 and 14 cleared at its second update
                                                  after the calibration
loop_delay_alarm        1,000   94         78 s   irq_n samples 4,583 clear and masked,
                                                  727 clear and unmasked, 1,027 set and
                                                  masked, 1,639 set and unmasked, none wrong
loop_fold_batch         720     38         69 s   corr_busy 22 cycles, corr_wr_en in cycles
                                                  2 to 17, cycles 0 to 15 hit twice and 16
                                                  to 21 once, every frame and transfer bit
                                                  for bit
loop_delay_limit        1,600   214        104 s  largest settled figure 0.880° on seed 19
======================  ======  =========  =====  ===========================================

loop_delay_calibration fails on the calibration of release 1.1, which forms
K of antenna 6 with the corrections in force although its delay alarm and
the alarms of subbands 1 and 14 are set. The first failure and the first
ones seen at the pins were:

::

   FAIL loop_delay_calibration: CALIBRATION entry 97 changed from c58d8676 to
   c58b86a2 in the model's calibration from 3208560000 ps, with its alarm set
   (and 31 more)
   read of CALIBRATION entry 97 at 9637677497 ps of model time gave c58b86a2,
   c58d8676 before the calibration, with its alarm set
   read of CORR_ALARM of antenna 6 at 5506157497 ps of model time gave 10000,
   14002 was set when K was formed

The check judged 16 kept entries, 17 reads of them after the calibration and
3 CORR_ALARM reads, and all 226 entries that the two calibrations replaced
changed their value. The test was on the known-failure list, and the two
model tests of that rule in test_calibration_alarm.py were marked as strict
expected failures, until the calibration kept K over a set alarm
(Specification, section 7.3.3). Both marks were removed with that change;
``make tb`` on ab82810 passed it with 49 other tests, 50 of 50.

The interrupt check also ran in the 10 other loop tests with the delay term,
with the mask clear, and found no wrong sample. In ALARM, bit 8 read 1 after
the host clear at frame 660, while the delay alarm of antenna 5 was still
set, and after the update that cleared the delay alarm, and 0 after the host
clear at frame 800. The card test of
loop_delay_limit ran on the cases of seeds 20 to 24 of section 3.2.9 with
the limit of 1.7° and passed on each. Its frames and transfers matched the
model bit for bit, so its largest figures were those of the table there.

The two new tests take 147 s of CPU time together and add one vector
generation of about 4 s, since loop_fold_batch uses the vectors of
loop_updates_rotate. X1 adds one build and one run of loop_fold_batch to the
pool of ``make faults``, which then holds 12 faults for its 6 workers, two
rounds as before. ``JOBS=1 flow/plant_faults.py run`` with both tables and
``--jobs 3`` on commit 07ed963 gave ``planted faults: 12 caught, 0 missed``
in 29 min 31 s. CI was not run in its own form on these commits.

Each new check was seen to fail once on a bad input, as listed below. The
faults were planted with ``flow/plant_faults.py run --table
tests/cases/faults.tsv --directed tests/cases/directed_faults.tsv --only F12
--only X1``, which caught both.

=========================================  ===========================================================
Bad input                                  First failure
=========================================  ===========================================================
calibration of release 1.1                 loop_delay_calibration as above
registers.txt of loop_delay_alarm without  irq_n 1, alarm_n 0 at 3208297497 ps of model time with ALARM
the clear of bit 8 at 3,208.16 µs          bit 8 1 and ALARM_MASK 100, then the ALARM read at frame
                                           820 and the missing state of bit 8 clear and unmasked
X1, corr_busy taken out of the fold start  fold started at 2287800000 ps in cycle 0 of a correction
                                           batch, then layer frame 541 word 1 at 2297624000 ps:
                                           expected 01b2ef18d20220e1, seen 01b1ef18d20220e1, the bank
                                           flag of frames 544 to 547, and the assertion of weight_fold
                                           on a fold start while the copy of a write is chosen, which
                                           stopped the simulation
F12, with the settle limit of 1.7°         correction transfer 0 at 2287972000 ps, antenna 2 subband
                                           0: expected I 0ffe0 Q 3ff00, seen I 0ffe0 Q 3ff01 (symbol
                                           530) (and 1662 more)
=========================================  ===========================================================

6.11 Registered timing paths
----------------------------

Six paths were shortened without moving any decision by a cycle, five of
the full device and one of the LMS engine placed alone. Every one but the
third carries a check in the RTL that stops the simulation when the new
register or address and what it stands for differ; the third moves no
register.

* The correlator sets its first history address in the cycle of the slot
  lookup, whether or not the lookup starts a correlation, so that the
  engine's busy decision no longer reaches the history RAMs. The correlator
  checks that a start comes only with a lookup and no lookup during a
  correlation.
* The symbol timer counts timer_phase_next one phase ahead of timer_phase,
  and the antenna framer's phase match compares it with the load phase. The
  timer checks in every cycle that it is the phase after timer_phase.
* The alarm that keeps K of a subband in a finish run goes to the finish
  result select only, no longer through the skip decision of the update
  arithmetic, which fed the rounding carry of the CORDIC's start radius.
  The hold is 0 in every run but a finish run, and a finish run takes the
  loaded flag at its result select only, so the results are unchanged.
* The antenna framer's CRC register and its header term take the marker
  decision from two registers of their own, crc_marker and term_marker,
  each formed a cycle ahead from the start copies like an output gate lane
  and with its own busy term. On seed 2 of 4324c06 the route from the one
  marker LUT among the frame registers to the CRC register's enable and
  back crossed the device (0.75 ns of logic, 6.96 ns of routing, 129.58 MHz
  on core). The framer checks in every cycle that both registers equal the
  marker decision.
* The receive framer of the layer and observation links (frame_sync) reads
  each word's slot checks from registers decided a cycle ahead: the marker
  and idle slots ANDed with positioned, and each lane's lock-loss count at
  its limit (armed). Its failure decision is built in kept nets of four
  inputs at most, and every framing register takes a kept next value that
  a failure or hold then clears. In the synthesized card the deepest path
  of the framer fell from 8 LUTs to 6; seed 2 of the RTL with the marker
  copies above had put lrx at 127.99 MHz on an 8-LUT path from word_idle
  to the position register's enable (1.84 ns of logic, 5.98 ns of routing).
  The framer checks in every cycle that armed, the expected slots and the
  failure equal their definitions from the old registers and word flags.
* The calibration hold of the LMS engine reads a copy of the run antenna's
  subband alarms and delay alarm, taken every cycle from the selection that
  the alarm word already uses. The alarms change only in the last cycle of
  an update run, so the copy is exact from the second cycle of a run, and
  the engine checks that in every such cycle. The selection among the 128
  alarm bits had put nine LUTs in front of the finish result, and the
  engine placed alone reached 98.36 MHz against its 120 MHz aim.

``make unit`` passed 8 of 8 and ``make tb`` 50 of 50 on aceb2a1. That
commit registered the hold instead, with a check of the register against
the alarms; it grew the correlator and LMS to 9,339 Comb cells in ``make
unit-util``, over the limit of 9,336, and 4324c06 replaced it with the
separate input above (9,336 cells), whose runs are those of the release run
(section 6.8). ``make tb`` passed 50 of 50 on the commit that added the
marker copies at the CRC and again on the commit that changed the receive
framer. Each check was seen to fail once on a bad input
in a copy of the tree, as listed below.

=========================================  ===========================================================
Bad input                                  First failure
=========================================  ===========================================================
X2, the correlator's lookup tied low       ``correlator: start without lookup`` in loop_step, which
                                           stopped the simulation (section 7)
timer_phase_next loaded with 2 instead of  ``symbol_timer: timer_phase_next 2 with timer_phase 0`` in
1 on a sync_in pulse                       smoke at 4,028 ns, which stopped the simulation
the registered hold of aceb2a1 without     ``lms_engine: held alarm of subband 0 behind its slot`` in
the antenna's delay alarm                  loop_delay_calibration, which stopped the simulation; the
                                           check left with the register
X3, crc_marker tied low                    ``antenna_tx: CRC marker 0, header term marker 1, marker
                                           cycle 1`` in smoke at 5,596 ns, which stopped the
                                           simulation (section 7)
X7, marker_expected tied low               ``frame_sync: expected slots 0 0, positioned 1 marker_slot
                                           1 idle_slot 0`` in smoke at 10,293.609 ns, in the
                                           observation link's framer (section 7)
armed of every lane tied low               ``frame_sync: lane 5 armed 0, positioned 1 idle_slot 1
                                           bad_run 3`` in link_loss_mute at 163,132.383 ns
the odd lane of each pair left out of the  ``frame_sync: failure 0 cleared 0 against the word flags``
lock-loss term                             in link_loss_mute at 163,132.383 ns
X8, the LMS engine's alarm copy tied low   ``lms_engine: alarm copy 0000 0 of antenna 4, alarms 00c0
                                           0`` in the LMS engine's unit test at 841,714.5 ns
                                           (section 7)
=========================================  ===========================================================

On aceb2a1 a hold read from the next subband's alarm (``antenna_alarm[subband
+ 1]``) passed loop_delay_calibration. In that test every subband of antenna
6 is held by the antenna's delay alarm, so the test does not exercise the
subband index of the hold. The LMS engine's unit vectors exercise it
(section 6.12), and at the pins loop_calibration_alarm does (section 6.13).

6.12 Kept K in the LMS engine's unit vectors
--------------------------------------------

The vector writer of the LMS engine's unit test counts, in every finish
run, the subbands whose K the calibration keeps: by the antenna's delay
alarm, by the subband's own alarm, and by the subband's own alarm where a
neighbouring subband has none, so that its K is replaced beside the kept
one. The vectors are refused unless each count is above zero. The
calibrations that follow the random updates already kept K by subband
alarms. No calibration ran while a delay alarm was set, so a case was
added: antenna 3 is driven beyond DELAY_LIMIT until its delay alarm is
set, all eight antennas are calibrated, every calibration entry is read,
and the slope is then brought back until the alarm clears.

With seed 1 and the default sizes the vectors have 1,626 runs, with 16
subbands kept by the delay alarm, 97 by a subband alarm and 45 of those
beside a replaced K. ``tb/unit/run_lms.sh`` passed with them. Two directed
faults on the hold were planted with ``flow/plant_faults.py run --only X4
--only X5`` and both were caught by the unit test (section 7):

===============================================  ===========================================
Bad input                                        First failure
===============================================  ===========================================
X4, the hold read from the next subband's alarm  table read 0x10b at vectors line 113,330
                                                 returned 00000000 where c5a62f91 was expected
X5, the delay alarm taken out of the hold        table read 0x133 at vectors line 10,915
                                                 returned ceb9c662 where ce95c4de was expected
===============================================  ===========================================

X4 is caught only by the last calibration of the vectors, the one over
corrections of the whole 18-bit range. Why the kept subbands of the earlier
calibrations did not show it was not traced.

6.13 Calibration kept by subband alarms
---------------------------------------

loop_calibration_alarm keeps K by subband alarms alone at the pins. After
the first calibration the case runs at mu 1/2 with the delay term off, and
at frame 540 ``frontend_subband_step`` takes four subbands beyond the
correction range, as listed below. Each sets its alarm at the first update
of its antenna after the step, and its correction reaches the clamp at the
second or third. No other alarm is set, which the model requires before it
writes the case.

=======  =======  ===============  =============================
Antenna  Subband  Step             Neighbours taking a new K
=======  =======  ===============  =============================
2        5        +2.5 dB          4, 6
2        15       +30°             14, 0
5        0        -30°             15, 1
5        9        -2 dB, +25°      8, 10
=======  =======  ===============  =============================

The 32 CALIBRATION entries of antennas 2 and 5 are read at frames 600 to 755
and their CORR_ALARM at frames 770 and 775. The calibration is commanded at
frame 800 with LMS enabled, and CORR_ALARM of both antennas is read again at
frames 1,440 and 1,445, after three updates of each. Subbands 15 and 0 are
neighbours only through the wrap of the 4-bit subband index, which the check
counts so that a hold that reads the wrong subband across the wrap is
caught. run_tests.sh gives +step_deg=1.5 +step_from=780 +calibration_kept
+calibration_kept_alone=4 (section 3.2.8).

``JOBS=4 tb/run_tests.sh`` on commit 0ea0d06 gave ``51 passed, 0 failed``
in 16 min 47 s, and the model tests gave 219 passed. The figures of the two
calibration tests are given below, with the wall time of the test alone at
four tests side by side.

======================  ======  =========  =====  ===========================================
Test                    Frames  Transfers  Time   Figures
======================  ======  =========  =====  ===========================================
loop_calibration_alarm  1,480   87         129 s  CORR_ALARM 08020 (antenna 2) and 00201
                                                  (antenna 5) when K is formed, 4 entries
                                                  kept by their own alarm between two
                                                  replaced ones, none by a delay alarm, 252
                                                  replaced and every one changed, 4 kept
                                                  entries and 12 CORR_ALARM reads judged
                                                  after the calibration, largest step after
                                                  symbol 780 0.855°, 935 register reads
loop_delay_calibration  1,400   71         121 s  16 entries kept by the delay alarm of
                                                  antenna 6, none alone, largest step after
                                                  symbol 780 1.001°
======================  ======  =========  =====  ===========================================

The test was run on two bad holds, each in a scratch copy of the tree of
commit 0ea0d06 (X6 by plant_faults.py, section 7), and failed on both, as
listed below. In both runs the first failure came from the bit-for-bit
comparison with the model, a register read or a correction transfer, before
the outcome checks ran at the end.

===============================================  ===========================================
Bad input                                        First failure
===============================================  ===========================================
hold read from the next subband's alarm          read of CALIBRATION entry 95 at 5277361497
(``antenna_alarm[subband + 4'd1]``, X6)          ps gave c6e9cad6, the model has c6ebcad5 (0
                                                 changes within 2 us) (and 185 more)
hold tied to 0, so that the calibration          correction transfer 59 at 5531988000 ps,
replaces every loaded K (the rule of release     antenna 5 subband 0: expected I 0ee17 Q
1.1)                                             056a8, seen I 0edee Q 05699 (symbol 1341)
                                                 (and 172 more)
===============================================  ===========================================

Entry 95 is subband 15 of antenna 5, kept by the alarm of subband 0 across
the wrap and read in rotation 518 µs after its K was formed. With the hold
tied to 0, subband 0 of antenna 5 takes a K formed with its correction at
the clamp, and the first update of antenna 5 after the calibration (symbol
1341) already writes a different correction. With either fault the
calibration kept check also failed on all four kept entries, for example
``read of CALIBRATION entry 37 at 9317797497 ps of model time gave c555f5b5,
c531f6e0 before the calibration, with its alarm set``, and on the CORR_ALARM
reads of both antennas after the calibration.

The new option was run once on two bad inputs with the built testbench.
loop_delay_calibration with +calibration_kept_alone=0 failed with ``16
CALIBRATION entries kept with a delay alarm set, none expected``, and
loop_calibration_alarm with +calibration_kept_alone=5 with ``4 CALIBRATION
entries kept by their own alarm between two replaced entries, at least 5
expected``. In the model a hold read from the next subband makes the case
fail its expected alarms (model test
test_calibration_alarm_case_fails_on_a_hold_from_the_next_subband).

6.14 Calibration kept with the delay term on
--------------------------------------------

loop_calibration_alarm_delay keeps K by subband alarms while the delay term
runs, and beside empty subbands. After the first calibration the case runs at
mu 1/2 and DELAY_MU 2. At frame 540 subbands 7 and 12 go empty on every
antenna, antenna 3 is delayed by 2.5 ns, within DELAY_LIMIT (5.267 ns at short
frames), and ``frontend_subband_step`` takes three of its subbands beyond the
correction range. The subbands of antenna 3 that the calibration at frame 800
holds are listed below with their neighbours.

=======  ========  =====  ==========================================
Subband  Step      State  Neighbours
=======  ========  =====  ==========================================
3        +30°      alarm  2 and 4 loaded, each taking a new K
7        \-        empty  6 loaded, taking a new K, and 8 in alarm
8        +2.5 dB   alarm  7 empty, keeping its K, and 9 taking a new K
11       -2.5 dB   alarm  10 taking a new K, and 12 empty, keeping its K
12       \-        empty  11 in alarm, and 13 loaded, taking a new K
=======  ========  =====  ==========================================

The model refuses the case unless this pattern holds when the calibration
forms K of antenna 3 (``kept_at_calibration``, section 3.2.3), with its delay
alarm clear and delta nonzero. At the end it also requires the alarms of
those three subbands alone, no delay alarm and delta of antenna 3 within
0.5 ns of 2.5 ns. At mu_d = 1/2 delta follows the slope of single captures
closely, and over seeds 32 to 38 the case ended between 1.99 and 2.89 ns, so
the tolerance is twice that of loop_delay_calibration. Seed 33 is used,
because on seed 32 one replaced entry of antenna 2 came out equal to its old
value, which the calibration kept check fails as a K that was not replaced.

The 16 CALIBRATION entries of antenna 3 are read at frames 600 to 675, its
CORR_ALARM and DELAY at frames 770 and 775 and again at frames 1,440 and
1,445. run_tests.sh gives +step_deg=1.5 +step_from=780 +calibration_kept
+calibration_kept_alone=1 +calibration_kept_beside_empty=2 (section 3.2.8).
The last option was added for this test, since calibration_kept_alone counts
only entries between two replaced ones and does not look at DELAY.

``PYTHON=/usr/bin/python3 JOBS=5 tb/run_tests.sh build/tb`` on commit 4334d8c,
with loop_calibration_alarm_delay, loop_calibration_alarm,
loop_delay_calibration, loop_empty_subbands, loop_calibration and
loop_recalibration named, gave ``6 passed, 0 failed`` in 3 min 56 s, the card
model being rebuilt from the compiler cache in 12.5 s. The model tests gave
228 passed. The rest of the card tests were not run. loop_calibration_alarm
and loop_delay_calibration gave the figures of section 6.13 again, with no
entry kept beside an empty subband. The figures of the new test are given
below, with the wall time of the test alone at five tests side by side.

============================  ======  =========  =====  ===========================================
Test                          Frames  Transfers  Time   Figures
============================  ======  =========  =====  ===========================================
loop_calibration_alarm_delay  1,480   87         144 s  CORR_ALARM 00908 and DELAY 00000ee7 (1.31°
                                                        per subband, 2.59 ns) when K of antenna 3
                                                        is formed, no delay alarm at either
                                                        calibration, 3 entries kept by their own
                                                        alarm, 1 of them between two replaced ones
                                                        and 2 beside an empty subband, 237
                                                        replaced and every one changed, 3 kept
                                                        entries and 6 CORR_ALARM reads judged
                                                        after the calibration, largest step after
                                                        symbol 780 0.719° (antenna 3, subband 2),
                                                        87 delay words, 948 register reads
============================  ======  =========  =====  ===========================================

The test was run on the two bad holds, each in a scratch copy of the tree of
commit 4334d8c made with ``git archive``, and failed on both, as listed
below. As in section 6.13, the first failure came from the bit-for-bit
comparison with the model.

===============================================  ===========================================
Bad input                                        First failure
===============================================  ===========================================
hold tied to 0, so that the calibration          correction transfer 57 at 5491988000 ps,
replaces every loaded K (the rule of release     antenna 3 subband 3: expected I 0ec15 Q
1.1)                                             3aa14, seen I 0ebe9 Q 3aa44 (symbol 1331)
                                                 (and 177 more)
hold read from the next subband's alarm          read of CALIBRATION entry 58 at 4903601497
(``alarm_copy[subband + 4'd1]``)                 ps gave c73feab4, the model has c7426ac1 (0
                                                 changes within 2 us) (and 185 more)
===============================================  ===========================================

With the hold tied to 0 the three alarmed subbands take a K formed with
their corrections at the clamp, so the first update of antenna 3 after the
calibration (symbol 1331) writes other corrections. Its delay word differs
as well (``antenna 3 00f800097, the model's update has antenna 3
00f9e00b5``), because the needs of those subbands enter the pair sum. Entry
58 is subband 10 of antenna 3, which the hold from the next subband keeps by
the alarm of subband 11, read in rotation 664 µs after its K was formed.
That hold also replaces the K of subbands 8 and 11, whose next subbands are
9 (loaded) and 12 (empty). With either fault the calibration kept check
failed on the kept entries, for example ``read of CALIBRATION entry 56 at
9527437497 ps of model time gave c66864d7, c6948446 before the calibration,
with its alarm set``, and on every CORR_ALARM read of antenna 3 after the
calibration.

Both holds also fail loop_calibration_alarm, as in section 6.13. Its run
with the card model of each scratch copy gave the same first failures as
there, so the new test catches no fault that a present test misses, and no
directed fault was added for it.

The new option was run once on three bad inputs with the built testbench,
and failed on each:

* loop_calibration_alarm with +calibration_kept_beside_empty=1: ``0
  CALIBRATION entries kept by their own alarm beside an empty subband with
  DELAY nonzero, at least 1 expected``.
* loop_calibration_alarm_delay with +calibration_kept_beside_empty=3: ``2
  CALIBRATION entries kept by their own alarm beside an empty subband with
  DELAY nonzero, at least 3 expected``.
* loop_calibration_alarm_delay on a copy of its case in which the model's
  entry of subband 7 of antenna 3 changes at the calibration (c59c3f0e to
  c59c3f0f in registers.txt): ``CALIBRATION entry 55 of an empty subband
  changed from c59c3f0e to c59c3f0f in the model's calibration from
  3208560000 ps``, after the register reads of that entry had failed.

The model tests of test_calibration_alarm_delay.py check the pattern at the
calibration, the kept and replaced entries of every antenna and the alarms
at the end. They refuse the pattern with an alarm, an empty subband or the
delay term taken away, and show that a hold from the next subband and a hold
tied to 0 each fail both ``kept_at_calibration`` and the expected alarms at
the end (subbands 3 and 11 still in alarm, 8 cleared).

6.15 Release offset written at the start of a release
-----------------------------------------------------

release_offset_jump writes RELEASE_OFFSET 20 times while frames flow, six
layer frames apart. It lowers the offset from 160 and raises it back by every
step from 1 to 10, and each write is an ``spi_write_at`` event that places
SCK rising edge 48, the last data bit, at a chosen timer phase. With
+verbose the testbench reports the timer phase at which the new value
reaches core, which was 18 cycles after edge 48 in every write. The values
therefore reach core from 7 cycles before to 23 cycles after the old release
phase R, that is from just before payload word 0 is read (phase R - 3) to
subcarrier 6. The read index then jumps into the middle of a subcarrier in
every change except those of 4 and 8.

The writes are listed below with the result of the run on the RTL of
040ed79. The outcome check names the first subcarrier that was neither its
own payload nor zero on all eight antennas, and the last column gives the
word that reached the framer in place of payload word 0 at the first failed
assertion of antenna_tx. The In core column is the timer phase of the first
cycle in which core holds the new value.

=====  ==========  =======  =======  =======================  ==================
Write  Change      Edge 48  In core  Outcome check            First assertion
=====  ==========  =======  =======  =======================  ==================
1      160 to 155  145      163      frame 10, subcarrier 4   index 0, not valid
2      155 to 160  140      158      frame 16, subcarrier 1   index 5
3      160 to 151  145      163      frame 22, subcarrier 5   index 0, not valid
4      151 to 160  131      148      pass                     none
5      160 to 158  145      163      frame 34, subcarrier 3   index 0, not valid
6      158 to 160  148      166      frame 40, subcarrier 4   index 2
7      160 to 150  135      153      frame 46, subcarrier 3   index 0, not valid
8      150 to 160  150      168      frame 52, subcarrier 4   index 10
9      160 to 159  165      183      frame 58, subcarrier 8   index 0, not valid
10     159 to 160  154      171      frame 64, subcarrier 5   index 1
11     160 to 157  142      158      frame 70, subcarrier 2   index 0, not valid
12     157 to 160  145      163      frame 76, subcarrier 3   index 3
13     160 to 154  150      168      frame 82, subcarrier 6   index 0, not valid
14     154 to 160  136      153      frame 88, subcarrier 0   index 6
15     160 to 153  140      158      frame 94, subcarrier 3   index 0, not valid
16     153 to 160  148      166      frame 100, subcarrier 4  index 7
17     160 to 152  145      163      pass                     index 0, not valid
18     152 to 156  137      153      pass                     index 4
19     156 to 152  151      168      pass                     index 0, not valid
20     152 to 160  142      158      pass                     index 8
=====  ==========  =======  =======  =======================  ==================

``make tb`` with release_offset_jump, release_offset_write,
release_offset_modulo and loop_offset_change took 4 min 10 s on that RTL,
most of it the Verilator build. The three older tests passed, and
release_offset_jump stopped in its first write, at 121.564 µs, with the line
below (2 s of wall time alone with the model built):

::

   FAIL release_offset_jump: simulation stopped, %Error: antenna_tx.sv:482:
   Assertion failed in card_tb.dut.antenna_link: antenna_tx: payload word 0
   expected, ant_valid 0 ant_index 0 (known failure: ...)

The outcome checks of the table come from the same model run again by hand
with +verilator+error+limit+100000, with which Verilator reports every failed
assertion and carries on. That run simulated 632 µs in 7.3 s of wall time,
reported 313 failed assertions in 19 writes and ended with ``FAIL
release_offset_jump: layer frame 10 subcarrier 4 at 121716000 ps, release
offset written at 113584000 ps: neither its own payload nor zero, word 16
expected c019e4860b29146d, seen 0000000000000000 (and 14 more)``. In that
frame every payload word is zero except words 17 to 19, which equal words 9
to 11 of the same layer frame. The weighting of subcarrier 2 was therefore
sent at subcarrier 4 on antennas 2 to 7, with antennas 0 and 1 zero.

release_offset_jump_full makes the same writes five frames apart at full
size, with 160 to 158 placed at phase 151, and three more: 160 to 122 at
phase 2,000 (in mid-frame), 122 to 114 at 110 and 114 to 122 at 105.
``make tb-full`` took 3 min 14 s with the build. smoke and tb_selfcheck
passed, and release_offset_jump stopped at the same assertion at
353.564 µs. Run again by hand as above, it simulated 4.19 ms in 52 s,
reported 297 failed assertions in 21 writes and failed the outcome check in
14 writes, the short-frame ones except 160 to 150, which ended its frame at
subcarrier 0. In write 5 words 18 and 19 of layer frame 27 equal its words
14 and 15, so antennas 4 to 7 of subcarrier 3 were sent at subcarrier 4,
with antennas 0 to 3 zero. The assertion failed in every write except 151 to
160 and 160 to 122, among them 122 to 114 with ``payload word 0 expected,
ant_valid 0 ant_index 0``.

An earlier run by hand, before the rule below, also failed the bank flag
check in three frames, those of the changes of -2, -1 and -3, for example ``antenna frame at 217596000
ps: bank flag 0, payload word 0 from bank 1``. Each of them sent payload word
0 as zero with the flag clear, which is what specification 5.2 requires when
that word is not the expected one. The check had found word 0 at the
weighting output one or two cycles off its slot, inside its slack of two
cycles. In the window of a release offset change a clear flag is now also
taken when payload word 0 leaves as zero, and the runs above used that rule.

The release now passes the words of a subcarrier to the weighting only when
they were read one after another from its word 0, and the framer's payload
assertion leaves out the first frame at a new offset (specification 4.2).
On 4addcc4, with that RTL, ``make tb`` with release_offset_jump,
release_offset_write, release_offset_modulo, loop_offset_change, bank_flag,
sync_reload and smoke passed 7 of 7, and ``make tb-full`` passed smoke,
tb_selfcheck and release_offset_jump_full, in 8 min 6 s for both. No RTL
assertion failed. In each of the 20 short-frame writes and the 23 full-size
ones the antenna frame of the write was sent with zero payload on all eight
antennas (``ended at subcarrier 0``), which specification 4.2 allows, and
every other frame carried its own payload bit for bit.

The placement check was run once on a bad input, a scratch case in which a
sync_shift of 7 cycles reloads the timer while placed writes are sent. It
failed with ``SCK rising edge 48 of a placed write at timer phase 138,
expected 145``.

6.16 Release offset reaching the framer at its start
----------------------------------------------------

The framer takes a new RELEASE_OFFSET in any cycle in which it is not busy.
That includes the cycle in which its start fires at the old offset, timer
phase offset + 34 (LOAD_LEAD). A value taken there lets the frame start at
the old offset, and the release then moves its read position inside that
frame, up to 16 cycles later and at a subcarrier boundary. The framer's
payload assertion on 2ebeb79 exempted only the next frame in that case, so
it failed on legal input. 6038cb6 leaves out the frame that starts in the
cycle of the take.

release_offset_start writes RELEASE_OFFSET 26 times while frames flow, six
layer frames apart, each write an ``spi_write_at`` event with SCK rising edge
48 placed. The new value reaches the framer (antenna_link.release_offset) in
every cycle from 5 before to 5 after the start due at the old offset. Each
of these cycles is reached by at least one decrease and one increase, the
start cycle by three of each, and every change from 1 to 10 occurs in both
directions. The offset stays within 151 to 168.

The value crosses from ctrl, which runs at 50 MHz from the core reference, so
it reaches core only on a ctrl clock edge. In these runs the framer saw a new
value only at timer phases of 1 and 3 modulo 5. The delay from edge 48 to the
framer depends on the phase of that edge, as the following table shows for a
trial placement of the same case with edge 48 at phases 163 to 184.

====================  ===============  ====================
Edge 48 modulo 5      Delay (cycles)   Framer phase mod 5
====================  ===============  ====================
0                     18               3
1                     17               3
2                     16               3
3                     18               1
4                     17               1
====================  ===============  ====================

A cycle c from the start can therefore be reached only from an old offset
for which offset + 34 + c is 1 or 3 modulo 5, and the writes are chained to
meet that. Each places edge 48 at phase offset + 34 + c - 17, which gave a
delay of 17 cycles in every write. Note that a start at an old offset of 160
(phase 194) cannot be reached in its own cycle this way.

The testbench records, for every new value, the first cycle in which the
framer holds it, counted from the start due at the framer's load_phase. With
+verbose it prints each one, for example ``framer sees release_offset 154 at
timer phase 186, cycle 0 from its start, start 1, taken 1``, and a value
that waits for the end of a frame gets a second line when it is taken.
release_offset_start fails unless every cycle from -5 to +5 was reached by a
decrease and by an increase, so a shift of the clock phases cannot leave the
start cycle out unnoticed. The record reads RTL signals, so the test fails
on a netlist.

The writes are listed below with the result in short frames. Phase and Cycle
give the first cycle in which the framer held the new value, and Taken the
cycle in which it took the value, both counted from the start at the old
offset. A value that arrives after the start waits for the end of that
frame. The frame of the write is given for 6038cb6, and the last column
gives the word that reached the framer at the first failed assertion on
2ebeb79, where payload word 44 was expected.

=====  ==========  =======  =====  =====  =====  =======================  ===================
Write  Change      Edge 48  Phase  Cycle  Taken  Frame of the write       Payload assertion
=====  ==========  =======  =====  =====  =====  =======================  ===================
1      160 to 151  179      196    +2     +323   zero from subcarrier 12  none
2      151 to 152  169      186    +1     +323   zero from subcarrier 11  none
3      152 to 154  169      186    0      0      zero from subcarrier 11  index 42, not valid
4      154 to 163  174      191    +3     +323   zero from subcarrier 12  none
5      163 to 166  176      193    -4     -4     zero payload             none
6      166 to 163  186      203    +3     +323   zero from subcarrier 12  none
7      163 to 165  184      201    +4     +323   zero from subcarrier 12  none
8      165 to 159  179      196    -3     -3     not sent                 none
9      159 to 154  181      198    +5     +323   zero from subcarrier 12  none
10     154 to 152  166      183    -5     -5     zero payload             none
11     152 to 159  174      191    +5     +323   zero from subcarrier 12  none
12     159 to 160  176      193    0      0      zero from subcarrier 11  index 43, not valid
13     160 to 164  174      191    -3     -3     zero payload             none
14     164 to 154  179      196    -2     -2     not sent                 none
15     154 to 164  166      183    -5     -5     zero payload             none
16     164 to 163  181      198    0      0      zero from subcarrier 11  index 45, not valid
17     163 to 154  179      196    -1     -1     not sent                 none
18     154 to 162  169      186    -2     -2     zero payload             none
19     162 to 168  181      198    +2     +323   zero from subcarrier 12  none
20     168 to 166  181      198    -4     -4     zero payload             none
21     166 to 162  184      201    +1     +323   zero from subcarrier 11  none
22     162 to 163  179      196    0      0      zero from subcarrier 11  index 43, not valid
23     163 to 168  179      196    -1     -1     zero payload             none
24     168 to 167  189      206    +4     +323   zero from subcarrier 12  none
25     167 to 159  184      201    0      0      zero from subcarrier 11  index 52
26     159 to 152  176      193    0      0      zero from subcarrier 11  index 51, not valid
=====  ==========  =======  =====  =====  =====  =======================  ===================

With rtl/antenna_tx.sv of 2ebeb79 and the testbench and case of a8510b2,
``tb/run_tests.sh BUILD release_offset_start`` stopped in write 3, the first
one taken in the start cycle, at 169.892 µs:

::

   FAIL release_offset_start: simulation stopped, %Error: antenna_tx.sv:489:
   Assertion failed in card_tb.dut.antenna_link: antenna_tx: payload word 44
   expected, ant_valid 0 ant_index 42

Run again by hand with +verilator+error+limit+100000, the same model
reported 276 failed assertions in each of the six writes taken in the start
cycle (3, 12, 16, 22, 25 and 26) and none in the other 20. The testbench's
own checks passed in that run, so every subcarrier of the frames around the
writes was whole or zero on all eight antennas, as specification 4.2 allows.

With the mended framer of 6038cb6 the test passed and no RTL assertion
failed. Each write cost exactly one layer frame. Its frame left with zero
payload, or with its first 11 or 12 subcarriers and the rest as zero, or it
was not sent at all. The last case is a decrease taken before the start by
at least as many cycles as the start moves back, where the new start phase
has already passed.

release_offset_start_full makes the same 26 writes five frames apart with
full-size frames. The framer saw every value in the same phase and cycle as
in short frames, and a value that arrived after the start was taken 3,203
cycles after it. On 2ebeb79 the test stopped in write 3 at 673.860 µs with
``antenna_tx: payload word 40 expected, ant_valid 0 ant_index 38``, and run
past the assertions it reported 3,160 failed assertions in each of the same
six writes and none elsewhere, with the testbench's checks passed. On
6038cb6 it passed, and each write again cost one layer frame.

The runs are listed below. The five tests of the short-frame run on 6038cb6
are release_offset_start, release_offset_jump, release_offset_write,
release_offset_modulo and smoke, and the full-size run on 6038cb6 is
``tb/run_tests.sh --full`` with its four tests. The wall times include the
Verilator build. Run alone with its model built, the short case takes 11 s
and the full-size case 66 s.

==========================  =======  =====================  ==========
Run                         Framer   Result                 Wall time
==========================  =======  =====================  ==========
release_offset_start        2ebeb79  stopped at 169.892 µs  3 min 38 s
five tests                  6038cb6  5 passed               3 min 53 s
release_offset_start, full  2ebeb79  stopped at 673.860 µs  3 min 23 s
four tests, full            6038cb6  4 passed               4 min 7 s
==========================  =======  =====================  ==========

The mended assertion still fails on a payload word out of place in a frame
that nothing disturbed. On a scratch copy of 94d1bfb whose card_top flips
bit 0 of ant_index at the framer's input at timer phase 300 after the first
100 µs, release_offset_start stopped at 102.428 µs and smoke at 150.428 µs,
both with ``antenna_tx: payload word 103 expected, ant_valid 1 ant_index
102``.

6.17 Observation clock stop and ALARM bit 4
-------------------------------------------

On 6038cb6 a stop of obs_clk never set ALARM bit 4, although the FPGA
Interface Specification, section 5.2, sets it whenever the observation link
is lost after it was up. The only source of the event was a register of the
orx domain, which has no clock edges while obs_clk is stopped, and ctrl holds
orx in reset from the cycle in which it declares the clock stopped
(specification 9.2). On bfeaa5a ctrl sets the bit itself in that cycle when
LINK_STATUS[1] showed the link up and orx had settled.

obs_clock_loss runs 140 short frames on set 0 and uses two events of the
testbench. ``obs_clock_loss <words>`` requires LINK_STATUS[1] and [3] set and
ALARM clear, stops obs_clk and the observation data for the given number of
observation words (11.1 ns each) and starts a LINK_STATUS read at once. The
read is issued 2,480 ns into the stop and must show bits 1 and 3 clear.
status_led[1] must then go dark and light again within 12 symbols of the
stop, with LINK_STATUS showing both bits set. alarm_n must have fallen within
1 µs of the stop, and irq_n as well if ALARM_MASK bit 4 is set, while irq_n
must not fall with that bit clear. ALARM must then read exactly 8'h10, with alarm_n and irq_n at the
levels that the mask gives, and read zero after 1 is written to bit 4.
``obs_reset_quiet <domain>`` writes the domain's RESET bit with the link up.
status_led[1] must go dark and light again within 12 symbols, and alarm_n
must stay high and ALARM read zero. The limit of 1 µs covers the 16 ctrl
cycles (320 ns) after which ctrl declares the clock stopped, the clock
detector's synchronizer and the flop that drives the pin.

The events of the case are listed below.

=====  ===========================================  ================================
Frame  Event                                        Expected
=====  ===========================================  ================================
8      stop of 270 words (3,000 ns), ALARM_MASK 0   bit 4, alarm_n low, irq_n high
34     ALARM_MASK written 8'h10                     \-
38     stop of 300 words (3,333 ns)                 bit 4, alarm_n and irq_n low
62     stop of 324 words (3,600 ns)                 bit 4, alarm_n and irq_n low
88     orx RESET write                              link down and up, ALARM clear,
                                                    irq_n high
106    ALARM_MASK written 8'hEF                     \-
110    stop of 350 words (3,889 ns)                 bit 4, alarm_n low, irq_n high
=====  ===========================================  ================================

With the RTL of 6038cb6 restored in the working tree, ``tb/run_tests.sh
<build> obs_clock_loss`` took 3 min 49 s with the build and failed 16
checks, the bit 4, alarm_n and irq_n checks of every stop. The LINK_STATUS
reads, the relinks and the orx reset passed. Some lines of the log are given
below.

::

   [154541330] check failed: alarm_n not low within 1000 ns of the observation clock stop 1
   [165061330] check failed: ALARM read 00000000 after the observation clock stop 1, expected 00000010
   [274541526] check failed: irq_n not low within 1000 ns of the observation clock stop 2 with ALARM_MASK 10
   FAIL obs_clock_loss: alarm_n not low within 1000 ns of the observation clock stop 1 (and 15 more)

On bfeaa5a the test passed and simulated 648 µs in 9 to 12 s of wall time,
3 to 4 min with the build. LINK_STATUS read 32'h000F_FF15 in every stop and
32'h0F0F_FF1F after every relink. The times from each stop are given in the
following table. The bit 4 column comes from one run by hand with a probe on
the ALARM register of reg_bus, which is not part of the testbench. ctrl
declared the clock stopped 20 ns before bit 4 was set, and the pins followed
one ctrl cycle after the bit. The last two columns give the fall and the rise
of status_led[1].

====  ========  ======  =======  =======  =======  =========  =========
Stop  Length    Mask    Bit 4    alarm_n  irq_n    Link down  Link up
====  ========  ======  =======  =======  =======  =========  =========
1     3,000 ns  8'h00   399 ns   418 ns   high     438 ns     8,858 ns
2     3,333 ns  8'h10   379 ns   398 ns   398 ns   418 ns     8,858 ns
3     3,600 ns  8'h10   379 ns   398 ns   398 ns   418 ns     8,858 ns
4     3,889 ns  8'hEF   359 ns   378 ns   high     398 ns     8,858 ns
====  ========  ======  =======  =======  =======  =========  =========

In the orx reset status_led[1] went dark 7,759 ns after the start of the
RESET write, that is when data[0] was taken, and lit again 5.1 µs later.
ALARM then read zero with alarm_n and irq_n high.

The tests that stop the observation clock, reset orx or judge ALARM were run
again on bfeaa5a in one call of tb/run_tests.sh with obs_clock_loss, which
took 5 min 4 s with the build. Their results are given below, and none of
them needed a change. The loop tests compare only ALARM bit 8 with the model, so the bit 4
that the 1,000-word stop of loop_freeze now sets is not judged there.
obs_skew_limit still requires bit 4 after its skew loss, which orx flags
itself because its clock keeps running.

=================  ======  ===============
Test               Result  Wall time
=================  ======  ===============
loop_freeze        pass    115 s
loop_delay_freeze  pass    126 s
domain_resets      pass    10 s
clock_stop_access  pass    5 s
link_loss_mute     pass    6 s
obs_skew_limit     pass    7 s
=================  ======  ===============

Each new check was run once on a bad input, a scratch case or the old RTL,
as listed below.

=============================  ====================================================
Bad input                      Failure
=============================  ====================================================
RTL of 6038cb6                 alarm_n, irq_n with bit 4 unmasked, ALARM value
stop of 150 words (1,667 ns)   ``LINK_STATUS 000fff1d status a0 issued 2480 ns
                               into the observation clock stop 1 of 1667 ns``,
                               because the clock was back before the read
obs_reset_quiet lrx            ``observation link never went down after the lrx
                               RESET write``, ``alarm_n fell 7798 ns after the
                               lrx RESET write``, ALARM 8'h01
stop of 5,000 words (55.6 µs)  ``observation link not up within 12 symbols of the
                               observation clock stop 1``
=============================  ====================================================

The check that irq_n stays high with bit 4 masked was not seen to fail,
because no scratch case could raise irq_n from another bit within an
observation clock stop.


6.18 LMS engine register read and CORDIC load
---------------------------------------------

Three changes to the LMS engine shorten its paths without changing a result
or a cycle (Out-of-Context Unit Timing, Record, section 10). The register
port's field select is decoded beside the RAM read, so table_rd_data still
follows its address by two cycles. The CORDIC input is selected a cycle
ahead from the values that its source registers take in the load cycle, so
the load sees the same operands. Each CORDIC step adds the inverted operand
with a carry in, which is the two's complement difference it replaced.

The runs on the tree of 412a10e are given below. The card tests then
numbered 53, before release_offset_start and obs_clock_loss were added.

========================================  ==========================================
Run                                       Result
========================================  ==========================================
``make tb``                               53 of 53 passed, the 23 closed-loop tests
                                          bit for bit against the model
tb/unit/run_lms.sh                        1,626 runs and 115,253 vector lines, every
                                          table field read through the register
                                          port, and lms_selfcheck passed
planted faults F7, F12, X4, X5, X6, X8    6 caught, 0 missed
========================================  ==========================================

F7 inverts the rotation select of the registered CORDIC input, which takes
the place of the select it inverted before.

6.19 Registered start decisions
-------------------------------

Five decisions of the adaptation path are now registered a cycle ahead,
without moving a result or a cycle (Out-of-Context Unit Timing, Record,
section 11).

* The LMS engine takes each capture a cycle before its start cycle, and
  registers whether it starts a calibration capture, whether it starts an
  update if LMS enable is set, and whether the engine is busy apart from
  that update, from the values that the calibration queue and the run
  counters take at the end of that cycle. LMS enable is still judged in
  the start cycle, so the schedule of the Specification, section 7.6, and
  the busy times are those of before.
* The slot lookup of the adaptation sequencer is registered from the cycle
  before it, with its match and slot, so the correlation start is one LUT
  of registers.
* The engine selects whether a subband has a calibration reference a cycle
  before it takes the reference.
* The engine's slot_active and closing are registers set and cleared with
  the run counters.

Each change carries a check in the RTL that compares, in every cycle, the
register with the form it replaced: the engine's start and busy with the
decision taken in the start cycle from the capture as it then stands, the
lookup with the stage A count, slot_active and closing with the run
registers, and the reference select in the cycle that uses it. The runs on
the tree of 660b4ab are given below.

========================================  ==========================================
Run                                       Result
========================================  ==========================================
``make tb``                               55 of 55 passed, the closed-loop tests bit
                                          for bit against the model
tb/unit/run_lms.sh                        1,626 runs and 115,253 vector lines passed,
                                          each capture announced a cycle before its
                                          start, and lms_selfcheck passed
``make ooc``                              every unit met (section 6.8 and the
                                          record)
========================================  ==========================================

Each check was seen to fail once on a bad input in a copy of the tree, as
listed below.

==============================================  ==================================================
Bad input                                       First failure
==============================================  ==================================================
calibration start registered without the head   ``lms_engine: registered start 1 busy 0, in the
                                                start cycle start 0 busy 0`` in the LMS engine's
                                                unit test at 9,234.5 ns
lookup registered two cycles ahead              ``adapt_path: registered lookup 1, stage A count
                                                319 busy 1`` in smoke at 17,140.444 ns
reference select of the neighbouring entry      ``lms_engine: reference of entry 82 selected as 1,
                                                valid 0`` in the LMS engine's unit test at
                                                267,162.5 ns
closing set at the end of every run's slots     ``lms_engine: slot_active 0 closing 1, running 1
                                                kind 1 slots done 1`` in the LMS engine's unit
                                                test at 25,866.5 ns
==============================================  ==================================================

A capture announced in the last cycle of a run is decided from the
counters of the next cycle. The card cannot produce it, since the engine
starts SUBCARRIERS + 9 cycles after a lookup that found it idle, and the
unit test leaves idle cycles after every run, so that case is judged by
the check alone, in neither test.

7 Planted Faults
================

``make test`` plants each active fault of tests/cases/faults.tsv in a copy of
the tree with flow/plant_faults.py and runs its check, which must fail with
the expected finding. A fault that its check does not catch fails the stage.
The faults are listed below with their lines and their result in the
release run (README).

===  ============================  ====  ================  ====================  ==========
ID   Where                         Line  Operator          Check                 Result
===  ============================  ====  ================  ====================  ==========
F1   antenna_tx, layer-up count    68    swap_plus_minus   smoke                 equivalent
F2   LPF, spi_sck ball             133   lpf_site          pins                  caught
F3   weight_unit, saturation       204   invert_condition  smoke                 caught
F4   antenna_tx, CRC enable        248   swap_plus_minus   sync_reload           caught
F5   weight_fold, fold reset       117   invert_condition  smoke                 caught
F6   correlator, run start         88    invert_condition  loop_step             caught
F7   lms_subband, rotation load    587   invert_condition  loop_step             caught
F8   obs_capture, capture close    82    invert_condition  loop_step             caught
F9   corr_link, request release    92    invert_condition  loop_transfer_resets  caught
F10  adapt_path, correlate start   216   invert_condition  loop_step             caught
F11  corr_link, dsp reset          130   invert_condition  loop_step             caught
F12  lms_subband, turned result    665   invert_condition  loop_delay_limit      caught
===  ============================  ====  ================  ====================  ==========

F1 counts the layer-up cycles down instead of up, so the count reaches its
limit after 28 cycles instead of 36. layer_up always rises 37 cycles before
the marker is loaded, because the release and the framer take release_offset
at the same frame boundary, so both versions mute the same frames. It is kept
as equivalent and is not run.

F4 keeps the CRC enable high for two words past the payload, which holds the
framer busy, so a start that a sync_in reload places one or two cycles after
the CRC word is ignored. It was a listed gap until sync_reload placed such a
start (section 3.3.1), and it is now caught there.

F9 drops the correction request of the dsp side one cycle after raising it,
without waiting for the acknowledge. The pulse is longer than a core cycle,
so the core side still takes the batch, and loop_step passed with the
fault in place when the row was drawn. It was listed as a gap until
loop_transfer_resets checked the order of the handshake. With F9 planted on
commit eac4428 that test failed with ``correction request withdrawn at
2287562667 ps before the acknowledge (and 91 more)``, and it now runs F9.
The rows of F5, F9 and F11 follow their lines, which the transfer rework
moved. F7 and F12 follow theirs after the CORDIC input was registered a
cycle ahead (section 6.18), and F7 now inverts the rotation select of that
register.

F12 lies in the delay term. plant_faults.py draws a line from a whole file,
so the draw was made on a scratch copy of the table with seeds 1, 2 and so
on, for rtl/lms_subband.sv and the check loop_delay_limit, until the drawn
line was one that the delay term added to the file (135 lines, taken from
the difference against release 1.0). Seed 1 drew line 162, which release
1.0 already had, and seed 2 drew line 638, which was then drawn into the
table with the same seed. With the fault every updated subband takes the
result of the clamp path even when its candidate is in range, and a subband
that should turn keeps its candidate, which is its old correction, whenever
that lies in range.
loop_delay_limit was added to the checks of plant_faults.py for it. In
``JOBS=1 make faults`` on commit ba7e5a1, which ran all 11 active faults in
22 min and caught each, loop_delay_limit failed on F12 with ``correction
transfer 0 at 2287972000 ps, antenna 2 subband 0: expected I 0ffe0 Q 3ff00,
seen I 0ffe0 Q 3ff01 (symbol 530) (and 1662 more)``.

Some checks cannot be reached by a fault that the script draws from its
operators, because the fault needs a term taken out of an expression. Such
faults are written by hand into tests/cases/directed_faults.tsv, in the
columns of the drawn table, and ``make faults`` runs them in the same pool
with ``--directed``. They never count towards the drawn faults and never
replace one. The directed faults are listed below.

===  ============================  ====  ================  ======================  ==========
ID   Where                         Line  Change            Check                   Result
===  ============================  ====  ================  ======================  ==========
X1   weight_fold, fold start       90    corr_busy taken   loop_fold_batch         caught
                                         out of the gate
X2   adapt_path, correlator        292   lookup tied low   correlator_lookup       caught
     lookup
X3   antenna_tx, CRC marker copy   369   crc_marker tied   crc_marker_copy         caught
                                         low
X4   lms_engine, calibration hold  481   alarm of the      unit_lms                caught
                                         next subband
X5   lms_engine, calibration hold  481   delay alarm       unit_lms                caught
                                         taken out
X6   lms_engine, calibration hold  481   alarm of the      loop_calibration_alarm  caught
                                         next subband
X7   frame_sync, expected marker   181   marker_expected   frame_sync_slots        caught
     slot                                tied low
X8   lms_engine, alarm copy        607   alarm_copy tied   lms_alarm_copy          caught
                                         low
===  ============================  ====  ================  ======================  ==========

With X1 a fold can start in the middle of a correction batch, so it latches
part of the batch and the copy bits of the writes whose lookup it meets.

X2 guards the correlator's first history address. That address is set in
the cycle of the slot lookup whether or not the lookup starts a correlation,
so that the engine's busy decision does not reach the history RAMs' address
registers in the weighting units. The correlator checks that a start comes
only with a lookup and that no lookup comes during a correlation. With the
lookup tied low the first read of every correlation is from the last
address of the previous one. The check correlator_lookup runs loop_step and
is caught only when the log names the check; with X2 planted on the commit
that made the change, ``flow/plant_faults.py run --only X2`` stopped the run
at ``correlator: start without lookup``.
``--only ID`` runs the named faults of either table alone.

X3 guards the antenna framer's marker copies at the CRC. The check crc_marker_copy
runs smoke and is caught only when the log names the framer's check; with
X3 planted, ``flow/plant_faults.py run --only X3`` stopped the run at
``antenna_tx: CRC marker 0, header term marker 1, marker cycle 1``.
X7 guards the receive framer's slot flags of the next word in the same way
with the check frame_sync_slots, which runs smoke and is caught only on
``frame_sync: expected slots``. X8 guards the LMS engine's copy of the
antenna's alarms with the check lms_alarm_copy, which runs the engine's unit
test and is caught only on ``lms_engine: alarm copy``. X4 and X5 were
planted again after the copy and failed with the same first failures as in
section 6.12.

X6 is the fault of X4 run at the pins by loop_calibration_alarm, in which
four subbands keep K by their own alarms, each between two subbands that
take a new K (section 6.13). A hold read from subband s + 1 replaces the K
of each alarmed subband and keeps that of the subband below it, and across
the wrap it keeps subband 15 of antenna 5 by the alarm of its subband 0.
With X6 planted on commit 0ea0d06, ``flow/plant_faults.py run --only X6
--jobs 1`` gave ``planted faults: 1 caught, 0 missed`` in 4 min 56 s, the
test failing with ``read of CALIBRATION entry 95 at 5277361497 ps gave
c6e9cad6, the model has c6ebcad5 (0 changes within 2 us) (and 185 more)``.

8 Known Failures
================

tb/known_failures.txt lists the tests that fail on the design as it stands,
one line of ``test: reason`` each. A listed test still runs every time and
counts as failed, but it does not fail tb/run_tests.sh. A listed test that
passes fails the run until its line is removed. KNOWN_FAILURES can name
another list. It is empty. release_offset_jump was on it while the release
sent another subcarrier's samples after a RELEASE_OFFSET write (section
6.15), loop_delay_calibration while the
calibration replaced K over a set alarm (section 6.10), and spi_timing until
the correction table was built, because CORRECTION_I and CORRECTION_Q read
zero.

The rule for a listed test that passes was run once with a scratch list that
named smoke as well as spi_timing:

::

   KNOWN_FAILURES=<scratch list> tb/run_tests.sh <build> smoke
   PASS smoke (listed as a known failure: take it off tb/known_failures.txt)
   1 passed, 0 failed

The script exited with status 1.

9 Not Covered
=============

The following are not covered by any run.

* Full-size frames in CI. smoke, release_offset_jump, release_offset_start
  and the closed-loop step have full-size cases, run by ``make tb-full`` and ``make
  tb-loop-full`` outside CI. The other tests ran at full size only once,
  from scratch copies of their short-frame cases (section 6.4).
* The ABSENT_WORDS count, the statistics and the snapshot across a
  RELEASE_OFFSET write are not judged. release_offset_write,
  release_offset_modulo and release_offset_jump judge the antenna frames,
  the marker gaps, the latency, the lead and the read-back.
* Toggle coverage is not measured. Line coverage is given in section 10.
* The placed and routed netlist is not simulated. The synthesized netlist
  runs only smoke, tb_selfcheck and loop_step, with zero delay and without
  the probes of section 6.6. The MULT18X18D and DP16KD registers are seen
  only through the testbench models, in the netlist runs as well.
* X propagation is checked only by the four-state run of section 6.7, on
  one short scenario with no domain reset, at the pins and in 45 register
  reads.
* After a full-card reset the host commit in every test commits the same
  weights that set 0 holds. Frames are required to be muted only up to the
  COMMIT write. The frames sent between that write and the swap of its fold
  must also be muted, but they would carry the same payload, so a frame
  unmuted there is not told apart.
* A RELEASE_OFFSET write is judged only when it leaves the arrival lead
  within 8 to 135 cycles. No test moves the offset, taken modulo a symbol,
  by more than 70 cycles or writes it during the idle words between frames.
* A refused commit is tried only while commit pending is set by a host
  commit, never while a swap from a correction update is pending.
* A weight set that differs in more than 64 entries is loaded by backdoor,
  so a full set over SPI runs only with +spi_weights.
* The dsp registers are read over SPI one entry per frame, about two between
  updates, so the whole correction table is compared over SPI only at the
  end of a loop test. Every correction is compared after every update at
  the fold's input instead (section 3.2.4).
* The resets of loop_transfer_resets are forced on the reset request of
  reg_bus, not written over SPI, because an SPI frame cannot be timed to a
  250 ns transfer. Their holds (1.5 µs for dsp, 3 µs for core) were chosen so
  that the dsp reload and the fold after the core release keep clear of the
  model's margins, since every transfer of the case falls at the same phase
  of the capture schedule.
* The fold requests of loop_fold_batch are forced on request_rise of
  weight_fold, not made by a host commit, and only inside the cycles of
  corr_busy. A commit whose request lands in the cycle before a batch, or in
  the cycle of the batch's own fold start, is not placed, because the model
  does not follow the core to the cycle and refuses a fold start that no
  update made within 400 ns of a corr_update.
* ALARM is judged on bit 8 only, and irq_n only while ALARM_MASK holds no
  other bit, because the model follows no other alarm.
* core_clock_loss runs no update after the clock loss (section 3.3.4), and
  the corrections it starts from are written by backdoor. No loop test has a
  full-card reset, because the closed-loop model has none.
* loop_offset_change moves the antenna frames only later. A lower
  RELEASE_OFFSET or an earlier sync_in pulse inside a loop case is refused,
  because the observation driver cannot start a frame less than one symbol
  after the previous one. The changes are taken only between two frames, so
  the reference history of a frame cut by such a change is not correlated in
  any test.
* A register access in the first ctrl cycle after a dsp, lrx or orx reset is
  made only by force on the reg_bus inputs (section 4). Over SPI only the
  core is reached, at a core start after a full-card reset.
* OBS_POWER and CAPTURES are judged only on the free-running observation
  frames, whose samples repeat every frame, so a mix-up of antennas in
  OBS_POWER would not show. The statistics test has no reset and no
  full-size case, and the rule that SENT_POWER reads zero until its first
  period ends is not checked at the pins.
* A correction pair is read across an update only with the dsp domain out
  of reset. A dsp reset between the two reads, which drops the held part,
  and a read-modify-write of CONTROL during a dsp reset are not tried.
* A loop test ends with its 412 or 413 register reads over SPI after the layer
  stream, 4.2 ms or about 1,050 muted symbols, which is about 40 % of its
  simulated time.
* The outcome checks of section 3.2.8 judge the model's updates, which the
  card matches bit for bit. The need that follow and settle compare against
  is reconstructed from the corrections, not taken from the front-end model,
  and with 5 subcarriers per subband the needed correction of one capture
  moves by up to 0.8° with the data, mostly through the 6 ns observation
  path delay across the subband. Antennas without a delay step returned up
  to 1.0° from a one-capture need in loop_delay_step, so follow sums four
  updates and judges only the delayed antennas. The margins under the 1°
  limits were 0.64° (loop_delay_step) and 0.12° (loop_delay_limit). The runs
  are deterministic, but another seed could fail them without a fault.
* The delay term runs in CI only at short frames, where a delay of 1 ns is
  0.506° per subband. One full-size case runs outside CI.
* The short cases run DELAY_MU 2 and 3, and only the full-size case runs
  the loop study's DELAY_MU 5. Turns below TURN_MIN are carried in every
  delay test and compared bit for bit, but no test aims at the carry across
  a run without a pair of updated subbands.
* No loop case resets dsp or core over SPI while delta is nonzero, only by
  force in loop_delay_transfer_resets, and no case has a full-card reset, so
  the return of delta and the delay alarm to zero is not seen at the pins.
* ALARM is judged only on bit 8 in loop cases. alarm_n and status LED 3 are
  checked only at the end of a case whose model set a delay alarm.
  ALARM_MASK bit 8 and irq_n are driven by a delay alarm in loop_delay_alarm
  only (section 6.10).
* release_offset_start reaches the start cycle only from the offsets 152,
  159, 162, 164 and 167. The ctrl clock is locked to the core clock, so a
  new value reaches the framer only at timer phases 1 and 3 modulo 5, and
  the start of offset 160 at phase 194 is never hit. Its check that every
  cycle from -5 to +5 was reached reads the framer's internal signals, so the
  test cannot run on the netlist.
* obs_clock_loss allows 1 µs from the stop to alarm_n and irq_n, twice the
  0.5 µs in which the specification (section 6.2) declares the stop, and
  its check that irq_n stays high with bit 4 masked was never seen to fail.
  The bit 4 set by the observation link stops of loop_freeze and
  loop_delay_freeze is not judged, because loop cases judge bit 8 only.
* Two error paths are not driven (section 10.3): a far access that ends
  before its request in reg_bus, and a payload word out of sequence during
  the sent snapshot in stats_core.
* A calibration keeps K of a subband in alarm and of every subband of an
  antenna in delay alarm (Specification, section 7.3.3). At the pins
  loop_delay_calibration holds every subband of antenna 6 by its delay
  alarm, loop_calibration_alarm holds four subbands by their own alarms
  with the delay term off (section 6.13), and loop_calibration_alarm_delay
  holds three with the term on, two of them beside an empty subband
  (section 6.14). In every case the empty subbands are empty in all eight
  captures, so a subband that falls below P_THRESHOLD in only some of them
  keeps its K in the model tests alone, and the calibration kept check
  takes a subband as empty from the case's empty_subbands events, not from
  P. No card test holds two adjacent subbands by their own alarms. The delay
  alarm right after calibrating a chain whose slope is at DELAY_LIMIT is
  decided by noise, and a calibration before the loop has settled takes the
  slope in force into K, so delta then measures from there. The tests judge
  these outcomes only against the model.

10 Line Coverage
================

Line coverage is measured with Verilator over every test of ``make tb`` and
``make unit``. ``make coverage`` builds the card testbench and the unit
testbenches again with ``--coverage-line`` (COVERAGE=1 in tb/run_tests.sh
and tb/unit/run_*.sh, off by default), runs every test that these scripts run
when no test is named, and keeps one coverage file per run. The test list is
the scripts' own, so a test added there is measured too. verilator_coverage
merges the files into build/coverage/merged.dat, writes them as an lcov file
and annotates every source into build/coverage/annotated.
flow/coverage_report.py then counts the lines of rtl/ from the lcov file and
writes build/coverage/report.txt. The target fails when a test fails or the
report fails, and still writes the report.

The report gives, for every file of rtl/, the lines that carry a line point,
the lines reached and their percentage, then the total and every line not
reached with its source text. It fails when the total is under 90 %, when a
file of rtl/ that holds always, initial or final blocks has no data, when the
data name a file or a line that rtl/ does not hold, and on any record that it
cannot parse. A file under 90 % is marked but does not fail the report.
``make report-check`` runs the script on three inputs in tests/cases/coverage.
good.info passes, while low.info (71.43 %) and missing_file.info (no data for
pulse_counter.sv) must fail through flow/expect_fail.py.

``make coverage`` is not part of ``make test``. It builds the card testbench a
second time and runs every test again. With JOBS=3 on the shared machine and
the models already built it took 7 min 3 s, and the card model takes about
3 min more to build from an empty folder. That is well over the 3 min that CI
could spare. ``make release`` runs it after ``make test``.

10.1 Counting
-------------

The lines are counted by the following rules.

* A line counts when Verilator puts a line point on it, which it does for the
  statements of always, initial and final blocks and of functions.
  Declarations, continuous assignments and instances carry none. antenna_phy,
  card_pkg, dsp_mult and rx_phy therefore have no counted line and are listed
  without a figure.
* A line is reached when a point on it counted at least once, in any instance
  and in any build. The instances of a generate loop share one count per line.
* A line that no build elaborates carries no point and is not counted. This
  applies to the untaken branch of a generate if, such as the parameter
  checks that call $error, and to code of the other frame size.
* SHORT_FRAMES sets only constants of card_pkg. The card testbench is built
  with short frames only. The FFT and statistics unit testbenches are built at
  both sizes and the LMS engine testbench at full size, so the full-size
  generate branches of obs_fft (five stage pairs, no lone stage) are counted
  from the 1,024-point run. The generate branches of the other modules do not
  depend on the frame size. This was read from the source and not checked
  with a full-size coverage build of the card.
* Verilator 5.046 never counts a line of an if or case branch that ends in a
  return, although the branch runs (seen on a small module outside the
  repository). The
  arctangent table of cordic and the saturation functions of weight_unit and
  weight_fold were written that way, and their 22 lines read zero. They now
  assign the function result in each branch, with the same logic.
* A line that holds a condition and a statement reads as reached when only
  the condition ran. verilator_coverage also writes branch entries, one per
  instance, into the lcov file. They are not judged, and the untaken ones on
  reached lines (in reg_bus, stats_core, stats_obs, lms_subband,
  fft_stage_pair and others on commit 4c3e73a) have not been analysed.

10.2 Results
------------

The figures below come from ``make coverage`` in the release run on commit
660b4ab (release 1.5), in which every test passed (55 of the card testbench
and 8 of the unit testbenches). The total is 2,793 of 2,843 lines, 98.24 %.
Release 1.4 (a93d1b3) gave 2,762 of 2,812 lines, 98.22 %, and release 1.3
(b46609a, 52 card tests) 2,761 of 2,811 lines, 98.22 %. The
release 1.2 candidate, 28d9c22, gave 2,751 of 2,801 lines, 98.21 %, and
the first release run for 1.2, on 4324c06, 2,719 of 2,769 lines, 98.19 %.
Release 1.1 (9cf5215, 48 card tests) gave 2,707 of 2,757 lines, 98.19 %,
release 1.0 (a45b66f, 38 card tests) 2,589 of 2,643 lines, 97.96 %. The
first run, on commit 4c3e73a with 29 card tests, gave 2,524 of 2,578 lines,
97.91 %.

The lines per file are given in the following table.

========================  =======  =========  =========
File                      Lines    Reached    Percent
========================  =======  =========  =========
adapt_path.sv             68       68         100.00
antenna_tx.sv             175      160        91.43
card_top.sv               1        1          100.00
cdc_sync.sv               9        9          100.00
clock_reset.sv            118      117        99.15
cordic.sv                 46       46         100.00
corr_link.sv              100      100        100.00
correlator.sv             59       59         100.00
crc32_word.sv             19       4          21.05
fft_butterfly.sv          5        5          100.00
fft_cosine_rom.sv         15       8          53.33
fft_delay.sv              11       11         100.00
fft_stage_pair.sv         59       59         100.00
frame_sync.sv             59       59         100.00
host_weight_store.sv      63       62         98.41
layer_rx.sv               236      230        97.46
link_align.sv             71       71         100.00
lms_bit_length.sv         15       15         100.00
lms_engine.sv             198      198        100.00
lms_subband.sv            223      223        100.00
obs_capture.sv            50       50         100.00
obs_fft.sv                30       30         100.00
obs_rx.sv                 38       38         100.00
ref_history.sv            71       71         100.00
reg_bus.sv                323      319        98.76
reg_xing.sv               68       68         100.00
release_buffer.sv         4        4          100.00
serial_divider.sv         16       16         100.00
spi_slave.sv              93       93         100.00
stats_core.sv             233      232        99.57
stats_obs.sv              51       51         100.00
symbol_timer.sv           27       27         100.00
weight_fold.sv            126      126        100.00
weight_path.sv            101      101        100.00
weight_unit.sv            62       62         100.00
total                     2,843    2,793      98.24
========================  =======  =========  =========

The first run, on the RTL of commit d6f1911 with the same steps run by hand,
gave 2,494 of 2,578 lines (96.74 %) with 84 lines not reached. The changes that
followed and the lines that each reached are given in the following table.

==========================================  =====  ==========================
Change                                      Lines  Lines reached
==========================================  =====  ==========================
functions assign instead of return          21     cordic 30 to 45, weight_unit
                                                   190 to 192, weight_fold
                                                   336 and 337 (numbers
                                                   before the change)
release_offset_modulo                       2      antenna_tx 96, layer_rx 410
clock_stop_in_read                          5      reg_xing 74 to 78
calibrate_in_reset                          1      reg_bus 470
loop_fold_saturation                        1      weight_fold 337 (positive
                                                   saturation)
==========================================  =====  ==========================

The rewrite of the functions showed that the fold had never saturated in
either direction. It can saturate only under a correction away from unity and
a host weight of magnitude above about 27,560 (0.84 of full scale), because
4 x 32,767 stays below 131,071. The other loop tests use unit-norm beams, and
the other tests keep every correction at unity. Line 338 of weight_fold holds
the negative test and its assignment, and it read as reached while only the
test ran. loop_fold_saturation reaches both assignments (the positive one ran
1,168 times and the negative one 969 times), and its payload and transfers
are compared bit for bit with the model. In a copy of the tree with the
positive saturation value changed from 18'h1FFFF to 18'h1FFFE, the test
failed with ``layer frame 576 word 2 at 2437624000 ps: expected
b0236476a8df6eee, seen b0236476a8e06eee (and 245 more)``.

10.3 Lines not reached
----------------------

The 50 lines not reached on commit 660b4ab are given in the following
table, grouped by reason. They are the lines of 28d9c22 and b46609a, with
those of reg_bus moved by the lines added before them.

=======================  ======================  =====  ==========================================
Reason                   Lines                   Count  Detail
=======================  ======================  =====  ==========================================
function evaluated at    antenna_tx 319 to 337   15     crc32_word64 and crc_matrix build the
elaboration only                                        localparam CRC_MATRIX
                         crc32_word 21 to 40     15     advance and tap_mask build the localparam
                                                        MASK of every output bit
                         fft_cosine_rom 21 to    7      cosine_table builds the localparam TABLE
                         28
                         layer_rx 381 to 386     6      reduce_stages sizes the offset reduction
unreachable default of   clock_reset 331         1      tx_state names 5 of its 8 codes, so only
a state register                                        an upset reaches the default
                         host_weight_store 129   1      state names all 4 of its codes
error path not driven    reg_bus 550 to 553      4      a far access ended before its request.
                                                        It needs the target to enter reset or
                                                        its clock stop to be declared during
                                                        the 7-cycle wait after a release, or a
                                                        crossing not ready for 64 cycles. No
                                                        test places a reset or a stop there.
                         stats_core 551          1      a payload word out of sequence while the
                                                        sent snapshot is taken. No test skips or
                                                        repeats a payload index while a
                                                        snapshot is armed.
=======================  ======================  =====  ==========================================

No line is missed only because frames are short, and every line of the
full-size generate branches that a unit testbench builds was reached. The
lines of the card modules at full frame size were not measured, because the
card testbench is built with short frames only (section 10.1). The
elaboration functions and the two defaults cannot be reached by a test. The
three error paths are listed in section 9 as not covered, and crc32_word and
fft_cosine_rom stay under 90 % on their own for their elaboration functions.
