.. ===========================================================================
.. specification.rst
.. Beamforming and equalizer card, FPGA specification
.. ===========================================================================

=====================================================
Beamforming and Equalizer Card, FPGA Specification
=====================================================

1 Design
========

The card takes eight frequency-domain layers from the fronthaul card, weights
them per subband into eight antenna streams and sends the streams to the
front-end card. The front-end card returns one antenna at a time from its
feedback receiver. The image correlates each observation with the antenna
samples that were sent for that symbol, adapts a complex correction per antenna
and subband by normalized complex LMS, and folds the correction into the
effective weights. The device is the LFE5U-85F-8BG554 (speed grade 8, CABGA554).

1.1 Numerology
--------------

The numbers of the air interface are given in the following table. Short
frames (SHORT_FRAMES) are a build for simulation that keeps every rule and
every clock rate but shrinks the symbol, so that a testbench covers many
symbols. Their numbers are given in the last column.

========================================  ======================  ======================
Quantity                                  Full frames             Short frames
========================================  ======================  ======================
FFT size (FFT_POINTS)                     1,024 points            128 points
Sample rate                               36 Msps                 36 Msps
Cyclic prefix                             128 samples             16 samples
Symbol period                             32 µs (1,152 samples)   4 µs (144 samples)
Occupied subcarriers (SUBCARRIERS)        800                     80
Subbands                                  16 of 50 subcarriers    16 of 5 subcarriers
Core cycles per symbol (125 MHz)          4,000                   500
dsp and orx cycles per symbol (90 MHz)    2,880                   360
========================================  ======================  ======================

The frames keep their layout with short frames. The layer and antenna frames
have 500 words, with 320 payload words (words 2 to 321) and the CRC in
word 322. The observation frame has 360 words, with 144 samples in words 3 to
290 and the CRC in words 291 and 292. Every timer phase and RELEASE_OFFSET are
then taken modulo 500.

1.2 Subcarrier and bin mapping
------------------------------

Subcarrier k (0 to 799) is carried in payload order on both 500 Mb/s links. Its
subband is s = k div 50. The front-end card maps subcarrier k to IFFT bin b as
given below, and the observation FFT uses the same mapping. Bin 0 (DC) and bins
401 to 623 are unused. In general, with N FFT points and S occupied
subcarriers, b = k + N - S/2 for k < S/2 and b = k - S/2 + 1 otherwise. With
short frames (N = 128, S = 80) subcarrier k is bin k + 88 for k < 40 and bin
k - 39 otherwise.

==================  ===================
Subcarrier k        FFT bin b
==================  ===================
0 to 399            k + 624
400 to 799          k - 399
==================  ===================

2 Number Formats
================

All samples are two's complement, with I and Q of equal width. Qm.n denotes m
integer bits including the sign and n fractional bits. Rounding is
round-half-up: add 2^(s-1), then shift right arithmetically by s. Saturation
clamps to the most positive or most negative code of the destination width.

======================  =========  ========  =====================================
Quantity                Width      Format    Note
======================  =========  ========  =====================================
Layer sample            12 + 12    Q1.11     from the layer link
Host weight             16 + 16    Q2.14     written over SPI
Correction              18 + 18    Q2.16     unity is 65,536
Effective weight        18 + 18    Q2.16     host weight x correction
Weighting accumulator   34 + 34    Q7.27     8 complex products, exact
Antenna sample          16 + 16    Q1.15     to the antenna link
Observation sample      16 + 16    Q1.15     from the observation link
FFT internal and out    18 + 18    Q3.15     see 7.2
======================  =========  ========  =====================================

2.1 Effective weight
--------------------

The effective weight of antenna a, layer l and subband s is

   w = round16(h x 4 x c)

with h the host weight (Q2.14, extended to Q2.16 by the factor 4), c the
correction (Q2.16), the complex product taken exactly (each part the sum of
two Q4.32 products, 37 bits), round16 rounding by 16 bits and the result
saturated to 18 bits per part. Rounding h x c by 14 bits gives the same
result.

2.2 Weighting
-------------

The antenna sample of antenna a at subcarrier k in subband s is

   y = sat16(round12( sum over l = 0..7 of w(a, l, s) x x(l, k) ))

The eight complex products are exact (Q3.27, 31 bits per part) and summed
exactly. round12 rounds by 12 bits to Q1.15 and sat16 saturates to 16 bits per
part.

3 Layer Link
============

3.1 Physical layer
------------------

The layer link has 12 data pairs and a forwarded clock pair, true LVDS at
2.5 V. Each data pair runs at 500 Mb/s. The forwarded clock is 250 MHz, DDR,
centred on the data eye at the pins. The receiver deserializes 4:1 on every
lane into a 48-bit word at 125 MHz.

Lane n (0 to 11) carries bits 4n+3 down to 4n of every word, most significant
bit first. Every link of the card uses the same striping rule.

3.2 Frame
---------

Every symbol is one frame of 4,000 words, laid out as follows.

==============  ================  ==============================================
Word            Name              Content
==============  ================  ==============================================
0               marker            48'h5555_5555_5555
1               header            [47:32] symbol number, [31:0] zero
2 to 3,201      payload           3,200 words, see below
3,202           CRC               [47:32] zero, [31:0] CRC-32
3,203 to 3,999  idle              48'hCCCC_CCCC_CCCC
==============  ================  ==============================================

Payload word p = 4k + j carries subcarrier k of layers 2j and 2j+1:
[47:36] layer 2j I, [35:24] layer 2j Q, [23:12] layer 2j+1 I, [11:0] layer
2j+1 Q.

3.3 CRC
-------

The CRC of every link is CRC-32 with polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final inversion (CRC-32/MPEG-2, whose check
value over the ASCII string 123456789 is 0x0376E6E7). Words are fed most
significant bit first. It covers the header and payload words, not the marker.
The receiver checks the CRC of every frame from the first marker that the lane
deskew accepts (section 3.4), also before the link is up, and compares bits
[31:0] of the CRC word. A mismatch counts in LAYER_CRC_ERR and sets ALARM
bit 3. The observation receiver does the same with OBS_CRC_ERR and ALARM bit 5.

3.4 Alignment and training
--------------------------

The idle nibble 4'b1100 on every lane is the training pattern. Its four
rotations are distinct and none equals the marker nibble 4'b0101.

1. Bit lock. A lane is locked when one of its four nibble rotations has shown
   the idle nibble for 64 consecutive words. The search goes on until the lanes
   are deskewed, and a later run of 64 idle nibbles at another rotation moves
   the lock, because payload can repeat a rotated idle nibble. From the first
   accepted marker on, a lane loses lock after 4 consecutive non-idle nibbles
   at idle positions (words 3,203 to 3,999).
2. Lane deskew. When every lane is locked, the first non-idle nibble of each
   lane after at least 64 idle words marks word 0 of that lane. Lanes are
   delayed to match the latest one. Skew of up to 3 words is absorbed. A larger
   skew, or a first deskewed word that is not a full marker, restarts
   alignment.
3. Framing. The link is up after two markers exactly 4,000 words apart with
   every lane agreeing. A marker is then expected every 4,000 words. A marker
   pattern is legal payload, so an unexpected marker is looked for at idle
   positions only.

Every restart clears all locks and counts one realign.

3.5 Layer link loss
-------------------

The layer link is lost on any of the following, and the loss is declared
within the given time.

==========================================  ============================
Cause                                       Declared within
==========================================  ============================
forwarded clock stopped                     32 core cycles
bit lock lost on any lane                   8 words
marker missing at its expected word         8 words after that word
marker seen at an unexpected word           8 words
==========================================  ============================

A lost link counts a realign and restarts alignment from bit lock. The clock
is watched through a free-running counter in lrx, whose top bit core samples.
After a stopped clock, core holds a relink request into lrx until framing has
dropped, so relink always goes through the whole alignment.

