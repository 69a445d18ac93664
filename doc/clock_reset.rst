.. ===========================================================================
.. clock_reset.rst
.. Clock and reset plan of the card
.. ===========================================================================

==============================
Clock and Reset Plan
==============================

1 Design
========

The card is timed from ref_clk (125 MHz, LVDS on the URC_GPLL0 input). PLL_UR
makes the transmit edge clock, the phase clocks of the core start check and the
ctrl clock. A second PLL makes the dsp clock from the same input. The core clock
is the transmit edge clock divided by 2, so the core domain and the antenna
output cells share one source. The lrx and orx clocks are the forwarded clocks
of the layer and observation links, divided by 2 in their own banks. All of
this is placed in rtl/clock_reset.sv, rtl/rx_phy.sv (layer and observation) and rtl/antenna_phy.sv.

The clocks are listed in the following table, with the net names that the LPF
constrains.

==========  =========  ==================================  =====================================
Clock       Frequency  Source                              Net in the LPF
==========  =========  ==================================  =====================================
ref_clk     125 MHz    pin C25 (URC_GPLL0T_IN)             ref_clk (PORT)
tx edge     250 MHz    PLL_UR CLKOP, bridge, ECLKSYNCB     clocks.tx_pll_clk, tx_eclk
core        125 MHz    CLKDIVF /2 of the tx edge clock     core_clk
phase 0     125 MHz    PLL_UR CLKOS                        clocks.phase_clk
phase 90    125 MHz    PLL_UR CLKOS3                       clocks.phase90_clk
ctrl        50 MHz     PLL_UR CLKOS2                       ctrl_clk
dsp         90 MHz     second PLL CLKOP                    dsp_clk
layer_clk   250 MHz    pin H2 (PCLKT6_0), bank 6 ECLK0     layer_clk (PORT)
lrx         125 MHz    CLKDIVF /2 in bank 6                lrx_clk
obs_clk     180 MHz    pin H25 (PCLKT3_0), bank 3 ECLK1    obs_clk (PORT)
orx         90 MHz     CLKDIVF /2 in bank 3                orx_clk
==========  =========  ==================================  =====================================

2 PLLs
======

Both PLLs take ref_clk. nextpnr places PLL_UR on the dedicated input
(EHXPLL_UR) and the dsp PLL at EHXPLL_LR. Both use CLKOP as feedback. Their
settings are given below. The CPHASE values follow the convention of ecppll
(the primary output at 0), so the 90 degree output is one VCO period later
than the 0 degree output.

The vendor's simulation model of EHXPLLL delays each output after its divider
by (CPHASE + 1) VCO periods for CPHASE below DIV - 1, by none at DIV - 1 and
by CPHASE - DIV + 1 above it, plus FPHASE/8, and the testbench model takes
the same rule for the phases between outputs. That model does not close the
feedback loop. It starts the VCO on a ref_clk edge and warns when the
feedback output has a delay of its own, as CLKOP has here (CPHASE 0 with DIV
2, one VCO period). It then puts every PLL_UR output 2 ns later against
ref_clk than the testbench model, which aligns CLKOP with ref_clk as a closed
loop does, and the dsp clock 1.389 ns later by the same rule, while the
outputs keep their phases to one another. With CPHASE 1, 3, 9 and 4 on CLKOP, CLKOS, CLKOS2 and CLKOS3 and
7 on the dsp CLKOP the phases between outputs stay as given below, the
warning goes, and both models put CLKOP on ref_clk (Primitive Models,
Record). Whether the device aligns CLKOP with ref_clk at the settings below
was not found in the material read. If it does not, the core clock and the
sync_in window (FPGA Interface Specification, section 3.5) move by 2 ns.

==============  ============  ============================  =================
Setting         PLL_UR        Output                        dsp PLL
==============  ============  ============================  =================
CLKI_DIV        1                                           25
CLKFB_DIV       2                                           18
PFD             125 MHz                                     5 MHz
VCO             500 MHz                                     720 MHz
CLKOP_DIV       2             250 MHz, tx edge clock        8 (90 MHz, dsp)
CLKOS_DIV       4             125 MHz, 0 degrees            -
CLKOS2_DIV      10            50 MHz, ctrl                  -
CLKOS3_DIV      4             125 MHz, 90 degrees           -
CLKOS3_CPHASE   1             2 ns after CLKOS              -
==============  ============  ============================  =================

3 Edge Clocks
=============

The edge clocks are used as given in the following table.

