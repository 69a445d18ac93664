.. ===========================================================================
.. interface.rst
.. Card behaviour at the pins and registers
.. ===========================================================================

============================================================
Beamforming and Equalizer Card, FPGA Interface Specification
============================================================

1 Design
========

The card has three source-synchronous LVDS links, a reference clock with its
symbol sync, a full-card reset, and an SPI slave with an interrupt, an alarm
line and four status LEDs. The layer link brings eight frequency-domain layers
in, and the antenna link sends eight weighted antenna streams out at a fixed
delay from the layer input. The observation link returns one antenna per symbol
from the front-end card's feedback receiver. The unit controller configures the
card, loads the host weights and reads status through the SPI register bus.

This document gives what can be seen at those ports and registers. Frame
formats, number formats and the adaptation arithmetic are given in the
Beamforming and Equalizer Card, FPGA Specification, which is cited below by
section number. Bare section numbers refer to this document.

2 Ports
=======

The ports of card_top are listed in the following table. A differential pair
is one port, named after its P side, with IO_TYPE LVDS. Every LVDS pair and
sync_in are in 2.5 V banks, and the LVCMOS33 signals are in bank 1 at 3.3 V.

================  ===  ========  ====================  =========  ============================================
Port              Dir  Standard  Bank                  Clock      Function
================  ===  ========  ====================  =========  ============================================
ref_clk           in   LVDS      2, URC_GPLL0 pair     clock      reference, 125 MHz, sets the core clock
                                                                  phase
sync_in           in   LVCMOS25  2                     ref_clk    symbol sync, one ref_clk cycle on a symbol
                                                                  boundary
rst_n             in   LVCMOS33  1                     none       full-card reset, active low, asynchronous
layer_clk         in   LVDS      6, PCLKT6_0           clock      layer link forwarded clock, 250 MHz DDR
layer_data[11:0]  in   LVDS      6                     layer_clk  layer link lanes, 500 Mb/s each
ant_clk           out  LVDS      2, A/B pair           clock      antenna link forwarded clock, 250 MHz DDR
ant_data[15:0]    out  LVDS      3 A/B (lanes 0 to     ant_clk    antenna link lanes, 500 Mb/s each
                                 11), 2 A/B (lanes 12
                                 to 15)
obs_clk           in   LVDS      3, PCLKT3_0 (C/D)     clock      observation link forwarded clock, 180 MHz
                                                                  DDR
obs_data[3:0]     in   LVDS      3, C/D pairs          obs_clk    observation link lanes, 360 Mb/s each
spi_sck           in   LVCMOS33  1                     clock      SPI clock, mode 0, at most 6.25 MHz
spi_cs_n          in   LVCMOS33  1                     spi_sck    SPI frame select, active low
spi_mosi          in   LVCMOS33  1                     spi_sck    command, address and write data
spi_miso          out  LVCMOS33  1                     spi_sck    read data and status, high impedance while
                                                                  spi_cs_n is high
irq_n             out  LVCMOS33  1                     none       interrupt, low while an unmasked alarm bit
                                                                  is set
alarm_n           out  LVCMOS33  1                     none       low while any alarm bit is set
status_led[3:0]   out  LVCMOS33  1                     none       high for layer link up, observation link up,
                                                                  outputs not muted and any alarm (bits 0 to 3)
================  ===  ========  ====================  =========  ============================================

3 Links
=======

3.1 Summary
-----------

The three links are summarized in the following table. Each is true LVDS with
a DDR forwarded clock centred in the data eye at the pins. Lane n carries bits
4n+3 down to 4n of every word, most significant bit first (specification 3.1).
The antenna clock is launched by an output DDR cell with the pattern 1010 and
delayed by a quarter period to centre it.

==============  =====  =========  ===========  =======  =========  ===========  =================
Link            Pairs  Lane rate  Clock        Word     Word rate  Frame        Format
==============  =====  =========  ===========  =======  =========  ===========  =================
layer in        12     500 Mb/s   250 MHz DDR  48 bits  125 MHz    4,000 words  specification 3.2
antenna out     16     500 Mb/s   250 MHz DDR  64 bits  125 MHz    4,000 words  specification 5.2
observation in  4      360 Mb/s   180 MHz DDR  16 bits  90 MHz     2,880 words  specification 6.2
==============  =====  =========  ===========  =======  =========  ===========  =================

A receiver finds the bit and word boundaries of each lane from the idle
pattern (specification 3.4), so the input links need no fixed relation between
the clock phase and the word boundary. Lane skew of up to 3 words (24 ns at
500 Mb/s) is absorbed, and a larger skew restarts alignment. The front-end card
aligns the antenna link in the same way.

3.2 Layer input
---------------

The layer link is up after two markers exactly 4,000 words apart on all
lanes, and it is lost on any cause in specification 3.5 within the time given
there. The fronthaul card must send each frame so that its marker is seen in
the core domain 8 to 135 core cycles before the nominal release of payload
word 0 (the lead, specification 4.3). While the timer is loaded, a frame
outside that window sets ALARM bit 1 and counts in ARRIVAL_ERR, but the
release time does not change. A marker seen less than 2 cycles ahead is not
taken, and its frame is absent.

The four payload words of a subcarrier are released together, and only when
they were read one after another. When any of them has not arrived by its
release, no frame was taken or the link is down, all four are sent as zero,
so a subcarrier is never weighted from a mix of real and zero layers. Words
replaced in this way while the link is up count in ABSENT_WORDS.

A layer frame with a bad CRC is counted and sets ALARM bit 3, but its payload
is weighted and sent unchanged. The CRC word arrives after most of the payload
has been released, so the frame cannot be withheld. The symbol number in the
layer header is not checked.

3.3 Antenna output
------------------

The symbol timer counts core cycles from 0 to 3,999. Phase 0 begins one core
cycle after the core clock edge that samples a sync_in pulse at the pin. With
release_offset R, payload word p of a frame has its nominal release at phase
(R + p) mod 4,000 and enters the weighting 4 cycles later, and the antenna
marker enters the serializer at phase (R + 36) mod 4,000 (specification 4.2
and 4.4). Markers are therefore 4,000 words apart while R and the timer are
unchanged, through layer link loss, relink and a core reset.