4 Release and Symbol Timing
===========================

4.1 Symbol timer
----------------

The symbol timer counts core cycles from 0 to 3,999 from the frame reset on,
so muted antenna frames are sent before it is loaded. sync_in is a
single-cycle pulse, launched with ref_clk, on a symbol boundary, at most 256
symbols apart. It is registered at the pin by the core clock. After the frame
reset the first pulse loads the timer, so that the cycle after the registered
pulse has phase 0. A later pulse is on phase when its registered sample falls
in the cycle with phase 3,999. A pulse at another phase counts a sync error,
sets the sync alarm and reloads the timer. SYNC_ERR is cleared only by the
frame reset. The symbol counter (16 bits, wrapping) gives the antenna frame's
symbol number at its marker and then advances, so the first frame after the
frame reset has symbol number 0. The layer frame's symbol number is not
used.

4.2 Release
-----------

Payload words are written into the release buffer as they arrive. The buffer
holds 512 words, word p at address p mod 512, each tagged with a 2-bit frame
identity (a count of accepted markers) and p div 512. Every lrx reset and
every restart of alignment overwrites all 512 tags with an empty value before
framing resumes, so the buffer restarts as a whole.

At timer phase release_offset - 2, core takes the latest marker arrival
confirmed since the previous frame start. Payload word p of that frame is read
at timer phase (release_offset + p - 3) mod 4,000 and appears at the weighting
input at phase (release_offset + p + 4) mod 4,000 (RELEASE_LATENCY 4 after its
nominal release). The four words of a subcarrier are decided together when the
last of them is read: they leave whole only when every tag matches, a frame
was taken and the link is up. Otherwise all four are replaced by zero and
count as absent while the link is up. A subcarrier is therefore never weighted
from a mix of real and zero layers. The release depends only on the
timer and release_offset, never on the time the link came up, so the latency
is the same after every relink.

release_offset is a register (12 bits, default 160), taken modulo the core
cycles per symbol (section 1.1). A new value reaches the release within 16 core
cycles. The read position moves to it at the next subcarrier boundary, so the
subcarrier being read still leaves whole, and the rest of the frame being
released is absent, so no word is read twice. A frame whose word 0 the move
skips is not taken. The four words of a subcarrier are decided together, and
passed to the weighting, only when they were read one after another from its
word 0. A subcarrier cut by the move is therefore absent and is sent as zero on
all eight antennas, never as the weighting of another subcarrier. The framer
takes the new value between a CRC word and the next marker. A change of release_offset while traffic flows
therefore costs up to one frame, which is sent with zero payload.

4.3 Arrival phase
-----------------

The arrival phase is the timer phase at which a frame's marker is seen in the
core domain, about 11 core cycles after the marker word leaves the
deserializer. It is reported for every frame while the link is up. The lead is
(release_offset - arrival phase) mod 4,000. A lead outside 8 to 135 cycles
sets the arrival alarm and counts in ARRIVAL_ERR while the timer is loaded. The
release is unchanged, so the output timing never follows the fronthaul card.
A marker that arrives with a lead below 2 is not taken and its frame is
absent.

4.4 Latency
-----------

The latency is measured from the first bit of a layer marker at the layer pins
to the first bit of the antenna marker of the frame that carries its payload,
at the antenna pins. It is fixed by the lead and the fixed pipeline, so it is
equal on all eight antennas and identical after every reset and relink while
the fronthaul timing holds. The limit is 3 µs (375 core cycles). The measured
figure is given in the README with its run.

========================================  ================
Pipeline step                             Core cycles
========================================  ================
release read to weighting input           4
weighting input to antenna word           33
antenna word to the serializer input      1
========================================  ================

The antenna marker leaves the framer at timer phase
(release_offset + 36) mod 4,000, two words ahead of payload word 0.

5 Antenna Link
==============

5.1 Physical layer
------------------

The antenna link has 16 data pairs and a forwarded clock pair, true LVDS at
2.5 V, 500 Mb/s per pair, 64-bit words at 125 MHz, with the striping rule of
the layer link. The forwarded clock is 250 MHz DDR. It is launched by an
output DDR cell with the pattern 1010 and delayed by a quarter period, so it is
centred on the data eye at the pins.

5.2 Frame
---------

Every symbol is one frame of 4,000 words.

==============  ================  ==============================================
Word            Name              Content
==============  ================  ==============================================
0               marker            64'h5555_5555_5555_5555
1               header            [63:48] symbol number, [47:32] flags, [31:0]
                                  zero
2 to 3,201      payload           3,200 words, see below
3,202           CRC               [63:32] zero, [31:0] CRC-32
3,203 to 3,999  idle              64'hCCCC_CCCC_CCCC_CCCC
==============  ================  ==============================================

Payload word p = 4k + j carries subcarrier k of antennas 2j and 2j+1:
[63:48] antenna 2j I, [47:32] antenna 2j Q, [31:16] antenna 2j+1 I, [15:0]
antenna 2j+1 Q. The flags are bit 0 mute and bit 1 the weight bank of the frame's payload
(the bank of payload word 0, zero when that word is not valid). The
other flag bits are zero. A frame in progress always runs to its CRC word,
and a frame start in the cycle after the CRC word is taken, so a timer reload
can leave no idle word between two frames. A
payload word is sent as zero when the frame is muted, core is in reset, or the
weighting output is not valid or not the expected word.

5.3 Mute
--------

A muted frame has every payload word zero and the mute flag set. The outputs
are muted in the following cases.

=============================================  ================================
Cause                                          Ends
=============================================  ================================
layer link lost                                at the first frame whose payload
                                               is released after relink
core datapath in reset or both banks stale     at the first sync_in pulse that
                                               finds a fold and swap done
symbol timer not yet loaded                    at the first sync_in pulse
=============================================  ================================

The mute flag of a frame is decided when its marker is loaded. The layer link
counts as lost for this when layer_up has been high for fewer than 36 cycles.
layer_up rises at phase release_offset - 1 when a frame is taken, so the first
whole frame after a relink is sent unmuted.

Payload words are zero from the first subcarrier decided after a layer link
loss is declared, and every frame whose marker leaves after the declaration
carries the mute flag. The outputs are therefore muted within one symbol of the loss. The
symbol timer and the antenna framer have their own reset (the frame reset),
taken only on a full-card reset or a loss of the core clock, so a core datapath
reset never cuts a frame short. The front-end card mutes a frame with a missing
marker or a bad CRC.

6 Observation Link
==================

6.1 Physical layer
------------------

The observation link has 4 data pairs and a forwarded clock pair, true LVDS at
2.5 V, 360 Mb/s per pair. The forwarded clock is 180 MHz DDR, centred on the
data eye at the pins. The receiver deserializes 4:1 into a 16-bit word at
90 MHz with the striping rule of the layer link.

6.2 Frame
---------

Every observation is one frame of 2,880 words. A time sample is two words, I
first.

==============  ================  ==============================================
Word            Name              Content
==============  ================  ==============================================
0               marker            16'h5555
1               info              [15:13] antenna, [12] DPD retraining, [11:0]
                                  zero
2               symbol            symbol number echoed from the antenna link
3 to 2,306      samples           1,152 samples, prefix first
2,307           CRC high          CRC-32 [31:16]
2,308           CRC low           CRC-32 [15:0]
2,309 to 2,879  idle              16'hCCCC
==============  ================  ==============================================

The CRC covers words 1 to 2,306. Alignment and link loss follow the rules of
the layer link, with 2,880 words per frame, except that a stopped forwarded
clock is declared by ctrl (section 9.2), within 0.5 µs of the last edge.

6.3 Capture
-----------

