.. ===========================================================================
.. record.rst
.. Closed-loop adaptation study, choice of mu, DELAY_MU and TURN_MIN
.. ===========================================================================

==========================
Loop Study, Record
==========================

1 Run
=====

The study runs the bit-exact adaptation model in closed loop with the
front-end model at full-size numerology. It was run in four worker processes
in 571 s (9 min 34 s for the make target) from a clean checkout of commit
f65a6c3 (``make loop-study STUDY_JOBS=4``):

   python3 -m model.loop_study --out runs/loop_study --jobs 4

Every case draws from its own generator with the same seed, so the results
do not depend on the number of workers. The two 1,000,000-update cases of
section 6 take most of the run time.

The figures carry that commit. The numbers per case are written to
build/loop_study/results.json, which is not kept, and the tables below are
taken from the run's printed summary.

Every case uses the same front-end model. The chain gain of each antenna and
subband is random within ±0.5 dB with a random phase. The observation path has
a 6 ns delay, ripple of 0.3 dB and 3° across the band and an overall gain of
0.7. The time samples are at -15 dBFS rms, and noise is added for the stated
SNR per occupied subcarrier before 16-bit quantization. The return latency is
80 µs unless stated, and the front-end card returns antenna n mod 8 for
symbol n. Calibration takes eight captures per antenna, then LMS is enabled
and settles for 20 updates per antenna before a case starts.

An update becomes visible on the air after the model's pipeline figures:
2 x FFT_POINTS + SUBCARRIERS dsp cycles to the end of the correlation, 100 dsp
cycles per subband for the LMS (an update of 1,600 cycles), 1,100 core cycles
for the fold and the next symbol start for the swap. These are model figures,
not RTL figures. Sections 2 to 4 gave the same numbers as the runs of
1401612, dd65b3f and 0b6639e, the first two with an LMS figure of 120 cycles
per subband.

2 Convergence and choice of mu
==============================

A step of +1 dB and +10° is applied to every subband of antenna 0. The
criterion is that every subband of that antenna is within 0.1 dB and 1° of
its air gain before the step, from a given update of antenna 0 to the end of
the run (60 updates). Jitter is the rms over 40 updates per entry, averaged
over all 128 entries. Bias is the largest mean error of any entry against the
chain gain at calibration. The results are given in the following table.

=====  =======  ==========  ====================  ====================
mu     SNR      Updates to  Jitter                Bias
       (dB)     converge    (dB, degrees)         (dB, degrees)
=====  =======  ==========  ====================  ====================
1/2    40       4           0.0074   0.100        0.013   0.24
1/4    40       9           0.0047   0.062        0.013   0.23
1/8    40       19          0.0029   0.037        0.012   0.21
1/16   40       38          0.0017   0.022        0.011   0.18
1/32   40       none        0.0010   0.013        0.009   0.14
1/2    20       none        0.069    0.454        0.155   0.84
1/4    20       none        0.043    0.281        0.151   0.85
1/8    20       none        0.027    0.172        0.146   0.85
1/16   20       44          0.016    0.100        0.129   0.78
1/32   20       none        0.009    0.059        0.099   0.60
=====  =======  ==========  ====================  ====================

A case marked none did not meet the criterion by the end of the run. At mu =
1/32 the error was still 0.15 dB after 60 updates. The step response at 40 dB
is shown in step_response.png. The error falls by
(1 - mu) per update, as expected for a loop whose estimate K C / Q does not
depend on the correction in force. No alarm was raised in any case.

mu = 1/8 (MU = 3, the register default) is chosen. It converges in 19 updates
of the antenna, 4.9 ms at one update every eight symbols, which is far faster
than thermal drift of the chains. Its jitter is 0.003 dB and 0.04° rms at
40 dB, and 0.03 dB and 0.17° rms at 20 dB. A larger mu only shortens a
convergence that is already short, and at 1/2 the 20 dB jitter reaches 0.45°.
A smaller mu makes a step take over 10 ms (1/16) or longer than the run
(1/32) for little gain at the nominal SNR.