The latency from the first bit of a layer marker to the first bit of the
antenna marker of the frame that carries its payload is lead + 36 + d core
cycles. Here d is the fixed delay from the layer pins to the core-domain marker
detection plus the delay from the framer to the antenna pins. At the largest
lead without an alarm (135 cycles) the limit of 375 cycles (specification 4.4)
leaves d up to 204 cycles. The latency does not depend on the release time of
any reset, because the release and the framer follow the timer and the timer
follows sync_in.

A new release_offset reaches the release within 16 core cycles of the write.
The read position moves to it at the next subcarrier boundary, so the
subcarrier being read still leaves whole. The rest of the frame being released
is absent, so no word is read twice, and a frame whose payload word 0 the move
skips is not taken. The framer takes the new value between a CRC word and the
next marker, so the frame in flight keeps its structure and the first frame at
the new offset starts at the next phase R + 36. A change of release_offset
while traffic flows therefore costs up to one frame with zero payload, and one
marker gap differs from 4,000 words, so the front-end card will realign once.
Through a core reset the release and the framer keep their offset.

The header carries the antenna symbol counter, which advances at every marker
and wraps at 16 bits, and two flags: bit 0 mute and bit 1 the weight bank of
payload word 0 (zero when that word is not valid). A frame in progress always
runs to its CRC word. A payload word is sent as zero when the frame is muted,
core is in reset, or the weighting output is not valid or not the expected
word. The mute flag of a frame is decided when its marker is loaded, and a
frame whose marker leaves while any cause of specification 5.3 holds is muted
as a whole. For this the layer link counts as lost until layer_up has been high
for 36 cycles. layer_up rises at phase R - 1 when a frame is taken, so the
first whole frame after a relink is sent unmuted.

A layer link loss inside a frame zeroes its payload from the first subcarrier
decided after the loss is declared, and leaves the flag of that frame clear.
Every frame whose marker leaves after the declaration is muted, so the outputs
are muted within one symbol of the loss. After a core reset the outputs unmute
with the first sync_in pulse that finds a fold and a swap done. After a
full-card reset the banks count as stale until the swap of the fold that the
first host commit starts (section 6), and the outputs unmute with the first
sync_in pulse after that swap.

Before the first sync_in pulse after a full-card reset, the framer runs from
its own reset with muted frames, and the first pulse can move the markers once.
A later pulse off the timer's symbol boundary counts in SYNC_ERR, sets ALARM
bit 2 and reloads the timer, which moves the markers.

3.4 Observation input
---------------------

The observation link is framed like the layer link with 2,880 words per frame.
The card uses three header fields: the antenna index, the DPD retraining flag
and the symbol number echoed from the antenna link, which selects the reference
slot. An observation must return within about 101 µs after its symbol leaves
the card (specification 7.5). The expected return of 80 µs is an assumption
that the front-end card must confirm. A later return finds its reference slot
overwritten and is discarded and counted in OBS_DISCARD. A DPD retraining flag
or a CRC error also discards the capture and counts it there, while a stop of
the observation clock drops the capture in progress without a count
(specification 7.5). Each of these, like a lost observation link, freezes
adaptation, which holds every correction and has no effect on the antenna
output.

3.5 Clocks and resets at the pins
---------------------------------

ref_clk is the reference for every PLL. The core clock is in phase with it, so
sync_in is budgeted like a signal launched with ref_clk and sampled by its next
rising edge. After a reset the core clock start is checked against ref_clk and
retried until its phase matches, and ALARM bit 7 is set after 8 tries while
the retries go on (specification 9.1). The fronthaul and front-end cards are
assumed to be frequency-locked to ref_clk.

sync_in is sampled by a flop in its own I/O cell (IOLOGIC), so the route from
the pad to the flop is short and does not depend on the placement. ``make
pnr`` fails a seed on which that flop is not in the I/O cell or the route is
longer than the 0.05 ns of the budget below. The core clock at that flop can
lie up to 2 ns either side of the ref_clk edge, because the phase check of
the core start passes anywhere in that window (Clock and Reset Plan, section
5.3). The budget below gives the window around every ref_clk rising edge at
the card pins in which sync_in must be stable.

==========================================  ===========  ===========  =========================================
Term                                        Setup (ns)   Hold (ns)    Source
==========================================  ===========  ===========  =========================================
core clock against ref_clk at the pins      2.00         2.00         window of the core phase check
input buffer, LVCMOS25                      0.88         \-           nextpnr-ecp5 cell timing, speed grade 8
route from the pad to the input flop        0.05         \-           routed delay, every seed of the
                                                                      place-and-route record
input flop setup and hold, PLL phase error  0.50         0.50         assumed allowance (3.6.5)
stable window needed at the pins            3.43         2.50         sum
==========================================  ===========  ===========  =========================================

A source that launches sync_in on a ref_clk rising edge must therefore change
it between 2.5 ns and 4.57 ns after that edge at the card pins, its
clock-to-out, board route and the ref_clk skew between the two ends included.
The sample then lands on the next rising edge. The input buffer and the route
only delay the data, so they are counted on the setup side, and the hold side
takes no credit for them.

The 0.5 ns allowance stands for the setup and hold of the I/O register and the
phase error of the PLL_UR outputs against ref_clk. Neither figure was found in
the data sheet (3.6.1), so the allowance is assumed. nextpnr-ecp5's cell
timing for speed grade 8 gives the input register 0.32 ns of setup and
0.26 ns of hold, which leaves 0.18 ns and 0.24 ns of the allowance for the
PLL phase error. If the data sheet gives more, the stable window grows by the
excess on each side and the source's change window of 2.07 ns shrinks by
twice the excess. The budget therefore holds for an allowance of up to
1.53 ns per side.

rst_n low, or a PLL out of lock, resets the whole card and returns every
register to its reset value. The host weight RAM is not cleared (section 6).
The RESET register resets one domain alone, with the effects given in
specification 9.2. ctrl also holds lrx or orx in reset while its forwarded
clock is stopped (16 ctrl cycles without an edge), and releases it when it
sees the clock again.