The first 128 samples are the prefix and are dropped. The next 1,024 samples
are captured. The front-end card takes one antenna per observation in
rotation and aligns the observation window with the symbol that it echoes.

7 Adaptation Path
=================

7.1 Summary
-----------

The correlator takes the sent samples y(k) from the reference history and the
observed bins Z(k) from the FFT and forms per subband

   C = sum y conj(Z),   Q = sum abs(Z)^2,   P = sum abs(y)^2

The correction theta of the observed antenna and subband is updated by

   theta <- clamp(theta + mu (K C / Q - theta))

where K is the calibration reference, formed with the corrections in force,
and mu = 2^-m. The arithmetic is defined in 7.3.

A change of a chain's group delay turns its phase linearly with frequency, by
0.633° per subband for each nanosecond. The delay term delta of each antenna
is a phase step per subband, estimated from the slope of the needed
corrections across adjacent updated subbands. It turns the corrections of the
subbands that are not updated, which would otherwise keep their old phase
while their neighbours follow the slope, and it gives the host each chain's
delay. The updated subbands step exactly as above. The term is defined in 7.7.

7.2 FFT
-------

The observation FFT is a 1,024-point (FFT_POINTS, 128 in short frames)
radix-2² decimation-in-frequency transform in single-path delay feedback form.
Each 16-bit observation sample is sign-extended to 18 bits and shifted left by
one. Every butterfly forms (a + b) and (a - b) and rounds each part by one bit,
R(s) = (s + 1) >> 1, so the transform is scaled by 1/N and cannot overflow.
Every complex word stays below 2^16 x sqrt(2) in magnitude, so no saturation
is needed. The multiplication by -j is exact and maps (I, Q) to (Q, -I).

7.2.1 Stage definition
~~~~~~~~~~~~~~~~~~~~~~

With N = 2^n, stage pair p (p = 0 to floor(n/2) - 1) works on blocks of
L = N / 4^p consecutive elements, each split into four quarters of M = L/4.
Within every block, with i counted from the start of the block:

1. BF2I pairs element i with element i + L/2, for i = 0 to L/2 - 1.
2. BF2II pairs element i with element i + M, and element L/2 + i with element
   L/2 + i + M, for i = 0 to M - 1. In the second of these pairs the lower
   input is multiplied by -j before the butterfly.
3. The twiddle multiplies element qM + i (quarter q, i = 0 to M - 1) by W(e)
   with e = i x r(q) x 4^p mod N and r(0..3) = 0, 2, 1, 3.

When n is odd (128 points), a final radix-2 stage pairs elements 2i and 2i + 1
with no twiddle. The stages used are given in the following table.

==========  ================================  =====================
FFT_POINTS  Stage pairs (block length L)      Final radix-2 stage
==========  ================================  =====================
1,024       1,024  256  64  16  4             none
128         128  32  8                        yes
==========  ================================  =====================

The twiddle W(e) = C(e) + j S(e) is held in Q2.16 (18 bits) with
C(e) = floor(65,536 cos(2 pi e / N) + 0.5) and
S(e) = floor(-65,536 sin(2 pi e / N) + 0.5). The complex product is exact and
each part is rounded by 16 bits (section 2). In the last stage pair M = 1, so
its twiddle is W(0) and leaves the data unchanged. No table entry lies within
0.003 of a rounding tie.

The output element at position j holds bin bitrev(j) of n bits. The occupied
bins are written in subcarrier order (section 1.2), so subcarrier k reads the
element at position bitrev(b(k)).

Against the exact DFT scaled by 2/N, the error on full-scale noise is about
1 LSB rms and stayed below 5 LSB per part in the model tests. Round-half-up
gives a mean error of +0.5 LSB per part.

The transform takes one sample per dsp cycle and starts on the first valid
sample after a gap. Its first bin leaves FFT_POINTS + 32 dsp cycles after the
first sample and its last bin 2 x FFT_POINTS + 31 cycles after it
(FFT_POINTS + 23 and 2 x FFT_POINTS + 22 with short frames). The twiddles are
read from a quarter-wave cosine table, which gives C and S exactly because no
entry lies near a rounding tie. A dsp reset drops the transform in flight.

7.3 Update arithmetic
---------------------

The update takes each subband of the observed antenna through the correlator
sums, a normalized division by Q and the LMS step. Every step is integer
arithmetic, and the bit-exact model defines the result.

7.3.1 Correlator sums
~~~~~~~~~~~~~~~~~~~~~

For each subband s the correlator accumulates over its SUBBAND_WIDTH
subcarriers, with y the sent sample from the reference history (16-bit parts)
and Z the FFT bin (18-bit parts):

   C_I = sum (y_I Z_I + y_Q Z_Q),   C_Q = sum (y_Q Z_I - y_I Z_Q)

   Q = sum (Z_I^2 + Z_Q^2),   P = sum (y_I^2 + y_Q^2)

Every product and sum is exact. The accumulator widths are given in the
following table, with the bound for 50 subcarriers at full scale.

=======  ========================  ==========  =============================
Sum      Type                      Width       Bound
=======  ========================  ==========  =============================
C_I C_Q  two's complement          41 bits     magnitude at most 50 x 2^33
Q        unsigned                  42 bits     below 50 x 2^35
P        unsigned                  38 bits     below 50 x 2^31
=======  ========================  ==========  =============================

7.3.2 Normalization
~~~~~~~~~~~~~~~~~~~

C and Q are brought to fixed-width mantissas before any product or division.

* C: let b be the bit length of max(abs(C_I), abs(C_Q)) and c_shift = b - 16.
  For c_shift > 0 both parts are rounded by c_shift bits (section 2),
  otherwise they are shifted left by -c_shift. The larger part of Cn then lies
  between 2^15 and 2^16 inclusive, and both fit 18 bits.
* Q: let b be the bit length of Q and q_shift = b - 17. Q is shifted right by
  q_shift with truncation, or left by -q_shift, so Qn lies in [2^16, 2^17).
* abs(Cn)^2 = Cn_I^2 + Cn_Q^2 is normalized like Q, to Pn in [2^16, 2^17) with
  shift p_shift. This is used by the calibration only.

7.3.3 Calibration reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~

K = theta Q / C is the gain of chain and observation path together at
calibration, times the correction theta in force for the antenna and subband.
The sent samples y already carry theta, because the fold applied it to the
weights, so C / Q estimates 1 / G whatever theta is. With theta in K the
needed correction e = K C / Q of section 7.3.4 equals theta at calibration,
and the loop holds the corrections that were in force instead of returning
them to unity. After a full-card reset theta is unity and K = Q / C.

Because its size depends on the unknown overall loop gain, K is held as a
13-bit complex mantissa with a 6-bit block exponent, K = (K_I + j K_Q) x
2^K_E. It is formed from the sums of C and Q over eight clean captures of the
antenna (C 44 bits, Q 45 bits), normalized as in section 7.3.2, as follows.

1. N_I = Qn x Cn_I and N_Q = -Qn x Cn_Q (exact, up to 35 bits).
2. q_I = trunc(N_I / Pn) and q_Q = trunc(N_Q / Pn) on the serial divider, each
   a magnitude quotient with the sign restored. The larger magnitude lies in
   [2^14, 2^17), so both parts fit 18 bits.
3. W_I = q_I theta_I - q_Q theta_Q and W_Q = q_I theta_Q + q_Q theta_I, with
   theta (Q2.16, 18-bit parts) read from the dsp copy of the corrections when
   K is formed. The products are exact and W fits 37 bits.
4. t = (bit length of the larger magnitude of W) - 12. Both magnitudes are
   shifted right by t with truncation and the signs restored, so the larger
   part of K lies in [2^11, 2^12). For a nonzero theta, t lies between 3 and
   24.