======  ======  ==============================================  ==================
Bank    ECLK    Source                                          Loads
======  ======  ==============================================  ==================
2       0       PLL_UR CLKOP, ECLKBRIDGECS, bridge ECLKSYNCB    ODDRX2F (5)
3       0       same net as bank 2                              ODDRX2F (12),
                                                                CLKDIVF (core)
3       1       obs_clk, ECLKSYNCB                              IDDRX2F (4),
                                                                CLKDIVF (orx)
6       0       layer_clk, ECLKSYNCB                            IDDRX2F (12),
                                                                CLKDIVF (lrx)
======  ======  ==============================================  ==================

The antenna bus spans banks 2 and 3, so its edge clock passes ECLKBRIDGECS.
nextpnr-ecp5 places the ECLKSYNCB behind the bridge on the side's bridge
ECLKSYNC bel, and that one ECLKSYNCB drives ECLK0 of both banks. A second
ECLKSYNCB on the bridge output fails placement, because there is only one
such bel per side. The unused CLK1 input of the bridge must stay open, since
nextpnr cannot route a constant onto an edge clock input.

The antenna forwarded clock is an ODDRX2F with the constant pattern 1010,
followed by a DELAYG on the output path (DEL_MODE USER_DEFINED, DEL_VALUE 40).
nextpnr-ecp5 packs a DELAYG between an output DDR cell and its pad as an output
delay of the same IOLOGIC. The delay line is not compensated. The 40 taps
(a quarter period, 1 ns) assume a nominal step of 25 ps. The vendor's
simulation model of DELAYF for the ECP5 delays by 25 ps per tap, but no data
sheet figure for the step or its spread was found, so the step must be
confirmed on the board before release. The antenna budget closes for 17 to
33 ps per tap (FPGA Interface Specification, section 3.6.4). A second edge
clock at 90 degrees would be exact, but it needs a fifth PLL_UR output, and
all four are in use.

Each antenna data lane passes a DELAYG at 0 taps, so that data and clock see
the same fixed delay of the delay line. Each receive data lane of the layer
and observation links passes a DELAYG in ECLK_CENTERED mode, which delays the
data by the insertion delay of the edge clock, so that the forwarded clock,
centred at the pins, stays centred at the IDDRX2F (FPGA Interface
Specification, section 3.6). nextpnr-ecp5 writes a DELAYG's tap
count from DEL_VALUE, so these cells give DEL_VALUE as DELAY0 for the mode's
own count to reach the bitstream.

Each IDDRX2F presents the first bit in time on Q0, and each ODDRX2F sends D0
first. Lane n carries bits 4n+3 down to 4n, most significant first
(specification 3.1), so both PHY wrappers connect bit 4n+3 to the first port,
as given in the following table.

=======  ===================  ===============  ===========================
Cell     First port in time   Bit of lane n    Instance
=======  ===================  ===============  ===========================
IDDRX2F  Q0, then Q1 to Q3    4n+3, then 4n+2  rx_phy, lane_ddr
ODDRX2F  D0, then D1 to D3    4n+3, then 4n+2  antenna_phy, lane_ddr
=======  ===================  ===============  ===========================

The order is taken from the vendor's simulation library for the ECP5 (cell
models IDDRX2F and ODDRX2F). In its IDDRX2F the bit taken on a rising edge of
the edge clock reaches Q0 and the bit of the next falling edge Q1. In its
ODDRX2F, D0 and D2 leave in the high phases of the edge clock and D1 and D3
in the low phases, D0 first. The primitive descriptions of the ECP5 and
ECP5-5G High-Speed I/O Interface technical note and of the FPGA Libraries
Reference Guide were not among the material that could be read, so the
vendor's models are the only evidence.

The testbench models of both cells follow the vendor's models register for
register (Card Testbench and Test Plan, section 2), so they have the vendor's
order, latency and word boundary. Each cell holds a word counter that starts
on the first rising edge of the edge clock after RST falls. RST is released
while the edge clock is stopped, so that edge is also the one on which
CLKDIVF starts SCLK, and the latency is the same after every reset and
relink. The latency of the cells is given in the following table in periods
T of the edge clock (4 ns at 500 Mb/s, 5.556 ns at 360 Mb/s).

=======  ==============================================  =======  ==========  ==========
Cell     Path                                            Latency  500 Mb/s    360 Mb/s
=======  ==============================================  =======  ==========  ==========
IDDRX2F  edge-clock edge that samples the Q0 bit to the  4 T      16 ns       22.222 ns
         SCLK edge that presents it
ODDRX2F  SCLK edge that takes D0 to the start of D0 at   4 T      16 ns       \-
         the pin
=======  ==============================================  =======  ==========  ==========