The bias does not depend on mu. It comes from the noise in the calibration
sums and from the data-dependent weighting of the subcarriers within a
subband, which the eight calibration captures average only in part. At 20 dB
the bias alone (0.15 dB) is above the 0.1 dB criterion, so the criterion is
not met there for any mu that settles in the run. Because Q carries the same
noise at calibration and in operation, the noise bias in Q cancels except for
the change in SNR that the step itself causes.

3 Return latency
================

The loop is calibrated and settled at 80 µs or at the test latency if lower.
The latency is then set, and the 1 dB, 10° step is applied. The slot limit of
the model is 96.4 µs. The results over the next 480 symbols (60 captures per
antenna) are given in the following table.

==============  ========  ==========  ===========  ===========
Latency (µs)    Updates   Discarded   Corrections  Updates to
                applied               changed      converge
==============  ========  ==========  ===========  ===========
0               480       0           yes          19
40              480       0           yes          19
80              480       0           yes          19
90              480       0           yes          19
96              480       0           yes          19
97              0         480         no           none
100             0         480         no           none
110             0         480         no           none
120             0         480         no           none
==============  ========  ==========  ===========  ===========

The loop behaves identically up to the limit and is stable at 80 µs and at
96 µs. Past the limit every capture is discarded and counted, and no
correction changes. The sweep is shown in latency_sweep.png.

4 Other cases
=============

The remaining cases ran at mu = 1/8 and 40 dB. Their results are given in the
following table.

==================================================  ====================================
Case                                                Result
==================================================  ====================================
subbands 2, 7 and 13 empty, step on antenna 0       kept exactly, others converge in 19
DPD retraining for 64 symbols, chain moved          held exactly, 69 discarded
observation link lost for 64 symbols                held exactly, 69 discarded
CRC error on 64 frames                              held exactly, 69 discarded
largest change per update in steady state           0.0065 dB, 0.078°
6 ns delay and ripple, calibrated                   K phase spread 62.6°, no alarm
same, one K shared by all subbands of an antenna    alarms in subbands 0-2 and 13-15
==================================================  ====================================

The count of discarded captures includes those still in flight when the cause
cleared. After resume, the largest change of any correction at the next
update of every antenna was at most 0.0061 dB and 0.083°, the size of a normal
update in steady state, so there is no gain step.

With the K of subband 8 used for every subband, the outer subbands alarm as
the design review predicted for a loop without calibration. With a K per
subband no alarm is raised.

5 Delay term
============

5.1 Cases
---------

The delay term was run with the same front-end model and with TURN_MIN 128,
the specification's value. A chain delay step of tau on one antenna
turns subband s by 360 x tau x 1.7578 MHz x (s - 7.5) degrees, so 2 ns is
1.266° per subband and 9.5° at subbands 0 and 15. Each case is calibrated
with every subband loaded, LMS and the term are enabled and settle for 20
updates of antenna 0, the named subbands then go empty and the step is
applied to antenna 0. Errors are air gains against the air gain before the
step, as in section 2. The error of an empty subband on return is taken at
the last update before traffic returns, which is the correction it goes on
the air with. After that every subband is loaded for 20 more updates. A step
case runs for 60 updates or six time constants of delta, whichever is longer
(60 for d = 1 to 4, 96, 192 and 384 for d = 5, 6 and 7).

A pending turn below TURN_MIN is carried, so an empty subband can lag delta
by up to 127 units, 0.33° at subbands 0 and 15. This lag is most of the
error on return at 40 dB for d = 4 and 5.

5.2 Choice of DELAY_MU
----------------------

The 2 ns step with subbands 0, 5, 10 and 15 empty was run for every d at 40
and 20 dB. The results are given in the following table. Jitter is the
standard deviation of delta over the second half of the run.

===  =====  ================  ================  ===============  ==========
d    SNR    Empty subbands    Empty subbands    delta at the     delta
     (dB)   within 1° from    on return (°)     end (° per       jitter (°)
            update                              subband)
