=====================================
Raintree-WPR repeater modem
=====================================

Raintree-WPR regenerates the link of a networked drill string between the
inductive coupler above a repeater sub (the uphole side) and the coupler below
it (the downhole side). Each side runs full-duplex discrete multitone (DMT)
transmission with a 512-point real transform, 255 tones, a 32-sample cyclic
prefix and 544 samples per symbol. Frames received on one side are checked,
held in a store-forward buffer and sent on from the other side under a hop
ARQ protocol.

The chip is implemented flat in IHP SG13G2 as one level, ``raintree``. The
top module ``raintree_chip`` holds the 82 pads and one instance ``u_core`` of
``raintree_core``. The core clock ``clk`` runs at 103 MHz (9.708 ns). What is
seen at the pins and registers is specified in the interface specification;
this document is the implementation plan.

.. contents::
   :local:
   :depth: 1

Data flow
=========

A symbol period is 544 samples of 40 core cycles, or 21,760 cycles. Both
sides sample on one divide-by-40 counter, ``sample_count``, so the converter
clocks of the two sides are in phase.

Receive path of a side:

#. The line interface captures the ADC word at count 20, subtracts the echo
   estimate and registers the cancelled sample at count 22.
#. It drops the cyclic prefix and packs two samples into each 32-bit word of
   the free half of the receive buffer.
#. When 512 samples are stored it requests a forward transform, which the
   transform engine runs in place in that half.
#. The per-tone unit reads the 255 bins, rotates each by the tracked timing
   offset, equalizes and slices them, updates the equalizer and SNR and passes
   the bits to the hop ARQ of that direction.

Transmit path of a side:

#. At each transmit symbol boundary the line interface switches to the other
   half of the transmit buffer and signals the per-tone unit.
#. The per-tone unit takes the next frame's bits from the hop ARQ, maps them
   to QAM points at each tone's transmit loading and writes them into the
   freed half.
#. It requests an inverse transform, which runs in place.
#. The line interface reads the 544 samples of the half (the last 32 first)
   and launches one DAC word at count 10 of every sample period.

Step budget per symbol:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Note
   * - FFT or IFFT
     - 2,450
     - 8 radix-2 stages and a split stage of 128 butterflies, 2 cycles each,
       plus a drain of 12 cycles a stage
   * - Four transforms
     - 9,800
     - round robin, each to completion
   * - Per-tone receive
     - 3,100
     - 12 cycles a tone; twice that when a second slicing pass or a training
       preview is needed
   * - Per-tone transmit
     - 900
     - 2 cycles a tone, plus the capacity scan of a new map and the fragment
       preload of a map frame
   * - Receive deadline
     - 21,760
     - a receive half is refilled one period after it was complete

The worst case is four transform requests in one cycle: the last ends 9,800
cycles after its request, and its receive pass with a second slicing pass,
after a transmit pass of at most 900 cycles, ends about 16,900 cycles after
it, which leaves 22% of the period. The per-tone unit shares one dual
multiply-accumulate over the 12 cycles of a tone, which is what sets its
pass length.

Numbers and formats
===================

Samples and bins are 16-bit two's complement. A buffer word holds a complex
value with the real part in bits 15:0 and the imaginary part in bits 31:16.
Every rounding in the datapath is "add half, then shift right arithmetically",
and every stored value saturates to its width. Twiddle and rotation factors
are Q1.15, with cos and sin given as round(32767 cos) and round(32767 sin).

Receive buffer
--------------

Each 512-word two-port buffer is a ping-pong pair. Half ``h`` occupies words
256h to 256h+255. In the time domain, word m of a half holds sample 2m in the
real part and sample 2m+1 in the imaginary part. After the forward transform,
bin k (1 to 255) is at word rev8(k) of the half, where rev8 reverses the eight
address bits. Word 0 holds bin 0 in the real part and bin 256 in the
imaginary part.

The cancelled sample is stored as ``sat16(e << RX_SHIFT)``, with RX_SHIFT from
the register of the same name (reset value 3).

Transmit buffer
---------------

The per-tone unit writes the QAM point of tone k to word rev8(k) of the free
half and zero to word 0. After the inverse transform, word m holds time
samples 2m (real part) and 2m+1 (imaginary part). The DAC word is
``sat12(sample)``.

Transform engine arithmetic
---------------------------

The 512-point real transform is a 256-point complex transform of
z[m] = x[2m] + j x[2m+1] and a split stage.

Forward transform, in place on one half:

#. Stages s = 0 to 7, radix 2, decimation in frequency, input in natural
   order. Stage s pairs the words a and b = a + 2^(7-s) for every a whose bit
   7-s is 0. With t = (a mod 2^(7-s)) << s and W = exp(-j 2 pi t / 256)::

      u = z[a] + z[b]
      v = (z[a] - z[b]) * W
      z[a] = u,  z[b] = v        (both halved when stage s is scaled)

#. The output Z[k] stands at word rev8(k).
#. Split stage, one butterfly for each k = 0 to 128, reading Z[k] and
   Z[256-k] (Z[256] is Z[0]) and writing to the same two words::

      e = (Z[k] + conj(Z[256-k])) / 2
      o = (Z[k] - conj(Z[256-k])) / (2j)
      p = o * exp(-j 2 pi k / 512)
      X[k] = e + p,  X[256-k] = conj(e - p)

   For k = 0 the word receives X[0] in the real part and X[256] in the
   imaginary part. For k = 128 only X[128] is written.

Inverse transform, in place on one half, the exact reverse:

#. Inverse split stage for k = 0 to 128::

      e = (X[k] + conj(X[256-k])) / 2
      o = (X[k] - conj(X[256-k])) * exp(+j 2 pi k / 512) / 2
      Z[k] = e + j o,  Z[256-k] = conj(e - j o)

#. Stages s = 7 down to 0, radix 2, decimation in time, input in
   bit-reversed order, with W = exp(+j 2 pi t / 256)::

      v = z[b] * W
      z[a] = z[a] + v,  z[b] = z[a] - v   (both halved when scaled)

The scaled stages are fixed. They are stages 0, 3, 5 and 7 of the forward
transform and stages 6 to 0 of the inverse transform. Neither split stage,
nor stage 7 of the inverse transform, is halved beyond the division by two
written above.
With the gains below this gives a DAC signal of about 362 LSB rms with no
clipping, and a loopback SNR of 58 dB on the median tone at unit gain and
RX_SHIFT 3. At that level every stage of the forward transform carries a
full-load symbol at no more than about 4,100 LSB rms in each part of a word,
8 times below the 16-bit rail, so a clean line saturates none of them.
A complex product is formed at full precision, rounded once and saturated to
16 bits. Its shift is 15, or 16 where the product is halved (the second output
of a scaled forward radix stage, and o of the inverse split stage). A sum that
is halved is rounded once after the addition, and e and o of both split
stages saturate to 16 bits. The differences that enter a product
(z[a] - z[b], and X[k] - conj(X[256-k])) keep 17 bits. Each line of the
butterfly pseudo-code is rounded once; conjugates are taken before rounding,
the twiddle of t = 0 is 32767, and the k = 0 inverse butterfly takes X[0] and
X[256] from the real and imaginary parts of word 0.

Constellations
--------------

A tone loaded with b bits (0 to 10) carries a point of a rectangular QAM
constellation. The in-phase coordinate takes mi = ceil(b/2) bits and the
quadrature coordinate mq = floor(b/2). Of the tone's b bits the first mi
(most significant first) select the in-phase level and the rest the
quadrature level. An m-bit label L selects the level ``2 g(L) - (2^m - 1)``,
where g is the Gray decode (g(L) = L xor g(L >> 1)), and m = 0 gives level 0.
The point is the pair of levels times the gain ``G[b]``:

