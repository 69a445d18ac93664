.. ===========================================================================
.. handoff.rst
.. Hand-off of the card image to its neighbours
.. ===========================================================================

==============================================
Beamforming and Equalizer Card, Hand-off
==============================================

1 Design
========

The card's FPGA is an LFE5U-85F-8BG554 (speed grade 8, CABGA554). It takes
eight frequency-domain layers from the fronthaul card over the layer link,
weights them per subband into eight antenna streams and sends them to the
front-end card over the antenna link. The front-end card returns one antenna
per symbol over the observation link, and the image adapts a complex
correction per antenna and subband from it. The unit controller reaches the
register bus over SPI. The layer link lands on the left side of the device,
facing the fronthaul connector, and the antenna and observation links land
on the right side, facing the front-end mezzanine. SPI, the full-card reset,
the interrupt, the alarm and the status LEDs are on the top side at 3.3 V.

The board, front-end and controller teams need the documents listed in the
following table. This document gives the bring-up sequence, the figures that
are still assumed and the build, and refers to the others for the rest.

=============================================================  ==========================================
Document                                                       Content for the hand-off
=============================================================  ==========================================
Pin Table                                                      every ball, generated from the LPF
Pin and Bank Plan                                              why each link sits where it does
Beamforming and Equalizer Card, FPGA Interface Specification   ports, link budgets, SPI, registers
Beamforming and Equalizer Card, FPGA Specification             frames, formats, resets, bit fields
Clock and Reset Plan                                           clocks, PLLs, resets, core start
Floorplan                                                      where each unit sits on the device
=============================================================  ==========================================

2 Pins and Banks
================

2.1 Balls
---------

The Pin Table, section 1, gives every ball that the card uses, with its bank,
VCCIO, I/O type, pair and polarity, direction, termination and signal. It is
generated from the LPF and the package database by flow/pin_table.py, and
``make pins`` fails when the committed table differs from a fresh one, so the
table always matches the LPF that the bitstream is built with. The board
schematic should be checked against that table and not against a copy.

2.2 Bank voltages
-----------------

The bank voltages are given in the following table. nextpnr-ecp5 takes no
bank voltage statement, so each VCCIO follows from the I/O types placed in
the bank (Pin and Bank Plan, section 4).

====  ======  ======  ==========================================================
Bank  Side    VCCIO   Signals
====  ======  ======  ==========================================================
1     top     3.3 V   rst_n, SPI, irq_n, alarm_n, status_led
2     right   2.5 V   ref_clk, sync_in, ant_clk, antenna lanes 12 to 15
3     right   2.5 V   antenna lanes 0 to 11, obs_clk, observation lanes
6     left    2.5 V   layer_clk, layer lanes
0     top     free    no signal of the card
4     bottom  free    no signal of the card
7     left    free    no signal of the card
8     bottom  free    configuration bank, set by the board's configuration mode
====  ======  ======  ==========================================================

The image sets no configuration option (ecppack is run with ``--compress``
only), so the configuration mode and the voltage of bank 8 are the board's
choice.

2.3 Board notes
---------------

The LPF sets no on-chip termination and no pull resistor, as the Pin Table
shows. Each LVDS input (ref_clk, layer_clk, layer_data, obs_clk and obs_data)
therefore needs a 100 ohm differential termination on the board next to the
card's balls, and each antenna pair needs its termination at the front-end
card's receiver.

Whether the device can terminate the LVDS inputs of banks 2, 3 and 6 itself
was searched for in the on-chip termination section of the ECP5 and ECP5-5G
Family Data Sheet, which could not be read. The bitstream database that
nextpnr-ecp5 uses holds a 100 ohm differential termination setting for the
pairs on the left and right sides of the device, where these three banks
lie, so the feature most likely exists there. Its conditions (bank VCCIO,
I/O types) are not confirmed, so the image does not use it, and the board
must provide the resistors. rst_n must be driven or pulled on the board at every time,
because a floating rst_n can reset the whole card. spi_miso is high
impedance while spi_cs_n is high, so it can share a line with other SPI
slaves.

3 Links
=======

The three links, sync_in and the SPI timing are budgeted at the card's pins
in the FPGA Interface Specification, section 3 (links, sync_in and the clocks
and resets at the pins) and section 4 (SPI). Those sections hold every
figure that the board, fronthaul and front-end teams must meet, with the
assumed figures marked, and this document restates none of them.