===  =====  ================  ================  ===============  ==========
1    40     59                0.677             1.316            0.0736
1    20     60                0.868             1.393            0.3053
2    40     4                 0.105             1.286            0.0348
2    20     54                0.662             1.224            0.1579
3    40     10                0.053             1.275            0.0178
3    20     54                0.260             1.180            0.0857
4    40     18                0.139             1.268            0.0115
4    20     18                0.314             1.183            0.0444
5    40     37                0.240             1.263            0.0132
5    20     90                0.637             1.230            0.0185
6    40     83                0.122             1.259            0.0139
6    20     99                0.436             1.179            0.0209
7    40     171               0.059             1.260            0.0180
7    20     201               0.365             1.206            0.0278
===  =====  ================  ================  ===============  ==========

The target is 1.266° per subband. No subband or delay alarm was raised in
any case. The trajectories at 40 dB are shown in delay_mu.png.

d = 5 (mu_d = 1/16) is chosen for service, with TURN_MIN 128. The deciding
case is a subband that stays empty for a long time at low SNR (section 6).
With TURN_MIN 128 at 20 dB, d = 4 applied 6,446 turns in 200,000 updates and
its empty subbands ended up 0.74° from their need at the worst (1.39° with
the turn of release 1.1, section 7). d = 5 halves the step of delta, so its
pending turn reached TURN_MIN 874 times and the same subbands stayed within
0.55°. At 40 dB neither applied a turn.

The price is a slower delta. At 40 dB the empty subbands are within 1° from
update 37 instead of 18, 9.5 ms instead of 4.6 ms at full frames. At 20 dB
they are within 1° for good only from update 90 (23 ms). Their error first
fell below 1° at update 40 and rose above it at updates 42 to 51 (1.13°) and
84 to 89 (1.03°), after turns that followed the noise of delta. It was 0.64°
on return, so the case passes with less margin than at d = 4. d = 1 to 3 leave
delta a jitter of 0.018° to 0.074° per subband at 40 dB, more than d = 4
and 5, and their drift was not run. d = 6 and 7 take 2 and 4 times longer
than d = 5 to settle.

The 20 dB cases end 0.04° to 0.09° per subband short of the target. This is
the calibration bias of section 2. K carries a static phase error of up to
about 0.85° per subband at 20 dB, and the pair sum sees the difference
between the errors of the end subbands, divided by the number of pairs.

5.3 Results at d = 5
--------------------

The cases and their pass criteria are given in the following table, at
40 dB and 80 µs unless stated.

==========================================  ==========================  ==========================  ======
Case                                        Pass criterion              Measured                    Result
==========================================  ==========================  ==========================  ======
2 ns step, subbands 0, 5, 10, 15 empty      empty subbands within 1°    0.240° (20 dB, 0.637°),     pass
                                            when traffic returns        within 1° from update 37
                                                                        (20 dB, 90)
5 ns step, beyond the 4.2 ns limit,         subbands 2 to 13 within     0.165° after 60 updates,    pass
every subband loaded                        1°, alarms only where e     within 1° from update 21.
                                            is out of range             Alarms on subbands 0, 1,
                                                                        15, whose e is -24.0°,
                                                                        -20.7°, +24.1°. Subband
                                                                        14 (e 19.8°) has none.
                                                                        Delay alarm set, delta at
                                                                        the limit, 2.667°
1 dB, 10° step, term on                     converges as with the term  19 updates on and off,      pass
                                            off                         corrections equal bit for
                                                                        bit, delta at most 0.006°
2 ns step at 96 µs, the longest return      as at 80 µs, no overshoot   37 updates, 0.240° on       pass
that correlates                             of delta                    return, delta peaks at
                                                                        1.263° (target 1.266°)
1 dB, 10° step at 96 µs, term on            as at 80 µs                 19 updates, corrections     pass
                                                                        equal to the term off
Term switched on after a 2 ns drift, and    no correction step larger   0.681° at the largest       pass
off again (subbands 0, 5, 10, 15 empty)     than one update's (mu x     when switched on, 0.098°
                                            9.50° = 1.188°)             when switched off
