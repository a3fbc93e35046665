===============
Reference model
===============

The reference model is the Python package ``raintree`` in ``model/``. It
computes, word for word, what the transform engine, the echo canceller, the
per-tone unit and the framer must produce. Its link model joins them in two
ways: one far-end transmitter into one receiver, for the derived figures, and
two sides that run the start-up states against each other over a clean line.
It needs Python 3
and, for its own tests only, numpy and pytest. The unit tests import it, the
test vectors in ``tests/cases/`` are written by it, and the derived figures
below come from its link model.

Modules
=======

.. list-table::
   :header-rows: 1

   * - Module
     - Covers
     - Entry points
   * - ``fixed``
     - rounding (add half, then shift right arithmetically), saturation,
       word packing, Q1.15 factors, rev8
     - ``round_shift``, ``saturate``, ``sat12`` to ``sat30``, ``pack``,
       ``unpack``, ``q15``, ``rev8``
   * - ``fft``
     - forward and inverse transform of one 256-word half, in place, as the
       engine leaves it
     - ``forward(words)``, ``inverse(words)``, ``pack_samples``,
       ``unpack_samples``, ``pack_bins``, ``unpack_bins``
   * - ``echo``
     - sign-data LMS canceller at 24 to 40 taps with the pass timing of the
       plan, and an echo path from the DAC words to the ADC words
     - ``cancel(adc, dac, taps, shift)``, ``pass_timing(taps)``,
       ``line_echo(dac, path)``
   * - ``tone``
     - gains, reciprocals and thresholds, QAM map and slice, training
       sequences U and D, one transmit pass, one receive pass, timing loop,
       the checks for the side's own signal and for the far end's training
     - ``G``, ``R``, ``T``, ``map_bits``, ``slice``, ``training_points``,
       ``transmit_pass``, ``receive_pass``, ``receive_tone``,
       ``offset_step``, ``track``, ``propose_loading``, ``own_signal``,
       ``sector``, ``far_training``
   * - ``frame``
     - CRC-32, frame build and parse, map fragments, scrambler, the
       deframer's two descrambler histories
     - ``crc32(bits)``, ``build_frame``, ``parse_frame``, ``max_payload``,
       ``map_payload``, ``scramble``, ``descramble``, ``receive_symbol``,
       ``Deframer``
   * - ``acquire``
     - the line interface's search for the symbol boundary: sign correlation
       over the cyclic prefix, windows of 544 samples, the count of samples
       that carry signal, three agreeing windows
     - ``Acquisition(rx_shift, count_signal)``, ``feed(samples)``,
       ``restart()``, ``centre``
   * - ``link``
     - far-end symbol of 544 DAC words from a frame and a map, receiver of
       those words, training patterns, start-up states of one side, two sides
       on one line,
       loopback, tracking and restart figures
     - ``transmit_frame``, ``transmit_training(polarity, facing)``,
       ``training_pattern(facing, count)``, ``Receiver(facing)``,
       ``Side(facing, train_len, retrain_limit, eq_shift_train=...)``,
       ``Link(near, far)``, ``offset_far_end``, ``loopback_statistics``,
       ``tracking_statistics``, ``restart_statistics``, ``figures``

Words are Python integers. A buffer word is 32 bits with the real part in
bits 15:0 and the imaginary part in bits 31:16. ``forward`` takes the time
samples packed two to a word and returns bin k (1 to 255) at word rev8(k),
with Re X[0] and Re X[256] in word 0. ``inverse`` takes the bins in that
layout and returns the time samples packed. ``cancel`` returns the cancelled
samples e[n] and the coefficients after the last pass. ``crc32`` takes the
frame bits in the order sent (most significant bit of each field first) and
runs the polynomial 0x04C11DB7 without reflection, from all ones, with a
final inversion. Over the ASCII digits 1 to 9 sent byte by byte, most
significant bit first, it gives 0xFC891918.

``Acquisition.feed`` takes cancelled samples e[n] in order and returns the
boundary once three windows have agreed, otherwise None. The boundary is the
position of the peak in the search window, counted from the first sample
after the model was made or after its latest ``restart``. ``first_stored``
then gives the index of the first sample stored, counted over every sample
fed. ``windows`` lists each window's position, its largest c, its count of
samples that carry signal and whether it counted. With ``count_signal``
false, a window counts on c alone.

Use
===

A test adds ``model/`` to its path and imports the package, for example
``from raintree import fft``. The model's own tests run with::

   python3 -m pytest tests/model

They compare the transform with numpy within its fixed-point error, check
that inverse(forward(x)) returns x/8, check the echo pass timing and the
e[n-2] rule on hand-worked cases, map and slice every label of every loading,
round-trip frames and catch every single-bit error of a 510-bit frame, run
the link end to end, run two sides from power-up at every training step and
through a restart beside a neighbour in ``DATA``, check the training patterns,
the count of B received in ``READY`` and the canceller beside the far end's
training, search for the boundary of
a far end at every offset and beside a silent far end, tell the side's own
echo from the far end's signal, and regenerate every file of
``tests/cases/`` to compare it with the committed one.

The vectors are regenerated with::

   python3 model/gen_cases.py