5. K_E = q_shift - c_shift - p_shift + t - 16.

The entry is written as zero (not calibrated) when Q or C is zero, when theta
is zero, or when K_E falls outside -32 to 31. The CALIBRATION register holds
the entry in the following format.

=======  =========  ====================================
Bits     Field      Format
=======  =========  ====================================
[31:26]  K_E        6-bit two's complement exponent
[25:13]  K_I        13-bit two's complement
[12:0]   K_Q        13-bit two's complement
=======  =========  ====================================

The 12 significant bits of K put an error below 0.01 dB and 0.05° on the
correction that the loop settles to.

The calibrate command (CONTROL[1]) calibrates the antennas one after another
in the order 0 to 7. For each, the sums of C and Q over its next eight clean
captures are kept per subband (16 entries). When K of antenna a is formed, in
the run of its eighth capture, subband s has its K replaced only when all of
the following hold:

1. P was at or above P_THRESHOLD in all eight captures.
2. The subband's alarm, CORR_ALARM bit s of antenna a, is clear.
3. The antenna's delay alarm, CORR_ALARM[16] of antenna a, is clear.

Every other entry keeps its value. A calibration changes no alarm,
correction, delta or T. The bit clears after antenna 7, about 16 ms after the
command with the antennas observed in rotation. No correction is updated while
a calibration runs, whatever LMS enable, so the corrections in force are the
ones that K is formed with. The command can therefore be given in service with
LMS enabled, and updates resume after antenna 7 with no step.

The alarms are judged because K takes the correction in force as the truth.
For a correction held at the clamp, a new K would make the need read as in
range, and the next update would clear the alarm although the chain still
needs more than ±1.5 dB or ±20°. The old K keeps the need measured against
the reference taken before the chain left the range. A subband alarm
therefore stays set until an update finds the need in range, or until the
full-card reset. For an antenna in delay alarm the slope is still measured
across all its subbands against the old references, so the delay alarm stays
set as well. A chain that returns into range clears its alarms at its next
updates, and a later calibration then replaces K as before.

A single capture was found too noisy for K. At 20 dB SNR per subcarrier, it
left static errors up to 0.4 dB and 3° on the settled corrections. With eight
captures these fell to about 0.15 dB and 0.85°.

7.3.4 Needed correction
~~~~~~~~~~~~~~~~~~~~~~~

The needed correction e = K C / Q is formed in Q4.16 (20-bit parts).

1. M_I = K_I Cn_I - K_Q Cn_Q and M_Q = K_I Cn_Q + K_Q Cn_I (exact, 31 bits).
2. d_I = trunc(M_I x 2^10 / Qn) and d_Q = trunc(M_Q x 2^10 / Qn) on the
   serial divider (magnitude quotients of at most 23 bits, signs restored).
3. x = K_E + c_shift - q_shift + 6 and L = bit length of
   max(abs(d_I), abs(d_Q)). When L + x > 18, x is replaced by 18 - L and the
   overflow flag is set.
4. For x >= 0, e = d shifted left by x. Otherwise each part of d is rounded by
   -x bits (section 2).

Every part of e is then at most 2^18 in magnitude. The overflow flag means
that the larger part of K C / Q is at least 4.0, and the scaled e keeps its
phase. When Q or C is zero, e is zero.

The serial divider is a restoring divider with a 17-bit divisor and 24
quotient bits, one bit per dsp cycle. Its quotient equals the truncated
quotient above.

7.3.5 LMS step
~~~~~~~~~~~~~~

With mu = 2^-m (MU register), the candidate is

   v = theta + round_m(e - theta)

for each part, where round_m rounds by m bits (section 2) and m = 0 gives
v = e. The candidate goes through the clamp of section 7.4, and the result is
the new correction. Round-half-up leaves a dead band of 2^(m-1) LSB around e.

A subband is not updated, and its alarm is left as it was, when P is below
P_THRESHOLD or its K is zero.

7.3.6 Resources
~~~~~~~~~~~~~~~

The adaptation arithmetic uses the multipliers given in the following table.

==================================================  ==========
Use                                                 MULT18X18D
==================================================  ==========
correlator, y conj(Z)                               4
correlator, abs(Z)^2                                2
correlator, abs(y)^2                                2
LMS, K x Cn, shared with Qn x conj(Cn), abs(Cn)^2,  4
q x theta and the CORDIC gain correction
(time-multiplexed)
Total                                               12
==================================================  ==========

The delay term's pair products of section 7.7.1 take the two multipliers of
K x Cn's second half once e is formed, so the term adds no multiplier.

The two divisions of a subband run on two serial dividers side by side
(24 cycles), followed by up to three CORDIC passes of 16 iterations and a few
cycles of control. Every subband takes the same slot whatever its path, and
the delay term's vectoring and filter follow the last slot, so an update takes
UPDATE_CYCLES = 1,600 dsp cycles, 56 % of the 2,880 dsp cycles of a symbol.
The calibration run that forms K takes the same length.

7.4 Clamp and alarm
-------------------

The updated correction is clamped to an amplitude of ±1.5 dB and a phase of
±20°, judged by a CORDIC. It is never rejected, so the loop cannot be trapped
away from a legal value. A candidate inside the range passes unchanged.

7.4.1 CORDIC
~~~~~~~~~~~~

The CORDIC runs 16 iterations (i = 0 to 15) on x and y with 3 guard bits. The
angle z counts 2^20 per turn. Shifts are arithmetic (floor).

Vectoring of (a, b): x = a x 8, y = b x 8, z = 0. When x < 0, the vector is
first turned by a quarter: (x, y, z) becomes (y, -x, 2^18) for y >= 0 and
(-y, x, -2^18) otherwise. Each iteration then does

* y >= 0: x += y >> i, y -= x >> i, z += A(i)
* y < 0: x -= y >> i, y += x >> i, z -= A(i)

with both new values taken from the old x and y. The radius is r = x and the
angle is phi = z.

Rotation from (x0, 0) by angle z: each iteration does

* z >= 0: x -= y >> i, y += x >> i, z -= A(i)
* z < 0: x += y >> i, y -= x >> i, z += A(i)

The constants are listed in the following table.

==============  =============================================  ==========
Constant        Definition                                     Value
==============  =============================================  ==========
A(0..15)        floor(2^20 atan(2^-i) / (2 pi) + 0.5)          131072
                                                               77376
                                                               40884
                                                               20753
                                                               10417
                                                               5213
                                                               2607
                                                               1304
                                                               652
                                                               326
                                                               163
                                                               81
                                                               41
                                                               20
                                                               10
                                                               5
G               product of sqrt(1 + 2^-2i), i = 0 to 15         1.6467603
RADIUS_MIN      floor(G x 10^(-1.5/20) x 2^19 + 0.5)           726,441
RADIUS_MAX      floor(G x 10^(1.5/20) x 2^19 + 0.5)            1,026,125
PHASE_LIMIT     floor(2^20 x 20 / 360 + 0.5)                   58,254
GAIN_INVERSE    floor(2^18 / G^2 + 0.5)                        96,667
==============  =============================================  ==========

7.4.2 Range test and clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~

A value is in range when vectoring gives RADIUS_MIN <= r <= RADIUS_MAX and
-PHASE_LIMIT <= phi <= PHASE_LIMIT.

The candidate v of section 7.3.5 is vectored. When it is in range it becomes
the new correction unchanged. Otherwise:

1. r is limited to [RADIUS_MIN, RADIUS_MAX] and phi to
   [-PHASE_LIMIT, PHASE_LIMIT].
2. x0 = round18(r x GAIN_INVERSE), on the shared multiplier.
3. (x0, 0) is rotated by the limited phi.
4. Each part is rounded by 3 bits (section 2). The result is the new
   correction, within 2 x 10^-4 dB and 2 x 10^-3 degrees of the boundary.