4 Power-Up and Bring-Up
=======================

4.1 Sequence
------------

The card is brought up in the order below. Each step names the status that
shows it is done. A register in a domain that is in reset answers with status
8'hA1, and a register in ctrl always answers.

1. Reference clock. ref_clk must run at 125 MHz before rst_n is released.
   Both PLLs lock from it, and a loss of lock later resets the whole card
   (Clock and Reset Plan, section 4.1).
2. Full-card reset. rst_n low resets every domain and every register. The
   reset ends two ctrl cycles after rst_n is high and both PLLs are locked.
   ID then reads 32'h4645_0001 and ALARM reads zero. The host weight RAM is
   not cleared.
3. Core start. The core clock is started and its phase checked against
   ref_clk, with retries, and the core and frame resets are held until the
   check passes (Clock and Reset Plan, section 5). A read of SYMBOLS_SENT that
   ends with 8'hA0 shows that the core has started. ALARM bit 7 (core phase)
   is set once, when the eighth try fails. The retries go on, and the latency
   is correct once the check passes, so bit 7 with SYMBOLS_SENT still
   answering 8'hA1 means a core clock that does not start.
4. Symbol sync. The first sync_in pulse loads the symbol timer, and
   LINK_STATUS bit 4 (timer loaded) is then set. Until then the antenna link
   sends muted frames from the framer's own reset, and the first pulse can
   move their markers once. A later pulse off the symbol boundary counts in
   SYNC_ERR and sets ALARM bit 2 (sync).
5. Links up. The layer link is up when LINK_STATUS bit 2 (layer clock
   present), the twelve lane bits [19:8] and bit 0 (layer up) are set. The
   observation link is up with bit 3, the four lane bits [27:24] and bit 1.
   The antenna link needs no action from the host, because the front-end
   card aligns on its idle words. ALARM bit 1 (arrival) means that the layer
   frames arrive outside the lead window. ARRIVAL_PHASE then gives their
   arrival phase, and RELEASE_OFFSET is set to bring the lead inside the
   window (Specification, section 4.3). The host then writes ones to ALARM to
   clear what the bring-up left and sets ALARM_MASK.
6. Weights written and committed. After the full-card reset COMMIT bit 0
   (commit pending) reads 1 until set 0 has been copied into set 1. The host
   waits for it to read 0, writes all 1,024 HOST_WEIGHT entries, because the
   RAM holds whatever was there before the reset, and writes 1 to COMMIT
   bit 0. After the fold and swap the outputs unmute at the next sync_in
   pulse, so LINK_STATUS bit 5 (muted) clears, status_led[2] lights and
   SYMBOLS_SENT counts (FPGA Interface Specification, section 6).
7. Calibration. With LMS enable clear, the corrections at unity and traffic
   in every subband, the host writes the calibrate command. The calibration
   status reads 1 until antenna 7 is calibrated, about 16 ms later. The
   CALIBRATION entries of each antenna and subband then read non-zero. A
   subband whose sent power was below P_THRESHOLD in any of its eight
   captures keeps its old entry, which is zero (not calibrated) after a
   full-card reset, and a subband with a zero entry is never updated. The
   command and its status are in CONTROL (Specification, sections 7.3.3 and
   10.2).
8. Loop enabled. The host sets MU and P_THRESHOLD (defaults mu = 1/8 and
   2^20) and then LMS enable. UPDATES counts the updates of each antenna, and
   CAPTURES the clean captures. OBS_DISCARD counts captures dropped by a lost
   observation link, a DPD retraining flag, a CRC error or a late return.
   ALARM bit 6 (correction) and CORR_ALARM name a chain and subband that needs
   more than the correction range of the specification.
9. Delay term. The host writes DELAY_MU 5, the value of the loop study.
   DELAY then gives each chain's delay as a phase step per subband, and
   ALARM bit 8 with CORR_ALARM[16] names a chain whose delay is beyond the
   term's range of about 4.2 ns (Specification, section 7.7).

A calibration can be repeated in service with LMS enabled. It keeps the
corrections and delta in force and forms K with them (Specification, section
7.3.3).

4.2 Status on the way
---------------------

The status and alarm bits that the bring-up reads are summarized in the
following table. The bit fields are those of the Specification, section 10.2.