The configuration registers live in ctrl and reach the domains as copies. The
core copy of release_offset is kept by the frame reset, so it survives a core
reset. The dsp copies of CONTROL, MU, DELAY_MU and P_THRESHOLD return to their defaults
on a dsp reset and are reloaded about 20 ctrl cycles after its release, before
dsp accepts traffic. A configuration write while a copy is in flight is
followed by a second copy, and a write while the domain is in reset completes
with 8'hA0 and is copied after the release. A calibrate command is the
exception. Written while dsp is in reset, it is dropped and ends with 8'hA1.

A core reset leaves the symbol timer, the framer, the release offset that they
use and the correction table in core untouched, and it starts a fold of the
committed set. A ctrl reset keeps every register in the map, the committed set
pointer and commit pending, and the commit handshake restarts after it. During
a ctrl reset status_led is low. After a ctrl reset the SPI slave ignores SCK
until it has seen spi_cs_n high.

3.6 Timing budgets
------------------

3.6.1 Sources
~~~~~~~~~~~~~

Every link is budgeted at the card's pins, one unit interval (UI) at a time,
as a setup side and a hold side around the forwarded clock edge. The device
figures come from the ECP5 and ECP5-5G High-Speed I/O Interface technical note
(version 1.3), whose worked examples in section 5.13.2.1 (receive centred
interface) and section 5.13.3.2 (transmit aligned interface) quote the ECP5
and ECP5-5G Family Data Sheet, section External Switching Characteristics, for
an X2 interface at its maximum speed of a 400 MHz edge clock. Version 1.1 of
the technical note gives the same figures in its worked examples for the
GDDRX2_RX.ECLK.Centered and GDDRX2_TX.Aligned interfaces. The data sheet
itself was searched for again and was not among the material that could be
read, so its table, and with it the column of speed grade 8, was not seen.
Speed grade 8 is the fastest grade of the family, so the worked examples at
the maximum speed most likely quote that column, but its figures must be
checked against the ones below before release. The device figures used are
given in the following table.

=================================================  ========  ==================================
Figure                                             Value     Interface type
=================================================  ========  ==================================
data setup before the clock at the pins            0.320 ns  GDDRX2_RX.ECLK.Centered
data hold after the clock at the pins              0.320 ns  GDDRX2_RX.ECLK.Centered
data change after the forwarded clock at the pins  0.160 ns  GDDRX2_TX.Aligned (tDIA)
data change before the forwarded clock             0.160 ns  GDDRX2_TX.Aligned (tDIB)
=================================================  ========  ==================================

The receive figures hold only with the data delay that matches the edge clock
insertion, so every receive data lane passes a DELAYG in mode ECLK_CENTERED
(nextpnr-ecp5 writes 11 taps for it). The figures are taken at 400 MHz and
used unchanged at the card's slower edge clocks. If the speed grade 8 column
gives more, each receive margin and the antenna margin shrink by the excess
on each side, and the budgets below close for excesses up to their margins
(0.280 ns layer, 0.669 ns observation, 0.120 ns antenna).

The other device figures that the budgets need were searched for in the data
sheet (sysCLOCK PLL Timing, the DC and switching characteristics of the
sysI/O buffers, on-chip termination), in the ECP5 sysCLOCK PLL/DCS/DCC
technical note and in the FPGA Libraries Reference Guide, and none of these
sections could be read. No vendor figure was therefore found for the DELAYG
tap step, the PLL output phase error, duty cycle and jitter, the ECLKSYNCB
capture window, the skew between edge clocks joined by ECLKBRIDGECS, the
setup and hold of an I/O register, or an output buffer delay. The vendor's
simulation model of DELAYF for the ECP5 delays by 25 ps per tap, the nominal
step used in 3.6.4, but gives no spread. Where the budgets of 3.5 and 4.3
need a register or buffer delay, they take nextpnr-ecp5's cell timing for
speed grade 8, which is the placer's model and not a data sheet figure.
Every figure that the budgets below take from outside the device is assumed,
and the table of each budget marks it.

3.6.2 Layer input
~~~~~~~~~~~~~~~~~

The layer link budget for one UI of 2.000 ns is given in the following table.
The fronthaul card's figures and the board's are assumed and must be
confirmed with that card and the board layout.

====================================  ==========  ==========  ================================
Term                                  Setup (ns)  Hold (ns)   Source
====================================  ==========  ==========  ================================
half UI, clock centred in the eye     1.000       1.000       specification 3.1
source launch offset from the centre  0.200       0.200       assumed, fronthaul card
source clock jitter                   0.100       0.100       assumed, fronthaul card
board skew, clock to each data lane   0.100       0.100       assumed, about 15 mm of mismatch
card setup and hold at the pins       0.320       0.320       3.6.1
margin                                0.280       0.280
====================================  ==========  ==========  ================================

At the card's pins every lane must therefore be valid from 0.600 ns before to
0.600 ns after each clock edge, of which the card needs 0.320 ns on each side.
Every lane is sampled by the one forwarded clock, so two lanes may differ by
twice the board term (0.2 ns) within the eye.

Whole bits or words of skew between lanes, from the source's serializers or
the board, are absorbed by the bit lock of each lane and by the lane deskew of
specification 3.4, up to 3 words (12 UI, 24 ns) between the earliest and the
latest lane. A skew of 13 to 15 UI is absorbed or not depending on where the
word boundary falls in the nibble. A skew of 4 words (16 UI) or more, short of
a whole frame, makes every alignment attempt fail. The link then never comes
up, the outputs stay muted, LAYER_REALIGN counts every attempt and ALARM bit 0
is set if the link was up before. The testbench drives the limit and one word
beyond it (layer_skew_limit).

3.6.3 Observation input
~~~~~~~~~~~~~~~~~~~~~~~

The observation link budget for one UI of 2.778 ns is given in the following
table. It uses the same assumed source and board figures as the layer link,
which the front-end card must confirm.