Every file starts with a comment line that names this command and a second
one that gives its layout. The remaining lines are hexadecimal words, one a
line, as ``$readmemh`` reads them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``fft_forward_*.hex``, ``fft_inverse_*.hex``
     - 512 words: the half before (lines 0 to 255) and after the transform.
       Cases ``random0`` and ``random1`` are at half scale, ``random2`` at
       full scale so that the unscaled stages saturate, ``impulse`` and
       ``tone`` are one sample and one cosine (forward) or a flat spectrum
       and one bin (inverse).
   * - ``echo_taps24.hex``, ``echo_taps40.hex``
     - 2,000 samples from reset, one a line: DAC word in bits 39:28, ADC word
       in 27:16, e[n] in 15:0. ECHO_SHIFT is 6 at 24 taps and 3 at 40 taps.
   * - ``echo_taps24_saturate.hex``, ``echo_taps40_saturate.hex``
     - 5,690 samples at ECHO_SHIFT 0 that drive every coefficient to both
       rails and the accumulator into saturation, then full-load traffic
   * - ``echo_*_weights.hex``
     - the 22-bit coefficients w[0] upward after the last sample
   * - ``qam_map.hex``
     - the point of every label, at line 2^b - 2 + label for b = 1 to 10
   * - ``qam_slice.hex``
     - 64 received points for each b with their decision and label
       (b in bits 83:80, z in 79:48, D in 47:16, label in 15:0)
   * - ``training.hex``
     - the training points of training A of sequence U, tones 1 to 255
   * - ``crc32.hex``
     - six messages, each as its bit count, its bits in 32-bit words (first
       bit in bit 31) and its CRC, closed by a count of 0
   * - ``frame_510.hex``, ``frame_2550.hex``
     - a complete data frame at the start-up and full loadings, in 32-bit
       words, with its fields in the second comment line

Readings of the plan
====================

Where the implementation plan leaves a choice open, the model takes the
reading below. Each is a candidate for a sentence in the plan.

Transform engine
----------------

* Each line of the butterfly pseudo-code is rounded once and saturated to
  16 bits. Sums and differences are kept at full width until that rounding.
* A halving belongs to the rounding of its line. In a scaled forward stage
  v is (z[a] - z[b]) W shifted by 16, and in the inverse split stage o is
  (X[k] - conj(X[256-k])) exp(+j 2 pi k / 512) shifted by 16.
* In the forward split stage e, o and p are each rounded, and X[k] and
  X[256-k] are their sums, saturated only. In the inverse split stage
  Z[k] = e + j o is saturated only.
* A conjugate or negation is taken before rounding, so that o[re] is
  rnd(Im A + Im B) and o[im] is rnd(Re B - Re A).
* The twiddle for t = 0 is 32767 and is multiplied like any other.
* The k = 0 butterfly reads word 0 as Z[0] = Z[256] in the forward split
  and as X[0] (real part) and X[256] (imaginary part) in the inverse split.

An independent reading of the same section, written for the unit test of the
transform engine, agrees with the model on every word of 40 random and
full-scale halves in both directions.

Echo canceller
--------------

* The estimate of sample n uses the coefficients as the pass of sample n-1
  left them. The pass of sample n writes each coefficient back, updated with
  e[n-2], after its product has been taken.
* DAC words and errors before the first sample are 0, as after reset, and
  sign(0) is +1.
* The step adds half before the shift, so an error within half a step moves
  no coefficient, and a tie rounds toward plus infinity.

Per-tone unit
-------------

* The ``>>>`` shifts of the receive pass (equalizer output, equalizer step,
  SNR step) are roundings, following the rule that every rounding adds half
  before the shift. The ``>>`` of ``|E|^2`` and the division of Sd by 2^12 are
  plain shifts of non-negative values.
* The error E is kept at 17 bits. The step normalization n is
  ``floor(log2(|Xr|^2))``, and 0 for a zero bin.
* The rotation factor is the Q1.15 value of the exact angle. The plan fixes
  the angle only to 2 mrad, so the model matches the unit bit for bit only
  at tau = 0.
* The PRBS9 register holds the sequence's seed before tone 1 and each step
  emits its feedback bit, so U starts 0 0 0 0 0 1 1 1 1 and D
  0 0 0 0 0 0 1 1 1. The first bit of a tone gives the sign of the in-phase
  part.
* A tone at 0 bits carries training A of the sender's sequence in a data
  symbol.
* In a training symbol every tone adds to Sn and Sd.
* The timing loop keeps d in units of 2^-12 sample, tau in 2^-16 and rate
  in 2^-24 sample a symbol, so that the plan's d / 2 and d / 16 are exact.
  The rate gains d * 2^11 in ``TRAIN`` and ``READY`` and d * 2^8 in
  ``DATA``, and tau gains ``floor(rate / 2^8) + d * 8``. A move is asked for
  when tau exceeds 2^15 or falls below -2^15.

Framing
-------

* The payload, the zero fill and the CRC follow the 48 header bits in that
  order, each byte most significant bit first, and the CRC is sent from
  bit 31.
* A received frame is parsed for its length field as sent, and its payload
  is read only up to the capacity of the symbol.
* The deframer's histories are all ones after reset. From then on only the
  line sets them: an A or B verdict (all ones), a frame verdict of
  ``READY`` (the line bits of the second slicing) and each pass in ``DATA``.
  The framer scrambles from all ones at its own entry to ``DATA``.

Start-up
--------

* ``Side`` runs the states of one side on the start-up loading, without a
  tone-map change, echo or sample-clock offset. ``Link`` joins two sides over
  a clean line, and a symbol that one side builds is processed by the other
  two symbol periods later. A side sends one silent symbol after its reset,
  as the line interface sends zeros until the first symbol is built.
* The transmit count starts at 0 with the first symbol built after the
  reset, so the silent symbol does not count, and a side facing uphole sends
  A, A, B, B from there. Only ``reset`` sets the count back to 0.
* ``ACQUIRE`` ends after 5 consecutive received symbols that are not silent,
  which stands for the three windows of acquisition and about two symbols
  more. The boundary is taken where the far end's symbols start, with the
  window 4 samples early, and the tracker is cleared. ``Side`` does not run
  the ``acquire`` model.
* The first symbol of a run trains at step 1 (``FIRST_STEP``) and every
  later symbol at the side's training step.