.. list-table::
   :header-rows: 1

   * - b
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - G[b]
     - 4096
     - 2896
     - 1672
     - 1295
     - 803
     - 632
     - 398
     - 314
     - 198
     - 157
   * - R[b]
     - 256
     - 362
     - 627
     - 810
     - 1306
     - 1659
     - 2635
     - 3339
     - 5296
     - 6679

G[b] = round(4096 / sqrt(E_b)), where E_b is the mean of I^2 + Q^2 over the
integer levels, so every loading has a mean point power of about 4096^2.
R[b] = round(2^20 / G[b]) is the slicer's reciprocal.

A tone loaded with 0 bits, and every tone of a training symbol, carries its
training point: the QPSK point G[2] (+-1 +- j) whose signs come from two bits
of a training sequence (0 gives +, 1 gives -). The two directions of a hop
use different training sequences, U and D. Both are PRBS9 (x^9 + x^5 + 1)
from a shift register r8 to r0 loaded with the sequence's seed at tone 1, two
bits a tone from tone 1 upward, restarted every symbol. Each step shifts in
r8 xor r4, which is the sequence bit. The first bit of a tone gives the
in-phase sign.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Seed (r8 to r0)
     - First bits
     - Sent by
   * - U
     - 0x1FF
     - 000001111
     - a side facing uphole: the chip's uphole side, a downhole tool's modem
   * - D
     - 0x177
     - 000000111
     - a side facing downhole: the chip's downhole side, the surface modem

A side sends its own sequence and receives, trains on and takes its verdicts
against the other one. Training A of a sequence uses these points and
training B their negatives. A tone at 0 bits carries A of the sender's
sequence in a data symbol. Seed 0x177 gives the lowest peak, over all 544
lags, of the normalized periodic cross-correlation of the two DAC training
symbols (0.106) among the seeds whose training symbol peaks no higher than
U's (893 against 899 LSB, both 361 LSB rms).

While a side sends training A (``ACQUIRE`` and ``TRAIN``), each symbol is A
or B by the side's own count of transmit symbols since its reset, which runs
on through every state: a side facing uphole sends A, A, B, B in turn, a side
facing downhole A, B in turn. In ``READY`` every symbol is B. These are the
training patterns. Over any four symbols the product of the two patterns is
+1 twice and -1 twice, at every alignment of the two ends' counts, so the far
end's training enters the side's echo canceller with each sign against the
side's own training equally often (Line interface and echo canceller, Echo
canceller). No pattern has three equal symbols in a row, so three equal
verdicts in a row mark the far end's ``READY`` (Link operation, Start-up).

Line interface and echo canceller
=================================

Converter timing
----------------

The four converter clocks are registered copies of ``sample_count < 20``,
each in a flop placed at its pad, so they rise at count 0 and fall at count 20.
The ADC word is captured at count 20 and the DAC word is launched at count 10.
An RTL assertion holds each of these to its count. The first high phase
after ``rst_n`` is 19 cycles (counts 1 to 19), since the clocks leave reset
low at count 0.

Echo canceller
--------------

The estimate for sample n is::

   acc = sat30( sum over k = 0 .. ECHO_TAPS-1 of (w[k] >>> 4) * x[n-k] )
   est = sat16( (acc + 2^16) >>> 17 )

where x is the sequence of DAC words launched by the same side (12 bits) and
w[k] are 22-bit coefficients (1.0 is 2^21), of which the upper 18 bits
enter the product. The estimate of sample n uses
the coefficients left by the pass of sample n-1: the product of a pass uses
each coefficient before that pass's update, and ``>>>`` is a plain arithmetic
shift here. One tap is issued a cycle: the
12 x 18 product is registered, then added into the 30-bit saturating
accumulator, so each intermediate sum is saturated. A pass starts at count 19
of sample n-1 and issues taps 0 to ECHO_TAPS-1 in that order, and the estimate
is ready for the subtraction at count 21 of sample n for every ECHO_TAPS from
24 to 40. The cancelled sample is ``e[n] = sat16(adc[n] - est)``, registered at
count 22, within the 8-cycle bound from count 16 that an RTL assertion holds.

Every coefficient of one pass is updated with one error, the newest registered
before the pass starts, which is e[n-2] for the pass of sample n::

   w[k] = sat22( w[k] + sign(x[n-2-k]) * round(e[n-2] / 2^ECHO_SHIFT) )

with sign(x) = +1 for x >= 0 and -1 otherwise, round(v) = (v + 2^(s-1)) >>> s
for a shift s > 0 (so an error within half a step moves no coefficient and the
update has no bias), and ECHO_SHIFT from the register of that name (0 to 15,
reset 7).

The far-end signal is noise to the canceller, and sign-data LMS leaves a
residual that falls with the step. The four fraction bits below the product
let the step go small enough: at ECHO_SHIFT 7 the residual of a 24-tap
canceller with a 376 LSB rms echo and a 362 LSB rms far-end signal is about
1.7 LSB rms, against about 9 LSB rms with 18-bit coefficients at their best
shift. Settling from zero at that step takes about 9,000 symbols (1.9 s), so
a host that must converge quickly starts with a larger step (a smaller
ECHO_SHIFT) and moves to 7. Coefficients reset to 0 and adapt in
every state of the side, since the reference is the side's own transmit
signal. The two directions of a hop train on different sequences, so that the
far end's training, arriving within ECHO_TAPS samples of the side's own
symbols, is not a delayed copy of the side's own signal for the canceller to
take as echo. Both ends also repeat their training at the same period,
and a far-end training symbol that repeated unchanged would correlate with
the side's own repeated training over the canceller's span: the sign-data
update settles where that correlation is cancelled, so the estimate would take
in part of the far end's training and hand it back to the cancelled samples as
a term of the side's own training, about a fifth of the far end's rms at 24
taps and a third at 40. The training patterns (Numbers and formats,
Constellations) make the far end's training enter the update with each sign
equally often over every four symbols, so that part cancels. Only while both
ends are in ``READY``, where both send B in every symbol, is the far end's
training taken in, and both ends leave ``READY`` within a few symbols of each
other. The figures of the reference model are in its chapter (Echo canceller).

Acquisition
-----------

After its reset, and whenever the per-tone unit asks for reacquisition, the
line interface searches for the symbol boundary by correlating the cyclic
prefix. It keeps the signs of the last 544 cancelled samples and forms, for
every sample, ``c(n) = sum over i = 0..31 of s(n-i) * s(n-i-512)`` with s = +-1.
In each window of 544 samples it records the sample of the largest c; where
several samples share the largest c, the position is the middle of the first
and the last of them, taken cyclically. c is largest at the last sample of a
far-end symbol.

