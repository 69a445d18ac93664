.. ===========================================================================
.. design_review.rst
.. Review findings and the fix for each
.. ===========================================================================

=============================================
Beamforming and Equalizer Card, Design Review
=============================================

1 Review
========

The Beamforming and Equalizer Card, FPGA Architecture was reviewed before
design work by reviewers who had no part in it and who were given only the
requirements and that plan. They worked concrete cases through it (rates,
buffer depths, clock crossings, resources and pins), recomputed its budgets and
reported only faults that they could show. Their findings are R1 to R9.
Findings S1 to S5 came from a later reading of the plan against the
requirements, without a run. Findings S6 to S15 were found by working cases
through the Beamforming and Equalizer Card, FPGA Specification, and section 3
gives the case for each of S6 to S13. Findings S16 to S24 came from a review of
the adaptation path's plan (specification sections 6 to 10 and the unit
interfaces) before its RTL was written, by a reviewer who had no part in it
and was given only the requirements and that plan. Findings C1 to C10 came
from the closure of the whole card at its pins, its crossings and its timing
margin, from the runs and reports that the table names. Findings V1 to V8 came
from a search of the vendor's documents and simulation models for the device
figures that the budgets had assumed, and from nextpnr-ecp5's cell figures and
the routed delays of the release seeds read beside them. Finding V9 came from
reading the DSP blocks of the routed seeds, and findings V10 to V12 from
setting every parameter of the vendor cells beside the bitstream's settings
(Hand-off, section 9). Findings D1 to D5 came from a
review of the per-antenna delay term's plan, given the requirements, the plan
and the specification, before design work on the term, finding D6 from the
loop study of the term, finding D7 from a card test of a calibration in
service, and finding D8 from a second loop study of the walk of D6. Findings
E1 to E4 came from cases worked through the RTL and the flow of the release
1.2 candidate, 28d9c22, findings E5 to E7 from cases run against release 1.3,
b46609a, and finding E8 from the out-of-context runs of the fix of E7.

The fix in the table is the one that the specification takes, and the column
Taken in gives its section, or flow where the fix lies in the build flow.
Where the specification does not take the whole fix, the cell says what is
missing.

1.1 Severity
------------

The severities are defined below.

========  ======================================================================
Severity  Meaning
========  ======================================================================
Serious   the beam or the latency on the air is wrong in normal operation, or
          after an ordinary host action or reset
Moderate  the fault needs a particular sequence or limit and costs an outage,
          a trapped loop or a hung access, but no wrong beam
Low       a status bit, a header flag or a host procedure is wrong, with no
          effect on the air when the host follows the interface
========  ======================================================================

1.2 Status
----------

The status column gives what was run, with the values below. The commit
named is the one on which the covering test was first seen to pass. Every
covering test passed again in the CI run on commit 30074bc, given in the Card
Testbench and Test Plan, section 6. The tests added later (loop_registers
for S20 to S22, loop_transfer_resets and core_clock_loss for S17 and S18,
loop_recalibration for S19) passed in the release run given in the README.
The place and route results are those of the release run, given in the Place
and Route of the Card, Record, except for C9, whose run is given in section
17 of that record. The rows D1 to D5 name the release 1.1 run on 9cf5215,
given in the README, in which every test of the delay term passed. D6 names
the loop study's run, in which the longest empty subband missed its 1°, and
D8 the loop study's run with the turn of D8, in which it met it. V2 names
the card run of the Primitive Models, Record, and V9 to V12 and D7 the
runs of make seeds, make tb and make cell-settings on ab82810, given in the
README.

===============================  ===============================================
Status                           Meaning
===============================  ===============================================
pass, commit                     the covering test ran on that commit and passed
fail, commit                     the covering test ran on that commit and failed
pass, record, commit and seed    the full place and route of that commit and
                                 seed met the finding's figures
read, commit                     settled by reading the vendor's documents or
                                 models against that commit, with no test in
                                 the repository
open                             no test or run covers it yet
===============================  ===============================================

2 Findings
==========

Every finding is listed below with the case that fails, its fix and the test or
run that covers it.

===  ============================================  ========  ============================================  ==========  =================================  ====================
ID   Failing case                                  Severity  Fix, or reason for none                       Taken in    Covered by                         Status
===  ============================================  ========  ============================================  ==========  =================================  ====================
R1   C/Q converges to the inverse of the chain     Serious   Calibration reference K per antenna and       7.1, 7.3.3  loop_step, loop_calibration,       pass, b57b49f
     and the observation path together. A                    subband (128 entries), captured with the                  loop_step_full
     residual 6 ns observation delay (0.22                   corrections in force, and the update theta +
     sample) tilts the phase by ±28.5° at the                mu (K C/Q - theta) (specification 7.1).
     outer subband centres, so subbands 0 to 2
     and 13 to 15 sit at the limit with the alarm
     set, and the inner ones radiate the inverse
     of the observation path.
R2   A reset of one domain lost state that it did  Serious   Configuration registers live in ctrl and are  9.2         domain_resets                      pass, b57b49f, also
     not own. A core reset alone reloaded the                cleared only by a full-card reset. The core                                                  loop_resets for the
     default release offset and restarted the                copy of release_offset is held by the frame                                                  dsp reset
     symbol timer off phase, and could swap in a             reset, and the dsp copies are reloaded after
     half-folded bank. A dsp reset alone returned            a dsp reset. After a core reset both banks
     mu and the calibration to their defaults, a             are stale and the outputs stay muted until a
     gain step on the air.                                   fold, a swap and the next sync_in pulse.