* The symbol at the entry to ``TRAIN`` gets no verdict and does not count
  toward the 128 preview verdicts of the time-out. A symbol that restarts
  ``TRAIN`` counts, and becomes the first of the TRAIN_LEN symbols of the
  new run. ``TRAIN`` ends with the pass of the run's TRAIN_LEN-th symbol.
* A restart sets the equalizer of every tone to 1.0 and its SNR word to 0
  ahead of the pass, and clears the receive inversion. The SNR hold of the
  first TRAIN_LEN / 2 symbols and the tracker's wait for the third symbol
  count from the start of the run, and tau and rate are kept.
* The preview of a ``TRAIN`` symbol and the pass of a ``READY`` symbol are
  formed against the far end's A with every update held. In ``READY`` the
  offset step of a B verdict is negated.
* Only an A or B verdict sets the deframer's histories to all ones. The first
  symbol of a run, taken as A without a verdict, does not.
* The row holds the two latest verdicts. The first symbol of a run sets it to
  A alone, every training verdict of ``TRAIN`` and every A or B verdict of
  ``READY`` is added to it, and a frame or no verdict in ``READY`` clears it.
  A verdict equal to both verdicts of the row adds 1 to the B symbols
  received. Where that verdict is A, it also sets the receive inversion, the
  row then holds B twice, and the latest verdict counts as B for the frame
  rule below.
* A frame verdict in ``READY`` after a latest verdict of A adds 4 to the B
  symbols received. That symbol and every later frame verdict of ``READY``
  are sliced again with the start-up loading and with the inversion as the
  verdict leaves it.
* ``BAD`` counts every data symbol whose frame fails, also a B symbol that
  the first 8 symbols of ``DATA`` keep out of the RETRAIN_LIMIT count.

Acquisition
-----------

* The sign of a sample is + for e >= 0. The sign history resets to all +
  and the count of unequal pairs to 0, and ``restart`` keeps both.
* The first and the last maximum of a window are taken in the order of the
  window's samples, and their middle is rounded down. Where they lie more
  than 272 samples apart, the middle is taken across the wrap, so equal
  maxima on both sides of the window's first sample give a position at that
  sample rather than the middle of the maxima.
* Each counting window is compared with the one before it. Three in a row,
  each within two samples of the one before, give the boundary, and a window
  that does not count starts the count again.
* The first sample stored lies ``position + 30`` samples after the last
  sample of the deciding window, 29 samples after the peak, and one symbol
  later where the position is 0 to 2.

Derived figures
===============

The figures come from::

   PYTHONPATH=model python3 -m raintree.link

over 200 random full-load symbols (10 bits on every tone) and the two
training symbols. A loopback feeds the 512 DAC words of a symbol back as ADC
words with no echo, stores them with RX_SHIFT 3 and takes the forward
transform with the window on the symbol boundary.

.. list-table::
   :header-rows: 1

   * - Figure
     - First plan's scaling
     - Specified scaling
   * - DAC rms, full load
     - 721 LSB
     - 362 LSB
   * - DAC peak, full load
     - 2048 (at the rail)
     - 1614
   * - DAC samples at the rail, full load
     - 490 of 102,400 (0.48%)
     - 0
   * - DAC rms and peak, training A of U
     - 723 LSB, 1796
     - 361 LSB, 899
   * - DAC rms and peak, training A of D
     - 723 LSB, 1785
     - 361 LSB, 893
   * - Bin rms sent and received, loopback
     - 4113 and 4093
     - 4113 and 4112
   * - Loopback SNR per tone, median
     - 30.9 dB
     - 58.1 dB
   * - Loopback SNR per tone, worst
     - 27.8 dB (tone 5)
     - 41.6 dB (tone 255)
   * - Tones whose SNR word meets T[10]
     - 0 of 255
     - 253 of 255
   * - Values saturated in the forward transform, loopback
     - 10
     - 0
   * - Full-load frames through the link model
     - 10 of 12
     - 12 of 12

Ten bits need an SNR word of at most T[10] = 53, which is a mean ``|E|^2`` of
at most 863 against a mean point power of 4096^2, or 42.9 dB (8 bits need
36.9 dB and 6 bits 30.8 dB).

The first plan scaled stages 1, 3, 5 and 7 and the split stage of the forward
transform and stages 5 to 0 of the inverse. Its inverse transform left the
symbol at 721 LSB rms, 2.8 times below the DAC rail, so about one sample in
200 clipped, and the clipping noise held every tone near 31 dB in loopback,
which carries 6 bits and not 10. The specified scaling halves stage 6 of the
inverse transform as well, and in the forward transform it halves stage 0
instead of stage 1 and leaves the split stage unhalved. The DAC signal then
stands 15 dB below the rail, the loopback gain stays 1 at RX_SHIFT 3, and no
sample clips in 200 symbols. The two edge tones that remain short of 10 bits
(41.8 dB at tone 1 and 41.6 dB at tone 255) carry the fixed error pattern of
the inverse transform's add-half rounding, which is the same in every
symbol.

RX_SHIFT 3 stores the loopback symbol at 2,900 LSB rms in each part of a
word, and an unhalved radix stage raises that by the square root of 2, so no
stage of the forward transform leaves more than 4,100 LSB rms, 8 times below
the 16-bit rail, and no value saturates in 200 symbols. Halving stages 3, 5
and 7 and the split stage instead leaves stages 2, 4 and 6 at 8,200 LSB rms,
4 times below the rail, and 11 values saturate in the same 200 symbols. Each
moves one or two bins by up to several hundred LSB, which flips 10-bit
decisions that the mean SNR word does not show. The count is the
``saturated`` figure of ``loopback_statistics``, here
``loopback_statistics(200, forward_scaled=(3, 5, 7, 8))``, where stage 8
names the split stage.