7.4.3 Alarm
~~~~~~~~~~~

The needed correction e is vectored as well. The alarm of the antenna and
subband (CORR_ALARM) is set when the overflow flag of section 7.3.4 is set or
e is out of range, and cleared when a later update finds e in range. It keeps
its value while the subband is not updated. Any update that sets an alarm
sets ALARM[6], which the host clears. The delay alarm of section 7.7.3 is
held beside them in CORR_ALARM[16] and sets ALARM[8].

7.5 Freeze
----------

A capture is discarded, and adaptation stays frozen until a clean observation
arrives after the cause clears, on any of the following: observation link
lost, DPD retraining flag set, CRC error, reference slot overwritten during
correlation, sent power P below the threshold (that subband only). No
correction changes in a freeze, so there is no gain step.

A capture is clean when the observation link stayed up through its frame, the
marker and CRC are correct, the DPD retraining flag is clear and its reference
slot is found. A slot becomes valid only when its antenna frame left with the
mute flag clear, because a muted frame carries zeros while the history holds
the weighted samples. The observation of a muted frame therefore finds no slot
and is discarded. The first clean capture after a freeze is used and ends the
freeze. A discarded capture counts in OBS_DISCARD.

After the observation link starts or restarts, the first frame that can give a
clean capture is the one whose marker brings the link up. The frame of the
first marker that the deskew accepts has its CRC checked but is not captured.
A capture cut by an orx reset is dropped without a count, whether the reset
comes from a RESET write or is held by ctrl while the observation clock is
stopped (section 9.2).

The correlator looks up the slot whose tag equals the echoed symbol number
when it starts, and checks the same tag again after its last reference read.
The slot of symbol n is overwritten from the read of payload word 0 of symbol
n + 5, about 0.3 µs before that symbol's marker leaves. The capture is taken
2,309 observation words (25.7 µs) after the observation's marker, and the
recheck follows 2 x FFT_POINTS + SUBCARRIERS + 72 dsp cycles (32.4 µs) later
(section 7.6). A return latency below about 101 µs therefore correlates
(11.8 µs in short frames). Beyond that the capture is discarded.

A capture whose correlation would start while the previous update is still
running is discarded and counted. This never happens with full frames, since
the next correlation starts 2,880 - (SUBCARRIERS + 9) = 2,071 dsp cycles after
the engine, and an update takes 1,600. In short frames
(360 dsp cycles per symbol) exactly one capture in five is taken while the
LMS is enabled, so the antennas that are updated still rotate through all
eight.

7.6 Timing
----------

The adaptation path runs on a fixed schedule, so that the closed-loop model
predicts every decision to the dsp cycle. The schedule counts from t0, the dsp
cycle in which a capture is taken from the observation receiver, and is given
in the following table.

================================================  ===============================
Step                                              dsp cycle
================================================  ===============================
capture not clean, discarded and counted          t0
FFT reads the capture                             from t0 + 1
correlation start: busy check and slot lookup     t_cs = t0 + 2 x FFT_POINTS + 64
reference and bin read of subcarrier k            t_cs + 1 + k
tag recheck after the last read                   t_cs + SUBCARRIERS + 8
LMS engine started                                t_cs + SUBCARRIERS + 9
================================================  ===============================

The busy check, the slot lookup and the recheck judge the engine and the slot
tags as they stood one cycle before their decision cycle. A capture is clean
when the link stayed up from its marker to its CRC, the CRC is correct, the DPD retraining flag is clear and all FFT_POINTS samples after
the prefix were received. A new capture can be taken while the previous one is
still being correlated, because the FFT writes its first bin at least
FFT_POINTS cycles after its capture is taken.

Every clean capture follows this schedule whatever LMS enable and the
calibration. It has its busy check and slot lookup, a capture that is
correlated is rechecked and writes OBS_POWER, and each discard is counted
(section 7.5).

The LMS engine is busy for a fixed number of dsp cycles after its start, given
below. Only the engine stays idle for a capture of an antenna other than the
one being calibrated, and for every capture while LMS is disabled and no
calibration runs.

======================================  ==========
Run                                     Busy for
======================================  ==========
calibration capture 1 to 7              32
calibration capture 8, K formed         1,600
update                                  1,600
======================================  ==========

MU, DELAY_MU, P_THRESHOLD and LMS enable are latched when a run starts and hold
for the whole run. A calibrate command restarts a calibration in progress from
antenna 0. An update writes the new corrections of its antenna, its alarms and
its UPDATES count together at the end of the run, with its delay word of
section 7.7.4. The 16 corrections and the delay word then cross into core in
one transfer of 17 words. The corrections are written into the correction table
of the fold, all 17 words into the mirror, and the transfer sets fold pending
once. The request of the transfer rises at the clock edge that ends the run,
the same edge that writes the alarms and the UPDATES count, and the transfer is
then always completed, exactly once. Its request, its acknowledge and the core
side that writes the table take only the full-card reset, and the entries are
held in registers without a reset, so a dsp or core reset in any phase of the
transfer neither cuts nor repeats it. The end of the run alone decides whether
an update reaches the air. A dsp reset before it drops the update, and one
after it drops nothing. Every update run is counted in UPDATES and transferred,
also one in which no subband is updated (every P below P_THRESHOLD or every K
zero).

The corrections are held in core. The dsp copy, which the update reads and the
registers return, is loaded from the mirror after every dsp reset, once the
transfer in flight has ended and core has been idle for 8 cycles. The load of
the 128 corrections and 8 delay words takes about 150 dsp cycles, and the dsp
domain counts as in reset for the register bus until it is done. The frame
reset comes only with the full-card reset (a loss of PLL lock included), which
resets dsp as well, so the fold's table, the mirror and the dsp copy return to
unity together. A dsp reset drops the capture, correlation and update in
progress without counting them and ends a calibration in progress. A capture
whose t0 comes before the load has ended is dropped in the same way, so the
first capture taken after a dsp reset is the first whose t0 comes after the
load. CALIBRATION and CORR_ALARM keep their values through a dsp reset and are
cleared only by the full-card reset.

7.7 Delay term
--------------

Each antenna a holds, beside its 16 corrections, the delay term delta and the
pending turn T, both 16-bit two's complement in the angle unit of the CORDIC
(2^-20 turn). delta is a phase step per subband. One update of the antenna
steps its updated subbands as in 7.3.5, sums the products of adjacent needed
corrections in the same pass, turns the subbands that are not updated by the
pending turn, and then filters the slope of the sum into delta. The pending
turn is the change of delta made by the antenna's previous updates and not yet
applied, so a subband that is not updated follows delta one update of its
antenna later. A pending turn smaller than TURN_MIN is carried to the next
update instead of applied, because every turn takes the correction through the
CORDIC and back, and the few units of angle that each such pass leaves would
otherwise add up on a subband that stays empty while noise moves delta.
Because the slope is measured from the needed corrections, which do not depend
on the corrections in force, delta is an open-loop estimate and cannot change
the loop's stability.

With DELAY_MU = 0 delta is held and T stays zero, and the corrections are
those of an engine without the term, bit for bit. After a full-card reset
delta, T and the delay alarm are zero.

The scale of delta is given in the following table. The subband spacing is
50 subcarriers of 35.15625 kHz, 1.7578125 MHz.

==================================  ========================  ==============
Quantity                            Definition                Value
==================================  ========================  ==============
delta LSB, phase                    360° x 2^-20 per subband  3.4332e-4°
delta LSB, chain delay              2^-20 / 1.7578125 MHz     0.54254 ps
phase step of 1 ns                  360° x 1.7578125 MHz      0.63281° per
                                    x 1 ns                    subband