10° step, subbands 14 and 15 empty, then    every correction written    needed 21.6° and 23.3°,     pass
a 2.8 ns drift (D3)                         within the clamp's range    written at most 19.9997°
                                                                        and 0.026 dB, delta 1.760°
6 ns observation-path delay, calibrated,    does not reach delta        delta within ±0.015° per    pass
no chain delay                                                          subband (0.024 ns) on all
                                                                        antennas, no delay alarm
Subbands 0 and 15 empty for 200,000         within 1° of the need       0 at 40 dB (no turn),       pass
updates (51 s), chain static                                            0.554° at 20 dB
Subbands 0 and 15 empty for 1,000,000       within 1° of the need       0.684° at the worst,        pass
updates (4.3 min), 20 dB                                                0.184° at the end
Subbands 7 and 8 empty for 1,000,000        within 1° of the need       0.566° at the worst,        pass
updates (4.3 min), 20 dB                                                0.496° at the end, rising
==========================================  ==========================  ==========================  ======

The 5 ns case is shown on the left of delay_cases.png and the switching on
the right. When the term is switched on, the first turn follows one update
later, because the turn that an update computes is applied at the antenna's
next update. When it is switched off the pending turn is dropped, so the
empty subbands keep the lag of their last carried turn (0.33° at the end of
the case), and the change per update is that of the LMS alone. With the K of
subband 8 shared by every subband, the same loop measures a slope of 4.12°
per subband (the 6 ns path alone gives 3.80°) and raises the delay alarm, so
it is the calibration that keeps the observation path out of delta.

5.4 Few subbands loaded
-----------------------

The 2 ns step was run for 96 updates with only a few subbands loaded. The
results are given in the following table.

=========================  =====  ================  ===============  ==========
Loaded subbands            Pairs  Empty subbands    delta at the     delta
                                  on return (°)     end (°)          jitter (°)
=========================  =====  ================  ===============  ==========
4, 5                       1      0.262             1.165            0.0311
2, 9                       0      9.505             -0.002           0
6, 7, 8, 9                 3      0.181             1.261            0.0153
0, 1, 2, 13, 14, 15        4      0.047             1.280            0.0285
=========================  =====  ================  ===============  ==========

One pair is enough for the empty subbands to follow within 1°. With no two
adjacent subbands loaded there is no slope, delta holds, and the empty
subbands stay on the slope before the step, 9.5° off at subbands 0 and 15, as
in release 1.0. No alarm was raised.

6 Long-empty subbands
=====================

A subband that is not updated is turned by vectoring its correction, adding
the angle and rotating it back through the clamp. Each pass rounds the
correction again and leaves an error of a few units of 2^-20 turn in angle
and a few parts per million in radius. With the turn of release 1.1 these
errors had a mean, which section 7 traces and removes, so they added up while
the subband stayed empty, even on a static chain. Noise moves delta by a few
units at most updates. With a turn on every nonzero T the subbands are turned
at 89 % to 99 % of the updates, and with TURN_MIN 128 only when delta has
moved by 0.044° per subband since the last turn.

The closed loop gave a slope jitter of 0.0171° per update at 40 dB and 0.0753°
at 20 dB. The update arithmetic was then run alone for 200,000 updates of one
antenna (51 s at full frames) with subbands 0 and 15 empty, on sums of a
static chain whose noise gives the same slope jitter. The chosen setting was
also run for 1,000,000 updates at 20 dB, once with subbands 0 and 15 empty
and once with subbands 7 and 8, whose turns are the smallest. Four errors of
the empty subbands are taken after every update: against the slope that
delta holds, against the turns applied so far (the walk of the arithmetic),
and against their correction before they went empty, which on a static chain
is their need, in angle and in amplitude. The results are given in the
following table. The sampled column is the largest of the errors against
delta taken every 10,000 updates (50,000 in the long runs).

====  ==  ========  ======  =========  =======  ========  ========  ========  =========  =========
SNR   d   TURN_MIN  Empty   Updates    Turns    Against   Against   Walk at   Against    Against
(dB)                                   applied  delta,    delta,    the end   the need,  the need,
                                                sampled   largest   (°)       largest    largest
                                                (°)       (°)                 (°)        (dB)