Tracking a 50 ppm offset from the first training symbol (16 ``TRAIN`` and
8 ``READY`` symbols, then 110 data symbols):

.. list-table::
   :header-rows: 1

   * - Loading
     - Scaling
     - Good frames
     - Window moves
   * - 2 bits
     - specified
     - 110 of 110
     - 4
   * - 8 bits
     - specified
     - 110 of 110
     - 4
   * - 10 bits
     - specified
     - 108 of 110
     - 4

The rate stands at 0.0272 sample a symbol, the full offset, by the end of
``READY`` at every loading. The two frames lost at 10 bits (data symbols 11
and 52) fall away from the window moves.

A restart beside a neighbour in ``DATA`` (``restart_statistics``): the near
side, at RETRAIN_LIMIT 16, restarts 10 symbols after both sides entered
``DATA`` on a clean line. Symbols are counted from the restart, and the bound
is RETRAIN_LIMIT of the neighbour + TRAIN_LEN + 15, with 5 more where the
128-symbol time-out falls in the wait.

.. list-table::
   :header-rows: 1

   * - TRAIN_LEN, near and neighbour
     - Neighbour RETRAIN_LIMIT
     - Bound
     - Both in ``DATA``
     - A good frame each way
   * - 16, 16
     - 31
     - 62
     - 62
     - 64
   * - 16, 16
     - 20
     - 51
     - 51
     - 53
   * - 16, 24
     - 31
     - 70
     - 70
     - 72
   * - 24, 16
     - 31
     - 70
     - 66
     - 68
   * - 16, 16
     - 140 (time-out in the wait)
     - 176
     - 171
     - 173

In every case the restarting side runs one ``TRAIN``, on training symbols
alone, and enters ``DATA`` once. Both ends reach ``DATA`` at the bound
because the model takes every term of it in full: two symbols until the
neighbour receives the restarting side, RETRAIN_LIMIT, 5 symbols of
``ACQUIRE``, TRAIN_LEN and 8 B symbols. The first frame each way arrives up
to two symbols later, with the line latency, which the bound leaves out.

The restarting side's run holds the neighbour's training pattern, and at
TRAIN_LEN 24 beside 16 also the first B symbols of the neighbour's
``READY``.

From power-up on a clean line (``test_first_frame_after_either_entry_passes``),
every frame after either entry passes. The side that enters ``DATA`` first
receives some of the far end's B symbols in ``DATA`` and counts them in
``BAD``, and the side that enters second slices the far end's frames that
reach it in ``READY`` for its history:

.. list-table::
   :header-rows: 1

   * - TRAIN_LEN, near and far
     - Enters first
     - B symbols in its ``DATA``
     - Frames sliced in ``READY`` by the other side
   * - 8, 16
     - near, 2 symbols ahead
     - 3
     - 1
   * - 16, 8
     - far, 1 symbol ahead
     - 2
     - 0
   * - 18, 8
     - far, 3 symbols ahead
     - 4
     - 2

A side counts its fourth B received at the far end's fourth to sixth B. At
16 and 8 no frame reaches the later side in ``READY``, so the test that
resets the history at the entry
(``test_history_reset_at_the_entry_loses_the_first_frame``) runs at 8 and 16
and at 18 and 8.

Start-up from power-up at each training step, on a clean line, with both
ends at the step and its least TRAIN_LEN and with a side at step 3 or 4
beside a far end at step 1 (``test_start_up_at_every_training_step_reaches_data``).
Symbols are counted from power-up. The bound, TRAIN_LEN + 20, takes the
silent symbol, the line latency twice, 5 symbols of ``ACQUIRE``, TRAIN_LEN,
8 B symbols and 2 symbols to spare.

.. list-table::
   :header-rows: 1

   * - Training step
     - TRAIN_LEN
     - Both in ``DATA``
     - A good frame each way
   * - 1
     - 2
     - 18
     - 20
   * - 2
     - 4
     - 20
     - 22
   * - 3
     - 8
     - 24
     - 26
   * - 4
     - 17
     - 33
     - 35
   * - 5
     - 33
     - 49
     - 51
   * - 6
     - 67
     - 83
     - 85
   * - 7
     - 133
     - 149
     - 151
   * - 3 beside 1
     - 8 beside 2 or 3
     - 24
     - 26
   * - 4 beside 1
     - 19 beside 2 or 3
     - 35
     - 37

Every side runs one ``TRAIN`` and enters ``DATA`` once, and the figures are
the same as with training A in every symbol. The side facing uphole receives
the far end's symbol of count 5, a B, as the first of its run, so its
equalizer trains with the far end's opposite sign, and it sets the inversion
at the first verdict that completes three A in a row, the first to the fourth
verdict of its ``READY`` in these runs. The side facing downhole starts on an
A. When the first symbol of a run
trains at the training step instead of step 1, every
``TRAIN`` symbol of a side at step 3 to 7 restarts the run, in both ends and
beside a far end at step 1, throughout the 60 symbols of
``test_first_pass_at_the_training_step_restarts_every_train_symbol``.

The preview of the next training symbol after the first pass of a run, as
the least ``C / M`` over windows that start 0 to 28 samples before the end
of the prefix, for training D received facing uphole. A frame is one of
three start-up frames and one full-load frame, through the same equalizer,
and its row gives the largest ``|C| / M``. The rows of step 1 come from
``test_after_the_first_pass_the_next_training_symbol_gives_at_least_0_8``
and ``test_after_the_first_pass_a_frame_gives_at_most_0_11``, and the rows
of a first pass at the training step from the functions of
``test_a_first_pass_at_the_training_step_leaves_the_next_preview_under_half``.