===================  =====================  ==========================================
Register, bit        Name                   Meaning during bring-up
===================  =====================  ==========================================
LINK_STATUS[0]       layer up               two markers 4,000 words apart on all lanes
LINK_STATUS[1]       observation up         the same on the observation link
LINK_STATUS[2]       layer clock present    layer_clk seen by ctrl
LINK_STATUS[3]       obs clock present      obs_clk seen by ctrl
LINK_STATUS[4]       timer loaded           first sync_in pulse taken
LINK_STATUS[5]       muted                  antenna frames carry the mute flag
LINK_STATUS[19:8]    layer lanes locked     one bit per layer lane
LINK_STATUS[27:24]   obs lanes locked       one bit per observation lane
ALARM[0]             layer loss             the layer link was lost after it was up
ALARM[1]             arrival                layer frame lead outside the window
ALARM[2]             sync                   sync_in pulse off the symbol boundary
ALARM[3]             layer CRC              layer frame with a bad CRC
ALARM[4]             observation loss       observation link lost after it was up
ALARM[5]             obs CRC                observation frame with a bad CRC
ALARM[6]             correction             a correction out of range (CORR_ALARM)
ALARM[7]             core phase             core start check failed after 8 tries
ALARM[8]             delay                  a chain's delay beyond the delay term's
                                            range (CORR_ALARM[16])
COMMIT[0]            commit pending         staging writes and commits refused
status_led[3:0]      LEDs                   layer up, observation up, not muted,
                                            any alarm
===================  =====================  ==========================================

5 Registers
===========

The register map, the SPI frames and status bytes, the alarms and the
interrupt are given in the FPGA Interface Specification, sections 4 and 5,
and the bit fields in the Specification, section 10.2. The host weight update
and commit are given in the FPGA Interface Specification, section 6, and the
outcome of every pair of requests that can meet in its section 7.

6 Figures to Be Confirmed
=========================

The figures below are assumed in the design or its budgets. Each is to be
confirmed by the team or document named, and the last column says what
changes if it is wrong. The data sheet sections that would give the device
figures were searched for and could not be read (FPGA Interface
Specification, section 3.6.1).

=====================================  ============  ============  ================================================
Figure                                 Value used    Confirm with  If it is wrong
=====================================  ============  ============  ================================================
observation return latency, first      80 µs         front-end     Beyond the limit of the Specification, section
sample back after its symbol leaves,                 team          7.5, every capture finds its reference slot
at the card pins                                                   overwritten and is discarded, so the loop never
                                                                   adapts. Measured at the air it is about 25.6 µs
                                                                   longer and over that limit. The reference
                                                                   history would then need more slots.
fronthaul and front-end cards          locked        fronthaul     Without it the release buffer and the
frequency-locked to ref_clk and                      team and      observation FIFO slip, words go absent and the
sync_in                                              front-end     arrival alarm sets.
                                                     team
observation window aligned to the      as assumed    front-end     No reference slot is found and every capture
symbol, symbol number echoed                         team          is discarded.
front-end receiver window around an    ±0.5 ns       front-end     The antenna link budget of the FPGA Interface
ant_clk edge                                         team          Specification, section 3 changes.
layer link wander                      300 ps        fronthaul     The layer link budget changes. The testbench
                                                     team          drives this amplitude only.
SPI board delays, each way             2 ns          board         At 6.25 MHz the two board delays and the
                                                                   master's MISO setup may add up to 15.3 ns
                                                                   (FPGA Interface Specification, section 4.3),
                                                                   1.3 ns more than the assumed 14 ns. Beyond
                                                                   that SCK must be slowed, by twice the excess
                                                                   in its period.
master MISO setup                      10 ns         controller    As above.
                                                     team
MISO output buffer delay and I/O       2.19 ns and   data sheet    The latest MISO change moves later by the
register clock to output, SCK input    1.02 ns,                    excess. The 1.3 ns margin absorbs it, and
buffer and register setup              0.97 ns and                 beyond that the SCK period must grow by twice
                                       0.32 ns,                    the rest.
                                       nextpnr-ecp5
device setup and hold of the link      0.320 ns,     data sheet,   The layer, observation and antenna margins
receivers, data change of the          0.160 ns, at  speed grade   (0.280, 0.669 and 0.120 ns) shrink by the
antenna transmitter                    400 MHz       8 column      excess on each side.
DELAYG tap of the antenna forwarded    25 ps         data sheet,   Outside 17 to 33 ps ant_clk is no longer
clock (40 taps for 1 ns)               nominal       board         centred in the data eye, and CLOCK_DELAY_TAPS
                                                                   in antenna_phy changes.
