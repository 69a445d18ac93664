# falzarego-eq, release 1.5

FPGA image of the eight-antenna beamforming and equalizer card. Eight
frequency-domain layers arrive from the fronthaul card over LVDS, are weighted
per subband into eight antenna streams at 125 MHz and leave for the front-end
card. A closed loop correlates the front-end card's feedback observations with
the samples that were sent, adapts a complex correction per antenna and
subband by normalized LMS and folds it into the weights. A delay term per
antenna follows each chain's group delay as a phase slope across the
subbands. The device is the
LFE5U-85F-8BG554 (speed grade 8, CABGA554), and the design is written in
SystemVerilog with a bit-exact Python model.

## Documents

| Document | Where | Content |
|---|---|---|
| Beamforming and Equalizer Card, FPGA Specification | doc/specification.rst | formats, frames, timing, adaptation arithmetic, resets, register map |
| Beamforming and Equalizer Card, FPGA Interface Specification | doc/interface.rst | ports, links at the pins, SPI timing, registers, requests that meet |
| Pin and Bank Plan | doc/pin_plan.rst | pin and bank plan |
| Pin Table | doc/pin_table.rst | every ball with its bank, VCCIO, I/O type, pair and signal, generated from the LPF by flow/pin_table.py |
| Clock and Reset Plan | doc/clock_reset.rst | clocks, PLLs, edge clocks, resets, core phase restart, crossings |
| Card Testbench and Test Plan | doc/verification.rst | testbench, tests and what each covers |
| Beamforming and Equalizer Card, Design Review | doc/design_review.rst | review findings with their fix and covering test |
| Beamforming and Equalizer Card, Hand-off | doc/handoff.rst | bank voltages, bring-up sequence, figures to be confirmed, build and bitstream hash |
| Floorplan | doc/floorplan.rst | banks, DSP and EBR rows, where each unit sits on the routed seeds and what holds it |
| Loop Study, Record | runs/loop_study/ | closed-loop study of the adaptation model and the choice of mu, DELAY_MU and TURN_MIN |
| Place and Route of the Card, Record | runs/pnr/ | place-and-route runs, their reports and the placement picture |
| Out-of-Context Unit Timing, Record | runs/ooc/ | each adaptation and statistics unit placed and routed alone |
| Full-Size Closed-Loop Step, Record | runs/loop_full/ | the 1 dB, 10° step and the 2 ns delay step at full frame size in the card testbench |
| Link Cells, Record | runs/link_cells/ | the receive and antenna delay cells and their place-and-route check |
| Netlist Simulation and Four-State Run, Record | runs/netlist/ | smoke and the loop step on the synthesized netlist, the four-state X check |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the card, `card_top` is the top level |
| constraints/ | LPF: pins, I/O types and clock frequencies; bounds of the clock crossings |
| tb/ | top-level testbench, behavioural models of the ECP5 primitives, the netlist wrapper and the four-state bench |
| tb/unit/ | unit testbenches of the FFT, the LMS engine and the statistics units |
| model/ | bit-exact model, front-end model, vector generator, loop study |
| tests/cases/ | scenarios and planted faults written by the project |
| flow/ | report checks, pin check and pin table, placement picture, crossing dump and check, DSP block split and check, coverage report, floorplan summary, fault planting, netlist run |

## Use

The test command, which CI runs, is

    make test

It lints the RTL with Verilator and yosys read_slang, runs the model's tests,
checks the pins and the generated pin table, runs every report check on its
good and bad inputs, runs the unit testbenches and the top-level testbench with
short frames, synthesizes the whole design with `synth_ecp5`, packs it for the
device and runs the planted faults. The stages run side by side and the
planted faults after them. Where ccache is installed, as CI installs it, every
Verilator model is compiled through a cache in the build folder, so a planted
fault compiles only what its change touches. Other targets:

| Target | Does |
|---|---|
| `make pnr SEED=n` | synthesis, nextpnr-ecp5 with the LPF (heap placer, seed 2 unless given, stopped after PNR_LIMIT seconds, 7,200 by default) and every DSP block on one clock, placement picture, report check with the SPI and sync_in registers in their I/O cells, crossing check, DSP block check, ecppack |
| `make seeds` | `make pnr` on seeds 1 to 4 side by side, every seed reported; the committed seed (2) and one other must meet |
| `make floorplan` | where each unit sits on every seed of `make seeds`, and the sites of the I/O and clock cells (Floorplan, section 3) |
| `make loop-study` | closed-loop study of the adaptation model, into runs/loop_study |
| `make tb-full` | the testbench's smoke test, release_offset_jump and release_offset_start at full frame size, outside CI |
| `make tb-loop-full` | the closed-loop 1 dB, 10° step and a 2 ns delay step at full frame size, outside CI |
| `make coverage` | every test of `make tb` and `make unit` rebuilt with Verilator line coverage, merged, and the lines of rtl/ counted per file against 90 %, outside CI |
| `make netlist-smoke` | smoke and tb_selfcheck at full size on the synthesized netlist of `make synth`, outside CI |
| `make netlist-loop` | loop_step on a netlist synthesized with SHORT_FRAMES, outside CI |
| `make four-state` | the card in Icarus, four-state, X checked at the pins and in register reads, with a run that must fail on an X put into a counter, outside CI |
| `make ooc` | each adaptation unit placed and routed alone against OOC_MHZ (120 by default) |
| `make unit-util` | synthesis that keeps the hierarchy, the cells of each requirement unit beside the requirements' estimates, into build/hier |
| `make release` | `make test` with synthesis and place and route started afresh, then side by side `make seeds`, `make coverage`, `make tb-full` and `make tb-loop-full`, `make netlist-smoke`, `make netlist-loop`, `make four-state` and `make unit-util`, then `make floorplan`; every run is reported before the target fails |