.. list-table::
   :header-rows: 1

   * - First pass
     - RX_SHIFT 2 (gain 1/2)
     - RX_SHIFT 3
     - RX_SHIFT 4 (gain 2)
   * - step 1, training
     - 1.000
     - 0.965
     - 0.795
   * - step 1, frame
     - 0.090
     - 0.101
     - 0.113
   * - step 3, training
     - 0.507
     - 0.264
     - 0.129
   * - step 4, training
     - 0.236
     - 0.117
     - 0.055
   * - step 7, training
     - 0.024
     - 0.010
     - 0.003

At RX_SHIFT 4 the received point is twice D, and where a tone's ``|Xr|^2``
lies just above 2^26 the first update at step 1 takes only half of the
error. A tone turned by more than about a third of a turn then keeps a
coordinate of the wrong sign, which sets the least figure, 0.795 M with the
window 28 samples early. The tests hold the figures of at least 0.79 M and
at most 0.12 M.
With the window 4 samples early at
RX_SHIFT 3, a first pass at step 3 leaves 0.27 M, which gives no verdict,
and one at step 4 leaves 0.12 M, which gives a frame verdict.

Acquisition of a far end's training A at unit gain with 0.3 LSB rms of line
noise, searched from the start of one of the side's own symbols
(``test_acquire``):

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Training U, every offset of 544
     - boundary at the far end's last sample
   * - Training D, every offset of 544
     - boundary one sample early at 541 offsets and on the last sample at
       offset 0; 2 and 3 samples early at offsets 2 and 3
   * - Samples that carry signal, training D
     - 490, 516 and 526 to 528 of 544 at RX_SHIFT 2, 3 and 4
   * - Training D at the verdict floor (gain 0.355)
     - 465 to 467 of 544 carry signal, boundary one sample early
   * - Silent far end, 20 windows
     - c of at least 24 in 15 windows, no sample carries signal at
       RX_SHIFT 2 to 4, no boundary
   * - The same without the count
     - boundary one sample after the side's own last sample, after 10
       windows
   * - Far end back at offset 91 after 20 silent windows
     - boundary one sample early, in the fourth window after its return

Training D gives c = 32 from 3 samples before to 1 sample after the far
end's last sample, so the middle lies one sample early and the window is
stored from 5 samples before the end of the prefix. At offsets 2 and 3 those
maxima lie on both sides of the search window's first sample, and the
position falls on that sample. ``test_boundary_is_the_far_end_last_sample_at_every_offset``
fails there and stands as a listed miss, marked as a strict expected failure,
so that the suite reports it and fails should it pass. The stored window
still starts inside the prefix. The silent far end's samples are the residue of the side's own
training A through a 4-tap path (0.3, 1.0, -0.5, 0.2), scaled to 2.4 LSB at
its peak, with the noise, and lie within -3 to 3.

Frames and the echo pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Payload bytes a frame, 2 bits on every tone (510 bits)
     - 53
   * - Payload bytes a frame, 10 bits on every tone (2,550 bits)
     - 308
   * - Echo pass at 24 taps
     - 26 cycles (24 issues, product register, accumulate), from count 19
       of sample n-1 to count 5 of sample n, 16 cycles before count 21
   * - Echo pass at 40 taps
     - 42 cycles, from count 19 of sample n-1 to count 21 of sample n,
       0 cycles to spare

Residual echo of the canceller at 24 taps after it has settled, with the
chip's own signal and a far-end signal of full-load symbols at 362 LSB rms
each and 376 LSB rms of echo (the conditions and the figure for every
ECHO_SHIFT are in the line interface's unit document, section Residual
echo). Ten-bit loading needs at most 2.6 LSB rms.

.. list-table::
   :header-rows: 1

   * - Coefficients
     - Symbol bits
     - ECHO_SHIFT
     - Residual
     - Settling
   * - 18 bits
     - frames
     - 8
     - 9.4 LSB rms
     - 860 symbols
   * - 18 bits
     - frames
     - 10 (lowest residual)
     - 8.5 LSB rms
     - 4,277 symbols
   * - 18 bits
     - random
     - 10 (lowest residual)
     - 3.0 LSB rms
     - 4,967 symbols
   * - 22 bits, as specified
     - random
     - 7
     - 1.7 LSB rms
     - 9,036 symbols
   * - 22 bits, as specified
     - random
     - 8
     - 1.2 LSB rms
     - 19,070 symbols
   * - 24 bits
     - frames
     - 4 to 7
     - 8.1 to 8.3 LSB rms
     - 3,533 to 27,551 symbols

Echo canceller
==============

While both ends of a hop send training, the far end's training reaches the
canceller at the period of the side's own (specification, Line interface and
echo canceller, Echo canceller). The tests in ``tests/model/test_patterns.py``
measure how much of it the estimate takes in. The side's own training reaches
the ADC through the short echo path of the own-signal tests,
(0.9, -0.45, 0.25, -0.1, 0.05), in which DAC word n - 2 - k reaches ADC
sample n with weight h[k], so that tap k + 2 should learn h[k]. The far end's
training arrives at unit gain with 0.3 LSB rms of line noise. Its symbols
start 3, 150, 347 or 500 samples after the side's own, each at another
alignment of the two ends' counts, and each case runs for a side facing
uphole and for one facing downhole, 8 cases for each figure.

The figure is the coefficient error (the coefficients less the echo path)
applied to the side's own training A, in rms as a fraction of the far end's
training (361 LSB rms). This is the term of the side's own training that the
estimate hands back to the cancelled samples. The check of the far end's
training passes a first symbol beside such a term of up to about a quarter of
the far end's rms (Far end's training). The cases run side by side in a numpy
version of ``echo.cancel``, which ``test_numpy_canceller_matches_the_model``
compares word for word with ``echo.cancel`` over two symbols at 24 and 40
taps and ECHO_SHIFT 0, 2 and 7, from coefficients of 0 and from the echo
path. The numpy version does not saturate, so it checks at the end that no
coefficient reached its rail and no partial sum could reach the
accumulator's.