R3   Crossings lost step when one side was reset.  Serious   Four-phase handshakes that idle on reset.     9.1         domain_resets (register access,    pass, b57b49f
     A toggle handshake whose acknowledge reset              Dual-clock FIFOs and RAM crossings are reset              configuration copy and commit
     to 0 saw a phantom request and read the                 as a whole from either side and restart at a              handshake), loop_resets (capture,
     correction RAM while dsp wrote it. A Gray               frame start. The correction reload is a                   correction transfer and reload)
     FIFO whose write pointer jumped from 37 to 0            crossing of its own. The Clock and Reset
     showed 91 words in a 64-word FIFO.                      Plan lists every crossing with its method.
R4   The core clock divider can start on either    Serious   The stop is released from a 125 MHz PLL       9.1         latency_resets, also with the      pass, 06f16b4, and
     of the two tx edges in a ref_clk period.                output in phase with ref_clk. The core phase              stop delay fixed at 0 to 3.5 ns    with fixed stop
     With the edge clock stop released from the              is then checked, and a wrong phase is                                                        delays on 2bb9c7b
     50 MHz ctrl clock, successive resets moved              retried from the next of four phase-clock
     the core phase by 4 ns. Every antenna frame             edges. The core and frame resets are held
     moved by 2 UI and the sync_in sample sat on             until the phase matches, so sync_in is
     its transition.                                         sampled at one phase only.                                core_start_skew, launch skew       pass, 066e2ab
                                                                                                                       beyond its bound
R5   Gating the update on observed power lets an   Moderate  The update is gated on the sent power P       7.3.5, 7.5  loop_empty_subbands                pass, b57b49f
     empty subband pull its correction. C is 0               against P_THRESHOLD, so an empty subband
     while Q holds noise and distortion, so each             keeps its correction.
     visit scales theta by 1 - mu (-1.16 dB at mu
     = 1/8).
R6   With one LMS fold per symbol, a host commit   Moderate  A single fold-pending flag, a fold only       8           commit_phase_sweep                 pass, 06f16b4
     at phase 3,500 rewrote the pending shadow               while no swap is pending, the set pointer
     bank, and the swap put antennas 0 to 3 on               latched at fold start, a commit-pending bit
     the new set and 4 to 7 on the old one. A                and staging writes refused while it is set.
     staging write could also land before a
     deferred commit.
R7   At a return latency of 110 µs the correlator  Moderate  A slot tag is checked when the correlator     7.5         loop_late_return                   pass, b57b49f
     starts at 164.8 µs, after symbol n+5 has                starts and again after its last read, and a
     begun to overwrite slot n, so subbands 0 to             capture whose slot was overwritten is
     4 are correlated against the wrong symbol               discarded and counted. Five slots cover a
     while the tag still matches.                            return latency below about 101 µs.
R8   The weighting units do not fit in a column    Moderate  Regions per unit stalled the placer, so none  flow        pnr                                pass, Place and
     on the right. DSP blocks form three rows and            is used. The products use the MULT18X18D                                                     Route of the Card,
     DP16KD four rows across the device, and the             registers, so a unit's logic need not sit                                                    Record, section 12,
     right half has 72 multipliers and 96 RAMs               beside its DSP block, and the broadcast and                                                  fe0baa6 seed 2
     against the 64 and 112 that the forward path            gather are register chains whose steps fit
     needs.                                                  the distances.
R9   At 12.5 MHz the oversampled SPI sees the SCK  Moderate  SCK at most 6.25 MHz and a turnaround byte    10.1        spi_timing                         pass, b57b49f
     falling edge 20 to 40 ns late and changes               between the address and the read data. A far
     MISO 45 to 65 ns after it, past the master              read that has not answered by data[31] ends
     sample at 40 ns. A read from a 90 MHz domain            with 8'hA1.
     also needs about 155 ns.
S1   A ctrl reset returned the configuration       Serious   Configuration registers and the committed     9.2         domain_resets (ctrl reset, then    pass, 06f16b4
     registers to their defaults while core kept             set pointer are cleared only by a full-card               core reset, release_offset 200)
     its copy. A later core reset reloaded the               reset. A ctrl reset clears SPI, bus and
     default release_offset, and the latency                 handshake state only.
     moved by 32 cycles against the other cards.
     The committed set pointer behaved the same
     way.
S2   A register access to lrx hung when the layer  Moderate  ctrl declares a stopped lrx or orx clock      9.2         clock_stop_access                  pass, 06f16b4
     clock stopped. A pulled cable does not reset            after 16 ctrl cycles without an edge, holds
     lrx, so the request was never acknowledged,             that domain in reset, withdraws the request
     later accesses blocked and the old one                  and returns 8'hA1. Every far access ends
     completed late when the clock returned.                 after at most 64 ctrl cycles, with 8'hA1 on
                                                             a time-out.
S3   Rejecting an update that leaves the range     Moderate  The update is clamped in amplitude and        7.4         loop_clamp                         pass, b57b49f
     can trap the loop. From -1.4 dB at -10° to              phase, never rejected. The alarm is set only
     -1.4 dB at +10°, the straight-line step with            when K C/Q itself is out of range.
     mu = 1/2 lands at -1.53 dB and is rejected
     on every visit.