A window also counts its samples that carry signal, those whose stored value
``e << RX_SHIFT`` lies outside -256 to 255. The far end's signal at unit gain
is about 2,900 LSB rms there, so about 95% of the samples of a training
symbol carry signal, and about 85% at the verdict floor of ``READY`` (Link
operation, Start-up). While the far end is silent, the cancelled samples hold
the line noise and the canceller's residue of the side's own transmit signal,
a few LSB, which the side's own cyclic prefix makes correlate at its own
boundary. A window therefore counts only when at least 272 of its samples
carry signal and c is at least 24. The count does not tell the far end's
signal from an echo that the canceller has not yet learned, such as in the
first symbols after a reset, when the coefficients are 0: the per-tone unit
does, in the first symbol after an acquisition (Link operation, Own signal).
When three consecutive counting windows
each give a position within +-2 samples of the one before, the boundary is
taken at the last of them: the FFT window starts 29 samples after that
position, 4 samples before the end of the next cyclic prefix. The tolerance
is 2 because a far end facing uphole changes the sign of its training at
every other boundary (A, A, B, B), and the equal maxima of c then lie on
one side of the boundary after an unchanged symbol and on the other side
after a changed one, so that consecutive windows on a clean line give
positions 2 samples apart. The line interface then raises ``acquired`` and stores
symbols.

Window moves
------------

The per-tone unit may ask for a window move of +1 or -1 sample once per
symbol. A move of +1 makes the next received symbol period 545 samples (one
more sample is skipped), and -1 makes it 543. A move takes effect at the next
end of storing, so a move requested after the bins of symbol m shifts symbol
m+2 and later symbols. The transmit symbol timing never moves.

Transform engine
================

The engine serves four requesters, the receive buffers of both sides (forward
transform) and the transmit buffers of both sides (inverse transform), in
round-robin order, each to completion. A request is a level held until the
engine's one-cycle done pulse, with the half it names. The engine reads on
port B and writes on port A of the buffer, with one register stage at each
buffer and one halfway.

A butterfly takes two cycles: the two reads on port B, and two cycles later
the two writes on port A. The engine waits 12 cycles between stages so that
no word is read before the previous stage has written it, and never reads and
writes one address in one cycle.

The line interface has priority on its port. It asserts its claim one cycle
before it uses the port, at most once every 80 cycles; the engine makes no
access on that port in the claimed cycle and repeats the access in the next
one. A claimed cycle stalls the whole engine, so the engine accepts at
most one claim of a buffer in any five cycles.

Per-tone unit
=============

Tone word
---------

Word k of the tone table (``u_up_tones``, ``u_dn_tones``) belongs to tone k
(1 to 255). Word 0 is unused.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Owner
   * - 15:0
     - equalizer coefficient, real part
     - receive update
   * - 31:16
     - equalizer coefficient, imaginary part
     - receive update
   * - 47:32
     - SNR estimate (mean squared error)
     - receive update
   * - 51:48
     - receive loading, map 0
     - tone-map logic
   * - 55:52
     - receive loading, map 1
     - tone-map logic
   * - 59:56
     - transmit loading, map 0
     - tone-map logic
   * - 63:60
     - transmit loading, map 1
     - tone-map logic

Each side has a receive map select and a transmit map select. The selected
map is the current one and the other the pending one, so adopting a map is a
change of the select and needs no pass over the table. Every access writes
only its fields through the bit mask.

Receive pass
------------

For each tone k from 1 to 255, with the bin X read from the receive half and
W the equalizer coefficient:

#. Rotation: ``Xr = X * exp(+j 2 pi k tau / 512)``, with the tracked offset
   tau in samples, to within 2 mrad, and negated while the receive inversion
   of the start-up is set (Link operation, Start-up).
#. Equalization: ``Z = (Xr * W) >>> 8``, W being 16 + 16 bits (256 is 1.0).
#. Decision D: during training the training point of the far end's sequence
   (A, or B as the negative of A). In data mode, at the tone's loading b of
   the map being sliced, each coordinate y of Z gives the level
   ``2 floor((y R[b]) / 2^21) + 1``, clamped to +-(2^m - 1), and D is the
   pair of levels times G[b]. The levels give the bits. A tone at 0 bits gives
   no bits and takes its training point in the far end's A as D.
#. Error ``E = D - Z``.
#. Equalizer update, unless held:
   ``W = W + ((E * conj(Xr)) << 8) >>> (n + EQ_SHIFT)``, where
   n = ``floor(log2(|Xr|^2))`` normalizes the step and EQ_SHIFT is the training or
   tracking value of the register of that name.
#. SNR update, unless held: ``snr = snr + ((min(|E|^2 >> 4, 65535) - snr) >>> a)``
   with a = 2 during training and 4 in data mode. The SNR word is held at 0
   through the first TRAIN_LEN / 2 symbols of a run of ``TRAIN`` (Link
   operation, Start-up), whose errors come from the equalizer's convergence,
   so it converges from below.
#. Timing error, for tones with b of at least 2 and every tone of a training
   symbol: ``Sn += w(k) round(Im(Z conj(D)) / 2^13)`` with
   w(k) = floor(20861 k / 256), and ``Sd += k^2``. Sd takes the mean point
   power 2^24 of every loading in place of ``|D|^2``.

The pass of the first symbol of a run of ``TRAIN``, at the entry to
``TRAIN`` or at a restart, writes every tone word, with the equalizer updated
from 1.0 at step 1 whatever the training step, the SNR word 0 and every
loading 2. Until the first such pass a tone word holds its power-up content,
and a read returns that content.

The equalizer update moves Z by ``mu E``, with
``mu = |Xr|^2 / 2^(n + s)`` for the step s that EQ_SHIFT gives. Since n is
``floor(log2(|Xr|^2))``, mu lies between 2^-s and 2^(1-s) and depends on
where ``|Xr|^2`` falls between two powers of two. At step 0, mu lies between
1 and 2, so a tone whose ``|Xr|^2`` lies just below a power of two
overshoots and keeps nearly its whole error with alternating sign. The
training and tracking steps are therefore at least 1, where mu stays below 1.

Each training symbol carries the same point on a tone, so each of the
TRAIN_LEN training updates multiplies the tone's error by at most 1 - 2^-s,
noise and drift aside. The first, in the pass that writes the word, is at
step 1 and takes at least half of the error, so that the next symbol's
preview verdict (Link operation, Start-up) sees an equalizer at least half
trained at any training step. A tone
enters ``TRAIN`` with W at 1.0 and any phase, and with its received point
about as large as its training point D (unit gain, as RX_SHIFT sets it) its
first error is at most 2 ``|D|``. The start-up loading of 2 bits slices every
tone right once each coordinate of the error is below G[2], which holds when
``|E| < |D| / sqrt(2)``. TRAIN_LEN must therefore satisfy
``(1 - 2^-s)^TRAIN_LEN <= 1 / (2 sqrt(2))``:

.. list-table::
   :header-rows: 1

   * - Training step
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - mu
     - 1/2 to 1
     - 1/4 to 1/2
     - 1/8 to 1/4
     - 1/16 to 1/8
     - 1/32 to 1/16
     - 1/64 to 1/32
     - 1/128 to 1/64
   * - Least TRAIN_LEN
     - 2
     - 4
     - 8
     - 17
     - 33
     - 67
     - 133

Step 8 would need 266 symbols, more than TRAIN_LEN can hold, so the training
step is 1 to 7. The rule counts the first update at 1 - 2^-s as well, which
leaves a margin at steps 2 to 7. It also bounds the first symbol's noise, which
the first update takes at up to full weight: the later updates leave at most
(1 - 2^-s)^(TRAIN_LEN - 1) of it, 0.36 at step 7 with TRAIN_LEN 133. In the
reference model's start-up on a clean line, both ends reach ``DATA`` at every
training step from 1 to 7 with the TRAIN_LEN of the table.