From coefficients of 0, after 400 symbols, as the largest figure of the last
four symbol boundaries, which covers every phase of the patterns:

.. list-table::
   :header-rows: 1

   * - Taps
     - ECHO_SHIFT
     - Symbols
     - Training A at both ends
     - Training patterns
   * - 24
     - 0
     - 400
     - 0.192 to 0.284
     - 0.021 at most
   * - 40
     - 0
     - 400
     - 0.266 to 0.335
     - 0.030 at most
   * - 24
     - 2
     - 400
     - 0.194 to 0.285
     - 0.006 at most
   * - 40
     - 2
     - 400
     - 0.266 to 0.335
     - 0.008 at most

``test_repeated_training_at_both_ends_enters_the_estimate`` holds the figure
with training A at both ends above 0.15 at 24 taps and 0.2 at 40, and
``test_training_patterns_keep_the_far_end_out_of_the_estimate`` holds it with
the patterns under 0.04 at ECHO_SHIFT 0 and 0.015 at ECHO_SHIFT 2. Both tests
also record the largest figure after 100 and 200 symbols. With training A at
both ends the figure has settled after 100 symbols at ECHO_SHIFT 0 and after
about 200 at ECHO_SHIFT 2, and the side facing downhole gives the larger
figures (0.22 to 0.28 at 24 taps, against 0.19 to 0.23 facing uphole). With
the patterns the figure at ECHO_SHIFT 0 has also settled after 100 symbols,
while at ECHO_SHIFT 2 it is up to 0.16 (24 taps) and 0.17 (40 taps) after 100
symbols and 0.029 and 0.037 after 200, and it falls as the echo is learned.

While both ends are in ``READY`` they send B in every symbol, and the
estimate takes in the far end's training again. From coefficients equal to
the echo path, with B at both ends, and with the patterns from the same start
beside them (``test_both_ends_in_ready_take_in_the_far_end_training``):

.. list-table::
   :header-rows: 1

   * - Taps
     - ECHO_SHIFT
     - After 1 symbol
     - After 4
     - After 8
     - After 16
     - After 64
     - Patterns, after 16 (64)
   * - 24
     - 0
     - 0.015 to 0.022
     - 0.051 to 0.079
     - 0.088 to 0.137
     - 0.136 to 0.211
     - 0.190 to 0.292
     - 0.028 at most
   * - 40
     - 0
     - 0.020 to 0.028
     - 0.072 to 0.095
     - 0.124 to 0.163
     - 0.190 to 0.248
     - 0.263 to 0.345
     - 0.035 at most
   * - 24
     - 2
     - 0.004 to 0.006
     - 0.014 to 0.022
     - 0.028 to 0.043
     - 0.052 to 0.080
     - 0.137 to 0.212
     - 0.009 at most
   * - 40
     - 2
     - 0.005 to 0.007
     - 0.020 to 0.027
     - 0.039 to 0.051
     - 0.072 to 0.094
     - 0.191 to 0.249
     - 0.011 at most
   * - 24
     - 7
     - 0.0001 to 0.0002
     - 0.0005 to 0.0007
     - 0.0010 to 0.0015
     - 0.0020 to 0.0030
     - 0.0078 to 0.0117
     - 0.0003 at most (64)
   * - 40
     - 7
     - 0.0002
     - 0.0007 to 0.0009
     - 0.0014 to 0.0017
     - 0.0027 to 0.0035
     - 0.0107 to 0.0136
     - 0.0004 at most (64)

Over the first 4 symbols the term grows by 0.013 to 0.020 of the far end's
rms a symbol at ECHO_SHIFT 0 and 0.0036 to 0.0056 at ECHO_SHIFT 2 at 24 taps
(0.018 to 0.024 and 0.0050 to 0.0067 at 40 taps), and about 30 times slower
at ECHO_SHIFT 7 than at 2. Its growth then slows toward the figure of
training A at both ends. The test holds the figure after 16 symbols between
0.1 and 0.3 (24 taps) and 0.15 and 0.35 (40 taps) at ECHO_SHIFT 0, between
0.035 and 0.11 and 0.05 and 0.13 at ECHO_SHIFT 2, and after 64 symbols at
ECHO_SHIFT 7 between 0.005 and 0.02 and 0.007 and 0.025. With the patterns it
stays under 0.05, 0.015 and 0.002. In the start-ups of two sides in
``test_start_up_reaches_data_whichever_symbol_starts_the_run`` both ends are
in ``READY`` together for 6 to 8 symbols, which by the table takes in up to
about 0.04 of the far end's rms at ECHO_SHIFT 2 and 0.14 at ECHO_SHIFT 0 at
24 taps. ``Side`` carries no echo, so the start-ups themselves do not run the
canceller.

The patterns' own properties are tested in the same file: every side sends
its pattern by a count that its state changes never reset, the product of
the two patterns sums to 0 over every four symbols at every alignment, and
no stretch of ``ACQUIRE`` and ``TRAIN`` holds three equal symbols in a row.
The count of B received is tested on one side fed with the far end's symbols.
The far end's patterns give no B received in 16 symbols of ``READY`` at every
phase, and its B symbols then count from the third equal verdict in a row
(``test_the_far_end_patterns_never_count_as_b_received``). The row runs on
from the first symbol of ``TRAIN``, and a frame or a silent symbol breaks it.
Two sides reach ``DATA`` from runs that start at every phase of the far end's
pattern, a side inverts exactly when its run started on the far end's B, and
a side that starts beside a far end in ``READY`` (design review, case V1)
trains on B alone, sets the inversion in ``READY`` and reaches ``DATA``.