DELAY_LIMIT                         floor(2 x PHASE_LIMIT     7,767
                                    / 15)                     (2.6666°,
                                                              4.214 ns)
TURN_MIN                            chosen in the loop study  128 (0.0439°,
                                                              0.33° at
                                                              subbands 0
                                                              and 15)
==================================  ========================  ==============

DELAY_LIMIT turns the subbands at 7.5 subbands from the centre by 20°. A
positive delay of the chain needs a correction whose phase rises with
frequency, so it gives a positive delta. The delay figures hold for full
frames. In short frames a subband spans 1.40625 MHz, so the same DELAY_LIMIT
stands for about 5.27 ns.

7.7.1 Pair sum
~~~~~~~~~~~~~~

For each updated subband s the needed correction e of 7.3.4 is shifted right
by 2 bits (arithmetic, floor) to f, whose parts fit 18 bits. When subband
s - 1 was updated in the same run, the pair product is added, exactly, to the
sum S, which starts at zero in every run:

   S_I += f_I(s) f_I(s-1) + f_Q(s) f_Q(s-1)

   S_Q += f_Q(s) f_I(s-1) - f_I(s) f_Q(s-1)

Each product is at most 2^32 in magnitude, so S fits 38 bits.

7.7.2 Slope and filter
~~~~~~~~~~~~~~~~~~~~~~

After the last subband the engine ends the term as follows, with d the
DELAY_MU value latched at the start of the run.

1. The carried turn is T when the run did not apply T, and T - T1 of 7.7.4
   when it did. When d is 0, T becomes zero. Otherwise, when no pair was summed or
   S is zero, T becomes the carried turn. In both cases delta is held, the
   delay alarm keeps its value and steps 2 to 4 are skipped.
2. S is normalized as C in 7.3.2, the larger part to 16 bits, and vectored
   (7.4.1). Its angle is the slope sigma.
3. The delay alarm is set when abs(sigma) > DELAY_LIMIT and cleared
   otherwise.
4. delta_new = delta + round_(d-1)(sigma - delta), limited to
   -DELAY_LIMIT to DELAY_LIMIT, where round_m rounds by m bits (section 2) and
   m = 0 leaves the value as it is. T becomes the carried turn plus
   delta_new - delta, and delta becomes delta_new.

mu_d = 2^-(d-1) for d = 1 to 7. The value for service is the one chosen in
the loop study (Loop Study, Record).

7.7.3 Delay alarm
~~~~~~~~~~~~~~~~~

The delay alarm of the antenna is CORR_ALARM[16]. It is set and cleared only
by step 3 of 7.7.2, is kept through a dsp reset and a calibration, and is
cleared by the full-card reset. While it is set, a calibration replaces no K
of the antenna (7.3.3), because references formed with corrections held at
the clamp would flatten the measured slope and clear the alarm. An update
that sets it sets ALARM[8], and ALARM[8] sets again while any delay alarm
stays set.

7.7.4 Turn of the subbands not updated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run applies T when abs(T) >= TURN_MIN at its start. It applies the odd
value T1, which is T with bit 0 set, and carries T - T1 (-1 for an even T, 0
for an odd one). A subband that is not updated in such a run (P below
P_THRESHOLD or K zero) is turned in its own slot of the run:

1. a = ((2s - 15) x T1) shifted right by 1 bit (arithmetic, floor), which is
   ((2s - 15) x T1 - 1) / 2 exactly.
2. The correction c is vectored (7.4.1) to r and phi, and phi' = phi + a.
3. r is limited to [RADIUS_MIN, RADIUS_MAX] and phi' to
   [-PHASE_LIMIT, PHASE_LIMIT], whether or not they are in range.
4. Steps 2 to 4 of 7.4.2 follow with the limited r and phi', except that x0
   is r x GAIN_INVERSE shifted right by 18 bits (floor), without rounding.
   The result is the new correction.

A turned correction therefore stays within the range of the clamp, up to the
rounding of x0 and of step 4 of 7.4.2, like every other. The subband's CORR_ALARM bit keeps its value. A subband that is not
updated in a run that does not apply T keeps its correction unchanged, and a
subband that is updated does not take T.

The rotation of 7.4.1 turns counterclockwise at z = 0, so a turned
correction, vectored again, comes out on average half a unit beyond the angle
phi' it was rotated to. Step 1 drops exactly that half unit, because
(2s - 15) x T1 is odd. For the radius, the vectoring shifts and the rounding
of step 4 of 7.4.2 add more on average than GAIN_INVERSE takes off (it is
0.21 below 2^18 / G^2), and the truncation of x0 removes most of the
difference. The drift that remains on a subband that stays empty is given in
the loop study (Loop Study, Record). It is largest on the middle subbands,
whose turns are the smallest.

7.7.5 Delay word
~~~~~~~~~~~~~~~~

delta and T travel with the corrections of their antenna as one delay word,
the 17th word of the transfer, in the format given in the following table.
The mirror holds the 8 delay words beside the 128 corrections and the reload
after a dsp reset restores them. A delay word never written reloads as zero.
The fold's table holds the corrections only, since the fold applies c alone.

=======  =========  ==============================
Bits     Field      Format
=======  =========  ==============================
[35:32]  zero
[31:16]  delta      16-bit two's complement
[15:0]   T          16-bit two's complement
=======  =========  ==============================

The transfer addresses are 8 bits wide, 16a + s for a correction and 128 + a
for the delay word of antenna a.

8 Fold, Commit and Swap
=======================

The host writes weights into the staging set and commits. The staging set
always starts as a copy of the last committed set, so a partial update leaves
the other weights at their committed values.

1. A commit sets commit pending and moves the committed set pointer to the
   staging set. While commit pending is set, a staging write is refused and a
   further commit is ignored, both with status 8'hA2. A HOST_WEIGHT read then
   returns the committed set's value.
2. A commit or a correction update sets the single fold-pending flag.
3. A fold starts when fold pending is set, no swap is pending and no
   correction batch is being written, so a fold never uses part of a batch. It clears
   fold pending, latches the committed set pointer and the corrections, and
   writes all 1,024 effective weights into the shadow banks. It takes 1,046
   core cycles. Every correction entry has two copies, so a fold sees the table
   as it stood at its start, and a correction written during a fold is used by
   the next fold.
4. When the fold completes, swap pending is set. The swap takes effect for all
   eight antennas at the next read of payload word 0, so all eight change bank
   on the same symbol. When no payload word has entered for a whole symbol, a
   pending swap takes effect at once, so that a commit completes without
   traffic.
5. After the fold has latched the pointer, the new committed set is copied into
   the new staging set on the ctrl clock. commit pending then clears.

A commit is first used at the third payload word 0 after it at the latest with
full frames (the seventh with short frames), when it meets a fold that has just
latched the old set. An LMS update is first used by the same bound, counted
from the end of its transfer into core, which sets fold pending about 25 core
cycles after the end of its run (section 7.6). The latest case is again a fold
that has just latched the old corrections. After a full-card reset set 0 is the
committed set, and a fold of it starts by itself. Commit pending reads 1 until
set 0 has been copied into set 1. The host weight RAM is never cleared by a
reset, so set 0 can hold a half-written staging set. The banks therefore count
as stale, and the outputs stay muted, until the swap of the fold that the first
host commit after the full-card reset starts.
After a core reset fold pending is set, and a fold of the committed set starts
4 cycles after the release. A symbol whose payload word 0 entered while the
banks were stale leaves the weighting as zeros.

9 Clocks and Resets
===================

9.1 Domains
-----------

The clock domains are listed in the following table.

======  ==========  =============================================  =========================================
Domain  Frequency   Source                                         Contents
======  ==========  =============================================  =========================================
tx      250 MHz     PLL_UR CLKOP, edge clock in banks 2 and 3      antenna output DDR cells
core    125 MHz     tx edge clock divided by 2                     symbol timer, release, weighting, fold,
                                                                   reference write, antenna framer