====================================  ==========  ==========  ================================
Term                                  Setup (ns)  Hold (ns)   Source
====================================  ==========  ==========  ================================
half UI, clock centred in the eye     1.389       1.389       specification 6.1
source launch offset from the centre  0.200       0.200       assumed, front-end card
source clock jitter                   0.100       0.100       assumed, front-end card
board skew, clock to each data lane   0.100       0.100       assumed
card setup and hold at the pins       0.320       0.320       3.6.1
margin                                0.669       0.669
====================================  ==========  ==========  ================================

Lane deskew follows the layer link, up to 3 words (12 UI, 33.3 ns) between
lanes. A skew of 4 words or more keeps the link down, which freezes adaptation
and sets ALARM bit 4 if the link was up before, while OBS_REALIGN counts every
attempt. The antenna output is not affected. The testbench drives the limit
and one word beyond it (obs_skew_limit).

3.6.4 Antenna output
~~~~~~~~~~~~~~~~~~~~

Data and clock leave through ODDRX2F cells on one edge clock, so the card
launches them edge-aligned, and the clock is then delayed by 40 DELAYG taps to
centre it. The data lanes pass their own delay line at zero taps, so the fixed
delay of the line cancels and only the 40 taps separate clock and data. Jitter
of the edge clock moves data and clock together and is not counted. The budget
for one UI of 2.000 ns at the card's pins, and at the front-end card's
receiver, is given in the following table.

======================================  ==========  ==========  ======================================
Term                                    Setup (ns)  Hold (ns)   Source
======================================  ==========  ==========  ======================================
clock delay, 40 taps of 25 ps           1.000       1.000       nominal step of the vendor's DELAYF
                                                                simulation model
tap step error, 20 % of 40 taps         0.200       0.200       assumed
card data change around the clock edge  0.160       0.160       3.6.1
edge clock skew, bank 3 to bank 2       0.100       0.100       assumed, lanes 0 to 11 through
                                                                ECLKBRIDGECS
board skew, clock to each data lane     0.100       0.100       assumed
front-end receiver setup and hold       0.320       0.320       assumed, as the card's own receiver
margin                                  0.120       0.120
======================================  ==========  ==========  ======================================

At the card's pins every data lane is therefore valid from 0.540 ns before
to 0.540 ns after each forwarded clock edge, with the tap step within 20 % of
25 ps. The margin allows a tap step from 17 ps to 33 ps. No data sheet figure
bounds the step, so the range must be confirmed on the board. Outside it
the forwarded clock has to come from an edge clock shifted by 90° instead of
the delay line (Clock and Reset Plan, section 3). The front-end card deskews
the lanes by the rules of specification 3.4, and the card adds no skew
between lanes beyond the terms above.

3.6.5 sync_in, SPI and status outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sync_in budget is given in 3.5 and the SPI budget in 4.3. The data
sheet's setup and hold of an I/O register, the PLL phase error and the output
buffer delay were not found (3.6.1). Both budgets therefore take the buffer
and register delays from nextpnr-ecp5's cell timing for speed grade 8. The
sync_in budget takes its route from the release seeds and keeps an assumed
allowance for the register and the PLL phase error. The SPI budget takes its
routes from commit 073e4ee, on which the SPI registers sit in the I/O cells.