sync_in input register and PLL phase   0.5 ns        data sheet    sync_in must change 2.5 to 4.57 ns after a
error allowance                                                    ref_clk edge at the pins. The window shrinks
                                                                   by twice the excess and closes beyond
                                                                   1.53 ns per side.
PLL duty-cycle and phase error,        0.6 ns in     data sheet    The core start can need more than four tries or
jitter, ECLKSYNCB capture window,      total                       fail to start, and ALARM bit 7 sets.
clock skew at the core start
MULT18X18D and DP16KD behaviour        testbench     netlist       The RTL matches the model only in simulation,
                                       models        simulation    not on the device.
LVDS input termination on chip         not used      data sheet    If the device's 100 ohm differential input
                                                                   termination is specified for LVDS inputs in
                                                                   banks 2, 3 and 6 at 2.5 V, the LPF can set it
                                                                   and the board resistors go (section 2.3).
=====================================  ============  ============  ================================================

The README's known issues list these with the rest of the open items.

7 Floorplan
===========

The Floorplan gives the device's banks, DSP rows and EBR rows, where each
unit sits on the routed seeds and which constraint holds it.

8 Build
=======

8.1 Tools
---------

The image is built with the tools in the following table, read from the
tools installed on the build machine. No vendor tool is used.

==============  ==================================================  ==========================================
Tool            Version                                             Used for
==============  ==================================================  ==========================================
yosys           0.69+post (git sha1 v0.69), read_slang built in     lint, synthesis (synth_ecp5)
nextpnr-ecp5    nextpnr-0.11.1                                      pack, place and route, timing
ecppack         Project Trellis 1.4-12-ge821bcb                     bitstream
Trellis         database of the installed Project Trellis           package pins, device grid
Verilator       5.046 2026-02-28                                    lint, testbenches
Icarus Verilog  13.0 (stable)                                       ``make four-state``, the four-state run
Python          3.13.5 with numpy 2.2.4, pytest 8.3.5,              model, vector generation, flow scripts
                matplotlib 3.10.1
==============  ==================================================  ==========================================

8.2 Release
-----------

``make release`` starts synthesis and place and route afresh and runs
``make test``. It then places and routes the four seeds (``make seeds``,
committed seed 2) beside line coverage, the full-size runs, the netlist runs,
the four-state run and the per-unit utilization, and ends with
``make floorplan``. A seed still in nextpnr after PNR_LIMIT (7,200 s) is
stopped and reported as not met. It must be run from a clean checkout of the release
commit. The bitstream of the
committed seed is build/pnr/seed2/card_top.bit. Its SHA-256 is computed with

::

   sha256sum build/pnr/seed2/card_top.bit

and is given in the following table. No bitstream is committed. The
``make release`` run from a clean checkout of 660b4ab (release 1.5) gave
this hash, and ``make seeds`` in a second tree with the same RTL,
constraints and flow gave the same bitstream. Release 1.4 (a93d1b3) gave
ff6e16e5904eb47139ac0f4c207cfb98cccb42c35df9f64004dbb837f6dee032, and
release 1.3 (b46609a)
d9742ad6e6b727fc1b9112f8b648ed0c8c9d5c1e1c28fff42f69574a40dbb1a1. The
candidate for release 1.2, 28d9c22, gave
fc7ab5e9dd7fc410fd183d3aa67c8489d89062e79659bf98ba27670e0c11c8c8 but was
never closed, because seed 4 had not ended its routing. Release 1.1
(9cf5215) gave
069023ba13f31d17dfedcd7c6f08ee22656e2e5476cbbf4de114dc2c8b8263db.

================  ================================================================
Item              Value
================  ================================================================
Release commit    660b4ab (release 1.5)
Bitstream         build/pnr/seed2/card_top.bit
SHA-256           7f632970af9842b596a67478c40efbc420e863bd0a3f301943b96aa6b49dc339
================  ================================================================

9 Cell Settings in the Bitstream
================================

9.1 Comparison
--------------

nextpnr-ecp5 writes the settings of every cell as a text configuration, and
ecppack packs it into the bitstream. Only the settings that the Trellis tile
database names can reach the device. flow/cell_settings.py takes each
parameter of each vendor cell in the synthesized netlist, and each pin that
the RTL ties to a constant, and sets it beside the setting that the text
configuration holds at the cell's site, or the tile's cleared value where
nothing is written. DP16KD contents are compared word by word with the RAM
data of the configuration. ``make cell-settings`` runs it on one seed after
``make pnr`` and fails when a setting that the database holds differs from
the netlist. ``make report-check`` runs it on a small case of four
multipliers that passes and on three that must fail.