lrx     125 MHz     layer forwarded clock divided by 2             layer deserializer, alignment, CRC,
                                                                   release buffer write
orx     90 MHz      observation forwarded clock divided by 2       observation deserializer, framing, FIFO
                                                                   write
dsp     90 MHz      second PLL from ref_clk                        capture, FFT, correlator, LMS, reference
                                                                   read
ctrl    50 MHz      PLL_UR CLKOS2                                  SPI, register bus, statistics,
                                                                   supervision
======  ==========  =============================================  =========================================

The tx edge clock has two rising edges in every ref_clk period, so the core
clock divider can start on either. The divider is therefore released from a
register on a 125 MHz PLL_UR output in phase with ref_clk, and the core phase
is checked by sampling a core toggle with a 90 degree copy of that output on
both of its edges. A wrong phase stops the edge clock and releases it again
from the next of four phase-clock edges (0, 4, 2 and 6 ns), so the second try
gives the other phase for any fixed stop delay and four tries cover duty-cycle
and skew error. The eighth failed try sets ALARM[7] once, as an event that a
host clear removes for good, and the retries go on. The
routed delays of the four launch nets must lie within 0.4 ns of each other. The core and
frame resets are held until the phase matches, so sync_in is sampled at one
phase only. The Clock and Reset Plan gives the sequence, the PLL settings and
every clock crossing with its method.

9.2 Resets
----------

rst_n and a loss of PLL lock reset the whole card, including the configuration
registers. The RESET register resets one domain alone. A domain's reset is
asserted asynchronously and released synchronously to its clock. The effect
of a reset of one domain alone is given below.

======  =========================================================================
Domain  Effect
======  =========================================================================
lrx     layer link down, outputs muted from the next word, relink on release
core    datapath reset, frame reset kept, so antenna frames continue muted;
        both banks stale, unmuted after a fold and swap and the next sync_in
ctrl    SPI, bus and handshake state only; configuration registers, committed
        set pointer and datapath keep their state
orx     observation link down, adaptation frozen, capture in progress dropped
        without a count
dsp     adaptation frozen, capture and update in progress dropped, calibration
        in progress ended; corrections reloaded from core, calibration
        entries and alarms kept (section 7.6)
======  =========================================================================

The configuration registers and the committed set pointer live in ctrl and
are cleared only by a full-card reset. The core copy of release_offset is held
by the frame reset, so it survives a core reset alone. The dsp copies return
to their defaults on a dsp reset and are reloaded about 20 ctrl cycles after
its release, before the domain accepts traffic. A configuration write while a
copy is in flight is followed by a second copy. A write while the domain is in
reset completes with 8'hA0 and is copied after the release.

No port accepts a transfer while the logic behind it is in reset. A register
read from a domain in reset, or from lrx or orx while its clock is stopped, is
withdrawn and ends with the error status, and never takes effect. Every far
access ends after at most 64 ctrl cycles, with the error status on a time-out.
An access starts no sooner than 7 ctrl cycles after the far domain's release.
The first ctrl cycle after a reset is the one before the first ctrl rising
edge after the reset falls.
ctrl declares the lrx or orx clock stopped after 16 ctrl cycles without a
clock edge and holds that domain in reset until its clock returns. That reset
has the effect given in the table for the domain.

The committed set pointer and commit pending survive a ctrl reset, and the
commit handshake to core restarts after it, which can cost one extra fold with
the same weights. The correction table in core keeps its contents through a
core reset and is set to unity only by the frame reset of a full-card reset,
so the fold after a core reset has no gain step. A correction batch that
meets a core reset is written in full while core is in reset, and the fold
after the release takes it.

10 Control Interface
====================

10.1 SPI
--------

SPI is mode 0, most significant bit first, with SCK up to 6.25 MHz. The frames
are given below, in bytes.

=========  =====================================================================
Frame      Bytes on MOSI, then on MISO
=========  =====================================================================
write      {1, addr[14:8]}, addr[7:0], data[31:24] to data[7:0], then one
           status byte on MISO
read       {0, addr[14:8]}, addr[7:0], turnaround, then data[31:24] to
           data[7:0] and one status byte on MISO
=========  =====================================================================

The status byte is given below. The read data are zero when the status is not
8'hA0.

=======  ======================================================================
Status   Meaning
=======  ======================================================================
8'hA0    done, and also a write to a read-only or unlisted address, which is
         ignored, whatever the state of the register's domain
8'hA1    target domain in reset, its clock stopped, a far access timed out or
         read data not ready by data[31]
8'hA2    staging write refused while commit pending, or a commit while commit
         pending
=======  ======================================================================

A write takes effect when data[0] is sampled, and a read is issued when
addr[0] is sampled, so the read has 67 ctrl cycles (1.34 µs) until data[31]
must be driven. MISO changes 40 to 60 ns after the falling SCK edge, plus the
input and output paths. Extra SCK cycles are ignored with MISO low. MISO is released as
soon as cs_n rises and is driven 2 to 3 ctrl cycles after cs_n falls. A frame
cut short by cs_n before data[0] has no effect. A frame during a ctrl reset is
lost, with MISO released and no status. The Interface Specification gives the
board timing.

10.2 Register map
-----------------

Addresses are word addresses. Registers are 32 bits. The register map is given
below.

=============  ==============  ======  ======  ====================================
Address        Name            Access  Domain  Content
=============  ==============  ======  ======  ====================================
0x0000         ID              RO      ctrl    32'h4645_0001
0x0001         CONTROL         RW      ctrl    [0] LMS enable, write [1] = 1
                                               calibrates, [1] reads 0
0x0002         RELEASE_OFFSET  RW      ctrl    [11:0], default 160
0x0003         MU              RW      ctrl    [2:0] m, mu = 2^-m, default 3
0x0004         P_THRESHOLD     RW      ctrl    [31:0] sent-power gate, default
                                               2^20
0x0005         COMMIT          RW      ctrl    write [0] = 1 commits; read [0]
                                               commit pending, [1] fold pending,
                                               [2] swap pending, [3] committed set
0x0006         RESET           WO      ctrl    [0] lrx, [1] core, [2] orx,
                                               [3] dsp, [4] ctrl; held 16 cycles
0x0008         LINK_STATUS     RO      ctrl    [0] layer up, [1] observation up,
                                               [2] layer clock present,
                                               [3] observation clock present,
                                               [4] timer loaded, [5] muted,
                                               [19:8] layer lanes locked,
                                               [27:24] observation lanes locked
0x0009         ALARM           RW1C    ctrl    [0] layer loss, [1] arrival,
                                               [2] sync, [3] layer CRC,
                                               [4] observation loss, [5] obs CRC,
                                               [6] correction, [7] core phase
                                               check failed after its retries,
                                               [8] delay
0x000A         ALARM_MASK      RW      ctrl    same bits, 1 enables irq_n
0x0007         STAT_SYMBOLS    RW      ctrl    [3:0] k, sent power averaged over
                                               2^k symbols, default 4
0x000B         ARRIVAL_PHASE   RO      core    [11:0] last arrival phase
0x000C         SNAPSHOT        RW      ctrl    write [0] = 1 arms, [6:4] antenna;
                                               read [0] armed, [1] sent held,
                                               [2] observation held, [6:4]
                                               antenna, [31:16] sent symbol
0x000D         SNAPSHOT_INFO   RO      ctrl    [2:0] antenna, [31:16] symbol of
                                               the observation held
0x000E         LMS_STATUS      RO      ctrl    [0] calibration in progress
0x000F         DELAY_MU        RW      ctrl    [2:0] d, mu_d = 2^-(d-1), 0 holds
                                               delta, default 0