====  ==  ========  ======  =========  =======  ========  ========  ========  =========  =========
40    4   1         0, 15   200,000    188,898  9.918     9.955     9.913     9.942      0.606
40    4   128       0, 15   200,000    0        0.121     0.232     0         0          0
40    5   1         0, 15   200,000    177,828  18.60     18.62     18.59     18.64      0.372
40    5   128       0, 15   200,000    0        0.082     0.144     0         0          0
20    4   1         0, 15   200,000    197,477  1.870     2.110     1.633     2.089      0.284
20    4   128       0, 15   200,000    6,446    0.733     0.925     0.077     0.740      0.014
20    5   1         0, 15   200,000    194,877  4.623     4.754     4.592     4.785      0.468
20    5   128       0, 15   200,000    874      0.242     0.449     0.009     0.554      0.004
20    5   128       0, 15   1,000,000  5,245    0.215     0.477     0.042     0.684      0.006
20    5   128       7, 8    1,000,000  20,239   0.504     0.555     0.496     0.566      0.078
====  ==  ========  ======  =========  =======  ========  ========  ========  =========  =========

The curves are shown in delay_drift.png. With TURN_MIN 128 the walk of
subbands 0 and 15 stays below 0.11° in every case, and their error against
the need is the lag of the carried turn and the noise of delta, 0.684° at the
worst in 1,000,000 updates and 0.184° at the end. TURN_MIN 128 removes every
turn at 40 dB. With a turn on every nonzero T the subbands still leave their
need, by 9.9° (d = 4) and 18.6° (d = 5) in 200,000 updates at 40 dB, because
the residue of a turn of a few units does not average the half unit that the
shift of a takes off (section 7.3). TURN_MIN 128 is therefore kept.

With subbands 7 and 8 empty, T reached TURN_MIN 20,239 times in 1,000,000
updates, against 5,245 times with subbands 0 and 15 empty. Their turns are a
fifteenth of those of subbands 0 and 15, and their walk grew steadily from
about 400,000 updates on, to 0.496° and 0.078 dB at the end. The case passes
1° at 1,000,000 updates (4.3 min at 20 dB), where release 1.1 walked 2.24°,
but this walk is not bounded.

7 Turn without a mean error
===========================

7.1 Cause
---------

The next turn of a subband starts from the angle that vectoring finds in its
correction. The walk of an empty subband is therefore the sum, over its
turns, of the error of the shift in a = ((2s - 15) x T) >> 1 and of the
residue of each turn, the vectored angle of the new correction less the angle
phi' that it was rotated to. The loop study follows a turn step by step on
64 chains of 20,000 turns of subband 0 or 15 (turn_study of
model.loop_study). Each chain starts within ±1 dB and ±12°, and T is drawn
from 128 to 199 with its sign steered to keep the subband inside the clamp. The mean and
the rms per turn of each step are given in the following table, in units of
2^-20 turn (3.4332e-4°) for the angle and in parts per million for the
radius.

=============================================  ================  ================
Step                                           Release 1.1       T odd,
                                                                 x0 truncated
                                               mean    rms       mean    rms
=============================================  ================  ================
shift, a less (s - 7.5) x T                    -0.250  0.250     -0.500  0
rotation, angle reached less phi'              +0.558  3.084     +0.532  3.085
rounding of step 4 of the clamp                +0.156  0.715     +0.159  0.725
vectoring of the result, less its angle        -0.203  1.207     -0.191  1.214
residue, the three above                       +0.511  2.940     +0.500  2.939
turn, shift and residue                        +0.261  2.950     -0.000  2.939
radius, vectoring (ppm)                        +2.591  2.058     +2.624  2.083
radius, x0 (ppm)                               -2.134  0.891     -3.694  0.902
radius, rotation (ppm)                         -0.082  3.806     +0.175  3.808
radius, rounding (ppm)                         +0.929  4.291     +0.952  4.341
=============================================  ================  ================