S4   After set B was committed the staging half    Serious   The staging set starts as a copy of the last  8           spi_weights_commit (set 1 differs  pass, 06f16b4
     still held set A. Writing antenna 3 only and            committed set, and commit pending stays set               from set 0 in antenna 3 only)
     committing put A back on the other seven                until the copy is done.
     antennas.
S5   The antenna link could not send the mute      Moderate  The symbol timer and framer take the frame    5.3, 9.2    domain_resets, latency_resets      pass, 06f16b4
     flag while core was in reset, because the               reset, asserted only on a full-card reset or
     symbol timer and the framer were in the core            a loss of the core clock, so a core reset
     domain.                                                 gives muted frames with zero payload.
S6   A RELEASE_OFFSET write in traffic cut the     Moderate  A new value moves the read position at the    4.2         release_offset_write               pass, 06f16b4
     frame in flight and placed a marker inside              next subcarrier boundary and ends the frame
     it (see 3.1).                                           being released, whose remaining words are
                                                             absent. A subcarrier is decided only over
                                                             four consecutive reads. The framer takes the
                                                             value between a CRC word and the next
                                                             marker. The change costs up to one frame,
                                                             sent with zero payload, and one marker gap
                                                             differs from 4,000 words.
S7   A core reset moved the antenna markers twice  Moderate  The copy of release_offset used by the        9.2         domain_resets (release_offset      pass, 06f16b4
     when release_offset was not the default,                release and the framer is held by the frame               200)
     because the framer lost its copy of the                 reset, so it keeps its value through a core
     offset (see 3.2).                                       reset.
S8   After a core reset alone the outputs stayed   Serious   A core reset sets fold pending, and a fold    8           latency_resets, domain_resets      pass, 06f16b4
     muted until the host committed again, and a             of the committed set starts 4 cycles after
     commit pending at the reset was never served            the release.
     (see 3.3).
S9   A core reset returned the fold's copy of the  Serious   The correction table in core keeps its        9.2         loop_resets (core reset with the   pass, b57b49f
     corrections to unity while dsp kept its own,            contents through a core reset. Only the                   table kept in core)
     and a dsp reset soon after reloaded unity               frame reset of a full-card reset sets it to
     (see 3.4).                                              unity.
S10  A second commit while commit pending was set  Serious   A commit while commit pending is set is       8, 10.1     commit_while_pending               pass, 06f16b4
     flipped the set pointer back, and the old               refused with 8'hA2 and has no effect.
     set stayed on the air (see 3.5).
S11  A ctrl reset during the staging copy left a   Serious   The committed set pointer and commit pending  9.2         ctrl_reset_in_copy                 pass, 06f16b4
     half-copied staging set, which brought back             survive a ctrl or core reset. The commit
     weights from two commits ago (see 3.6).                 handshake restarts after a ctrl reset, and
                                                             the copy is made again from entry 0 after
                                                             one more fold of the same set.
S12  A registered framer could not put the bank    Low       Flag bit 1 is the bank of payload word 0,     5.2         bank_flag, and the bank flag       pass, 06f16b4
     of payload word 0 into the header flag,                 zero when that word is not valid.                         check in every test
     which leaves one cycle earlier (see 3.7).               weight_path gives that bank two cycles
                                                             before the word leaves (ant_bank_ahead), and
                                                             the framer stages the header with it a cycle
                                                             ahead.
S13  RESET bit 4 cleared its own request, so the   Moderate  The RESET timers are cleared only by a full-  10.1, 10.2  domain_resets (ctrl reset and the  pass, 06f16b4. The
     ctrl reset lasted about 2 cycles instead of             card reset, so a ctrl reset lasts 16 cycles.              next access)                       reset length is not
     16, and the status byte of the same frame               The frame that requests it ends with no                                                      checked.
     was lost (see 3.8).                                     status, and after a ctrl reset the SPI slave
                                                             waits for spi_cs_n high.
S14  ALARM bit 7 (PLL) was cleared by the full-    Low       Bit 7 reports the core clock phase check      9.1, 10.2   core_phase_alarm                   pass, 52bdef6     
     card reset that a loss of lock causes, so               failing after 8 tries, and the retries go
     the host could never see a loss of lock                 on. A loss of lock shows only as a restart
     there.                                                  with the configuration at its defaults.
S15  After a full-card reset no committed set      Low       After a full-card reset set 0 is committed    8           latency_resets (muting checked up  pass, 06f16b4
     existed and the host weight RAM held old                and folded by itself, and the banks count as              to the COMMIT write)
     contents. A first update that wrote antenna             stale, with the outputs muted, until the
     3 only radiated those contents on the other             swap of the fold that the first host commit
     seven antennas.                                         starts. The host writes all 1,024 entries
                                                             before that commit (Beamforming and
                                                             Equalizer Card, FPGA Interface
                                                             Specification, section 6).
S16  A muted antenna frame was still written into  Serious   A slot becomes valid only when its antenna    7.5         loop_resets (core reset)           pass, b57b49f
     the reference history as weighted samples.              frame left with the mute flag clear, so the
     After a core reset the frames stay muted                observation of a muted frame finds no slot
     until the next sync_in, up to 256 symbols,              and is discarded.
     while every capture of noise updated the
     corrections to the clamp boundary with all
     alarms set.