The file runs in about 25 s on one core, 15 s of it in the canceller cases.

Own signal
==========

``tone.own_signal`` takes the first pass of a run of ``TRAIN``, made from an
equalizer of 1.0, and gives U, V and whether the symbol is the side's own
signal (specification, Link operation, Own signal). The tests in
``tests/model/test_own.py`` feed that pass with one window of ADC words,
which are the cancelled samples while the canceller's coefficients are 0.
Every case adds 0.3 LSB rms of noise. The side's own training reaches the
receiver through an echo path (``echo.line_echo``), in which DAC word
n - 2 - k reaches ADC sample n with weight h[k]. The short path is
(0.9, -0.45, 0.25, -0.1, 0.05), and the random paths have 24 or 40 Gaussian
taps scaled to an absolute sum of 0.22 (weak) or 2.0 (strong). Each case runs
for a side facing uphole and for one facing downhole, and the figure is the
least or the largest ``|U| + |V|`` over both.

.. list-table::
   :header-rows: 1

   * - Line
     - Windows
     - ``|U| + |V|``
     - Test
   * - Own training A through the short path and the four random paths
     - every third start in the symbol
     - at least 72 (24 weak, facing uphole), and 244 to 254 with the
       window on the echo's boundary
     - ``test_own_echo_is_own_at_every_window_offset``
   * - Own training changing from A to B, short path
     - every fourth start that holds part of both symbols
     - at least 112
     - ``test_own_echo_across_the_change_from_a_to_b_is_own``
   * - Far end's A and B at gains 1/2, 1 and 2, and its change from A to B
     - every second start in the prefix, 16 later starts at gain 1, and
       every 17th start across the change
     - at most 44
     - ``test_far_end_training_is_not_own``
   * - Far end's A late by 0.25 to 0.75 sample
     - every second start in the prefix
     - at most 46
     - ``test_late_far_end_training_is_not_own``
   * - Far-end frames at 2 to 10 bits on every tone, four at each loading
     - two starts in the prefix
     - at most 42
     - ``test_far_end_frames_are_not_own``
   * - Noise of 0.3, 3 and 30 LSB rms, and a silent line
     - eight starts, and the silent line at one
     - at most 42 (noise), 12 (silent)
     - ``test_noise_and_a_silent_line_are_not_own``
   * - Far end's A with the own echo of the short path at 1/4 of its rms
     - window on the far end's boundary, own symbols at every eighth offset
     - at most 40
     - ``test_far_end_beside_a_weaker_own_echo_is_not_own``
   * - The same at 1/2 of its rms
     - the same
     - at most 62
     - the same
   * - The same at an equal rms
     - window on the far end's boundary, own symbols at every 16th offset
     - 20 to 108
     - ``test_an_echo_as_strong_as_the_far_end_gives_no_boundary_or_own``
   * - The same at twice its rms
     - the same
     - 46 to 224
     - the same

The side's own echo thus stays at least 8 above the limit of 64, the far end
alone at least 18 under it, and a far end beside an echo at half its rms only
2 under it. An echo path spreads the window's start over its taps, so the
least figures fall where the window holds the end of one symbol and the start
of the next in about equal parts. On a silent line Z is 0 on every tone and
the figure depends on the own training sequence alone.

With the echo as strong as the far end or stronger, the last test also runs
the acquisition model on 8 symbols at each offset and checks the window that
it stores:

.. list-table::
   :header-rows: 1

   * - Side faces
     - Echo rms against the far end's
     - No boundary
     - Boundary, own signal
     - Boundary, not own
   * - uphole
     - 1
     - 32 of 34
     - 2
     - 0
   * - downhole
     - 1
     - 31 of 34
     - 2
     - 1 (offset 336, ``|U| + |V|`` of 42)
   * - uphole
     - 2
     - 19 of 34
     - 15
     - 0
   * - downhole
     - 2
     - 25 of 34
     - 9
     - 0