0x0010         LAYER_CRC_ERR   RO      lrx     frames with a bad CRC
0x0011         LAYER_REALIGN   RO      lrx     realigns
0x0012         ABSENT_WORDS    RO      core    payload words absent at release
0x0013         ARRIVAL_ERR     RO      core    frames outside the window
0x0014         SYNC_ERR        RO      core    sync_in pulses off phase
0x0018         OBS_CRC_ERR     RO      orx     observation frames with a bad CRC
0x0019         OBS_REALIGN     RO      orx     observation realigns
0x001A         OBS_DISCARD     RO      dsp     captures discarded
0x0020-0x0027  UPDATES         RO      dsp     updates of antenna 0 to 7
0x0028-0x002F  CORR_ALARM      RO      dsp     [15:0] alarm per subband of
                                               antenna 0 to 7, [16] delay alarm
0x0030-0x0037  SATURATED       RO      core    saturated samples of antenna 0 to 7
0x0038         SYMBOLS_SENT    RO      core    antenna frames sent unmuted
0x0039         SYMBOLS_MUTED   RO      core    antenna frames sent muted
0x0040-0x0047  CAPTURES        RO      dsp     clean captures of antenna 0 to 7
0x0048-0x004F  OBS_POWER       RO      dsp     observed power of the last
                                               correlated capture of antenna 0 to 7
0x0050-0x0057  DELAY           RO      dsp     [15:0] delta of antenna 0 to 7,
                                               see 7.7
0x1000-0x107F  CORRECTION_I    RO      dsp     entry 16a + s, [17:0] Q2.16
0x1080-0x10FF  CORRECTION_Q    RO      dsp     entry 16a + s, [17:0] Q2.16
0x1100-0x117F  CALIBRATION     RO      dsp     entry 16a + s, see 7.3
0x1200-0x127F  SENT_POWER      RO      ctrl    entry 16a + s, see 10.3
0x2000-0x231F  SNAPSHOT_SENT   RO      ctrl    sample k of the sent symbol,
                                               [31:16] I, [15:0] Q
0x2400-0x27FF  SNAPSHOT_OBS    RO      ctrl    captured sample n of the
                                               observation, [31:16] I, [15:0] Q
0x4000-0x43FF  HOST_WEIGHT     RW      ctrl    entry 128a + 16l + s, staging set:
                                               [31:16] I, [15:0] Q, Q2.14
=============  ==============  ======  ======  ====================================

Counters are 32 bits, wrap, and are cleared by a reset of their domain
(SYNC_ERR by the frame reset). CORRECTION_I and CORRECTION_Q repeat the sign
in bits [31:18], and DELAY in bits [31:16]. Every other bit outside the fields
listed for a register reads zero and ignores writes, and so does every bit of
an address not listed. CALIBRATION, CORR_ALARM and DELAY are cleared
(CALIBRATION to 0, not calibrated) by the full-card reset only. A ctrl reset
clears no register of the map.

CONTROL[1] is a command and not a setting. Writing 1 starts a calibration,
or restarts one in progress from antenna 0, and the bit always reads 0, so a
read-modify-write of CONTROL never starts a calibration. LMS_STATUS[0] reads
1 from the calibrate command until the last antenna is calibrated or a dsp
reset ends the calibration. A calibrate command written while dsp is in reset
is dropped and answered with 8'hA1. A calibration keeps delta, T and the delay
alarms, and the first update after it turns the subbands that it does not
update by the T that the antenna's last update left.

Both parts of a correction entry are taken from the table in one read. A
CORRECTION_I read holds the Q part of the same entry, and the next
CORRECTION_Q read returns that part if it names the same entry. Any other
CORRECTION_Q read returns the Q part as it stands. Every CORRECTION_Q read and
every dsp reset drops the held part. A host that reads CORRECTION_I and then
CORRECTION_Q of one entry therefore gets one value of the entry, as one update
left it, even when an update of the entry falls between the two frames.

ALARM bits are set by events and cleared by writing 1. A layer link that was up
and is lost sets bit 0, also when an lrx reset takes it down. A RESET write
that resets lrx and core together (0x03 or 0x0F, for example) leaves bit 0
clear, because core, which sees the loss, is then in reset. An observation
link that was up and is lost sets bit 4, also when its clock stops. ctrl sets
the bit itself in the cycle in which it declares the clock stopped, because
orx, frozen and then held in reset, cannot report that loss. An orx reset does
not set bit 4. An event wins over a clear in the same cycle. Events from a
domain are ignored while it is in reset and for 7 ctrl cycles after. Bit 6 is
the OR of CORR_ALARM[15:0] of all antennas and bit 8 the OR of the eight delay
alarms, CORR_ALARM[16], so each sets again while any of its alarms stays set.
ALARM, ALARM_MASK and the RESET timers are cleared only by the full-card reset.
irq_n is low while any unmasked ALARM bit is set, and alarm_n while any bit is
set. The status LEDs are active high: [0] layer up, [1] observation up, [2] not
muted, [3] any alarm.

10.3 Statistics
---------------

The statistics let the unit's controller watch the eight chains without
stopping traffic. SENT_POWER, SATURATED and the sent snapshot are taken from
the antenna samples as they leave the weighting, before the framer. A frame
that the framer mutes while the weighting carries data (before the first swap
after a full-card reset, for example) therefore counts, although zeros are
sent.

The sent power of antenna a and subband s is the sum of I^2 + Q^2 over the
subband's subcarriers, averaged over 2^k symbols (STAT_SYMBOLS). SENT_POWER
holds that sum, taken over the last 2^k symbols that ended, shifted right by
k + 6 bits with truncation, so it fits 32 bits for every k. After a reset the
first period starts at the first payload word 0 after the value of k has
reached core, and every later period at the first payload word 0 after the
previous one has ended. A frame ends at its last payload word. A core reset or
a frame reset starts a new period, and SENT_POWER reads zero until that period
ends. A period takes k when it starts, so the period running when a new value
of k reaches core ends under the old k, and the next one starts with the new k.

A sample counts in SATURATED when its I or Q part was clipped by the saturation
of section 2.2. SYMBOLS_SENT and SYMBOLS_MUTED count antenna frames by their
header flag. A capture counts in CAPTURES when it is clean (section 7.6) and
taken while dsp is ready, that is with its t0 after the load that follows a dsp
reset (section 7.6), whether or not it is correlated. OBS_POWER holds the sum
of Q over the 16 subbands of the antenna's last correlated capture, shifted
right by 14 bits. It is written when the correlation ends, also for a capture
that the recheck then discards.

The snapshot holds one antenna symbol as sent and one observation as captured,
for bring-up. Every SNAPSHOT write sets the antenna field [6:4], and a write
with bit 0 set arms both snapshots and clears both held bits. The sent snapshot
takes all SUBCARRIERS samples of the antenna that SNAPSHOT[6:4] names at the
arm, from the first frame whose payload word 0 leaves the weighting after the
arm reaches core. The observation snapshot takes the FFT_POINTS samples after
the prefix of the first clean observation of any antenna whose marker arrives
after the arm reaches orx, and SNAPSHOT_INFO[2:0] gives that antenna. Each held
bit is set when its snapshot is complete, and SNAPSHOT[0] clears when both are.
An arm while a snapshot is being taken restarts both. The symbol and antenna
fields keep the previous snapshot's values until the new one is held. A
snapshot RAM read while its held bit is clear, or beyond the snapshot's length,
returns zero, so a read never meets a write of the same entry.

A SENT_POWER read returns the value of the last period that ended, or of the
one before it when the read meets the end of a period (order free), never a
mixture of the two. Counter reads follow section 10.2. SNAPSHOT, SNAPSHOT_INFO
and STAT_SYMBOLS are cleared by the full-card reset only.