The tools are the ones installed with this kind of machine: yosys 0.69 with
read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13
(for `make four-state` only) and Python 3 with numpy, pytest and matplotlib,
and ccache (Debian packages, installed by `.ci/run`). matplotlib draws the placement
picture and the loop study's plots.

## Status

Commit 660b4ab is release 1.5. `make release` ran on it from a clean
checkout and passed every stage in 35 min: the tests, the four place-and-route
seeds, line coverage, the full-size runs, the netlist runs, the four-state run
and the per-unit utilization (Place and Route of the Card, Record, section
25). Every seed meets every clock with the 5 % aim, and `make seeds` in a
second tree with the same RTL, constraints and flow gave the same four
bitstreams. Every figure below comes from the release run unless its row
names another commit or run. The commits after 660b4ab add documents and
records only, with no change to the RTL, the testbench or the constraints. Short frames (`SHORT_FRAMES`) keep every rule of
the specification but shrink a symbol to 500 core cycles and the FFT to 128
points, so the testbench covers many symbols. Their numerology is given in
the FPGA Specification, section 1.1.

| Item | Figure | Commit, run |
|---|---|---|
| Lint, Verilator `-Wall` and yosys read_slang, full and short frames | clean | 660b4ab, `make release` |
| Model tests | 228 passed | 660b4ab, `make release` |
| Unit testbenches (FFT at 1,024 and 128 points, LMS engine with the delay term, statistics) | 8 of 8 pass, each with a self-check that a changed expected value fails; the LMS engine in 1,626 runs against the model's update_antenna, with K kept through a calibration by a delay alarm (16 subbands), by a subband alarm (97) and by a subband alarm beside a replaced K (45), each capture announced a cycle before the engine starts | 660b4ab, `make release` (Card Testbench and Test Plan, sections 6.12 and 6.19) |
| Top-level testbench, short frames | 55 of 55 tests pass, among them 23 closed-loop tests bit for bit against the model; loop_delay_calibration shows the alarms of antenna 6 kept through its calibration by its delay alarm, loop_delay_alarm the delay alarm at ALARM, ALARM_MASK bit 8 and irq_n, loop_fold_batch a fold start at every cycle of a correction batch, loop_calibration_alarm and loop_calibration_alarm_delay subbands that keep K by their own alarms; every correction written into the fold's table is range-tested in every test; the registered start decisions and lookup checked against their direct forms in every cycle; no known failure | 660b4ab, `make release` (Card Testbench and Test Plan, sections 5, 6.10, 6.13, 6.14 and 6.19) |
| RELEASE_OFFSET written at the start of a release (release_offset_jump) | 20 writes in traffic, decreases and increases of 1 to 10, each reaching core from just before payload word 0 is read to subcarrier 6, and 23 at full size: no RTL assertion fails, each write's antenna frame leaves with zero payload on all eight antennas and every other frame bit for bit; on the RTL of 040ed79 it stops at the framer's payload assertion and, run past it, sends another subcarrier's weighting on some antennas in 15 of the 20 writes | 660b4ab, `make release` with `make tb-full`; 040ed79 and 4addcc4, `make tb` and `make tb-full` (Card Testbench and Test Plan, section 6.15) |
| RELEASE_OFFSET reaching the framer around a frame start (release_offset_start) | 26 placed writes, decreases and increases of 1 to 10, every cycle from 5 before to 5 after a frame start reached by a decrease and an increase, and the same writes at full size: no RTL assertion fails and every subcarrier leaves whole or zero; with the framer of 2ebeb79 both stop at the payload assertion in a write taken in a start cycle | 660b4ab, `make release`; the framer of 2ebeb79, `tb/run_tests.sh` (Card Testbench and Test Plan, section 6.16) |
| Observation clock stop and ALARM bit 4 (obs_clock_loss) | four stops of 3.0 to 3.9 µs with the link up: ALARM reads exactly 0x10 after each, alarm_n falls 378 to 418 ns after the stop and irq_n with it while bit 4 is unmasked; an orx RESET write with the link up leaves ALARM clear; on 6038cb6 16 checks fail | 660b4ab, `make release`; 6038cb6 and bfeaa5a, `tb/run_tests.sh` (Card Testbench and Test Plan, section 6.17) |
| Planted faults | 19 caught, 0 missed: 11 drawn, F1 listed as equivalent, and the directed X1 (corr_busy out of the fold start), X2 (the correlator's lookup tied low), X3 (the CRC marker copy tied low), X4, X5 and X6 (the calibration hold from the next subband, without the delay alarm, and at the pins), X7 (the receive framer's expected marker slot tied low) and X8 (the LMS engine's alarm copy tied low) | 660b4ab, `make release` (Card Testbench and Test Plan, section 7) |
| Full-size tests (`make tb-full`) | smoke 7 of 7 antenna frames bit for bit, tb_selfcheck names the changed word, release_offset_jump and release_offset_start pass | 660b4ab, `make release` |
| Closed loop at full frame size (`make tb-loop-full`) | the 1 dB, 10° step: 700 frames and 232 corrections bit for bit; the 2 ns delay step at DELAY_MU 5: 960 frames, 492 corrections and 492 delay words bit for bit, the 16 returning subbands within 0.471° of their need (9.3° at subbands 0 and 15 of the delayed antenna); no capture discarded as busy in either | 660b4ab, `make release` (Full-Size Closed-Loop Step, Record) |
| Latency at the pins, layer marker to antenna marker | 1,130.763 ns at release_offset 160 with the testbench's DDR cell models that follow the vendor's, identical after every reset and relink and equal on all antennas; limit 3 µs | 660b4ab, latency_resets, domain_resets, every loop test and the full-size runs (Primitive Models, Record) |
| Line coverage of rtl/, every test of `make tb` and `make unit` | 98.24 % (2,793 of 2,843 lines, limit 90 %); 50 lines not reached, each with its reason | 660b4ab, `make coverage` in `make release` (Card Testbench and Test Plan, section 10) |
| Netlist simulation (`make netlist-smoke`, `make netlist-loop`) | smoke and tb_selfcheck at full size pass on the synthesized netlist (7 of 7 frames bit for bit, latency 1,130.763 ns), loop_step passes on the short-frame netlist (1,600 frames and 214 corrections bit for bit) | 660b4ab, `make release` (Netlist Simulation and Four-State Run, Record) |
| Four-state run (`make four-state`) | no X or Z at any output pin from the release of rst_n to 504.6 µs, none in 45 register reads; the run with an X put into the layer CRC error counter fails (3,578 failed checks) | 660b4ab, `make release` |
| Place and route, seeds 1 to 4 | every clock with hold and the 5 % aim, every routed-delay bound, crossing bound and DSP block check met on all four seeds, with the SPI and sync_in registers in their I/O cells (sync_in pad route 0.050 ns on every seed, budget 0.05), every bitstream packed: core 146.01, 135.21, 144.95, 141.14 MHz (aim 131.25); lrx 150.11, 145.43, 159.82, 152.14 MHz (aim 131.25); orx 126.77, 129.70, 117.65, 128.73 MHz (aim 94.5); dsp 118.82, 122.03, 124.19, 124.75 MHz (aim 94.5); ctrl 139.39, 136.39, 130.11, 142.19 MHz; core-start launch spread 0.063, 0.092, 0.055, 0.040 ns (bound 0.4); router 602, 532, 459, 180 s | 660b4ab, `make release` (Place and Route of the Card, Record, section 25) |
| Crossings on the routed design | 907 paths between clocks on each seed, every one within the bound of its crossing, and every synchronizer fed straight from a register; the same check fails the routed paths of 040ed79 seed 1 on four paths through the ORs behind calibrating and core_active | 660b4ab, `make release`; 040ed79, `make pnr SEED=1` (Place and Route of the Card, Record, sections 23.2 and 25.2) |
| DSP blocks on one clock (review findings C9, V9) | every DSP block on one clock, every multiplier register on CLK0 and every CE line high and RST line low on all four seeds, after 5, 7, 11, 8 multipliers were moved | 660b4ab, `make release` (Place and Route of the Card, Record, section 25) |
| Pins of release 1.0 | `git diff a45b66f 660b4ab -- constraints/card.lpf doc/pin_table.rst` prints nothing | 660b4ab (Place and Route of the Card, Record, section 25.2) |
| Bitstream of the committed seed | 7f632970af9842b596a67478c40efbc420e863bd0a3f301943b96aa6b49dc339, the same in the release run and in `make seeds` on a second tree of the same RTL, constraints and flow (the working tree of 660b4ab), as are seeds 1, 3 and 4 | 660b4ab (Beamforming and Equalizer Card, Hand-off, section 8) |
| Utilization, seeds 1 to 4 | 30,574 TRELLIS_COMB, 23,053 TRELLIS_FF, 108 DP16KD, 100 MULT18X18D, 48 I/O | 660b4ab, `make release` |
| Growth of the delay term (`make unit-util`, limit 1.1 times release 1.0) | correlator and LMS 9,275 LUTs, 5 DP16KD, 12 MULT18X18D (limits 9,336, 5, 13; release 1.0 8,488, 5, 12); fold 1,022 LUTs, 1 DP16KD, 4 MULT18X18D (limits 1,243, 1, 4) | 660b4ab, `make release` (Out-of-Context Unit Timing, Record, section 11) |
| Utilization per unit (`make unit-util`) | 28,837 LUTs, carry and RAM LUTs counted, against the estimate of 46,100, 108 DP16KD against 150, 100 MULT18X18D against 96; per unit in the known issues | 660b4ab, `make release` |
| Adaptation units out of context (`make ooc`, seed 1) | every unit meets the 120 MHz aim: obs_fft 185.39 MHz, lms_engine 126.31 MHz with the delay term, correlator 181.49 MHz, adapt_path dsp 129.43 MHz (119.55 MHz in release 1.4); UPDATE_CYCLES 1,600 against 1,710 | 660b4ab, `make ooc` (Out-of-Context Unit Timing, Record, section 11) |
| Link timing budgets at the pins | margin per side: layer 0.280 ns, observation 0.669 ns, antenna 0.120 ns, with the assumed source, board and front-end figures marked; MISO 1.3 ns at 6.25 MHz | FPGA Interface Specification, sections 3.6 and 4.3 |
| Pin and bank plan | every port placed with its ball and I/O type, checked against the plan; the committed Pin Table equals a fresh generation from the LPF | `make pins` in CI |
| CI (`.ci/run` from a clean clone, empty HOME) | passed in 1,031 s (17 min 11 s) with the stages side by side and the Verilator models compiled through ccache | 5c42a2e, CI |
| `make test` as CI runs it, from a clean clone with an empty environment | passed in 11 min 51 s with the stages side by side and the Verilator models compiled through ccache: 228 model tests, 8 unit tests, 55 of 55 testbench tests, 19 faults caught | 708b461, `make test` (Card Testbench and Test Plan, section 6.1) |
| Loop study, mu = 1/8 | 1 dB, 10° step settled in 19 updates; stable at 80 and 96 µs; later returns discarded | dd65b3f, Loop Study, Record |
| Loop study of the delay term, DELAY_MU 5, TURN_MIN 128 | 2 ns step with four subbands empty: within 0.244° on return (limit 1°); 5 ns step: subbands 2 to 13 within 0.165°, alarms only on subbands 0, 1 and 15, whose need is beyond 20°; 1 dB, 10° step with the term on equal bit for bit to the term off; switched on after a 2 ns drift with a largest step of 0.682° (one update 1.188°); D3 case at most 19.9997°; calibrated 6 ns observation delay within ±0.015° of delta | 0b6639e, Loop Study, Record |
| Long-empty subbands with the turn without a mean error (review finding D6) | 1,000,000 updates at 20 dB, d = 5: subbands 0 and 15 empty within 0.684° of their need, 7 and 8 empty within 0.566° (limit 1°); walk per 1,000 turns -0.0000° (standard error 0.0009°), against +0.0896° in release 1.1 | f65a6c3, Loop Study, Record, section 7 |

What is met: the formats, frames, timing, registers and adaptation arithmetic
are specified, and the whole card is built with the per-antenna delay term.
The forward path and the closed adaptation loop, the delay term included,
are checked bit for bit against the model at the pins, at short and at full
frame size, and on the synthesized netlist. A calibration keeps K of every
subband in alarm and of every subband of an antenna in delay alarm, so the
alarms of a chain at the clamp stay through it, at the pins by either
alarm; a turn carries no mean
error, so a subband left empty for 256 s returns within 1° of its need; the
delay alarm reaches ALARM, its mask and irq_n as the model says; and a fold
start placed against every cycle of a correction batch leaves the tables
bit for bit. A RELEASE_OFFSET write in traffic sends every subcarrier whole
or zero on all eight antennas, wherever it reaches the release. Every
MULT18X18D has its CE lines high and its RST lines low. The term keeps the
growth limits over release 1.0. Latency is far inside 3 µs and identical
after every reset and relink. Every clock, every routed-delay bound,
crossing bound and DSP block check is met on the full device on all four
seeds with the 5 % aim and the pins of release 1.0, every synchronizer is
fed straight from a register, and the sync_in register sits in its pin's
I/O cell on every seed. Line coverage is above 90 %, and the four-state run
shows no unknown output or register read after reset. A stop of the
observation clock sets ALARM bit 4 like any other loss of a link that was
up. Each adaptation unit placed alone meets its 120 MHz aim, with the LMS
engine's start and the correlation start taken from registers.

What is open is listed below. `make cell-settings`, which compares every
cell setting with the text configuration, fails on the cleared modes of
ECLKBRIDGECS and the DCCA buffers (review finding V10) and is not part of
`make release`.

## Model

The bit-exact model in model/ computes the effective weights, the weighted
antenna samples, the three link frames with their CRC-32, the card's release,
mute, fold, commit and swap rules, the observation FFT as the radix-2 squared
pipeline computes it, the correlator, the calibrated normalized LMS with its
CORDIC clamp and alarm, the per-antenna delay term, the statistics, and a
front-end model with chain drift and delay, observation delay and ripple,
return latency, rotation and noise.
model/closed_loop.py runs the card, the front-end card and the adaptation path
on one time line at the RTL's schedule, and `python3 -m model.generate` turns a
scenario in tests/cases into the vectors that the testbench compares against,
including the observation frames of a closed loop. The loop study (Loop Study,
Record, commit dd65b3f) shows that after a 1 dB, 10° step the corrections
settle within 0.1 dB and 1° in 19 updates of the antenna at mu = 1/8, that the
loop is unchanged from 0 to 96 µs of return latency and discards every later
return, that empty subbands, freezes and a calibrated 6 ns observation delay
cause no change, no gain step and no alarm, and why mu = 1/8 was picked.

## Delay term

The delay term delta of each antenna is a phase step per subband, estimated
from the slope of the needed corrections across adjacent updated subbands
(specification 7.7). The updated subbands step exactly as without the term,
and the subbands that are not updated turn with delta, through the same range
test and clamp. DELAY reads delta per antenna, one LSB being 3.4332e-4° per
subband or 0.54254 ps of chain delay with full frames, and DELAY_MU sets
mu_d = 2^-(d-1). DELAY_MU 0, its value after reset, holds delta, and the
corrections are then those of release 1.0 bit for bit. The loop study chose
DELAY_MU 5 (mu_d = 1/16), which the host writes with LMS enable. The term has
the following limits.

| Limit | Figure | Source |
|---|---|---|
| Slope range | ±2.667° per subband, 4.214 ns with full frames (5.27 ns with short frames); a slope beyond it sets the delay alarm (CORR_ALARM[16], ALARM[8]) and subbands whose need passes ±20° raise their own alarms | specification 7.7; loop study, 5 ns step |
| Phase ramp inside a subband | a per-subband weight cannot follow it; 0.633° across one subband for each ns of delay, ±1.33° at the edges of a subband at the 4.2 ns limit | specification 7.7 |
| Lag of the subbands that are not updated | they take the turn of their antenna's previous update, and a pending turn below TURN_MIN (128, 0.044° per subband) is carried, so subbands 0 and 15 can lag by 0.33° | specification 7.7.2 and 7.7.4 |
| Slope needs a pair of adjacent updated subbands | with none, delta holds and the empty subbands keep their phase as in release 1.0 (9.5° off at subbands 0 and 15 after a 2 ns step) | loop study, partly loaded symbols |
| Walk of a subband left empty for minutes at low SNR | every turn is a CORDIC round trip; with T made odd and x0 truncated the walk per 1,000 turns of subbands 0 and 15 is zero within its standard error, and over 1,000,000 updates at 20 dB (256 s) subbands 0 and 15 stay within 0.684° and 7 and 8 within 0.566° of their need; the middle subbands keep up to 0.015° per 1,000 turns | loop study, section 7 (review finding D6) |
| Slope bias of the missing DC subcarrier | subbands 7 and 8 are one subcarrier further apart, 0.13 % of the slope with full frames and 1.3 % with short frames | loop study |
| Observation-path delay | calibrated out by K, within ±0.015° per subband of delta for 6 ns | loop study |
| Calibration noise | at 20 dB the noise in K leaves delta 0.04° to 0.09° per subband short of the slope | loop study |

## Known issues

| Issue | Reason | Status |
|---|---|---|
| Core-start launch spread met by rerouting the four nets after the router, and equal only in nextpnr's delay model | the router gives these untimed nets any free path (0.262 to 0.356 ns on the seeds of 660b4ab); a placement region and locked flops both failed (Place and Route of the Card, Record, sections 2 and 7) | met on all four seeds of 660b4ab (0.040 to 0.092 ns); beyond the bound in silicon the phase check retries (core_start_skew) |
| The adaptation units alone keep 6 to 9 MHz over their 120 MHz aim, and small netlist changes move them by several MHz (the LMS engine gave 115.73 to 126.31 MHz over the changes of 660b4ab) | nextpnr places each netlist afresh, and synthesis maps paths off the card's deepest one for area | every unit met on 660b4ab; a new miss is found only by `make ooc` (Out-of-Context Unit Timing, Record, section 11) |
| The LMS engine's registered start for a capture announced in the last cycle of a run is judged by its RTL check alone | the card cannot announce one there, and the unit test leaves idle cycles after each run | listed in the Card Testbench and Test Plan, section 6.19 |
| Resource figures differ from the requirements' estimates (660b4ab, `make unit-util`): 28,837 LUTs against 46,100, the eight weighting units 5,098 against 20,800, the correlator and LMS 9,275 against 6,500, the register bus and statistics 5,143 against 3,500 with 4 multipliers against none | the estimates are estimates; nothing is padded or cut. The weighting products and their registers sit in the MULT18X18D blocks, K formed with the correction in force and the delay term add to the LMS engine, and the statistics square the sent samples | per unit in build/hier/units.txt of `make unit-util` |
| No region or locked cell holds the core logic; 9 of the 20 placement groups (Antenna weighting unit 2, Antenna weighting unit 3, Antenna weighting unit 4, Antenna weighting unit 5, Antenna weighting unit 6, Antenna weighting unit 7, Weighting broadcast, gather and host weights, Weight fold and bank swap, Subband correlator and complex LMS) change their majority third between seeds 1, 2, 3 and 4 of 4324c06 | regions per weighting unit stalled both placers, and no run has shown a region to help | every seed meets; Floorplan, section 3 |
| Line coverage leaves 50 lines of rtl/ unreached: 43 in functions evaluated at elaboration, 2 unreachable state defaults, and 5 in two error paths (a far access that ends before its request, a payload word out of sequence during the sent snapshot) | no test places a domain reset or clock stop in the 7-cycle wait after a release or disturbs the stream while a snapshot is armed; the card modules are measured at short frames only | listed in the Card Testbench and Test Plan, section 10.3 |
| Netlist runs leave out probes that synthesis removes | the bank beside payload word 0, the corr_update pulse, the store state, the register bus request, the launch edge of the core start and the correction tables have no net in the netlist; ctrl_reset_in_copy, domain_resets, loop_resets, first_cycle_spi, statistics, calibrate_in_reset, clock_stop_in_read, core_start_skew, loop_transfer_resets and core_clock_loss cannot run on it, the delay-term probes are left out, and the other tests except smoke, tb_selfcheck and loop_step were not run (Card Testbench and Test Plan, section 6.6) | listed |
| Synthesis maps logic off the deepest paths of the whole card for area, so a path of a fast clock can grow to eight or nine LUTs | abc9 is given one delay target, that of the card's critical path, and the clock domains are not known to it; the receive framer had eight LUTs from word_idle and put lrx at 127.99 MHz on one seed | the framer and the antenna framer's CRC marker are held in kept nets of four inputs (Card Testbench and Test Plan, section 6.11), and so is the LMS engine's register read (section 6.19); every seed of 660b4ab meets every aim; other paths are found only by place and route |
| nextpnr's router spends most of its time on the last few hundred arcs of some seeds: 602, 532, 459 and 180 s of routing on seeds 1 to 4 of 660b4ab, 194, 380, 249 and 264 s on a93d1b3, 209, 1,541, 184 and 160 s on b46609a, most of seed 2's on its last 100 arcs; seed 4 of 28d9c22 not ended after 5 h 19 min; 2,200 s, 7,978 s, 5,634 s and 340 s on 4324c06 | the cause of the tails was not traced; nextpnr's router2 routes every seed of 28d9c22 in 130 to 291 s but misses core on all four, at 126.95 MHz at best with timing-driven ripup against the 131.25 MHz aim (Place and Route of the Card, Record, section 22.5); every seed that ended had every arc routed, and a seed gives the same bitstream in every checkout (660b4ab, a93d1b3, b46609a, 28d9c22, 1df7cd8 and aceb2a1, seed 2) | `make pnr` stops a seed still in nextpnr after PNR_LIMIT (7,200 s) and reports it as not met, so `make release` ends within about two and a half hours and reports every seed (Place and Route of the Card, Record, sections 22.5 and 23) |
| ABSENT_WORDS, the statistics and the snapshots are not judged across a RELEASE_OFFSET write | release_offset_write, release_offset_modulo and release_offset_jump judge the antenna frames, the marker gaps, the latency, the lead and the read-back | listed in the Card Testbench and Test Plan, section 9 |
| A fold start that meets a correction batch write is tested only with the fold request forced on an internal net (loop_fold_batch) | the loop cannot be steered to that cycle from the pins; the cycles just before and after a batch are not placed, and the check depends on internal names | loop_fold_batch fails with corr_busy taken out of the fold start (directed fault X1, Card Testbench and Test Plan, section 7) |
| A middle subband left empty for tens of minutes at 20 dB can still walk 1° | with T made odd and x0 truncated, subbands 0 and 15 walk 0.000° per 1,000 turns (standard error 0.0009°) and 0.042° in 1,000,000 updates, but subbands 4 to 11 keep up to 0.015° per 1,000 turns, whose cause was not traced beyond the correlation of small turns; the unturned base of a second attempt was not made (Loop Study, Record, section 7) | long-empty bench within 1° on f65a6c3 (0.684° and 0.566°, subbands 0 and 15 or 7 and 8 empty); listed |
| A calibration keeps K of every subband in alarm and of every subband of an antenna in delay alarm, so a chain at the clamp keeps its alarm but its K is not refreshed until the alarm clears | the need of a chain held at the clamp must still be measured (specification 7.3.3) | as specified; loop_delay_calibration passes on ab82810 and later, loop_calibration_alarm on 9fdef0f, loop_calibration_alarm_delay on 4334d8c |
| No card test keeps K of a subband that falls below P_THRESHOLD in only some of the eight calibration captures, or of two adjacent subbands in alarm | every case keeps its empty subbands empty through the calibration, and the calibration kept check takes them from the case's events | the model tests keep K of such a subband; listed in the Card Testbench and Test Plan, section 9 |
| After a calibration of a chain whose slope is at the limit, the next delay alarm is decided by noise, and a calibration before the loop has settled re-bases delta | DELAY_LIMIT equals the slope of corrections spanning 20°, and K takes the slope in force | listed in the Card Testbench and Test Plan, section 9 |
| The short-frame delay tests run at DELAY_MU 2 and 3, and only the full-size run at the service value 5; loop_delay_limit settles within a limit of 1.7°, drawn from five noise seeds (worst 1.309°), above the loop study's 1° | short runs need a fast delta; one short capture moves the needed correction by up to 0.8° | the limit still fails F12; listed in the Card Testbench and Test Plan, section 9 |
| The interrupt check judges ALARM bit 8 only, in loop_delay_alarm and the other delay tests | the model follows only bit 8 of ALARM | listed in the Card Testbench and Test Plan, section 9 |
| release_offset_start reaches the framer's start cycle only from the offsets 152, 159, 162, 164 and 167, never at the start of offset 160 | the ctrl clock is locked to the core clock, so a new value reaches the framer only at timer phases 1 and 3 modulo 5; the test's check that every cycle from -5 to +5 was reached reads internal signals and cannot run on the netlist | listed in the Card Testbench and Test Plan, section 9 |
| obs_clock_loss allows 1 µs from an observation clock stop to alarm_n and irq_n, twice the 0.5 µs in which the specification declares the stop, and its check that irq_n stays high with bit 4 masked was never seen to fail; the bit 4 of the stops in loop_freeze and loop_delay_freeze is not judged | alarm_n fell 378 to 418 ns after each stop; no case raises irq_n from another bit during a stop, and loop cases judge ALARM bit 8 only | listed in the Card Testbench and Test Plan, section 9 |
| The assertions of the fold's two-cycle copy lookup fail only with the fold request forced (loop_fold_batch, X1) | see the fold start row above | listed |
| 0.6 ns left for PLL duty-cycle and phase error, jitter and the ECLKSYNCB capture window at the core start | assumed; the data sheet's sysCLOCK PLL Timing table and the sysCLOCK PLL/DCS/DCC technical note were searched for and could not be read | to confirm before release; an excess costs retries and ALARM bit 7, never a wrong core phase (Clock and Reset Plan, section 5.4) |
| No correction is updated during a calibration, about 16 ms with full frames, so a chain drift in that time is followed only after it | a capture of the antenna being calibrated is taken for K, and the others leave the engine idle (specification 7.3.3) | as specified |
| Resets inside the correction transfer are placed by force on the reset request of reg_bus, not over SPI (loop_transfer_resets) | an SPI frame cannot be timed to a 250 ns transfer | listed in the Card Testbench and Test Plan, section 9 |
| No update runs after the core clock loss of core_clock_loss, whose corrections are written by backdoor, and no loop test has a full-card reset | the full-card reset clears calibration and LMS enable, and the closed-loop model has no full-card reset; the three tables are shown equal, which is what the next update starts from | listed in the Card Testbench and Test Plan, section 9 |
| A release_offset change or timer reload in a loop test moves the antenna frames only later, and only between two frames | the observation driver cannot start a frame less than one symbol after the previous one; the history of a frame cut by such a change is not correlated in any test | listed in the Card Testbench and Test Plan, section 9 |
| The reference history takes 64 DP16KD, not the requirements' 80 | 5 slots of 800 32-bit samples per antenna fit 8 DP16KD each; nothing is padded | as built |
| Antenna forwarded clock delayed by DELAYG with 40 taps | the nominal step of 25 ps is that of the vendor's DELAYF simulation model; no data sheet figure for the step or its spread was found | budget closes with 0.120 ns per side for a step of 17 to 33 ps (FPGA Interface Specification, section 3.6.4); to confirm on the board, and outside it the clock needs a 90° edge clock and a fifth PLL_UR output |
| Bit order of the 4:1 DDR cells (Q0 and D0 first in time) taken from the vendor's simulation models of IDDRX2F and ODDRX2F | the primitive descriptions of the High-Speed I/O Interface technical note and the FPGA Libraries Reference Guide were not among the material that could be read | the RTL and the testbench models match the vendor's models, unchanged (Clock and Reset Plan, section 3) |
| No vendor model of ECLKSYNCB, CLKDIVF or DP16KD was found, and the vendor's MULT18X18D has no clock enables | the testbench models of those cells stay as written from the cells' parameters; a CLKDIVF that starts one edge-clock period later would give 1,134.763 ns at the pins | IDDRX2F, ODDRX2F, DELAYF and EHXPLLL follow the vendor's models (Primitive Models, Record); the others listed |
| MULT18X18D and DP16KD behaviour in simulation | the testbench models follow the cells' parameters; no vendor simulation model is installed, and yosys has a black box only, so the netlist runs use the same testbench models | to confirm against the vendor's cell description |
| DELAYG of the layer and observation data in ECLK_CENTERED mode is written as 11 taps, and the LVCMOS pads take the tile's pull-down, so a floating spi_cs_n selects the card | nextpnr-ecp5's count for the mode and the tile's cleared PULLMODE (review findings V11 and V12) | the receive margins assume the vendor's centred delay; the board needs a pull-up on spi_cs_n (Hand-off, section 9) |
| Netlist simulated with zero delay | the routed netlist of nextpnr is not simulated | placed delays judged by the timing report only |
| SPI board delays in the testbench (2 ns each way, 10 ns master setup) | assumed figures, marked as such in the Card Testbench and Test Plan | to confirm with the board; with them the MISO budget closes at 6.25 MHz with 1.3 ns (next row) |
| MISO budget at 6.25 MHz closes with 1.3 ns on the assumed board and master figures and nextpnr-ecp5's cell figures: MISO changes up to 64.7 ns after SCK falls, 66 ns allowed (073e4ee, seeds 1 to 4) | MISO, its tri-state control and the first SCK and MOSI synchronizer stages sit in the pins' I/O cells; the LVCMOS33 buffer and I/O register delays are nextpnr-ecp5's speed grade 8 figures, not the data sheet's, and the ctrl clock skew between the SCK and MISO I/O cells is not reported by nextpnr and not counted (FPGA Interface Specification, section 4.3) | to check against the data sheet before release; an excess takes the margin ns for ns. The testbench models no routing or buffer delay |
| A spi_cs_n glitch inside a frame, which the SPI timing rules out, now drives MISO again up to one ctrl cycle later than before | the MISO register and its tri-state register sit in the I/O cell and take spi_cs_n as their asynchronous set and reset | listed |
| The first synchronizer stage of spi_cs_n stays in the fabric, unlike those of SCK and MOSI | its pad also sets MISO to high impedance without a clock, and nextpnr-ecp5 packs an input register into the I/O cell only when it is the pad's single load | its route (1.26 to 2.16 ns on 073e4ee) is absorbed by the 80 ns between the spi_cs_n and SCK edges (FPGA Interface Specification, section 4.3) |
| Return latency measured at the card pins (80 µs assumed) | if the front-end team measures it at the air, it is about 25.6 µs longer and above the 101 µs limit | to confirm with the front-end team |
| sync_in budget: the source must change sync_in 2.5 to 4.57 ns after a ref_clk edge at the pins, with the input buffer (0.88 ns, nextpnr-ecp5's figure) counted; 0.5 ns is an allowance for the input register and the PLL phase error | no data sheet figure found for either; nextpnr-ecp5 gives the register 0.32 ns setup and 0.26 ns hold, which leaves 0.18 ns for the PLL phase error | budgeted in the FPGA Interface Specification, section 3.5, feasible up to 1.53 ns of allowance; to confirm before release. The testbench launches sync_in 3.535 ns after the edge, the middle of the window |
| Device figures of the link budgets (setup and hold 0.320 ns of a centred X2 receiver, 0.160 ns data change of an aligned X2 transmitter) | taken from the worked examples of the ECP5 and ECP5-5G High-Speed I/O Interface technical note at a 400 MHz edge clock; the data sheet was searched for again and its speed grade 8 column could not be read | to check against the data sheet before release; the margins (layer 0.280, observation 0.669, antenna 0.120 ns) absorb an excess up to their size (FPGA Interface Specification, section 3.6.1) |
| Fronthaul and front-end card launch offset (0.2 ns) and jitter (0.1 ns), board skew (0.1 ns), bank bridge skew (0.1 ns) and front-end receiver setup and hold (0.32 ns) in the link budgets | assumed figures | to confirm with those cards and the board layout (FPGA Interface Specification, sections 3.6.2 to 3.6.4) |
| A register access in the first ctrl cycle after a dsp, lrx or orx reset is made only by force on the reg_bus inputs | an SPI frame cannot reach the bus that early after a RESET write; over SPI only the core is reached, at a core start (first_cycle_spi) | listed in the Card Testbench and Test Plan, section 9 |
| Register reads of the whole correction table over SPI after every update | an SPI read takes 10.5 µs, so about two fit between updates; every correction is compared at the fold's input instead | listed in the Card Testbench and Test Plan, section 3.2.5 |
| OBS_POWER and CAPTURES judged only on repeating free-running observation frames | predicting them across the loop's dsp resets was left out | listed in the Card Testbench and Test Plan, section 9 |
| LVDS inputs have no on-chip termination in the LPF, so the board terminates them | the data sheet's on-chip termination section could not be read; nextpnr-ecp5's bitstream database holds a 100 ohm differential termination for the pairs of the left and right sides, banks 2, 3 and 6 among them, with its conditions unconfirmed | to confirm; Beamforming and Equalizer Card, Hand-off, sections 2.3 and 6 |
| Crossing paths timed with fixed cell allowances, not nextpnr's cell delays; the LUT RAM write-to-output allowance (2 ns) is assumed | nextpnr gives its scripts no cell delays (Clock and Reset Plan, section 6.2) | every crossing checked per seed by `make pnr`; allowances to compare with the datasheet |
| Phase check sample path bounded at 1.5 ns, which leaves 0.5 ns for the difference of the core and phase clock insertion delays | nextpnr reports no clock insertion delay | to confirm before release |
| nextpnr times every MULT18X18D register against CLK0, but shares and renumbers the clocks of a DSP block, so a dsp multiplier beside core ones was timed against core_clk (seed 4 of d6f1911: the LMS engine multiplier's paths, 6.05 and 6.42 ns, reported as dsp to core and core to dsp; 1 to 4 such blocks on every seed of a45b66f) | nextpnr's placer allows up to four nets per group of lines in a block, and its timing model takes CLK0 | closed on aeb9755 (`make seeds`): before routing flow/dsp_clocks.py moves the multipliers of one clock out of every block that holds two, and `make pnr` fails a seed whose routed DSP blocks hold two clocks or a register off CLK0; every seed met with every multiplier register on CLK0 (Clock and Reset Plan, section 6.5; Place and Route of the Card, Record, section 17). The moves come after the placer's refinement, and no routed netlist was simulated |
| nextpnr-ecp5 leaves the modes of ECLKBRIDGECS and of the seven DCCA buffers cleared, and `make cell-settings` fails on 28d9c22 (seed 1: 343 cells of 16 kinds, 2 parameters differ) | the tool writes no setting for either; what the cleared mode does in the device is not known (review finding V10) | listed; the MULT18X18D product register no longer depends on an enable setting: every CE line is high and every RST low on all seeds of 28d9c22 (review finding V9) |
| Some crossing rows name paths by the generated net names of yosys (the acknowledge tags of the register crossings, the written flags of the correction mirror) | those registers lost their own names in synthesis | a changed netlist leaves such paths unnamed, and the check then fails until the table is updated |
| Core-start launches in silicon beyond the 1 ns of the Clock and Reset Plan, section 5.2 | the launch nets are equal only in nextpnr's delay model | the retries of section 5.1 cover errors up to about 2 ns in total (core_start_skew); beyond that the PLL alarm is raised and the core held (core_phase_alarm) |
| The card testbench does not compile in Icarus | classes with queues, unpacked structs, `inside`, `ref` arguments and string `getc` are rejected by Icarus 13, so none of the 48 tests runs four-state; a smaller bench covers reset, core start, links, traffic and 45 register reads on one short scenario (Card Testbench and Test Plan, section 6.7) | listed |
| Four-state run too long for CI | 27 to 56 min depending on the machine's load, against about 3 min for a CI stage | outside CI |
| Planted fault F1 in the antenna framer is equivalent | Card Testbench and Test Plan, section 7 | listed, not run |