In ``DATA`` the update is decision-directed, and its error carries the noise
of every symbol. A one-tap update at step mu leaves an excess error in Z whose
power is ``mu / (2 - mu)`` times the noise power. With mu up to 2^(1-s) the
excess is at most 1 (3 dB) at tracking step 1, 1/3 (1.2 dB) at step 2 and 1/7
(0.6 dB) at step 3. Step 3 is the first that keeps it under 1 dB, a third of
the 3 dB margin of T[b], so the tracking step is 3 to 15. A larger tracking
step follows a change of the line more slowly and more coarsely, because an
update rounds to 0 while the coefficient's relative error is below about
2^(s-10).

The proposed loading of a tone is the largest b, up to MAP_CAP, with
snr <= T[b]; a tone that meets none gets 0 bits:

.. list-table::
   :header-rows: 1

   * - b
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - T[b]
     - 55043
     - 18347
     - 7863
     - 3669
     - 1775
     - 873
     - 433
     - 215
     - 107
     - 53

T[b] = floor(4096^2 / (19.05 (2^b - 1)) / 16), a gap of 9.8 dB with a 3 dB
margin. The SNR word saturates above T[1], so a tone whose error is too large
for one bit drops to 0 bits, and its training point keeps it measured.

In data mode the word is formed from decision-directed errors, and each
symbol's term is clipped at 65,535 (an error of 1,024 against the unit point
of 4,096). T[1] is 84% of that clip, so the word stays under T[1] whenever
about one symbol in six has a small error. An interferer larger than the
tone's own signal, such as a single tone whose phase turns from symbol to
symbol (design review, case V2), moves the equalized point into another
decision region in part of the symbols, where the error to the wrong point is
small, and the tone is proposed 1 bit although many of its decisions are
wrong. At 1 bit the quadrature level is 0, so the quadrature part of the
interferer enters every error in full, the word rises above T[1] as the phase
turns, and a later proposal gives 0 bits. That loading holds while the phase
turns, because the training point gives the true error. An interferer that
only changes sign from symbol to symbol keeps one axis, and when that axis
lies near the in-phase axis several proposals can pass first. Meanwhile every
frame with a wrong decision on that tone fails its CRC and is resent by hop
ARQ. This is accepted, because the receiver has no reference for a data
symbol and a failed CRC does not name the tone that caused it.

Timing tracking
---------------

At the end of a pass the offset step is ``d = -2 Sn / Sd`` in units of 2^-12
sample, truncated toward zero, 0 when Sd is 0 and clamped to +-1023, formed
by one sequential division. The tracker is a second-order loop run once a
symbol::

   rate = rate + d / 2     (TRAIN and READY)
   rate = rate + d / 16    (DATA)
   tau  = tau + rate + d / 2

The tracker is cleared on entry to ``ACQUIRE`` and on the entry to ``TRAIN``
from ``ACQUIRE``, and keeps its state over a restart of ``TRAIN``. It takes
the step of the training update pass from the third symbol of a run of
``TRAIN`` on, the step
of every ``READY`` symbol taken as A or B (negated for B) and that of a data symbol
whose frame passed; otherwise d is 0. Running the tracker during training
matters: left idle, the training equalizer absorbs the drift with a lag that
differs from tone to tone, which no common slope removes, and 10-bit tones
then fail at 50 ppm.

The rate term advances tau every symbol, also while a tone-map change holds
the other updates, so drift is followed during a change. When ``|tau|`` passes
one half, the unit asks the line interface for a window move of one sample in
that direction. A move requested after the bins of symbol m shifts symbol m+2
(the line interface is already storing m+1), so tau keeps its value through
the pass of symbol m+1 and changes by one sample at the second bins_ready
after the request, before the pass of symbol m+2. No other move is asked for
until then, so ``|tau|`` can reach about 0.6 sample and the rotation covers the
whole turn. The move shifts bin k by 2 pi k / 512 and the offset wrap rotates
it back, so the equalizer coefficients stay valid. tau is kept in units of
2^-16 sample and rate in units of 2^-24 sample a symbol.

When a second slicing pass is run, each pass keeps its own Sn and Sd, and the
step of the pass whose frame passed its CRC is applied; if neither passed, d
is 0 and only the rate is applied.

Transmit pass
-------------

At each transmit symbol boundary the unit builds the next symbol in the freed
half: for each tone k from 1 to 255 it reads the tone word, takes b bits of
the frame at the current transmit loading (none in a training symbol) and
writes the point to word rev8(k). A tone at 0 bits and every tone of a
training symbol carries its training point in the side's own sequence (A, or
B in a training B symbol). It then requests the inverse transform.

Link operation
==============

Start-up
--------

Each side runs this sequence after its reset, after ``CTRL`` starts it, and
after a retrain. Training A and B are sent in the side's own sequence and
received in the far end's (Numbers and formats, Constellations):

.. list-table::
   :header-rows: 1

   * - State
     - Transmits
     - Leaves when
   * - ``ACQUIRE``
     - training A in the side's pattern
     - the line interface has acquired the boundary and the first symbol
       after it is not the side's own signal (Own signal)
   * - ``TRAIN``
     - training A in the side's pattern
     - TRAIN_LEN training symbols in a row were received, the first of them
       the far end's training (Far end's training), with training
       updates and the timing tracker from the third symbol; back to
       ``ACQUIRE`` at the 128th frame or no verdict in a row
   * - ``READY``
     - training B
     - at least 8 B symbols were sent and at least 4 B symbols received,
       each the third of three equal verdicts in a row; back to ``ACQUIRE`` after 128 symbols without, or at a frame verdict
       taken before any A verdict or B received
   * - ``DATA``
     - frames
     - RETRAIN_LIMIT consecutive symbols failed their CRC (back to
       ``ACQUIRE``), where a B symbol in the first 8 symbols, before the
       first good frame, is not counted