irq_n, alarm_n and status_led[3:0] are driven by ctrl flops and have no timing
relation to any card input. irq_n and alarm_n change one ctrl cycle (20 ns)
after the ALARM bit that moves them, plus the output path, up to 6 ns (the
flop's 0.40 ns, a route of up to 3.12 ns on the release seeds and the
LVCMOS33 buffer's 2.19 ns). They are levels that hold until the host clears the
ALARM bit, so the unit controller must synchronize them and needs no setup or
hold figure.

4 SPI
=====

4.1 Frames
----------

SPI is mode 0, most significant bit first. A frame begins with spi_cs_n
falling. The bytes of the two frames are listed in the following table. The
address is a 15-bit word address.

====  =========  ===============  ===========  ===============  ===========
Byte  SCK rises  Write, MOSI      Write, MISO  Read, MOSI       Read, MISO
====  =========  ===============  ===========  ===============  ===========
0     1 to 8     {1, addr[14:8]}  0            {0, addr[14:8]}  0
1     9 to 16    addr[7:0]        0            addr[7:0]        0
2     17 to 24   data[31:24]      0            turnaround       0
3     25 to 32   data[23:16]      0            ignored          data[31:24]
4     33 to 40   data[15:8]       0            ignored          data[23:16]
5     41 to 48   data[7:0]        0            ignored          data[15:8]
6     49 to 56   ignored          status       ignored          data[7:0]
7     57 to 64                                 ignored          status
====  =========  ===============  ===========  ===============  ===========

A write takes effect in the ctrl cycle after its last data bit (SCK rise 48)
is seen, and a read is issued when addr[0] (SCK rise 16) is seen. A frame that
ends before SCK rise 48 has no effect. The card drives MISO low outside the
data and status bytes, and clocks after the status byte are ignored. The
status values are given in the following table. The data bytes of a read that
does not end with 8'hA0 are zero.

=======  ======================================================================
Status   Meaning
=======  ======================================================================
8'hA0    done. A write to a read-only or unlisted address is ignored and also
         ends with 8'hA0.
8'hA1    target domain in reset or its clock stopped, a far access without an
         answer after 64 ctrl cycles, or read data not ready by data[31]
8'hA2    refused, a staging write or a commit while commit pending is set
=======  ======================================================================

A RESET write with bit 4 set resets ctrl a few ctrl cycles after SCK rise 48,
so its frame ends without a status byte and MISO is released. Any frame that
meets a ctrl reset is lost in the same way.

4.2 Timing
----------

The timing at the card's pins is given in the following table.

========================================  ========  ========  ======================================
Parameter                                 Min       Max       Note
========================================  ========  ========  ======================================
SCK period                                160 ns              6.25 MHz, with the board and master
                                                              of 4.3
SCK high, SCK low                         80 ns
spi_cs_n fall to first SCK rise           80 ns
last SCK fall to spi_cs_n rise            80 ns
spi_cs_n high between frames              160 ns
MOSI setup and hold at SCK rise           20 ns               one ctrl period, plus the ctrl clock
                                                              skew between the two I/O cells (4.3)
MISO change after SCK fall                40 ns     64.7 ns   derived in 4.3
MISO driven after spi_cs_n fall                     67 ns     2 to 3 ctrl cycles, plus input and
                                                              output paths (4.3)
MISO high impedance after spi_cs_n rise                       no ctrl cycle, spi_cs_n sets the
                                                              tri-state register (4.3)
========================================  ========  ========  ======================================

The timing of one bit is drawn below.

::

                 |<---------- 160 ns ----------->|
                 |<--- 80 ns --->|
   spi_sck   ____/---------------\_______________/-------------------
   spi_mosi  ====================X===================================
   spi_miso  =============================XXXXX======================
                     ^   ^                ^   ^
                     MOSI taken           MISO changes
                     20 to 40 ns          40 to 64.7 ns
                     after rise           after fall

4.3 Derivations
---------------

The SPI pins are sampled by the 50 MHz ctrl clock through a two-stage
synchronizer. The first stage of SCK and of MOSI is the input register of the
pin's I/O cell, and MISO and its tri-state control are registered in the I/O
cell of spi_miso, which drives the output buffer directly (nextpnr-ecp5 packs
them into SIOLOGIC). An SCK edge that reaches the input register at least its
setup time before a ctrl edge is taken on that edge and seen 20 ns later, and
MISO is registered on the next ctrl edge, so MISO leaves its register 40 to
60 ns after the falling edge reached the input register. The paths from the
pin to that register and from the MISO register to the pin are given in the
following table, with the buffer and register figures of nextpnr-ecp5's cell
timing for speed grade 8 (the Project Trellis timing database) and the
routed delays of commit 073e4ee on seeds 1 to 4. They are not data sheet
figures (3.6.1).

=========================================  ==============  ==============  ============================
Path                                       Seed 2 (ns)     Seeds 1 to 4,   Source
                                                           at most (ns)
=========================================  ==============  ==============  ============================
SCK input buffer, LVCMOS33                 0.97            0.97            cell timing
SCK route to the input register            0.05            0.05            routed delay
SCK input register setup                   0.32            0.32            cell timing
MISO register clock to output              1.02            1.02            cell timing
MISO route to the pad                      0.10            0.10            routed delay
MISO output buffer, LVCMOS33               2.19            2.19            cell timing
sum                                        4.65            4.65
=========================================  ==============  ==============  ============================

The two routes are the fixed connections between the pad and its I/O cell,
so they are the same on every seed. Before the registers were moved into the
I/O cells, the SCK route to a fabric synchronizer and the MISO route from a
fabric register took 2.35 ns and 3.00 ns on seed 2 of the release and up to
2.70 ns and 3.15 ns on its four seeds, and the sum was 9.41 ns. nextpnr's own
timer takes 0.5 ns clock to output and 0.1 ns setup for every I/O cell
register and times neither the pad to input register nor the register to
pad connection, so the table uses the larger figures of the cell timing. The
skew of the ctrl clock between the I/O cells of spi_sck and spi_miso, which
sit four tiles apart on the top edge, is not reported by nextpnr and is not
counted.

MISO therefore changes 40 to 64.7 ns after the falling edge at the pin.

spi_cs_n keeps its first synchronizer stage in the fabric. Its pad also
sets the MISO tri-state register and clears the MISO register without a
clock, so that MISO goes to high impedance as soon as spi_cs_n rises and
does not wait for the synchronizer. nextpnr-ecp5 packs an input register
into the I/O cell only when it is the pad's single load, so both cannot be
had at once. The spi_cs_n route to its first stage is 1.26 to 2.16 ns on the
four seeds. spi_miso is driven after spi_cs_n falls within 2 to 3 ctrl
cycles, the input path (0.97 ns and up to 2.16 ns), the tri-state register's
clock to output (0.76 ns), its route to the pad (0.05 ns) and the output
enable of the buffer (2.54 ns), so within 67 ns. On spi_cs_n rise the set
reaches the tri-state register through the buffer, a route of up to
1.08 ns, one LUT and a route of up to 0.52 ns. The cell timing has no figure
for the register's set to output delay.

The first stage of spi_cs_n therefore sees an edge up to 2.1 ns later,
against SCK, than it comes at the pins. With the 80 ns of 4.2 between the
spi_cs_n and SCK edges, a frame start is taken at least 37 ns before the
first SCK rise can be seen, and the last SCK fall is acted on at least 40 ns
before spi_cs_n high can be seen, so the order of the edges is kept.

MOSI is taken in the ctrl cycle that first sees SCK high, so it must be
stable for one ctrl period either side of the rising edge. Both pins reach
their input registers through the same buffer type and a 0.05 ns route on
every seed, so the two paths are equal, and only the ctrl clock skew between
the two I/O cells, which nextpnr does not report, adds to the 20 ns. Mode 0
at 6.25 MHz gives 80 ns.

The MISO budget at 6.25 MHz is given in the following table. The board and
master figures are assumed.

============================================  ========  ==============================
Item                                          Value     Source
============================================  ========  ==============================
SCK low time                                  80 ns     6.25 MHz
SCK, spi_cs_n and MOSI, master to card        2 ns      assumed board figure
MISO, card to master                          2 ns      assumed board figure
master MISO setup                             10 ns     assumed master figure
latest MISO change allowed at the card        66 ns     80 - 2 - 2 - 10
latest MISO change of the card                64.7 ns   derived above
margin                                        1.3 ns
============================================  ========  ==============================

The budget closes at 6.25 MHz with the assumed board and master figures. The
two board delays and the master's MISO setup may add up to 15.3 ns. The
margin rests on nextpnr-ecp5's cell figures for the buffers and the I/O
cell registers, which must be checked against the data sheet before release
(3.6.1). A larger output buffer or register delay, or a ctrl clock skew
between the two I/O cells, takes the margin ns for ns.

A read of a far register must be answered during the turnaround byte. The
request is issued at most 60 ns after SCK rise 16, when the address is
complete. A 90 MHz domain answers in about 155 ns, and an access that has no
answer after 64 ctrl cycles (1,280 ns) ends with 8'hA1, so the outcome is known
at most 1,340 ns after rise 16. The first data bit is loaded when the fall after
rise 24 is seen, at least 8.5 SCK periods plus 20 ns (1,380 ns) after rise 16.
The margin is therefore at least 40 ns, or two ctrl cycles, and it grows at a
slower SCK.

5 Registers
===========

5.1 Register map
----------------

Registers are 32 bits wide at word addresses. The map is given in the
following table, and the bit fields are given in specification 10.2.
Cleared by names the resets that return a register to its reset value. card is
the full-card reset, and a domain name is a reset of that domain alone. A ctrl
reset clears no register in the map.

=============  ==============  ======  ======  ===========  ==========  ==================================================
Address        Name            Access  Domain  Reset value  Cleared by  Effect of a write
=============  ==============  ======  ======  ===========  ==========  ==================================================
0x0000         ID              RO      ctrl    0x4645_0001  none        none
0x0001         CONTROL         RW      ctrl    0x0000_0000  card        bit 0 enables LMS. Writing 1 to bit 1 starts a
                                                                        calibration, and bit 1 reads 0. Both reach dsp by
                                                                        copy and apply from the next run (section 7). A
                                                                        calibrate command while dsp is in reset is dropped
                                                                        with 8'hA1.
0x0002         RELEASE_OFFSET  RW      ctrl    0x0000_00A0  card        moves the release at the next subcarrier
                                                                        boundary and ends the frame being released. The
                                                                        framer takes it between frames (3.3). Values
                                                                        4,000 to 4,095 act modulo 4,000.
0x0003         MU              RW      ctrl    0x0000_0003  card        reaches dsp by copy, applies from the next run
                                                                        (section 7)
0x0004         P_THRESHOLD     RW      ctrl    0x0010_0000  card        reaches dsp by copy, applies from the next run
                                                                        (section 7)
0x0005         COMMIT          RW      ctrl    live         none        1 in bit 0 commits the staging set (section 6).
                                                                        Refused with 8'hA2 while commit pending is set.
                                                                        Bit 0 reads 1 after a full-card reset until set
                                                                        0 has been copied into set 1.
0x0006         RESET           WO      ctrl    0x0000_0000  card        each bit set resets its domain for 16 ctrl cycles
                                                                        from the write. Reads 0.
0x0007         STAT_SYMBOLS    RW      ctrl    0x0000_0004  card        reaches core by copy, applies from the next period
0x0008         LINK_STATUS     RO      ctrl    live         none        none
0x0009         ALARM           RW1C    ctrl    0x0000_0000  card        1 clears the bit, unless its event recurs in the
                                                                        same cycle
0x000A         ALARM_MASK      RW      ctrl    0x0000_0000  card        1 lets the alarm bit drive irq_n
0x000B         ARRIVAL_PHASE   RO      core    0            card, core  none
0x000C         SNAPSHOT        RW      ctrl    0x0000_0000  card        1 in bit 0 arms both snapshots and clears the held
                                                                        bits, bits 6 to 4 select the antenna of the sent
                                                                        snapshot (specification 10.3)
0x000D         SNAPSHOT_INFO   RO      ctrl    0x0000_0000  card        none
0x000E         LMS_STATUS      RO      ctrl    0x0000_0000  card, dsp   none
0x000F         DELAY_MU        RW      ctrl    0x0000_0000  card        reaches dsp by copy, applies from the next run
                                                                        (section 7)
0x0010         LAYER_CRC_ERR   RO      lrx     0            card, lrx   none
0x0011         LAYER_REALIGN   RO      lrx     0            card, lrx   none
0x0012         ABSENT_WORDS    RO      core    0            card, core  none
0x0013         ARRIVAL_ERR     RO      core    0            card, core  none
0x0014         SYNC_ERR        RO      core    0            card        none (the symbol timer runs through a core reset)
0x0018         OBS_CRC_ERR     RO      orx     0            card, orx   none
0x0019         OBS_REALIGN     RO      orx     0            card, orx   none
0x001A         OBS_DISCARD     RO      dsp     0            card, dsp   none
0x0020-0x0027  UPDATES         RO      dsp     0            card, dsp   none
0x0028-0x002F  CORR_ALARM      RO      dsp     0            card        none
0x0030-0x0037  SATURATED       RO      core    0            card, core  none
0x0038         SYMBOLS_SENT    RO      core    0            card, core  none
0x0039         SYMBOLS_MUTED   RO      core    0            card, core  none
0x0040-0x0047  CAPTURES        RO      dsp     0            card, dsp   none
0x0048-0x004F  OBS_POWER       RO      dsp     0            card, dsp   none
0x0050-0x0057  DELAY           RO      dsp     0            card        none (a dsp reset reloads it from core)
0x1000-0x107F  CORRECTION_I    RO      dsp     0x0001_0000  card        none (a dsp reset reloads the table from core)
0x1080-0x10FF  CORRECTION_Q    RO      dsp     0            card        none (a dsp reset reloads the table from core)
0x1100-0x117F  CALIBRATION     RO      dsp     0            card        none (zero is not calibrated)
0x1200-0x127F  SENT_POWER      RO      ctrl    0            card, core  none (a new period starts, specification 10.3)
0x2000-0x231F  SNAPSHOT_SENT   RO      ctrl    0            none        none (reads zero while its held bit is clear)
0x2400-0x27FF  SNAPSHOT_OBS    RO      ctrl    0            none        none (reads zero while its held bit is clear)
0x4000-0x43FF  HOST_WEIGHT     RW      ctrl    kept         none        writes the staging entry. Refused with 8'hA2 while
                                                                        commit pending is set, when a read returns the
                                                                        committed entry.
=============  ==============  ======  ======  ===========  ==========  ==================================================

An address not listed reads zero. A write to a read-only or unlisted address is
ignored and returns 8'hA0 whatever the state of the register's domain, because
no request is sent to the domain for it. The outcomes of section 7 for a domain
in reset or a stopped clock therefore apply to reads. A read of a register in
lrx, core, orx or dsp crosses to that domain by a four-phase handshake, and
ends with 8'hA1 under the conditions given in 4.1. An access starts no sooner
than 7 ctrl cycles after the far domain's release. CORRECTION_I and
CORRECTION_Q return the 18-bit value sign-extended to 32 bits, and a
CORRECTION_Q read that follows the CORRECTION_I read of the same entry returns
the Q part held by that read (specification 10.2). CALIBRATION returns the
format of specification 7.3.3, and DELAY returns delta sign-extended to 32
bits. Counters are 32 bits and wrap.

5.2 Alarms and interrupt
------------------------

Every ALARM bit is sticky and is set as given in the following table.

===  ================  ==============================================================
Bit  Name              Set when
===  ================  ==============================================================
0    layer loss        the layer link is lost after it was up (3.2), including by an
                       lrx reset, which core sees as a loss, but not when the same
                       RESET write resets core, which is then in reset
1    arrival           a layer frame arrives with its lead outside 8 to 135 core
                       cycles while the timer is loaded
2    sync              a sync_in pulse is off the symbol boundary of the loaded timer
3    layer CRC         a layer frame has a bad CRC
4    observation loss  the observation link is lost after it was up
5    obs CRC           an observation frame has a bad CRC
6    correction        any bit of CORR_ALARM is set
7    core phase        the core clock phase check still fails after 8 tries
8    delay             any delay alarm, CORR_ALARM[16] of an antenna, is set
===  ================  ==============================================================

Writing 1 clears a bit, but an event in the same cycle wins, bit 6 sets
again while any bit of CORR_ALARM[15:0] stays set, and bit 8 while any delay
alarm stays set. Events from a domain are ignored
while it is in reset and for 7 ctrl cycles after, so an orx reset alone does
not set bit 4. A stop of the observation clock while the link is up sets
bit 4 when ctrl declares the clock stopped. ALARM, ALARM_MASK and the RESET timers are cleared only by the
full-card reset. irq_n is low while the bitwise AND of ALARM and ALARM_MASK is
not zero, and alarm_n is low while ALARM is not zero, regardless of the mask.

A bit of CORR_ALARM follows the last update of its antenna and subband. It is
set when the needed correction K C/Q is out of range or overflows, and cleared
when an update finds it in range (specification 7.4.3). CORR_ALARM[16], the
delay alarm, follows the last update of the antenna that measured a slope
with DELAY_MU not zero. It is set when the slope is beyond 2.667° per subband
(about 4.2 ns) and cleared when such an update finds it within (specification
7.7.3). A loss of PLL lock
resets the card and so cannot be read back from ALARM. The host sees it only
as a restart with every register at its reset value.

6 Host Weights and Commit
=========================

The host weight RAM holds two sets of 1,024 entries. One is the committed set,
named by COMMIT bit 3, and the other is the staging set, which HOST_WEIGHT
reads and writes. The host updates the weights as follows.

1. Wait until COMMIT bit 0 (commit pending) reads 0.
2. Write the entries to change. The others keep their committed values,
   because the staging set starts as a copy of the committed one.
3. Write 1 to COMMIT bit 0. The set pointer moves at once, so COMMIT bit 3
   changes and commit pending and fold pending are set. A read of HOST_WEIGHT
   now returns the committed entry.
4. The new set is on the air, on all eight antennas, from the first frame whose
   payload word 0 is read after the first fold that latched the new pointer
   has completed.
5. Commit pending clears once that fold has latched the pointer and the new
   committed set has been copied into the new staging set.

A fold takes 1,046 core cycles. A commit is first used at the third payload
word 0 after it at the latest with full frames, and at the seventh with short
frames, when it meets a fold that has just latched the old set. When no
payload word has entered for a whole symbol, a pending swap takes effect at
once, so a commit completes without layer traffic.

After a full-card reset set 0 is the committed set, and a fold of it starts by
itself. Commit pending reads 1 until set 0 has been copied into set 1. The RAM
is never cleared by a reset, so set 0 can hold a staging set that was partly
written before the reset. The banks therefore count as stale, and the outputs
stay muted, until the swap of the fold that the first host commit after the
full-card reset starts. That commit takes a staging set copied from the old
set 0, so the host must write all 1,024 entries before it.

A core reset sets fold pending, and a fold of the committed set starts 4
cycles after the release with the corrections kept in core. A symbol whose
payload word 0 entered while the banks were stale leaves the weighting as
zeros.

7 Requests That Meet
====================

The outcome of every pair of requests that can meet on one register, weight
set or resource is given in the following table, where an access is a register
access over SPI. Where the order is free, either outcome is correct and the
testbench must accept both.

========================================  ============================================================
Requests that meet                        Outcome
========================================  ============================================================
host commit against a pending LMS fold    The commit joins the pending fold. The fold latches the new
                                          set pointer when it starts and uses the latest corrections,
                                          and one swap brings both to the air.
host commit against a running LMS fold    The running fold completes with the set that it latched and
                                          swaps at the next read of payload word 0. The fold for the
                                          commit starts after that swap. No frame mixes two sets.
host commit against a fold start          When the commit and the start of a fold meet in one core
                                          cycle, the fold latches the old or the new pointer (order
                                          free). If it latched the old one, the fold for the commit
                                          follows. The staging copy starts only after a fold has
                                          latched the new pointer.
host commit against a core reset          A commit made while core is in reset ends with 8'hA0. Its
                                          handshake waits for the release, and the fold that the
                                          release starts latches the new pointer.
staging write against a pending commit    Refused with 8'hA2, and the entry keeps its value. The write
                                          is judged on commit pending in the ctrl cycle in which it
                                          would be made.
staging read against a pending commit     Returns the committed entry, which the copy writes into the
                                          staging entry, so the value is the same before and after its
                                          copy.
two commits in a row                      A commit while commit pending is set is refused with 8'hA2
                                          and has no effect. A commit after commit pending has cleared
                                          commits the staging set, which then holds the previous
                                          committed set with any later writes.
access against a reset before request     The domain is in reset or its clock is stopped when the
                                          request would be issued. No request is sent. The data are
                                          zero and the status is 8'hA1. After the release an access
                                          waits 7 ctrl cycles before it starts.
access against a reset in the handshake   The reset is asserted after the request and before the
                                          acknowledge. ctrl withdraws the request and ends the access
                                          with zero data and 8'hA1. The far side returns to idle in
                                          its reset, and an acknowledge that arrives later is never
                                          taken for another access.
access against a reset after acknowledge  The reset is asserted after ctrl has seen the acknowledge.
                                          The access completes with 8'hA0 and the data read before the
                                          reset.
access to lrx or orx, clock stopped       If ctrl has declared the clock stopped, the access ends at
                                          once with 8'hA1. If the clock stops during the access, it
                                          ends with 8'hA1 when the stop is declared or after 64 ctrl
                                          cycles, whichever is first. Nothing of that access completes
                                          when the clock returns.
swap request against a symbol start       The swap takes effect at the next read of payload word 0,
                                          for all eight antennas and the whole frame. A fold that
                                          completes in the same cycle as that read waits for the next
                                          symbol. When no payload word has entered for a whole symbol,
                                          the swap takes effect at once.
configuration write against a copy        A write while a copy to the domain is in flight is followed
                                          by a second copy, so the domain ends with the last value
                                          written. A write while the domain is in reset ends with
                                          8'hA0 and is copied after the release.
RESET write against an access in flight   A RESET write acts in the cycle after SCK rise 48 of its own
                                          frame, so no other host access is then in flight. A transfer
                                          still open to the domain being reset is withdrawn on both
                                          sides. A ctrl reset restarts the commit handshake, and an
                                          unfinished staging copy is made again from entry 0 after one
                                          more fold of the same set.
RELEASE_OFFSET write against a frame      The new value reaches the release within 16 core cycles of
                                          the write. The read position moves at the next subcarrier
                                          boundary, and the rest of the frame being released is sent
                                          as zero. The framer takes the value between the CRC word and
                                          the next marker (3.3). When the new marker phase falls
                                          within two cycles after the framer takes it, the first frame
                                          at the new offset may start one symbol later (order free).
ALARM clear against a new event           The bit stays set.
counter read against an increment         The value from before or after the increment (order free),
                                          never a mixture of the two.
correction update against a fold          The fold uses the corrections as they stood at its start,
                                          because every entry has two copies, and no fold starts while
                                          a batch is being written. The update sets fold pending and
                                          reaches the air with the next fold.
calibrate command against LMS updates     No update runs while a calibration runs, and K is formed
                                          with the corrections in force (specification 7.3.3), so
                                          LMS enable can stay set. The corrections hold through the
                                          calibration, and updates resume after antenna 7 with no
                                          step.
dsp or core reset against an update       An update whose run has ended reaches the air once, whatever
                                          dsp or core reset follows it, and one that a dsp reset meets
                                          before its end is dropped whole (specification 7.6). After
                                          the dsp reload CORRECTION_I and CORRECTION_Q return the table
                                          as core holds it.
core reset against a fold or swap         A core reset abandons a running fold and a pending swap, and
                                          both banks are stale. The fold started by the core release
                                          uses the committed set and the corrections kept in core.
correction read against an update         A CORRECTION_I, CORRECTION_Q, CORR_ALARM or UPDATES read
                                          returns the value before or after the update (order free).
                                          A CORRECTION_Q read that follows the CORRECTION_I read of
                                          the same entry returns the Q part held by that read, so
                                          the pair is one value of the entry even when the update
                                          falls between the two frames. A CORRECTION_Q read of any
                                          other entry, or after a dsp reset, returns the Q part as it
                                          stands.
snapshot arm against a snapshot           An arm while a snapshot is being taken restarts both
                                          halves, and an arm in the cycle in which a held bit would
                                          set wins, so the bit reads 0.
SENT_POWER read against a period end      The value of the last period or of the one before (order
                                          free), never a mixture.
statistics counter read against a frame   SATURATED read during a frame's payload can return a count
                                          part way through that frame (order free).
configuration write against an update     MU, DELAY_MU, P_THRESHOLD and LMS enable are latched when
                                          an update or calibration run starts, so a write applies from
                                          the next run and never within one. DELAY_MU written to 0
                                          while delta moves leaves delta where it is. The subbands
                                          that the next update of each antenna does not update still
                                          take the turn of that antenna's last update, so no
                                          correction steps by more than one update's turn.
delay read against an update              A DELAY read returns delta before or after the update of its
                                          antenna (order free). delta and T are one word, written at
                                          the end of the run with the corrections.
calibrate command with delta nonzero      delta, T and the delay alarms are kept through the
                                          calibration and no correction is turned while it runs. For
                                          an antenna whose delay alarm is clear, K is formed with the
                                          corrections in force, which carry the slope, so the needed
                                          corrections keep that slope and delta measures it on as
                                          before. An antenna whose delay alarm is set keeps every K.
                                          The first update of an antenna after the calibration turns
                                          its subbands that are not updated by the T of its last
                                          update.
calibrate command against a set alarm     The subbands whose CORR_ALARM bit is set when K of their
                                          antenna is formed, and every subband of an antenna whose
                                          delay alarm is set then, keep their CALIBRATION entry, and
                                          their alarms stay set. The CALIBRATION entry of every other
                                          subband is replaced as in specification 7.3.3. The
                                          calibration itself sets neither ALARM[6] nor ALARM[8].
dsp reset against delta                   delta and T return with the corrections from the mirror
                                          when dsp reloads. An update that the reset meets before its
                                          end changes neither (specification 7.6).
calibrate command against a calibration   A CONTROL write with bit 1 set restarts the calibration from
                                          antenna 0. Bit 1 reads 0, so a read-modify-write of CONTROL,
                                          for example to set LMS enable, leaves the calibration
                                          running and it ends as it would without the write.
                                          LMS_STATUS bit 0 stays 1 until then.
========================================  ============================================================