On seed 2 of 7f783bc, 343 cells of 16 kinds were compared. Every setting that
the database holds agrees with the netlist, except the modes of the edge
clock bridge and of the global clock buffers, which nextpnr-ecp5 leaves
cleared. ``make cell-settings`` therefore fails on this design.

9.2 Settings Not Carried
------------------------

The parameters without a setting in the bitstream, and the two modes left
cleared, are given in the following table with what the design does about
each.

================  ====================  ===============  ==============================  =============================================
Cell              Parameter             Design value     In the bitstream                Dependence or effect
================  ====================  ===============  ==============================  =============================================
MULT18X18D (100)  REG_OUTPUT_CE         CE0              no setting                      None. Every CE line of every DSP block is
                                                                                         routed from the VCC net, so the product
                                                                                         register is enabled on any line (Clock and
                                                                                         Reset Plan, section 6.5).
MULT18X18D at     REG_OUTPUT_RST        RST0             no setting, carried at sites    None. Every RST line is routed from the GND
sites 1 and 5                                            0 and 4 only                    net.
(50)
MULT18X18D (100)  REG_INPUTC_CE,        CE0, RST0        no setting                      None. The C register is not used
                  REG_INPUTC_RST                                                         (REG_INPUTC_CLK NONE is carried) and C is
                                                                                         tied low.
MULT18X18D (100)  CAS_MATCH_REG,        FALSE, NONE,     no setting                      The database holds no bits for them, so the
                  HIGHSPEED_CLK,        DISABLED                                         bitstream is the same for any value. The
                  MULT_BYPASS           (defaults)                                       design uses no cascade, high-speed clock or
                                                                                         bypass.
EHXPLLL (2)       PLL_LOCK_DELAY        200 (default)    no setting                      LOCK asserts after the device's own delay.
                                                                                         LOCK only releases the full-card reset
                                                                                         (Clock and Reset Plan, section 4.1), so a
                                                                                         different delay moves that release alone.
DELAYG, layer     DEL_MODE,             ECLK_CENTERED,   no setting for the mode,        The receive delay is 11 taps, nextpnr's count
and observation   DEL_VALUE             DELAY0           DEL_VALUE written as 11 taps    for the mode. Whether the vendor's mode gives
data (16)                                                                                the same delay is not known, and the receive
                                                                                         margins assume it (FPGA Interface
                                                                                         Specification, section 3.6.1).
DELAYG, antenna   DEL_MODE              USER_DEFINED     no setting                      None. The tap counts (0 and 40) are carried.
lanes and clock                         (default)
(17)
ECLKBRIDGECS (1)  cell mode             ECLKBRIDGECS     ECLKBRIDGECS0.MODE cleared      Not known. If the cleared mode stops the
                                                         (NONE)                          bridge, banks 2 and 3 receive no tx edge
                                                                                         clock, core_clk does not run, and the core
                                                                                         start fails with ALARM bit 7 at step 3 of
                                                                                         section 4.1.
DCCA (7, added    cell mode             DCCA             DCC mode cleared (NONE)         Not known. nextpnr-ecp5 0.11.1 writes no
by nextpnr)                                                                              setting for a DCCA. If the cleared mode
                                                                                         stopped a buffer, its global clock would not
                                                                                         reach the fabric.
================  ====================  ===============  ==============================  =============================================

9.3 Pads at the Tile's Values
-----------------------------

A pad setting that the LPF does not give is carried at the tile's cleared
value. For PULLMODE that value is DOWN, so the eleven LVCMOS pads (rst_n,
spi_sck, spi_mosi, spi_cs_n, sync_in, status_led, alarm_n and irq_n) have the
device's pull-down, while the LVDS pads and spi_miso are written without a
pull. A floating rst_n therefore holds the card in reset, and a floating
spi_cs_n selects the card, which then drives spi_miso. A board that shares
spi_miso with other slaves must hold spi_cs_n high with a pull-up that
overcomes the pull-down. ecpunpack reads the drive of the seven LVCMOS33
outputs from the bitstream as 8 mA, and their slew rate is SLOW.