The first symbol of ``TRAIN`` is taken as A, and its pass writes every tone
word from an equalizer of 1.0, updated at step 1 (Per-tone unit, Receive
pass). Every later symbol gets its verdict, with the conditions given below
for ``READY``, in a preview pass before its own updates, because one update
of the wrong sign at the training step cancels the equalizer. After the first
update, the next training symbol gives ``|C|`` of at least 0.79 M in the
reference model at every training step, for a window that starts anywhere
in the cyclic prefix and a gain of 1/2 to 2, and a frame about 0.1 M (at
most 0.12 M in the model's test frames). An A verdict trains on the far end's
A, a B verdict on -A. A frame verdict or none restarts ``TRAIN``: the symbol
becomes the first symbol, and its pass writes every tone word again from 1.0.
The timing tracker keeps its state over a restart, since it runs only from
the third symbol of a run. ``TRAIN`` thus ends only on an equalizer trained
from 1.0 on a run of TRAIN_LEN symbols, each after the first the same
training point as the one before or its negative. The 128th preview verdict in a row that
is a frame or none, such as on a silent line, returns the side to
``ACQUIRE`` with reacquisition and the tracker cleared, as at the time-out of
``READY``.
On entry to
``DATA`` both maps of both directions are the start-up loading of 2 bits on
every tone (510 bits a symbol), written during ``TRAIN``, so no tone word
depends on power-up content. The rule that a side leaves ``READY`` only after
receiving B means that neither end sends frames before the other has trained.

In ``READY`` the verdict also weighs the size of the sum. With
C = sum(s_I Re Z + s_Q Im Z), where s_I and s_Q are the signs of the tone's
point in the far end's A, and M = ``sum(|Re Z| + |Im Z|)``, both over tones 1 to 255:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Condition
   * - A
     - ``M >= 2^19``, ``2|C| >= M`` and ``C >= 0``
   * - B
     - ``M >= 2^19``, ``2|C| >= M`` and ``C < 0``
   * - frame
     - ``M >= 2^19`` and ``4|C| < M``
   * - none
     - any other symbol, such as a silent line

A trained training symbol gives ``|C| = M``, about 1,477,000 at the unit point
power; a frame at any loading gives ``|C|`` of a few percent of M.

The far end sends training A and B in its pattern while it is in ``ACQUIRE``
or ``TRAIN``, so the first symbol of a run, taken as A, is the far end's A or
its B, and a side ends ``TRAIN`` with its equalizer trained with either sign.
In ``READY`` a verdict counts as a B received only when it is the third of
three equal A or B verdicts of consecutive received symbols, which the far
end's patterns never give and its ``READY`` always does. Where the three are
B the equalizer has the far end's sign. Where they are A it has the opposite
sign: the side sets its receive inversion, which turns every bin by half a
turn ahead of the equalizer, counts the symbol as a B received, and takes the
two verdicts before it as B, so that the far end's next B counts as well. A
frame or no verdict breaks the row, and the row runs on from ``TRAIN`` into
``READY``, the first symbol of a run counting as A.

A symbol with a frame verdict in ``READY`` is sliced a second time with the
current map, unless the verdict returns the side to ``ACQUIRE`` (below). Its
bits go to the deframer for the descrambler history alone (Frames): they give
no frame and count in neither GOOD nor BAD.

A side that starts while the far end is already in ``READY`` sees only B, and
takes it as A from the first symbol of ``TRAIN``, so its equalizer trains with
the opposite sign (design review, case V1); its ``READY`` then finds three A
in a row and sets the inversion. Should the far end leave ``READY`` on this
side's B and send frames before this side has counted its B symbols, a side
in ``READY`` whose latest A or B verdict was A takes a frame verdict as that
case: it sets its receive inversion and counts 4 B as received. It then
enters ``DATA`` once it has sent 8 B symbols. In a normal start-up the far
end's B symbols come between its training and its first frame, so the latest
verdict ahead of a frame is B. The inversion is cleared before the pass of
the first symbol of every run, so that this symbol counts as A.
A silent far end gives no verdict and leaves ``READY`` by its time-out.

A side that starts while the far end is still in ``DATA`` receives its
frames in ``TRAIN`` and restarts ``TRAIN`` on each of them. It sends training A
meanwhile, so the far end fails its CRCs, leaves ``DATA`` after its
RETRAIN_LIMIT and starts up as well. The far end's first training A restarts
``TRAIN`` once more, so the side trains on training symbols alone. A frame
verdict taken in ``READY`` before any A verdict or B received returns the side to
``ACQUIRE``, with reacquisition and the tracker cleared as at the time-out.

The side that leaves ``READY`` first has received only 6 of the far end's B
symbols, so up to 2 more B symbols arrive after its entry to ``DATA``, and
the far end's processing and transmit latency add about two more before its
first frame. The verdict sums are formed in every receive pass. In the first
8 symbols of ``DATA``, until a frame has passed its CRC since the entry, a
symbol whose verdict is B neither counts toward RETRAIN_LIMIT nor clears the
count. Every other failed symbol counts. A link on a clean line thus comes up
at every RETRAIN_LIMIT from 4, whatever the two ends' TRAIN_LEN, and a side
that entered ``DATA`` with a reversed equalizer still retrains.

A side whose receiver stops seeing good frames (a reset neighbour now sends
training A) returns to ``ACQUIRE`` after RETRAIN_LIMIT symbols (reset 32),
sends training A, and so makes the far end time out and retrain as well.

After one end restarts while its neighbour is in ``DATA``, the neighbour
leaves ``DATA`` after its own RETRAIN_LIMIT, counted from the first of the
restarting side's training symbols to reach it, about two symbols after the
restart. Until then the restarting side stays in ``TRAIN``, or returns once
to ``ACQUIRE`` at the 128-symbol time-out. Both ends then run one start-up:
the neighbour's ``ACQUIRE`` (three windows and about two symbols more), the
longer TRAIN_LEN of the two ends, 8 B symbols in ``READY`` and the first
frames, about TRAIN_LEN + 13 symbols. The link is therefore back within
about RETRAIN_LIMIT (of the neighbour) + TRAIN_LEN + 15 symbols of the
restart, RETRAIN_LIMIT + 31 at TRAIN_LEN 16, and 5 symbols more when the
time-out falls in the wait.

Own signal
----------

Until the canceller has learned the echo, the cancelled samples carry the
side's own training A, whose cyclic prefix the acquisition takes as it takes
the far end's, and a pass from an equalizer of 1.0 fits the equalizer to
whatever arrives. The pass of the first symbol after an acquisition and of
the first symbol of every run of ``TRAIN`` therefore also tells the side's
own signal from the far end's. Z is the rotated bin there, since the
equalizer is 1.0. For each tone k the unit takes the quadrant of Z turned
back by the side's own training point::

   quad(v) = 0, 1, 2, 3 for (Re v >= 0, Im v >= 0), (< 0, >= 0), (< 0, < 0), (>= 0, < 0)
   p(k)    = (quad(Z(k)) - quad(own A(k))) mod 4
   d(k)    = (p(k) - p(k-1)) mod 4          for k = 2 .. 255

U counts the tones with d = 0 less those with d = 2, and V those with d = 1
less those with d = 3. The symbol is the side's own signal when
``|U| + |V| >= 64``. Through an echo path the side's own training turns
neighbouring tones by nearly the same angle, whatever the path and the
window position, so d is nearly constant and ``|U| + |V|`` is large; the far
end's A or B, a frame and noise give a d that changes at random from tone to
tone. The figures of the reference model are in its chapter (Own signal).

A side in ``ACQUIRE`` runs that pass on the first symbol after the line
interface has acquired a boundary. If the symbol is its own signal, it asks
for reacquisition and stays in ``ACQUIRE``; otherwise it enters ``TRAIN``
and the symbol is the first symbol of ``TRAIN``. The first symbol of a
restart of ``TRAIN`` that is the side's own signal returns the side to
``ACQUIRE``, with reacquisition and the tracker cleared as at the time-out of
``READY``. Where the echo that the canceller has not yet learned is about as
strong as the far end's signal, the acquisition mostly finds no far-end
boundary (c stays under 24) or the check finds the own signal. A symbol that
holds the far end's training and that echo together is not the side's own
signal by this check (in the reference model up to 62 with the echo at half
the far end's rms); the check of the far end's training below keeps such a
symbol from starting a run of ``TRAIN``.

Far end's training
------------------

A symbol that holds the far end's training A or B beside an echo of the
side's own training that the canceller has not yet learned carries, on every
tone, the far end's point through its path and the side's own point through
the echo, so a run of ``TRAIN`` that starts on it fits each tone's equalizer
to the two together. ``READY`` does not show it, since both ends then send B;
in ``DATA`` the side sends frames, its echo is no longer a term of its
training, and the far end's frames fail on many tones. The first symbol of
every run of ``TRAIN`` therefore must also be the far end's training alone.

The same pass from an equalizer of 1.0 turns Z back by the far end's training
point, Y(k) = Z(k) conj(A(k)) with A(k) = (s_I, s_Q) and s = +-1 (the signs of
the tone's point in the far end's A), so that Y(k) is the path from the far end
at tone k and changes slowly from tone to tone, whatever the window position.
An echo of the side's own training turns Y(k) by its own point over the far
end's, a multiple of a quarter turn that changes at random from tone to tone.
The unit takes the sector of Y(k), one of 32 of 11.25 degrees, and sums a unit
vector of the step from the previous tone's sector::

   q      = quad(Y(k)) as in Own signal; (x, y) = (Re Y, Im Y), (Im Y, -Re Y),
            (-Re Y, -Im Y), (-Im Y, Re Y) for q = 0, 1, 2, 3
   (a, b) = (y, x) with u = 1 when y > x, else (x, y) with u = 0
   n      = [256 b >= 51 a] + [128 b >= 53 a] + [256 b >= 171 a]
   s(k)   = 8 q + (7 - n when u = 1, else n)
   e(k)   = (s(k) - s(k-1)) mod 32                              for k = 2 .. 255
   S      = sum over k of (round(64 cos(2 pi e / 32)), round(64 sin(2 pi e / 32)))

With s_R = floor(|Re S| / 64) and s_I = floor(|Im S| / 64), the symbol is the
far end's training when ``s_R^2 + s_I^2 >= 60516`` (246 squared; 254 squared
is every step the same) and ``M >= 2^19``, the floor of the training verdicts
(Start-up). The floor is needed because all-zero bins, as on a silent line,
fall in one sector and give every step 0. The sum is about
254^2 (1 - r^2/2)^2 where r is the rms ratio of the echo not yet learned to
the far end's signal at the tones. In the reference model the far end alone
gives at least 62,300 at gains of 1/2 to 2 and every window start in the
prefix, also through a decaying path that ends before the window starts; an
echo of a tenth of the far end's rms always passes, one of a quarter gives
58,200 to 61,600 and passes at about one window start in six, and from 0.3
upward none passes. A frame, line noise and the side's own signal alone give
about a thousand at most. A path whose taps reach into the window, or 32 taps
of equal strength, can give less than the limit with no echo at all, and such
a far end starts no run. The figures of the reference model are in its
chapter (Far end's training).

The first symbol of a run of ``TRAIN`` (after ``ACQUIRE``, and after a restart)
that is not its own signal but is not the far end's training either does not
start the run: the next symbol is a first symbol again, from an equalizer of
1.0, and the symbol counts as one without a training verdict toward the
128 in a row that return the side to ``ACQUIRE``. Equalizers thus train only
from a run whose first symbol is the far end's training with at most about a
quarter of its rms of echo not yet learned, and the canceller keeps learning
through the run. The B verdicts of ``READY`` then come from an equalizer trained
on the far end, and a side beside an echo waits, in ``TRAIN`` and at each
time-out in ``ACQUIRE``, until the canceller has reduced it. At the reset value
of ECHO_SHIFT (7) that takes thousands of symbols (Echo canceller).

The canceller learns beside the far end's training, since the training
patterns keep the far end's training out of its estimate (Echo canceller):
the echo not yet learned falls as the canceller converges, and the first
symbol after it is under about a quarter of the far end's rms starts the run.
Within a run, the part of the echo not yet learned enters each tone with the
product of the two ends' patterns, which changes sign every one or two
symbols, so each training update takes it with either sign, and the canceller
goes on reducing it.

Frames
------

One frame fills each data symbol, so a frame has exactly the symbol's
capacity C, the sum of the transmit loadings of the current map. Fields are
sent most significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2
     - type
     - 0 data, 1 map, 2 sync, 3 idle
   * - 1
     - synced
     - the sender has received the far end's SYNC since its last link start
   * - 16
     - seq
     - data: number of the first payload byte; sync: the sender's oldest
       unacknowledged byte; map: map number (15:12) and fragment (11:9)
   * - 16
     - ack
     - number of the next byte expected from the far end
   * - 9
     - length
     - payload bytes (data), 16 (map), 0 otherwise
   * - 4
     - map_ack
     - number of the last map that the sender applied in full
   * - ...
     - payload
     - length bytes
   * - ...
     - fill
     - zeros up to C - 32
   * - 32
     - CRC
     - CRC-32 (polynomial 0x04C11DB7, not reflected, initial value all
       ones, final inversion) over all earlier bits of the frame in the order
       sent

The header is 48 bits, so a data frame carries floor((C - 80) / 8) payload
bytes at most: 53 at the start-up loading and 308 at full loading
(2,550 bits).

Each entry to ``DATA`` drops the frame in progress, so a frame cut by a stop
leaves no bits behind and the first frame of a link starts with the first bit
of its symbol.

Every frame bit is sent scrambled, so that fill, headers and structured
payload neither put one point on many tones, which raises the peak of the DAC
signal, nor repeat from symbol to symbol, which biases the far end's echo
canceller. The scrambler is self-synchronizing with the polynomial
1 + x^-18 + x^-23: the bit sent is ``s[i] = d[i] xor s[i-18] xor s[i-23]``,
and the receiver recovers ``d[i] = s[i] xor s[i-18] xor s[i-23]`` from the
bits it slices. It runs on across frames. The framer sets its 23 bits of
history to all ones at each entry to ``DATA``. The deframer's history follows
the line: it holds the last 23 bits sliced from the far end's frames, and
every received symbol with an A or B verdict (Start-up) sets it to all ones,
since the far end's entry to ``DATA`` follows its last B symbol. The first
frame after an entry therefore meets the history that it was sent with,
whichever end enters first. Where the side enters first, the far end's B
symbols that arrive after the entry set the history. Where the far end
enters first, its frames that arrive while the side is still in ``READY``
are sliced for the history. The CRC is formed over the unscrambled
bits. The framer scrambles and the deframer descrambles, so the per-tone unit
maps and slices scrambled bits. A slicing error in the last 23 bits of one
frame also corrupts the first bits of the next, which then fails its CRC as
well. While a tone-map change is pending, a symbol can be sliced twice, and
the deframer then keeps a history for each map (section Tone-map change).

Hop ARQ
-------

Payload bytes are numbered, modulo 2^16, separately on each hop. Each
direction has a store-forward buffer of 8,192 bytes (1,024 words of 8 bytes).
For the direction from hop R (receive) to hop T (transmit), the buffer holds
the bytes between the oldest byte not yet acknowledged on hop T and the newest
byte accepted from hop R.

Sending on a hop:

* A data frame carries the bytes from the send pointer, up to its capacity,
  up to the bytes in the buffer and up to 4,096 bytes beyond the oldest
  unacknowledged byte (the window).
* An acknowledgement a, from a frame with synced = 1, with
  ``base <= a <= top`` (top is the end of the bytes sent so far) frees the
  bytes before a and moves the send pointer to a if it is behind; any other
  is ignored. Counting up to top rather than to the send pointer matters
  after a Go-Back-N return, when the receiver may already be further ahead
  than the resent bytes.
* When 8 symbols pass with bytes outstanding and no acknowledgement that
  frees bytes, the send pointer returns to the oldest unacknowledged byte
  (Go-Back-N). Bytes outstanding are those sent and not acknowledged (base
  to top). They stay outstanding after a return has moved the send pointer
  back, so a later return can find the send pointer already at the oldest
  byte.

Receiving on a hop:

* The type field of every frame with a good CRC is used, and its ack field
  when synced = 1, whether or not its payload is taken. An end that has just
  been reset sends its SYNC with synced = 0, so its reset-value ack frees
  nothing.
* A data frame with ``seq <= rcv_next < seq + length`` gives the bytes from
  rcv_next on, as many as the buffer has room for; the others are duplicates
  and are dropped. A frame with ``seq > rcv_next`` is dropped.
* Every frame sent back carries ack = rcv_next.

Since bytes, not frames, are numbered, a retransmission can be cut
differently from the first transmission (after a change of loading) and the
receiver drops only the bytes it already has.

SYNC: on every entry to ``DATA``, and when a SYNC frame with synced = 0
arrives while the hop sends data, a hop sends SYNC frames. A SYNC frame with
synced = 1 comes from a far end that has already received this end's SYNC
and does not restart it. A received SYNC makes the receiver's next frames
carry synced = 1, and sets rcv_next to its seq only at a receiver without a
valid pointer (after its reset); a receiver that kept its buffer keeps
rcv_next, so a byte whose acknowledgement was lost is not taken twice. A hop
in SYNC with no byte outstanding takes the ack of each frame with synced = 1
as its base and send pointer, so a freshly reset sender continues the far
end's numbering. A hop leaves SYNC and sends data once it has received a
SYNC and a frame with synced = 1. A reset repeater loses the bytes in its
buffers, and hop ARQ restores the link, not that data. These rules come from
the protocol model (hop ARQ unit chapter, section Protocol model), which
found a freed byte that nobody held, a byte taken twice, numbering that never
met again, and a sender that never caught up under the first rules.

Tone-map change
---------------

A receiver proposes a new receive loading when it has been in ``DATA`` for 16
symbols, no change is pending, 16 symbols have passed since the last change,
and some tone's proposed loading differs from its current one. It writes the
proposal into the pending receive map, which it owns, and raises pending.

Map numbers and the record of fragments received restart at 0 at every
entry to ``DATA``; map 0 is the start-up map, so map_ack is 0 until a
proposal has been applied. The proposal travels as 8 map frames
(fragments 0 to 7, tones 32f to 32f+31,
4 bits a tone, tone 0's nibble being zero), outside the data window. Map
frames are sent in 8 consecutive symbols and repeated, once 16 symbols have
passed, until the change is resolved. They are 208 bits long and so fit every
permitted map, since a proposal of less than 256 bits is not sent.

The far end accepts a map frame with a good CRC whatever the state of its
data window or buffer. It writes the fragment into its pending transmit map.
When all 8 fragments of one map number have been accepted it selects that map
for transmission from its next symbol and reports the number in map_ack.
Fragments of the map number that it applied last are ignored.

While pending, the receiver slices each symbol with the current map, and when
that frame fails its CRC it slices it again with the pending map. It holds
its equalizer and SNR updates while pending, and adopts the map whose frame
passes its CRC, so no symbol number is needed and a lost map frame is only
sent again.

The deframer keeps one descrambler history for each map that it slices with,
the current map's and the pending map's, and a symbol with an A or B verdict
sets both to all ones. A pass starts from the history of the map that it slices
and leaves the last 23 line bits that it sliced in that map's history. When
the frame of a pass passes its CRC, both histories take the bits of that
pass. When no frame passes, each map keeps the history of its own pass, and a
map that was not sliced in that symbol keeps its earlier history. With no
change pending only the current map's history is used, and the pending map's
history follows it. A failed pass with the wrong map thus leaves the other
map's history untouched, and a frame lost on the first symbol of a new map
costs that frame, and at most the next one through the scrambler, before the
map is adopted with the next good frame.

Reset and clock domains
=======================

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` (asserted asynchronously, released through a two-stage
       synchronizer in clk)
     - every clk register: clocks, line interfaces, engine, per-tone units,
       hop ARQ, SPI register file, MBIST controller
     - 32 clk cycles (311 ns)
   * - ``spi_cs_n`` high
     - SPI shifter, bit counter and command decoder
     - 100 ns
   * - ``tap_trst_n`` low, or five TCK cycles with TMS high
     - TAP controller, instruction register, boundary-scan update stage
     - 100 ns

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` the SPI shifter ignores a transfer until ``spi_cs_n`` has been high
once. The memories are not cleared by a reset.

The length of ``rst_n`` covers the synchronizer (2 cycles), the registered
per-unit resets (1 cycle), and the clearing of the SPI toggle synchronizers
in both directions (4 cycles), with margin.

Clocks, modes and test
======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk``
     - pad ``clk``
     - 9.708 ns (func, bist), 40 ns (scan)
   * - ``up_adc_clk``, ``up_dac_clk``, ``dn_adc_clk``, ``dn_dac_clk``
     - generated on their output ports
     - 388.32 ns
   * - ``spi_sck``
     - pad
     - 100 ns, asynchronous
   * - ``tap_tck``
     - pad
     - 100 ns, asynchronous

No register runs on a divided clock. In test mode (``test_mode`` = 1) a clock
multiplexer puts the SPI shifter on clk, the synchronizers and the chip-select
reset are bypassed, and the 24 ADC data inputs are the scan inputs and the 24
DAC data outputs the scan outputs. Every register of the clk domain and of
the SPI shifter is a scan flop, on 24 chains of at most 438 flops (see Size). The
TAP and boundary-scan registers are not scanned. Clock gates are
sg13g2_slgcp_1 with the test enable on ``scan_en``.

Memory BIST runs March C- with solid and checkerboard data on every port of
the eight macros at 103 MHz, started through the TAP instruction MBIST. The
instruction holds the datapath in reset; each wrapper forces the functional
memory enables low from one cycle before BIST_EN rises to one cycle after it
falls. Leaving MBIST resets the datapath, and the links restart from training.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A (write)
     - Port B (read)
   * - ``u_up_rxbuf``, ``u_dn_rxbuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - line interface (priority), engine
     - engine, per-tone unit
   * - ``u_up_txbuf``, ``u_dn_txbuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - per-tone unit, engine
     - line interface (priority), engine
   * - ``u_up_tones``, ``u_dn_tones``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per-tone unit, which also serves SPI
     -
   * - ``u_arq_down_buf``, ``u_arq_up_buf``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - hop ARQ, write before read
     -

The engine and the per-tone unit never use one buffer port in the same cycle,
because a half is handed from one to the other by the request and done
signals; an RTL assertion holds this. No user reads and writes one address of
a two-port buffer in one cycle. Every macro output is captured by a register
at its pins with no logic in between, since the 1024-word macro's slow-corner
clock-to-output is 7.35 ns of the 9.708 ns period.

Size
====

The statement of work plans about 33,000 placed cells, counted without fill,
decap and spare cells, with the echo-canceller tap count (24 to 40) as the
sizing parameter. Each unit was synthesized alone to the typical library with
the flow's ABC script:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Note
   * - transform engine
     - 7,276
     - Booth carry-save multiply stage
   * - line interface with echo canceller, each
     - 5,736
     - 24 taps; about 30 cells a tap
   * - per-tone unit, each
     - 13,331
     - one dual multiply-accumulate shared over 12 cycles a tone
   * - hop ARQ, each
     - 6,817
     - framer, deframer, scrambler, CRC, fragment store
   * - SPI, TAP, MBIST and the memory collars
     - about 3,700
     -
   * - clocks and resets
     - 48
     -

Eight taps a side move the chip by only about 270 cells, so the tap count
cannot bring the design near 33,000. ECHO_TAPS is set to 24, the bound nearest
the estimate, and the planned size is corrected to the measured figure, with
nothing padded or cut. The whole chip synthesizes to about 62,000 logic cells
and places as about 71,600 cells (run records of the first synthesis and of
the placement of the complete RTL). The stages after placement (clock tree,
repair and antenna diodes) add about 10,000 cells. The per-tone units carry
most of the difference from the estimate: the receive pass needs about 24
multiplies a tone, which the first estimate did not count. At 53% utilization
the larger netlist gives a core of about 2,208 um instead of 1,925 um.

The planned size is 81,809 placed cells, the count of the final layout of the
full pass without fill, decap and spare cells (run record "Full pass", counted
by ``make check-cells``). This is 2.48 times the estimate of 33,000. The
cell-count check holds the final layout to this figure within 5%. The sign-off
figure ``placed_cells`` of the same layout is 83,105, because it also counts
the 1,296 spare cells.

There are 24 scan chains because the 24 converter data inputs (12 ADC inputs a
side) are the scan inputs and the 24 DAC data outputs are the scan outputs.
The chain length follows from the scan flop count. The scan stage makes 10,489
scan flops (run record "Full pass"), so an even split gives chains of at most
438 flops (10,489 / 24 = 437.04). The earlier figure of about 300 flops a
chain was an estimate, not a requirement. The chains are balanced when no
chain is longer than the scan flop count divided by 24 and rounded up, because
the longest chain sets the shift cycles of every pattern. The stitching fills
the chains in order, so the last chain is shorter (415 flops in the full
pass), which costs no test time. The floorplan and scan shift checks hold this
rule.

Unit interfaces
===============

The ports of every unit are those of its instance in ``raintree_core``. A
pulse lasts one clk cycle. A level request is held, with its data stable,
until the cycle of its answering pulse.

Buffer ports
------------

A write port takes ``en``, ``addr`` and ``wdata`` in cycle t and writes at the
edge that ends it. A read port takes ``en`` and ``addr`` in cycle t, and
``rdata`` is valid in cycle t+2, since the wrapper registers the macro output
at its pins. Where two users share a port, the first of the multiplexer has
priority. On the line interface's ports it asserts ``claim`` in cycle t-1
when it will use the port in cycle t, and the engine leaves the port free in
cycle t. On the other shared ports the users are exclusive by the request and
done protocol.

The tone tables and store-forward buffers are single-port with a bit mask,
with the same latencies (``we`` 1 writes, 0 reads).

Transform requests
------------------

``fft_req[i]`` is held with ``fft_half[i]`` until ``fft_done[i]``. Requester 0
is the uphole receive half (forward), 1 the downhole receive half, 2 the
uphole transmit half (inverse) and 3 the downhole transmit half.

Line interface and per-tone unit
--------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``acquired``
     - line
     - level: the boundary is found and symbols are stored
   * - ``reacquire``
     - tone
     - pulse: restart acquisition
   * - ``move_req``, ``move_dir``
     - tone
     - pulse: move the window by +1 (``move_dir`` = 1) or -1 sample
   * - ``bins_ready``, ``bins_half``
     - line
     - pulse: the forward transform of that receive half is done
   * - ``tx_start``, ``tx_build_half``
     - line
     - pulse: a transmit symbol has begun; build the next one in that half
   * - ``tx_valid``
     - tone
     - pulse: the inverse transform of the build half is done

At a transmit symbol boundary the line interface plays the built half only if
``tx_valid`` came for it; otherwise it sends zeros for that symbol.

Per-tone unit and hop ARQ, receive
----------------------------------

For a data symbol the per-tone unit pulses ``rx_start`` with ``rx_cap``, the
capacity in bits of the map that it slices with. It then passes the bits in
tone order: ``rx_valid`` with ``rx_nbits`` (1 to 10) bits in
``rx_bits[9:10-n]``, most significant first, taken in a cycle with
``rx_ready``. ``rx_end`` follows the last bits. The deframer answers with
``rx_done`` and ``rx_crc_ok`` within 64 cycles. It commits a frame (receive
pointer, acknowledgement, fragments) only when its CRC is good. A second pass
of the same symbol comes only after a failed first one. Its ``rx_start``
comes within 64 cycles of the ``rx_done`` of that pass, and the first pass
of the next symbol never does, which is how the deframer tells them apart.

The unit also passes the bits of a symbol with a frame verdict in ``READY``,
with ``rx_keep`` high at its ``rx_start``. The deframer takes such a pass into
its descrambler history and answers with ``rx_done``, but commits nothing,
passes no fields to the framer and leaves ``rx_crc_ok`` low. ``rx_train``
pulses once a received symbol with an A or B verdict has been processed,
after the ``rx_done`` of its last pass in ``DATA``, and sets both descrambler
histories to all ones.

Per-tone unit and hop ARQ, transmit
-----------------------------------

For a data symbol the per-tone unit pulses ``tx_start`` of the framer with
``tx_cap``, and with ``tx_map`` when the symbol is to carry fragment
``tx_map_frag`` of map ``tx_map_id``, whose nibbles are in ``tx_map_data``
(tone 32f in bits 127:124), held from ``tx_start`` until the frame's last bit
is taken. ``tx_valid`` may be low for the first cycles after ``tx_start``. The framer presents the next 10 bits of the frame
in ``tx_bits`` (bit 9 first) with ``tx_valid``, and the unit takes
``tx_take_n`` of them with ``tx_take``. The unit takes exactly ``tx_cap`` bits.
The framer sends a map frame when asked, otherwise SYNC while the hop is
synchronizing, otherwise data, or idle when it has no byte to send.

Received map fragments reach the per-tone unit of the receiving side as
``frag_valid`` with ``frag_index`` and ``frag_data``; the unit writes them into
its pending transmit map and pulses ``frag_taken``. A map frame that arrives
while the previous fragment still waits for ``frag_taken`` is used for its
other fields and its fragment is dropped, to be taken from a repeat. ``frag_apply`` tells it to
select the pending transmit map from its next transmit symbol.
``frag_map_ack`` is the map_ack field of the last good frame. ``link_up`` is
high while the side is in ``DATA``; its rise restarts the hop's ARQ state.

Between the two ARQ units
-------------------------

Frames of one hop are received by one ARQ unit and sent by the other. The
receiving unit passes the framer of the same hop a ``valid`` pulse for every
good frame with its ``type``, ``synced``, ``seq`` and ``ack`` fields, and the
levels ``rcv_next``, ``got_sync`` and ``map_applied`` (the last map number
applied in full, for the map_ack field).

Tone word access
----------------

``tacc_req`` is held with ``tacc_we``, ``tacc_addr``, ``tacc_mask`` and
``tacc_wdata`` until ``tacc_ack``, which comes with ``tacc_rdata`` and
``tacc_refused``.

Memory BIST collars
-------------------

The controller broadcasts one operation a cycle to every collar: ``bist_port``
(port A or B), ``bist_we``, ``bist_re``, ``bist_addr``, ``bist_data`` and, two
cycles after each read, ``bist_check`` with ``bist_expect``, in the cycle in
which the read data stands in the wrapper's output register. A collar passes an operation to its
macro only when the port exists and the address is below its depth, compares
that data with the expected value under its width, and
keeps a sticky ``bist_fail`` until ``bist_clear``. Every collar registers the
broadcast operation, check and expected word, so an operation reaches its
macro one cycle after it is sent and the staged check meets the read data in
the wrapper's output register. Each collar also registers ``bist_mode``: the
functional enables are forced low from the cycle after ``bist_mode`` rises,
BIST_EN follows ``bist_mode`` two cycles later, and the functional enables
return one cycle after BIST_EN falls.

Primitives
----------

Clock gates (``rt_clock_gate``), synchronizers (``rt_sync``, two stages
``stage1`` and ``stage2``), the clock multiplexer (``rt_clock_mux``) and the
scan output ties (``rt_scan_port``) are the only modules that instantiate kit
cells, besides the pads and the memory wrappers.