At offset 336 facing downhole the far end's boundary is taken and the check
passes the mixture. That case stands as a listed miss of the own-signal
check, marked as a strict expected failure; the check of the far end's
training rejects the same window (Far end's training).

Three tests show that the checks can fail. The own-echo test fails with the
limit raised to 255, above every figure
(``test_own_echo_test_fails_with_the_limit_above_every_figure``) and with the
far end's training in place of the side's own
(``test_own_echo_test_fails_on_the_far_end_training``), and the test of the
late far end fails with the limit at 0
(``test_far_end_test_fails_with_the_limit_at_zero``).

The tests record their figures as properties of the JUnit report::

   python3 -m pytest tests/model/test_own.py -o junit_family=xunit1 --junitxml=own.xml

``Side`` does not run the check, because its line carries the far end's
symbols alone, with no echo.

Far end's training
==================

``tone.far_training`` takes the same first pass of a run as
``tone.own_signal``, from an equalizer of 1.0, and gives the two step sums,
the figure ``s_R^2 + s_I^2`` and whether the symbol is the far end's
training, which it is when the figure is at least FAR_LIMIT = 60,516
(specification, Link operation, Far end's training). ``tone.sector`` gives
the sector of 11.25 degrees of one tone. The tests in
``tests/model/test_far.py`` feed the pass as the own-signal tests do, with one
window of ADC words carrying 0.3 LSB rms of noise, and take the far end's
sequence as the reference. Each case runs for a side facing uphole and for
one facing downhole, and the figure is the least or the largest over both.

A far-end path has Gaussian taps of unit energy. A decaying path of L taps
falls as exp(-3k/L), to about 1/20 at its last tap, and three are drawn at
each of 2, 4, 8, 16, 24 and 32 taps. An even path has 32 taps of equal
variance. The path's first tap arrives without delay, so a window that starts
at sample L - 1 of the prefix or later holds one symbol alone. Only training A
is sent through the paths, because B turns every tone by half a turn and
leaves every step unchanged. The echo cases add the side's own training A
through the five echo paths of the own-signal tests, scaled so that its rms is
a given ratio of the far end's. The window lies on the far end's boundary, 4
samples before the end of the prefix, and the side's own symbols start at
every 8th offset against the far end's (the short path) or every 16th (the
random paths), 204 windows in all.

.. list-table::
   :header-rows: 1

   * - Line
     - Windows
     - Figure
     - Test
   * - Far end's A and B at gains 1/2, 1 and 2
     - every start in the prefix
     - at least 62,386
     - ``test_far_end_training_is_far_at_every_window_start``
   * - Far end's A and B late by 0.25, 0.5 and 0.75 sample
     - every start in the prefix
     - at least 63,205
     - ``test_late_far_end_training_is_far``
   * - Far end's A through the 18 decaying paths
     - every start from the path's last tap to the end of the prefix
     - at least 62,626 (62,644 at 32 taps)
     - ``test_far_end_training_through_a_decaying_path_is_far``
   * - Far end's A through the decaying paths of 16 to 32 taps
     - every start ahead of the path's last tap, 207
     - at least 52,480, and 13 (uphole) and 33 (downhole) windows under
       the limit
     - ``test_far_end_training_is_far_with_its_path_reaching_into_the_window``
       (listed miss)
   * - Far end's A through 20 even paths
     - starts 31 and 32
     - at least 59,780, and 2 paths under the limit
     - ``test_far_end_training_through_an_even_32_tap_path_is_far``
       (listed miss)
   * - Far end's A with the own echo at 0.1 of its rms
     - the 204 echo windows
     - at least 63,122
     - ``test_far_end_beside_a_weak_own_echo_is_far``
   * - The same at 0.25 of its rms
     - the same
     - 58,202 to 61,648, median 60,146, and 38 (uphole) and 33 (downhole)
       windows at the limit or above
     - ``test_far_end_beside_an_own_echo_at_a_quarter_lies_at_the_limit``
   * - The same at 0.3, 0.5 and 1 times its rms
     - the same
     - at most 60,146, 51,176 and 30,629
     - ``test_far_end_beside_a_stronger_own_echo_is_not_far``
   * - Far-end frames at 2 to 10 bits on every tone, four at each loading
     - two starts in the prefix
     - at most 784
     - ``test_far_end_frames_are_not_far``
   * - Noise of 0.3, 3 and 30 LSB rms
     - eight starts
     - at most 1,130
     - ``test_noise_is_not_far``
   * - A silent line, and constant ADC words of 1 and -5
     - one start
     - 64,516, under the floor M of 2^19
     - ``test_a_silent_line_is_not_far``
   * - Own training A alone through the five echo paths
     - every 8th or 16th start in the symbol
     - at most 1,040
     - ``test_own_echo_is_not_far``

The far end's training alone stays at least 1,870 above the limit wherever
the window holds one symbol, and everything that carries no far-end training
stays under 1,200. A line without signal gives every step 0 and the full
figure of 254^2, since every zero bin falls in one sector, and is rejected by
the floor ``M >= 2^19`` that the check shares with the training verdicts. An echo at a quarter of the
far end's rms lies on the limit, and from 0.3 of it no window passes, so a
run starts only beside an echo of less than about a quarter of the far end's
rms.

With the echo through the short path as strong as the far end or stronger,
``test_an_echo_as_strong_as_the_far_end_never_starts_a_run`` runs the
acquisition model on 8 symbols at every 16th offset, as the own-signal test
does, and takes both checks on the window that it stores:

.. list-table::
   :header-rows: 1

   * - Side faces
     - Echo rms against the far end's
     - No boundary
     - Own signal
     - Not own, not the far end's training
     - Would start a run
   * - uphole
     - 1
     - 32 of 34
     - 2
     - 0
     - 0
   * - downhole
     - 1
     - 31 of 34
     - 2
     - 1 (offset 336, figure 19,882)
     - 0
   * - uphole
     - 2
     - 19 of 34
     - 15
     - 0
     - 0
   * - downhole
     - 2
     - 25 of 34
     - 9
     - 0
     - 0

The case at offset 336 is the listed miss of the own-signal check, with
``|U| + |V|`` of 42. The check of the far end's training rejects it
(``test_the_own_signal_miss_beside_an_equal_echo_is_not_far``), so no run of
``TRAIN`` starts on that window.

Two cases stand as listed misses, marked as strict expected failures:

* A window that starts ahead of the far-end path's last tap. It holds the
  end of the symbol before, the steps of the sectors spread, and at 16 to
  32 taps windows fall to 52,480. Such windows pass wherever the path has
  ended before the window starts.
* A path of 32 taps of equal variance. Its response has several deep fades
  among the tones, each of which turns Y by up to half a turn within a few
  tones, and 2 of the 20 paths give 59,780 and 59,893 with the window on
  samples 31 and 32.

The tests record their figures as properties of the JUnit report::

   python3 -m pytest tests/model/test_far.py -o junit_family=xunit1 --junitxml=far.xml

The file runs in about 41 s on one core.

The tests hold the echo fixed for the length of a window, as the canceller's
coefficients stand at 0. They do not cover the canceller learning during a
run, a run that starts beside an echo just under a quarter of the far end's
rms and goes on to ``DATA``, or a first pass with the tracker's tau other
than 0, as after a restart. ``Side`` and ``Link`` carry no echo and run
neither check, so no start-up of two sides over a line with echo is run in
the model.