The residue averages half a unit. The rotation decides its direction on the
sign of the remaining angle z and turns counterclockwise at z = 0, so the
angle that it leaves unturned is on average half a unit below zero, and the
vector ends half a unit beyond phi'. The vectoring of the result takes back
0.2 units and the rounding adds 0.16 units, about 1/16 LSB on the imaginary
part. The shift of a drops half a unit when T is odd and nothing when it is
even. Release 1.1 therefore gained a quarter unit per turn, 0.089° per 1,000
turns. Its long run of section 6 walked 0.603° in 5,204 turns, 0.116° per
1,000 turns, with T mostly just above TURN_MIN.

The radius gains 2.6 ppm in the vectoring shifts and 0.9 ppm in the rounding,
and GAIN_INVERSE, 0.21 below 2^18 / G^2, takes off 2.1 ppm. Release 1.1
therefore gained 1.3 ppm per turn, 0.011 dB per 1,000 turns, which was not
measured before.

7.2 Fix
-------

A run applies T with bit 0 set, T1 = T | 1, and carries T - T1 (-1 for an
even T, 0 for an odd one) to the next update (Specification, section 7.7.4).
(2s - 15) x T1 is then odd, and the shift of a drops exactly the half unit
that the residue adds on average. In the RTL the turn and its carry are two
lines of lms_engine.

x0 of a turn is truncated instead of rounded, half an LSB lower, which takes
off another 1.6 ppm and leaves 0.06 ppm per turn. It is one line of
lms_subband. The clamp of an updated subband keeps the rounded x0, so the
corrections with DELAY_MU 0 are still those of release 1.0. Synthesis of
f65a6c3 (make synth and make unit-util) gives the correlator and LMS 9,298
LUTs (9,313 in release 1.1), 5 DP16KD and 12 MULT18X18D, and the fold 1,022
LUTs, 1 DP16KD and 4 MULT18X18D, within the delay term's growth limits of
9,336 LUTs, 5 DP16KD and 13 MULT18X18D, and 1,243 LUTs, 1 DP16KD and 4
MULT18X18D.

The second attempt, a turn taken each time from an unturned angle held in the
free words 0x088 to 0x0FF of the engine's table RAM, was not made, because
the first meets the 1° limit of section 6 with only the random part of the
residue left on subbands 0 and 15.

7.3 Results
-----------

The walk per 1,000 turns of the chains of section 7.1 and the long-empty
runs of section 6 (1,000,000 updates at 20 dB, d = 5, the empty subbands
named) are given in the following table. The spread is the rms walk of one
chain scaled to 1,000 turns, so it grows with the square root of the number
of turns, and the standard error of a mean is given in parentheses. The
release 1.1 chains are those of the turn study of this run. Its long runs
are those of 0b6639e, repeated to the digit on 8c61aa1 by the same bench,
which also gave the run with subbands 7 and 8 empty.

==============================================  =======================  =======================
Quantity                                        Release 1.1              T odd, x0 truncated
==============================================  =======================  =======================
angle walk per 1,000 turns, mean                +0.0896° (0.0007°)       -0.0000° (0.0009°)
angle walk per 1,000 turns, spread              0.026°                   0.034°
amplitude walk per 1,000 turns, mean            +0.0113 dB (0.0003 dB)   +0.0005 dB (0.0002 dB)
amplitude walk per 1,000 turns, spread          0.011 dB                 0.008 dB
0 and 15 empty, turns applied                   5,204                    5,245
0 and 15 empty, walk at the end                 0.603°                   0.042°
0 and 15 empty, against the need, largest       1.217°, fail             0.684°, pass
0 and 15 empty, against the need, at the end    0.680°                   0.184°
0 and 15 empty, amplitude against the need      not measured             0.006 dB
7 and 8 empty, turns applied                    20,184                   20,239
7 and 8 empty, walk at the end                  2.243°                   0.496°
7 and 8 empty, against the need, largest        2.289°, fail             0.566°, pass
7 and 8 empty, amplitude against the need       not measured             0.078 dB
==============================================  =======================  =======================