Against the testbench models used up to commit 8c61aa1, the antenna lanes are
6 bit periods (12 ns) later, and the layer and observation lanes 4 bit
periods (8 ns and 11.111 ns) later, with the same word boundary. With these
cells the latency at the pins at release_offset 160 is 1,130.763 ns, 12 ns
more than before, because the release and the framer follow the timer and
only the antenna side adds to it. A layer marker is seen in the core one
cycle later, so for the same send time its lead is one cycle shorter (90
cycles for the testbench's fronthaul, ARRIVAL_PHASE reading 70). The
observation words arrive 11.111 ns later, which moves no sample, because
frames are aligned on their markers. These figures were measured on commit
83c5415 (Primitive Models, Record).

No vendor model of CLKDIVF was found, so the edge on which SCLK starts is the
testbench model's. If it started one edge-clock period later, as the
vendor's CLKDIVG of the CrossLink family does, the IDDRX2F would be 2 bit
periods shorter and the ODDRX2F 2 bit periods longer, and the latency at the
pins would be 4 ns longer.

The RST input of both cells is asynchronous, so the antenna lanes go low at
the instant the serializer reset (tx_phy_rst) rises. At a full-card reset the
edge clock still runs at that instant, and a lane can change anywhere in its
bit, also within 0.5 ns of an ant_clk edge. The reset cuts the frame in flight
anyway, and the front-end card realigns on the idle pattern when the link
starts again. At a core start retry the reset rises on an edge-clock edge, at
the same instant as a regular bit change.

4 Resets
========

4.1 Full-card reset
-------------------

A low rst_n or a loss of lock of either PLL asserts the full-card reset at once.
It is released two ctrl cycles after rst_n is high and both PLLs are locked.
The full-card reset asserts every domain reset, the frame reset and cfg_rst, and
restarts the core start sequence and the receive edge clock starts. cfg_rst is
the full-card reset in the ctrl domain and is the only reset of the
configuration registers.

4.2 Domain resets
-----------------

Every domain reset is asserted asynchronously and released by two flops on the
domain's own clock. The sources of each reset are given below. The reset
requests come from reg_bus as ``domain_reset_req[4:0]`` (lrx, core, orx, dsp,
ctrl) in the ctrl domain.

=========  ========  ===========================================================
Reset      Clock     Asserted by
=========  ========  ===========================================================
lrx_rst    lrx       full-card reset, request bit 0, lrx clock stopped
core_rst   core      full-card reset, request bit 1, core start not complete
frame_rst  core      full-card reset, core start not complete
orx_rst    orx       full-card reset, request bit 2, orx clock stopped
dsp_rst    dsp       full-card reset, request bit 3
ctrl_rst   ctrl      full-card reset, request bit 4
cfg_rst    ctrl      full-card reset only
=========  ========  ===========================================================

frame_rst holds the symbol timer, the antenna framer, the correction table of
the fold with its mirror, and the core side of the correction transfer. A core
reset alone never reaches it, so a core datapath reset does not cut an antenna
frame short and does not cut or repeat a correction batch. On the dsp side the
request and acknowledge flops of that transfer take only the full-card reset
(dsp_card_rst), so a dsp reset does not withdraw a request once raised.

``domain_in_reset[3:0]`` (lrx, core, orx, dsp) tells reg_bus which domains must
answer with the error status. A bit is set from the request or a stopped clock
until the domain reports its own release. Each domain has a flop that its reset
clears and its clock sets, and that flop is synchronized into ctrl. The bit
therefore clears about two ctrl cycles after the domain left reset, and the
request must be held for at least three ctrl cycles (the register holds it for
16).

4.3 Clock presence
------------------

ctrl watches the lrx and orx clocks. Each of these domains runs a 3-bit counter
that only the full-card reset clears, so it keeps counting while its domain is
held in reset. Bit 2 of the counter (a period of 8 domain cycles) is
synchronized into ctrl. A clock is declared stopped after 16 ctrl cycles without
an edge of that bit, and present again at the next edge. While a clock is
stopped its domain is held in reset, and lrx_clock_present or
orx_clock_present is low. Both clocks are treated as stopped after a full-card
reset until their first edges arrive.

4.4 Receive edge clock start
----------------------------

The CLKDIVF and the IDDRX2F cells of a receive link leave reset while the edge
clock is stopped, so that both start on the same edge. The ctrl domain runs
this sequence after a full-card reset and again each time the link clock is
declared stopped. The ECLKSYNCB stop and the cell reset are asserted, the cell
reset is released at the 5th ctrl cycle and the stop at the 11th. The second
run makes a returning forwarded clock restart the divider and the DDR cells
together.

5 Core Start Sequence
=====================

tx_eclk has two rising edges per ref_clk period, so the CLKDIVF output can rise
with the 0 degree phase clock or 4 ns later. The second case moves every
antenna frame by 2 UI and puts the sync_in sample on its transition. The core
clock is therefore started under control of the 0 degree phase clock and
checked until it has the right phase. The tx edge on which the ECLKSYNCB takes
the stop release depends on the routed delay of the stop path, which is fixed
for a given bitstream. A retry from the same edge would land on the same tx
edge every time, so every retry launches the release from another phase clock
edge.

5.1 Sequence
------------

The sequence runs on the 0 degree phase clock as follows.

1. After the full-card reset the ECLKSYNCB stop and the CLKDIVF reset are
   asserted, and the core and frame resets are held. The first try uses the
   launch at 0 ns (section 5.2).
2. After 8 cycles the CLKDIVF reset (also the ODDRX2F reset) is released while
   the edge clock is still stopped. The three launches that this try does not
   use are cleared.
3. After 8 more cycles the launch of this try is cleared. It releases the
   ECLKSYNCB stop on its own clock edge, and the core clock starts.
4. After 16 more cycles the phase check is read. If it fails at any time in
   the next 8 cycles, the stop and the reset are asserted again, the next
   launch is selected and the sequence returns to step 1.
5. After 8 passing cycles the core start is complete, and the core and frame
   resets are released by their two flops on the core clock.
6. The eighth failed try sets the PLL alarm (ALARM bit 7). The sequence keeps
   retrying through the launches in turn, and the core and frame resets stay
   held until the check passes.

5.2 Stop Launch
---------------

The ECLKSYNCB stop is the OR of four launch flops, one on each edge of the two
phase clocks. A try clears all but one of them in step 2 and the last one in
step 3. The launches are used in the order given in the following table, where
the offset is measured from the rising edge of the 0 degree phase clock.

=======  =================  ============================  ========
Try      Launch net         Clock edge                    Offset
=======  =================  ============================  ========
1, 5     stop_at_0          0 degree, rising              0 ns
2, 6     stop_at_180        0 degree, falling             4 ns
3, 7     stop_at_90         90 degree, rising             2 ns
4, 8     stop_at_270        90 degree, falling            6 ns
=======  =================  ============================  ========

The ECLKSYNCB starts the edge clock at the first of its capture instants after
the release arrives, and these instants repeat every tx period (4 ns). The core
phase therefore depends only on the arrival time modulo 8 ns, and one half of
that range gives the wanted phase. With a fixed stop-path delay the 0 ns and
4 ns launches arrive exactly one tx period apart. They start the divider in
opposite phases, so the second try succeeds whatever the delay.

Duty-cycle error of the phase clocks and skew between the launch nets can move
the 4 ns launch away from exactly one tx period after the 0 ns launch. If the
two arrivals then straddle a capture instant, both start the same phase on
every retry. The 2 ns and 6 ns launches cover this case. Of four launches
spaced by 2 ns, at least one arrives inside the wanted half and 1 ns or more
from its ends. The start therefore completes within four tries as long as the
launches differ from their nominal offsets by less than 1 ns in total.

The unused launches are cleared in step 2 on three different edges, so the OR
sees one input change at a time and cannot glitch. The 90 degree rising launch
takes its input from the falling edge of the 0 degree clock, which gives that
crossing 6 ns instead of 2 ns.

5.3 Phase Check
---------------

The phase check uses a toggle flop on the core clock, cleared by the CLKDIVF
reset. It is sampled on the rising and the falling edge of the 90 degree phase
clock, 2 ns and 6 ns after the 0 degree edge. In the wanted phase the core edge
falls between the 6 ns sample and the next 2 ns sample, so the two samples of
one cycle are equal. In the wrong phase the core edge falls at 4 ns, between
them, and they differ. The check also requires the 2 ns sample to change every
cycle, so a core clock that did not start never passes. A single sample taken
against a toggle of the 0 degree clock would not do, because the parity of two
toggles depends on how many edges the ECLKSYNCB took to start, not on the
phase. The check has a margin of 2 ns each way for the difference between the
core clock and the phase clock insertion delays.

sync_in is registered on the core clock in its I/O cell, and its setup and
hold are budgeted against the window of this check (FPGA Interface
Specification, section 3.5).

5.4 Routed-Delay Bounds
-----------------------

nextpnr-ecp5 does not time the paths from the phase clocks into the ECLKSYNCB
stop and the CLKDIVF reset against the tx edge clock (section 6). The start is
deterministic when the routed delays meet the bounds in the following table.
The place-and-route run must read each net's worst routed delay from the net
delay table that it writes after routing (placement_nets.tsv), and fail when a
net is missing or out of bounds. The divider reset net is also named
clocks.tx_div_rst, clocks.tx_phy_rst and antenna_io.tx_phy_rst, and nextpnr
lists it under one of these names.

==========================  ==========================  ===========================
Net                         Load                        Bound
==========================  ==========================  ===========================
clocks.stop_at_0            OR LUT of the stop          within 0.4 ns of the others
clocks.stop_at_90           OR LUT of the stop          within 0.4 ns of the others
clocks.stop_at_180          OR LUT of the stop          within 0.4 ns of the others
clocks.stop_at_270          OR LUT of the stop          within 0.4 ns of the others
clocks.tx_eclk_stop         ECLKSYNCB STOP              at most 32 ns
tx_phy_rst                  CLKDIVF RST, ODDRX2F RST    at most 32 ns
==========================  ==========================  ===========================

The router gives the launch nets, which no clock times, any free path. After
routing, the flow therefore routes them again over the pips left free around
their cells, the slowest on its fastest path and the others on paths of about
the same delay, and keeps the router's paths when it cannot do better. The
spread is the largest minus the smallest of the four launch-net delays.
Each launch net has the OR LUT as its only load, so its worst delay is the
delay of the launch. Of the 1 ns margin of section 5.2, 0.4 ns is given to
routing. The other 0.6 ns must hold the duty-cycle and phase error of the two
PLL outputs, their jitter, the clock skew between the four flops and the
capture window of the ECLKSYNCB. nextpnr reports none of these. The sysCLOCK
PLL Timing table of the ECP5 and ECP5-5G Family Data Sheet and the ECP5
sysCLOCK PLL/DCS/DCC technical note were searched for these figures and were
not among the material that could be read (FPGA Interface Specification,
section 3.6.1), so the 0.6 ns stays an assumed allowance. If these terms
exceed it, a start can need more than four tries, and after eight failed
tries ALARM bit 7 is set while the retries go on. The phase check still
rejects every wrong phase, so the outputs never run on the wrong core phase.

The stop and reset nets only have to keep the steps in order, and 32 ns leaves
more than 20 ns in each case. The CLKDIVF reset is released at least 68 ns
before the earliest launch. After a failed check the stop closes the edge clock
within 8 ns plus its route, well inside the 64 ns before the reset is released
again. The phase check is read 118 ns after the latest launch and needs about
48 ns of that, plus the stop route, to settle.

6 Crossings
===========

The crossings of the card, their methods and their bounds are listed in the
following table. The first eighteen are those between the datapath domains
and at the sync_in pin, and the rest are inside clock_reset. The held values
and the RAM read ports are quasi-static paths, which nextpnr reports but does
not check. The rule named in the last column sets the bound of every routed
path of the crossing (section 6.1), and the place-and-route run checks it
(section 6.2).

=================  ================  =============================  ============================================  ==========
From               To                Signals                        Method                                        Bound
=================  ================  =============================  ============================================  ==========
lrx                core              layer words                    release buffer in DP16KD, write side tagged   RAM
                                                                    by symbol, read released by the symbol timer
lrx                core              framing, heartbeat, frame      two flops each, the frame id held from the    sync, held
                                     marker toggle and frame id     marker toggle until the next marker
core               lrx               relink request                 two flops                                     sync
core               dsp               reference samples              DP16KD ports on both clocks, slot tag and     RAM, held,
                                                                    completion toggle                             sync
orx                dsp               observation samples            capture RAM in DP16KD, two halves that        RAM
                                                                    toggle at every marker, each read only after
                                                                    its descriptor has crossed
orx                dsp               capture descriptor             four-phase request and acknowledge,           held, sync
                                                                    descriptor held stable, idle on either reset
dsp                core              correction batch               four-phase request and acknowledge, 16        held, sync
                                                                    entries in LUT RAM written before the
                                                                    request and read while it is high, both
                                                                    ends reset only with the full card
core               dsp               correction mirror after a dsp  mirror RAM and written flags, read by dsp     RAM, held,
                                     or full-card reset             only after the transfer has ended and the     sync
                                                                    core side has been idle for 8 cycles
ctrl               dsp               full-card reset for            two flops on dsp_clk                          reset
                                     CALIBRATION and CORR_ALARM
dsp                ctrl              calibration running, reload    two flops fed from a dsp register, the        sync
                                     done, correction alarm         reload end through the domain released flop
lrx, core,         ctrl              link status, lane lock, mute,  two flops per bit, events as toggles through  sync
orx, dsp                             error and alarm events         a pulse synchronizer
core               ctrl              SENT_POWER and sent snapshot   dual-clock RAMs, read only in the published   RAM
                                     RAMs                           bank or while the snapshot is held
core               ctrl              SENT_POWER bank and ready,     two flops each, the bank flipped 8 core       sync, held
                                     sent snapshot done and symbol  cycles after the last write, ready 8 cycles
                                                                    later; done ignored for 8 ctrl cycles after
                                                                    an arm, the symbol held from done
ctrl               core              snapshot arm and antenna       pulse synchronizer, antenna held in ctrl      sync, held
ctrl               orx               observation snapshot request   four-phase request and acknowledge, antenna,  sync, held
                                                                    symbol and samples held from the acknowledge
ctrl               core, dsp,        register access and            four-phase request and acknowledge, error if  held, sync
                   lrx, orx          configuration copy             the far side is in reset
ctrl               core              host weights, commit           host weight RAM written by ctrl, read by      RAM, sync
                                                                    core after a commit handshake
sync_in pin        core              symbol sync                    input register, setup and hold budgeted       pin
                                                                    against the core phase of section 5
any                every domain      domain resets                  asynchronous assertion, release by two flops  reset
                                                                    on the domain clock
PLL lock           ctrl              full-card reset                asynchronous assertion, release by two flops  reset
                                                                    on ctrl_clk
ctrl               phase 0           full-card reset                two flops on the phase clock                  reset
phase 0            phase 90          phase check reset, retimed     reset released 32 cycles before the check is  reset,
                                     stop holds                     read; stop holds moved on the opposite edge   retime
core               phase 90          core toggle                    sampled on both edges, result through two     sample,
                                                                    flops into the phase 0 domain                 sync
phase 0, phase 90  tx edge, core     ECLKSYNCB stop, CLKDIVF reset  reset from a phase 0 register, stop from      core start
                                                                    four launch flops (section 5.2), both
                                                                    released while the edge clock is stopped
lrx, orx           ctrl              clock presence                 counter bit of 8 domain cycles, two flops;    sync,
                                                                    the counter cleared by the full-card reset    reset
                                                                    without a synchronizer
lrx, core,         ctrl              domain released                one flop per domain, two flops into ctrl      sync
orx, dsp
ctrl               lrx, orx cells    ECLKSYNCB stop, cell reset     ctrl registers, cell reset released while     edge start
                                                                    the edge clock is stopped
phase 0            ctrl              PLL alarm                      two flops                                     sync
=================  ================  =============================  ============================================  ==========

6.1 Bounds
----------

Every bound follows from what orders the signals of a crossing. The rules are
given in the following table, where T is the period of the capturing clock.

==========  ==============  ==============================================================
Rule        Bound           Reason
==========  ==============  ==============================================================
sync        T               A bit into the first flop of a two-flop synchronizer, or into
                            the toggle flop of a pulse synchronizer. Nothing is ordered by
                            the delay, but the latencies of sections 4 and 5 and the
                            settle times of the statistics count the bit as reaching its
                            first flop within one capture cycle.
direct      T, no logic     The sync rule, and the first flop is fed straight from a
                            register of the launching clock. A LUT ahead of it can drop
                            for a moment when two of its inputs change on one edge, and
                            the synchronizer can sample that glitch.
held        2T - 1 ns       Data launched no later than the request or toggle that
                            announces it and held until the acknowledge. The request
                            passes two flops, and the data is taken on the edge after the
                            second, so the data may arrive up to two periods after the
                            request. 1 ns is kept for clock skew and setup.
reset       T               Assertion is asynchronous and needs no bound. The release
                            reaches the two flops of the synchronizer within one cycle, so
                            it is seen within three cycles, two for the flops and one for
                            the route. The clock watch counters, released without a
                            synchronizer, may start one count late, which only shifts
                            their phase.
RAM         no path         A DP16KD array has no timing path from one port to the other.
                            A word is written before its tag or toggle is launched, and it
                            is read only after that toggle has passed its synchronizer, so
                            the order holds for any routed delay. The toggle is bounded by
                            the sync rule.
core start  section 5.4     The four launch nets within 0.4 ns of each other, the stop and
                            the divider reset within 32 ns.
retime      5 ns            The phase 0 falling edge and the next phase 90 rising edge are
                            6 ns apart, and so are the phase 0 rising edge and the next
                            phase 90 falling edge. 1 ns is kept for the phase error and
                            skew of the two PLL outputs.
sample      1.5 ns          The core toggle must change between the 6 ns sample and the
                            next 2 ns sample (section 5.3), so its path and the difference
                            of the core and phase clock insertion delays must stay under
                            2 ns. 0.5 ns is left for that difference, which nextpnr does
                            not report.
edge start  40 ns           The cell reset is released at the 5th ctrl cycle and the stop
                            at the 11th (section 4.4), 120 ns apart. Two ctrl cycles each
                            keep them in order with 80 ns to spare.
pin         \-              An input pin, timed in the FPGA Interface Specification.
==========  ==============  ==============================================================

The correction batch is a crossing of the held kind through LUT RAM. Its
words are written on dsp_clk and read asynchronously into core registers, so
the path is timed from the write clock with an assumed write-to-output delay
of 2 ns and held to 2T - 1 ns.

6.2 Routed Check
----------------

nextpnr-ecp5 reports a path between two clocks only as a maximum delay and
checks it against no constraint, and it reports only the worst path of each
pair of clocks. The place-and-route run therefore times every crossing path
itself. After routing, flow/dump_crossings.py follows each path from a
register, RAM or PLL lock output through LUTs and carry cells to a register,
RAM or clock cell input, and writes every path whose ends are on different
clocks, with its routed delay, to crossings.tsv in the seed's folder. The path
delay is the sum of its routed net delays and the cell allowances in the
following table. nextpnr gives no cell delay to its scripts, so each allowance
is at or above the figure for that arc in nextpnr's own path reports for speed
grade 8.

=================================  =========
Cell arc                           Allowance
=================================  =========
flop clock to output               0.40 ns
LUT input to output                0.20 ns
carry input to output              0.36 ns
carry in to carry out              0.06 ns
LUT RAM read address to output     0.40 ns
LUT RAM write clock to output      2.00 ns
MULT18X18D clock to output         0.60 ns
DP16KD clock to output             4.40 ns
LSR setup                          0.30 ns
DP16KD input setup                 0.20 ns
=================================  =========

flow/check_crossings.py gives each path to the first row of
constraints/crossings.tsv whose clocks and name pattern match it, and applies
that row's rule with the path's own capture clock. A spread row only collects
its paths, which must also meet a later row. It fails on a path over its
bound, on a path through logic in a direct row, on a row that no path
matches, and on a path between two clocks that no row names, and it writes
crossings.txt with one line per row. ``make pnr``
runs it on every seed, and flow/seed_verdict.py counts a seed as met only when
both its timing summary and its crossings are met. The rows are listed below.

==================  ===================================  ==========
Row                 Paths                                Rule
==================  ===================================  ==========
launch_spread       stop_at_0, 90, 180 and 270           core start
launch_stop         the same, into the ECLKSYNCB stop    core start
divider_reset       tx_phy_rst into CLKDIVF, ODDRX2F     core start
                    and the core toggle
launch_retime       stop holds into the phase 90 flops   retime
phase_sample        core toggle into the phase samples   sample
rx_edge_start       layer and observation edge clock     edge start
                    stops and cell resets
reset_assert        every LSR input reached from         reset
                    another clock
synchronizer        every first flop of a synchronizer   direct
register_request    request and tag of the register      held
                    and copy crossings
register_handshake  request bit of those crossings       sync
register_response   response and tag paths back into     held
                    ctrl
capture_descriptor  capture descriptor                   held
correction_batch    correction batch LUT RAM             held
correction_delay    delay word of the batch, held in a   held
                    register beside the LUT RAM
correction_mirror   written flags of the mirror          held
history_tags        slot tags of the reference history   held
sent_snapshot       sent snapshot symbol                 held
snapshot_antenna    antenna of the snapshot arm          held
obs_snapshot        observation snapshot antenna and     held
                    symbol
marker_id           layer frame id                       held
==================  ===================================  ==========

``make report-check`` runs the check on a small table with one path file
that meets and six that must fail: a path over its bound, a launch spread
over its bound, a row without paths, a path that no row names, a line that
does not parse and a path through a LUT into a synchronizer. It also runs the dump inside nextpnr on a two-clock test
design with a synchronizer, held data and a LUT RAM read on the other clock.

Paths from and to pins are left out, as are paths between the two edges of
one clock, which nextpnr times itself. The check sees each path as routed in
nextpnr's delay model. It does not see clock insertion delays, and it cannot
see a crossing that synthesis turned into a path inside one domain.

The dump takes the clock of a multiplier from its register settings and
counts an enable or reset input only when one of its registers selects it,
because the lines of a DSP block are shared (section 6.5).

6.3 Reset Paths and the LPF
---------------------------

nextpnr-ecp5 reads ``BLOCK RESETPATHS;`` and ``BLOCK ASYNCPATHS;`` and does
nothing with them. Its LPF reader takes both statements without a message,
and a two-clock test design gave the same timing report with and without
them, in which the path from a reset register to the LSR of a flop on the
other clock was still reported as a path between the two clocks. The LPF
leaves them out, and flow/check_pins.py refuses any BLOCK statement.

nextpnr times the release of every domain reset within its own domain like
any other path, because the ECP5 LSR input has a setup time. The asynchronous
assertion paths into the reset synchronizers (the full-card reset, the reset
requests, the stopped-clock flags, the core start and the PLL lock) cross
clocks, and their routed delays are held to the reset rule by the check of
section 6.2.

6.4 Launch Skew Beyond the Bound
--------------------------------

The four launch nets are equal only in nextpnr's delay model. In silicon,
routing, clock skew and the duty cycle of the phase clocks can move the
launches by more than the 1 ns of section 5.2. The 0 ns and 4 ns launches may
then both start the wrong phase. The phase check fails on each such start,
and the sequence goes on to the 2 ns and 6 ns launches on the third and
fourth tries (section 5.1). Every try starts the wrong phase only if the four
arrivals, taken modulo 8 ns, fall within one 4 ns half, which needs errors of
about 2 ns in total against the nominal offsets. The eighth failed try then
sets the PLL alarm (ALARM bit 7), and the core and frame resets stay held
while the retries go on.

Both outcomes are shown on the testbench models. In core_start_skew the stop
path is fixed at 1 ns and the 4 ns launch arrives 2 ns late, so the first two
tries start the wrong phase, and the 2 ns launch of the third try starts the
core clock on the 0 degree phase clock with no alarm. In core_phase_alarm every
start is held to the wrong edge, and the eighth failed try raises the alarm
(Card Testbench and Test Plan, sections 3.3.3 and 3.3.5).

6.5 DSP Block Clocks
--------------------

The four MULT18X18D of a DSP block share its four CLK, four CE and four RST
lines. The placer of nextpnr-ecp5 allows any multipliers in one block as long
as each group of lines carries at most four nets. After placement it gives
each net of the block one line and renumbers the registers' selections to
match, and its timing takes every multiplier register on CLK0. A dsp_clk
multiplier placed beside core_clk ones was therefore timed against
core_clk, and its own paths against no period. Every seed of the release
commit a45b66f had one to four such blocks.

Every DSP block is kept on one clock. flow/dsp_clocks.py runs as nextpnr's
pre-route script, after the renumbering. It finds each block whose registers
select more than one clock net and moves the multipliers of one clock to free
sites in blocks of that clock or in empty blocks. It keeps the clock whose
multipliers cost less to move, counted as the distance to the cells on their
data and product nets, and then assigns the lines of every changed block
again, so that each register keeps the clock, enable and reset nets it
selected. A block that cannot be split fails the run. The moves come after
the placer's refinement, so the moved multipliers are timed only by the
report after routing, which each seed must meet.

Every CE line of a multiplier must be high and every RST line low. The
bitstream carries no enable selection for the product register, and none
for its reset at the odd sites of a block, so the line that the product
register takes in silicon is not known. dsp_mult ties CE0 to CE3 high and
RST0 to RST3 low, and each multiplier loads its operands on every cycle. A
unit that needs to know which products are valid pipelines the valid flag
in the fabric beside the block, with the product's latency, and never gates
the block. nextpnr keeps only the nets that a register selection it knows
takes, so after placement CE1 to CE3 and RST1 to RST3 are open, and an open
line reads whatever the unconfigured routing gives it. flow/dsp_clocks.py
therefore connects every free CE line of a block to the VCC net and every
free RST line to the GND net before routing.

After routing, flow/dump_dsp_blocks.py writes the net routed to each line
and the clock of every multiplier to dsp_blocks.tsv in the seed's folder,
and flow/check_dsp_blocks.py fails the seed on a block with two clock nets,
on a register clocked from a line other than CLK0, on a line that carries
two nets, and on a CE line not routed from the VCC net or an RST line not
routed from the GND net. Both take the clocks from the nets and the register
settings, not from cell names. ``make pnr`` runs the check on every seed,
and flow/seed_verdict.py counts a seed as met only when its DSP blocks are
met. ``make report-check`` runs the check on one good dump and on eleven
that must fail: two clocks in one block, a register on CLK1, two enables on
one line, an operand strobe on CE1, an enable tied low, an open enable, an
enable connected but not routed, a reset net, an open reset, a line that
does not parse and a dump without multipliers.