S17  A dsp reset during a correction transfer      Moderate  The request, the acknowledge and the core     7.6, 8      loop_transfer_resets (a dsp and a  pass, eac4428
     could clear the entries that core was still             side of the transfer take only the full-                  core reset in each phase of the
     writing, putting zeros into the fold's table            card reset, and the entries are held in                   transfer)
     and the mirror.                                         registers without a reset, so a transfer
                                                             whose request has risen is completed once,
                                                             whatever dsp or core reset comes. The dsp
                                                             reload waits for it to end, and no fold
                                                             starts during a batch.
S18  A frame reset from a lost core clock set the  Moderate  The frame reset comes only with the full-     7.6         core_clock_loss (ref_clk stopped   pass, eac4428. No
     core table and its mirror to unity while the            card reset, a loss of PLL lock included,                  with corrections away from unity)  update runs after
     dsp copy kept the old corrections, so the               which resets dsp too, so the dsp copy is                                                     the clock loss.
     next update stepped the air by up to 1.3 dB             reloaded from the mirror, and all three
     and 17.5°.                                              tables return to unity together.
S19  Calibration needs the corrections at unity,   Moderate  K is formed times the correction in force     7.3.3       loop_recalibration                 pass, 6087148
     which only a full-card reset gives, so a                (K = theta Q / C), so the needed correction
     calibration in service costs an outage, or              equals it at calibration and the loop holds
     the corrections walk to unity after it.                 it. The calibrate command can be given with
                                                             LMS enabled and no step follows.
S20  CONTROL[1] is both the command and its        Low       CONTROL[1] is a write-one command that reads  10.2        loop_registers (read-modify-write  pass, 5ef8346
     status, so a read-modify-write of LMS enable            0, and the calibration status is                          of CONTROL during the
     during a calibration restarts it.                       LMS_STATUS[0], so a read-modify-write of                  calibration, LMS_STATUS around
                                                             CONTROL leaves a calibration running.                     its end)
S21  CORRECTION_I and CORRECTION_Q are read in     Low       A CORRECTION_I read holds the Q part of the   10.2        loop_registers (pair of entry 37   pass, 5ef8346
     two SPI frames and can straddle an update of            same table word, and the next CORRECTION_Q                read across its update)
     the entry.                                              read of that entry returns it. Any other
                                                             CORRECTION_Q read returns the Q part as it
                                                             stands.
S22  MU, P_THRESHOLD or LMS enable written during  Low       The engine latches them when a run starts,    7.6         loop_registers (MU, P_THRESHOLD    pass, 5ef8346
     an update mixed two settings across the                 so a write applies from the next run.                     and LMS enable each reaching dsp
     subbands of one update.                                                                                           inside an update)
S23  The short-frame return latency limit was      Low       Figure corrected. The closed-loop model       7.5         loop_late_return                   pass, b57b49f
     given as 11.9 µs, but is 11.8 µs with the               computes the exact limit.
     capture and marker delays.
S24  The specification counted a capture lost to   Low       A capture in progress at an orx reset is      9.2         loop_resets (orx reset)            pass, b57b49f
     an orx reset in OBS_DISCARD, while no                   dropped without a count.
     capture descriptor reaches dsp.
C1   The receive data lanes had no input delay,    Serious   Every receive data lane has a DELAYG in       interface   layer_skew_limit, obs_skew_limit,  pass, adf4340
     so the edge clock's insertion delay moved               ECLK_CENTERED mode, given as DEL_VALUE        3.6         skew_selfcheck, and the delay
     the capture point away from the centre that             DELAY0 so that the mode reaches the                       words read back from the
     the forwarded clock gives, and no budget                bitstream (a numeric default left every lane              bitstream
     showed capture at the pins.                             at 0 taps on 9845166). One budget per link
                                                             at the pins.
C2   No test drove a receive link at the edges of  Moderate  Lanes skewed by 12 UI, the largest that       3.4, 6.2    layer_skew_limit, obs_skew_limit,  pass, adf4340
     its lane-skew budget, so neither the deskew             deskew absorbs, must relink bit for bit, and              skew_selfcheck
     range nor the behaviour beyond it was shown.            16 UI must keep the link down with its
                                                             realign count, alarm and mute or freeze.
C3   The routed delays between clock domains were  Moderate  A bound per crossing from its mechanism, and  clock and   make pnr (crossing check) on       pass, record,
     reported by nextpnr but bounded by nothing              a check of every routed path between two      reset 6     every seed, report check on five   a45b66f, seeds 1-4
     (6.36 ns core to dsp on seed 2 of fe0baa6).             clocks after routing that fails on a path                 bad path files
                                                             over its bound, a crossing not found and a
                                                             clock pair that no crossing names.
C4   The LPF's BLOCK RESETPATHS and BLOCK          Low       Both lines removed, check_pins refuses any    clock and   make pins (bad LPF), the crossing  pass, d93e9cf
     ASYNCPATHS lines are read by nextpnr-ecp5               BLOCK line, and the reset releases are timed  reset 6.3   check's reset rows
     without effect, so they promised an                     by the crossing check.
     exception that the tool does not make.
C5   The core-start launches are equal only in     Moderate  The phase check retries from the next         clock and   core_start_skew (4 ns launch 2 ns  pass, 066e2ab
     nextpnr's delay model, and a spread in                  launch, and the eighth failed try raises the  reset 6.4   late), core_phase_alarm
     silicon beyond the 0.4 ns bound could start             PLL alarm with the core held.
     the core clock on the wrong edge.
C6   The worst core path was a start input of the  Moderate  The three start inputs reach the output side  4.4         make seeds, every seed;            pass, record,
     antenna framer crossing the device in one               as register copies with no logic, and the                 latency_resets and every loop      a45b66f, seeds 1-4
     route of 5.53 ns (0.44 ns of slack on seed 2            payload is held one cycle longer, so the                  test
     of fe0baa6), and a timer copy beside the                latency grows by one core cycle on every
     outputs missed core on every seed of                    antenna.
     b8471b2.
C7   The correlator's subcarrier count drove the   Moderate  The address is given a cycle ahead and        flow        make seeds, every seed; every      pass, record,
     address of 64 DP16KD across the device in               registered beside each antenna's RAM group.               loop test                          a45b66f, seeds 1-4
     one dsp cycle (7.3 ns of routing).
C8   The layer CRC compared the frame position     Low       The CRC takes its flags and word from         flow        make seeds, every seed             pass, record,
     and ran the 80-tap XOR trees in one lrx                 registers, and the error count takes the                                                     a45b66f, seeds 1-4
     cycle, and its error count sat by the                   registered pulse.
     register bus at the end of a long route.
C9   nextpnr times every MULT18X18D register       Moderate  Every DSP block is kept on one clock. Before  clock and   make pnr (DSP block check) on      pass, record,
     against CLK0 of its DSP block but shares the            routing, flow/dsp_clocks.py moves the         reset 6.5   every seed, report check on five   aeb9755, seeds 1-4
     block's clocks, so a dsp multiplier beside              multipliers of one clock out of a block that              bad dumps
     core ones is timed against core_clk and its             holds two and assigns its lines again. After
     own paths against no period.                            routing, a check fails a seed on a block
                                                             with two clocks, a register off CLK0 or a
                                                             line with two nets.
C10  No floorplan said where each unit sits or     Low       Floorplan document, and make floorplan,       flow        make floorplan on the release      pass, record,
     what holds it, for the hand-off.                        which reports each unit's place on every                  seeds                              a45b66f, seeds 1-4
                                                             seed and the sites of the I/O and clock
                                                             cells.
V1   The bit order of the 4:1 DDR cells (Q0 and    Serious   None needed. The vendor's simulation models   clock and   side-by-side run of the vendor's   read, e1325d4
     D0 first in time) was an assumption shared              of IDDRX2F and ODDRX2F give the same order,   reset 3     models and the testbench models,
     by the RTL and the testbench models.                    so the RTL and the models keep it.                        outside the repository
V2   The testbench models of IDDRX2F and ODDRX2F   Low       The testbench models of IDDRX2F, ODDRX2F and  clock and   side-by-side run of both models,   pass, 83c5415
     pass a bit 5 and 6 bit periods sooner than              DELAYF follow the vendor's models register    reset 3     outside the repository (Primitive
     the vendor's models, so the tests show a                for register. The latency at the pins is                  Models, Record); every card test
     latency at the pins about 12 ns short.                  1,130.763 ns, and the layer frame's lead to               at the pins
                                                             its release is checked with the vendor's
                                                             cell latency (ARRIVAL_PHASE 70).
V3   The DELAYG tap step (25 ps) has no data       Serious   None yet. The nominal step matches the        interface   none                               open
     sheet figure, and the antenna budget closes             vendor's DELAYF model, and the spread must    3.6.4
     only for 17 to 33 ps per tap.                           be measured on the board.
V4   The receiver setup and hold (0.320 ns) and    Serious   None yet. The data sheet could not be read,   interface   none                               open
     the transmit data change (0.160 ns) are the             and the margins absorb an excess up to 0.280  3.6.1
     technical note's 400 MHz examples, not the              ns (layer), 0.669 ns (observation) and 0.120
     speed grade 8 column of the data sheet.                 ns (antenna).
V5   The 0.6 ns for PLL phase and duty-cycle       Moderate  None yet. An excess costs retries and ALARM   clock and   core_start_skew, core_phase_alarm  open
     error, jitter and the ECLKSYNCB capture                 bit 7, and the phase check still rejects a    reset 5.4   (on the testbench models)
     window at the core start has no vendor                  wrong phase.
     figure.
V6   The sync_in budget left out the input buffer  Moderate  The buffer is counted, so sync_in must        interface   none                               open
     (0.88 ns in nextpnr-ecp5's figures), so it              change 2.5 to 4.57 ns after a ref_clk edge.   3.5
     let the source change sync_in up to 5.45 ns             The 0.5 ns for the input register and the
     after a ref_clk edge.                                   PLL phase error stays assumed.
V7   The MISO budget counted no SCK input path     Moderate  MISO, its tri-state control and the first     interface   make pnr on seeds 1 to 4 (packing  pass, record,
     and no MISO route, so MISO changes up to 70             SCK and MOSI synchronizer stages sit in the   4.3         into SIOLOGIC, routed delays),     073e4ee, seeds 1-4
     ns after SCK falls, not 65 ns, and the                  pins' I/O cells. MISO changes up to 64.7 ns               spi_timing
     assumed board and master miss by 4 ns at                after SCK falls, and the budget closes with
     6.25 MHz.                                               1.3 ns at 6.25 MHz. spi_cs_n keeps a fabric
                                                             first stage, because its pad also sets MISO
                                                             to high impedance without a clock.
V8   The on-chip differential termination of the   Low       The board terminates every LVDS input, and    hand-off    none                               open
     LVDS inputs in banks 2, 3 and 6 is not                  the hand-off gives the board what is known.   2.3
     confirmed by the data sheet.
D1   With mu_d = 0, or delta at its limit, a       Serious   The updated subbands step their total         7.7         loop_delay_off, loop_delay_limit,  pass, 9cf5215
     theta stepped toward the residual after the             correction toward e exactly as before, and                loop_delay_switch; loop study;
     capture's own slope left the slope                      delta only turns the subbands that are not                model tests
     uncorrected: a 2 ns step left 9.5° on                   updated.
     subbands 0 and 15 with no alarm, and a 5 ns
     step left up to 2.7° on subbands 2 to 13.
D2   The update budget is 2,071 dsp cycles with    Moderate  UPDATE_CYCLES is 1,600, with the pair sum     7.3.6, 7.6  loop_updates_rotate,               pass, 9cf5215
     full frames, not 2,880, and 1,710 with short            taken in the existing per-subband pass and                loop_delay_step_full (OBS_DISCARD
     frames; a longer update skips captures and              the slope in one closing slot.                            unchanged by busy captures)
     leaves antennas of one parity unadapted.
D3   A subband that is not updated can leave ±20°  Serious   Every turned correction is range-tested and   7.7.4       loop_delay_clamp; the testbench's  pass, 9cf5215
     when delta moves: after a 10° step with                 clamped like any other, and its alarm keeps               range check of every correction
     subbands 14 and 15 empty, a 2.8 ns drift                its value.                                                written into the fold's table, in
     took their totals to 21.5° and 23.3°.                                                                             every test
D4   The fold cannot form the total correction     Moderate  The engine sends the range-tested total c,    7.7.5       make unit-util against the         pass, 9cf5215
     within a tenth of its size: switching its               with delta beside it in the delay word for                release 1.0 figures; every loop
     multiplier between two operands costs about             the mirror and the reload, and the fold                   test at the pins
     72 of the 113 LUTs allowed.                             keeps its datapath.
D5   The correlator and LMS growth (about 850      Moderate  Per-unit synthesis and the engine out of      flow        make unit-util, make ooc (Out-of-  pass, 9cf5215
     LUTs allowed) and the CORDIC timing (4.5 MHz            context were run when the engine datapath                 Context Unit Timing, Record,
     of margin) are close to their limits.                   was in, before the transfer and the                       section 6)
                                                             registers.
D6   Every turn takes a correction through the     Serious   A pending turn below TURN_MIN (128) is        7.7.2,      loop study, long-empty bench;      fail, 0b6639e
     CORDIC and back, and the few units of angle             carried to the next update. At the service    7.7.4       model tests of the minimum
     left by each pass add up: a subband left                DELAY_MU 5 no turn was applied at 40 dB, and
     empty walked 27° off the slope in 200,000               at 20 dB the walk stays within 0.63° for
     updates at 40 dB, because noise made T                  200,000 updates but reaches 1.2° in
     nonzero in almost every update.                         1,000,000.
V9   nextpnr-ecp5 writes no enable selection for   Moderate  Every CE line of every DSP block is high and  clock and   make pnr (DSP block check) on      pass, record, ab82810,
     the MULT18X18D product register, and the                every RST line low: dsp_mult ties its own,    reset 6.5   every seed; report check on bad    seeds 1-4
     tile database has none, while dsp_mult takes            flow/dsp_clocks.py ties the free lines of                 dumps in tests/cases; every card
     CE1, tied high; 15 to 37 multipliers per                each block before routing, and the valid                  test at the pins
     seed sit in a block whose CE0 carries an                strobe runs beside the block in fabric
     operand enable.                                         registers. The product then loads every
                                                             cycle whichever line the tile selects.
V10  nextpnr-ecp5 leaves the modes of the edge     Moderate  None yet. The tool writes no setting for      hand-off    make cell-settings, which fails    fail, ab82810, seed 2
     clock bridge (ECLKBRIDGECS) and of the seven            either, and what the cleared mode does in     9.2         on this design
     global clock buffers (DCCA) cleared in the              the device is not known. If it stops the
     bitstream, which no simulation shows.                   bridge, the core start fails with ALARM bit
                                                             7.
V11  The DELAYG of the layer and observation data  Serious   None yet. The receive margins assume the      interface   make cell-settings (tap count      open
     in ECLK_CENTERED mode is written as 11 taps,            vendor's centred delay, and the difference    3.6.1       read)
     nextpnr-ecp5's count for the mode, and the              from 11 taps is not known.
     bitstream has no setting for the mode
     itself.
V12  The LVCMOS pads without a PULLMODE in the     Low       The hand-off asks the board for a pull-up on  hand-off    make cell-settings (pad settings   open
     LPF take the tile's pull-down, so a floating            spi_cs_n that overcomes the pull-down; the    9.3         read)
     spi_cs_n selects the card and it drives                 LPF keeps the pins and attributes of release
     spi_miso.                                               1.0.
D7   A calibration in service took K from the      Serious   A calibration keeps K of every subband whose  7.3.3,      loop_delay_calibration             pass, ab82810
     corrections in force, so a subband at the               alarm is set, and of every subband of an      7.7.3       (calibration kept check, which
     clamp, still needing more than 20°, lost its            antenna whose delay alarm is set, so the                  fails on the release 1.1 rule),
     alarm at the next update (antenna 6 of                  need is still measured and the alarm stays.               loop_calibration_alarm (fails
     loop_delay_calibration).                                                                                          with the hold from the next
                                                                                                                       subband, X6),
                                                                                                                       loop_calibration_alarm_delay
                                                                                                                       (kept with the delay term on and
                                                                                                                       beside empty subbands); model
                                                                                                                       tests
D8   Each turn of a subband that is not updated    Serious   A turn applies T with bit 0 set and carries   7.7.4       loop study, long-empty bench with  pass, f65a6c3
     left a mean error of a quarter unit of angle            the rest, which cancels the half unit left                subbands 0 and 15 and with 7 and
     (0.09° per 1,000 turns) and 1.3 ppm of                  by the rotation, and x0 of a turn is                      8 empty, and the turn chains;
     radius, so a subband empty at 20 dB reached             truncated. Subbands 0 and 15 walk 0.000° per              model tests; LMS engine unit test
     1.2° in 1,000,000 updates and would reach               1,000 turns within 0.0009°; the middle
     the clamp in about 3 h.                                 subbands keep up to 0.015°.
E1   A RELEASE_OFFSET write that reached core in   Serious   The words of a subcarrier reach the           4.2         release_offset_jump,               pass, 4addcc4
     the first subcarriers of a release moved the            weighting only when they were read one after              release_offset_jump_full (fail on
     read index into the middle of a subcarrier,             another from its word 0, so a cut subcarrier              040ed79)
     and the weighting formed a sample from the              leaves as zero on all eight antennas.
     cut group, so another subcarrier's samples
     left on some antennas.
E2   The framer's payload assertion failed on the  Low       The assertion leaves out that frame only,     flow        release_offset_jump with the       pass, 4addcc4
     first frame at a new offset, which the                  and still checks every frame that no offset               assertions on
     release moves into up to 16 cycles after the            change, timer reload or reset disturbed.
     framer takes the value.
E3   calibrating and the correction link's         Moderate  Both are registers of their own in their      clock and   make pnr crossing check (fails on  pass, record,
     core_active each crossed through an OR of               launch domain, and the crossing check fails   reset 6     the routed paths of 040ed79 seed   b46609a, seeds 1-4
     two flops that hand over on one edge, so                a path through logic into a synchronizer.                 1)
     LMS_STATUS[0] could read 0 for one ctrl
     cycle at the start of a calibration.
E4   The sync_in budget rested on a placement of   Moderate  make pnr fails a seed with the flop in the    interface   make pnr on every seed; report     pass, record,
     its flop in the I/O cell that no check held.            fabric or a pad route over 0.05 ns.           3.5         check on two bad inputs            b46609a, seeds 1-4
E5   The framer's payload assertion failed when    Low       A frame that starts in the cycle of an        flow        release_offset_start and its full  pass, a93d1b3
     the framer took a new offset in the cycle               offset take is left out as well, and the                  size case (fail on the framer of
     in which its start fired at the old offset,             frame after it is checked again.                          2ebeb79)
     because only the next frame was left out of
     the check, and the release moved inside the
     frame that had just started.
E6   A stop of the observation clock never set     Moderate  ctrl sets bit 4 in the cycle in which it      6.2, 10.2   obs_clock_loss (fails on 6038cb6)  pass, a93d1b3
     ALARM bit 4, because orx, frozen and then               declares the clock stopped, when the link
     held in reset, could not report the loss.               was up and orx had settled.
E7   The LMS engine alone missed its 120 MHz aim   Low       The field select is decoded beside the RAM    \-          make ooc OOC_UNITS=lms_engine      pass, 412a10e,
     at 109.41 MHz, on the register read of the              read, the CORDIC input is selected a cycle                (109.41 MHz on b46609a)            122.96 MHz
     table RAM with five LUTs after the EBR                  ahead and a step has one carry chain per
     output, after one flop elsewhere moved the              register, with every result and cycle
     placement.                                              unchanged.
E8   adapt_path alone missed its 120 MHz dsp aim   Low       The engine registers its start decision       \-          make ooc, all four units           pass, 660b4ab,
     on the LMS engine's start decision, from                from the cycle before, the sequencer its                  (119.55 MHz on 412a10e)            129.43 MHz
     engine_antenna through start_run and busy               lookup, so the correlation start judges
     into the correlator's start, in one cycle.              registers only; the engine's reference
                                                             select, slot_active and closing are
                                                             registered and the register read's terms
                                                             kept, every result and cycle unchanged.
===  ============================================  ========  ============================================  ==========  =================================  ====================


3 Worked Cases
==============

3.1 Release offset written in traffic (S6)
------------------------------------------

Payload word p was read at phase (release_offset + p) mod 4,000, and the
specification did not say when a new value applied. Take
release_offset changed from 160 to 2,160 when the timer is at phase 1,000.
Words 0 to 839 of the frame have been read. In the next cycle the read index
becomes (1,000 - 2,160) mod 4,000 = 2,840, so words 840 to 2,839 are never sent,
and words 2,840 to 3,199 are read before they arrive and go out as zero. The
next marker is due at phase 2,195 of the same symbol, 2,000 words after the
previous one, inside the frame. The front-end card sees a misplaced marker and
realigns, which costs it at least two frames.

The specification now ends the frame being released at the new value and
lets the framer take it only between a CRC word and the next marker
(specification 4.2). The frame in flight keeps its structure with the rest of
its payload zero, and the first marker at the new phase follows the last old
one by 6,000 words.

release_offset_write then showed a second fault on the RTL. Lowering the
offset from 200 to 130 moved the read position in the middle of a subcarrier.
Two words left with the decision of the previous subcarrier and the last
word of it never came, so the weighting sent a stale sample. The read position
now moves only at a subcarrier boundary, and the four words of a subcarrier
are decided together only when they were read one after another
(specification 4.2).

3.2 Core reset with a release offset that is not the default (S7)
-----------------------------------------------------------------

Every datapath domain reloaded its copy of the configuration after its reset,
which put the copy of release_offset in the core reset. The framer used that
copy but ran on through a core reset. Take release_offset
200, so the antenna markers leave at phase 235. A core reset returns the copy to
160, and the next marker leaves at phase 195, 3,960 words after the previous
one. When the reload restores 200, the following marker leaves 4,040 words
after that. The front-end card sees two misplaced markers and realigns twice,
and its link stays down for several frames after the outputs could have
unmuted. The core copy is now held by the frame reset (specification 9.2).

3.3 No fold after a core reset (S8)
-----------------------------------

After a core reset both banks are stale, and the outputs unmute only after a
fold, a swap and the next sync_in pulse (specification 9.2). A fold started
only when fold pending was set, and only a commit or a correction update set
it. In latency_resets set 0 is committed at frame 0 and core is
reset at frame 20, with no commit until the full-card reset at frame 30. With
LMS disabled (CONTROL bit 0 at its default) no update arrives, so frames 21 to
30 stay muted and the latency after that reset cannot be measured.

If a commit is pending at the reset, its fold is lost with fold pending. Commit
pending clears only after a fold has latched the pointer, so it stays set, and
every later staging write is refused with 8'hA2. A core reset now sets fold
pending, and the fold of the committed set starts 4 cycles after the release
(specification 8).

3.4 Corrections lost in a core reset (S9)
-----------------------------------------

The fold multiplies the host weights by the corrections held in core, and a dsp
reset reloads dsp from that copy (specification 9.2). The specification did
not say what a core reset did to the copy, and the weighting path set it to
unity (65,536 + j0) on its reset. Take antenna 3, subband 5, corrected by
-1.2 dB at 15°. After a core reset the fold uses unity, so when the outputs
unmute that subband is 1.2 dB and 15° away from the host's intent until
antenna 3 is next observed, at best eight captures later.

A dsp reset in that time reloads unity into dsp as well, and the loop starts
again from unity. At mu = 1/8 the error falls by a factor of 7/8 per visit, so
antenna 3 needs about 19 visits (about 150 symbols) to come within 0.1 dB.
The table is now kept through a core reset and set to unity only by a
full-card reset (specification 9.2).

3.5 Two commits in a row (S10)
------------------------------

Set 0 (A) is committed and on the air. An LMS fold has just completed, so swap
pending is set until the next read of payload word 0, up to 4,000 core cycles
(32 µs) later. The host writes set 1 (B) and commits. The pointer goes to 1,
commit pending and fold pending are set, and the fold waits for the swap. A
write frame is 7 bytes, 9 µs at 6.25 MHz, so a second commit can arrive before
the fold starts. If it is taken, the pointer returns to 0. The fold then
latches set 0 and A stays on the air. The copy of the committed set into the
new staging set then writes A over B, so the update is lost from the RAM as
well. A commit while commit pending is set is now refused with 8'hA2
(specification 8).

3.6 ctrl reset during the staging copy (S11)
--------------------------------------------

After a commit of set 1 (B) the fold latches pointer 1, and the copy of set 1
into set 0, the new staging set, begins. It moves 1,024 entries through the
ctrl port of the RAM, which takes at least 20 µs at 50 MHz. A ctrl reset at
entry 500 kept the committed set pointer, but nothing kept commit pending or
the copy. Commit pending clears with set 0 holding B
in entries 0 to 499 and A in entries 500 to 1,023. The host then writes
antenna 3 (entries 384 to 511) and commits set 0. Antennas 0 to 2 get B,
antenna 3 gets the new weights and antennas 4 to 7 get A, the weights of two
commits ago. This is the failure of S4 again, reached through a reset. Commit
pending now survives a ctrl reset and the commit handshake restarts after it
(specification 9.2), so the copy is made again from entry 0.

3.7 Bank flag in the antenna header (S12)
-----------------------------------------

The antenna marker enters the serializer at phase R + 35 and the header at
R + 36 (specification 4.4). Payload word 0 is read at R, enters the weighting
at R + 4, leaves it at R + 36 with its bank beside it and reaches the
serializer at R + 37. A header register loaded at the end of R + 35 cannot hold
the bank of word 0, which first appears in R + 36. With R = 160 the first frame
after a swap then carries the old bank in its header, although its payload is
weighted with the new one. weight_path therefore gives the bank of payload
word 0 two cycles before that word leaves (ant_bank_ahead), and the framer
stages the header with it a cycle ahead (specification 5.2).

3.8 ctrl reset from the RESET register (S13)
--------------------------------------------

RESET is a ctrl register, and a requested reset is held for 16 cycles
(specification 10.2). A write of 0x10 sets bit 4, which asserts ctrl_rst at
once. If the request and its count are cleared by ctrl_rst, the request falls
in the same cycle and ctrl_rst is released two cycles later by its
synchronizer, after 40 ns instead of 320 ns. A write acts at the last data bit
(rising SCK edge 48), so the SPI slave is also reset 80 ns before the status
byte starts. The master reads no status, and the 8 SCK cycles of the status
byte begin a new frame in the freshly reset slave. That frame is cut short by
spi_cs_n and has no effect, but the host cannot tell whether the reset was
done. The RESET timers are now cleared only by a full-card reset, so the ctrl
reset lasts 16 cycles, and after it the SPI slave waits for spi_cs_n high
(specification 10.1 and 10.2). The frame that requests it still ends without
a status byte.