At the turn rate of the long run with subbands 0 and 15 empty (5,245 turns
per 1,000,000 updates, 256 s at full frames) and the mean of the chains,
release 1.1 reached 1° after
about 11,000 turns (2.1 million updates, 9 min) and the clamp's 20° after
about 220,000 turns (43 million updates, 3.0 h), so a subband left empty
overnight came back at the clamp. With the fix the mean is zero within its
standard error. Taking twice the standard error as the mean, 1° is not
reached before 550,000 turns (105 million updates, 7.5 h), and the spread
reaches 1° rms after 870,000 turns (12 h). 20° lies beyond 11 million turns
(6 days) for the mean and far beyond for the spread. The amplitude reached
0.1 dB after 8,900 turns (7 min) and the clamp's 1.5 dB after 130,000 turns
(1.8 h) in release 1.1, at the mean of the chains. It now takes 200,000 turns (2.7 h) for 0.1 dB at
its mean, and 110,000 turns (1.5 h) taking twice the standard error as the
mean. The radius step of a turn depends on the radius, because the shifts
and the rounding add a number of LSBs while GAIN_INVERSE takes off a
fraction, and the chains start within ±1 dB only.

The chains were also run with the turn for every subband, 8 chains of 20,000
turns each. The walk per 1,000 turns is given in the following table, in
degrees, with its standard error.

========  ================  ========  ================
Subband   Walk (°)          Subband   Walk (°)
========  ================  ========  ================
0         -0.0005 (0.0020)  8         +0.0146 (0.0025)
1         -0.0092 (0.0017)  9         -0.0106 (0.0029)
2         +0.0042 (0.0019)  10        +0.0096 (0.0024)
3         -0.0018 (0.0029)  11        -0.0101 (0.0032)
4         +0.0117 (0.0036)  12        +0.0031 (0.0024)
5         -0.0041 (0.0021)  13        -0.0047 (0.0024)
6         +0.0121 (0.0025)  14        +0.0091 (0.0018)
7         -0.0151 (0.0033)  15        -0.0008 (0.0019)
========  ================  ========  ================

Subbands 0 and 15 turn by 960 to 1,500 units for T of 128 to 199, and their
walk is zero within its error. The middle subbands turn by 64 to 100 units
(subbands 7 and 8) to 320 to 500 units (subbands 5 and 10), and keep a walk of
up to 0.015° per 1,000 turns, positive on even subbands and negative on odd
ones. Turns of so few units lie within the span of the CORDIC's last few
iterations (A(10) is 163 units), so the residues of successive turns are
correlated and their mean is no longer half a unit. The turns of a few units
that a TURN_MIN of 1 applies walk more, as section 6 shows. The long run with
subbands 7 and 8 empty walked 0.025° per 1,000 turns, against 0.111° in
release 1.1.

7.4 Not checked
---------------

The RTL follows the model bit for bit in the LMS engine's unit test and in
the 48 card tests on 4cb349e, whose loop tests include the delay term, but
no card test leaves a subband empty long enough to show the walk. The
long-empty runs and the turn chains use the update arithmetic alone, not the
closed loop, and the chains draw T evenly from 128 to 199, while a pending
turn in the long runs is applied as soon as it reaches TURN_MIN. Times beyond 1,000,000 updates are
extrapolated from the mean and spread per 1,000 turns. The walk of the
middle subbands is not bounded, and its cause was not traced beyond the
correlation of small turns, so a middle subband empty for tens of minutes at
20 dB can still leave 1°. The unturned angle of the second attempt would
bound the angle of every subband, but not the radius, and its RAM traffic
and LUTs were not estimated.

8 Not covered
=============

Chain drift was not run, and the front-end model has no distortion, image or
cross-talk between antennas. The long-empty cases ran on the update
arithmetic alone, with noise set to match the loop's slope jitter, and not
in the closed loop. The pipeline times are model figures and must be
replaced by the RTL's own. The short-frame capture rate (about one capture
in six, because the LMS is slower than a short symbol) was not studied here.
Apart from the turn arithmetic of section 7, nothing in this record has been
compared with the RTL.
