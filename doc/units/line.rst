==============================
Line interface and clocks unit
==============================

Each side has one line interface, ``u_up_line`` and ``u_dn_line`` (module
``rt_line``, parameter ``SIDE``), which holds the echo canceller of that side
(``u_up_echo`` or ``u_dn_echo``, module ``rt_echo``, parameter ``ECHO_TAPS``
from 24 to 40). The line interface captures the ADC word, subtracts the echo
estimate, finds and follows the far end's symbol boundary, packs the received
samples into the receive buffer and plays the transmit buffer to the DAC.
The clocks and resets unit ``u_clocks`` (module ``rt_clocks``) holds the
sample counter, the forwarded converter clocks, the reset synchronizer and the
SPI clock multiplexer. The arithmetic and the protocol follow the
implementation plan, sections Line interface and echo canceller and Unit
interfaces. The ports are those of the instances in ``raintree_core``.

Converter timing
================

Every event of a sample period is decoded from ``sample_count``. A register
written "at count c" is loaded on the clk edge at which the counter enters c,
so its new value is seen from count c on. A tap issue is named by the count
of its own cycle.

The counter lies in ``u_clocks``, and the two line interfaces sit at opposite
corners of the die. Each line interface therefore takes the counter into a
register of its own, ``previous_count``, with no logic on the way, and decodes
every slot of the sample period from that copy into a registered strobe, two
counts ahead of the copy. The strobes of the echo canceller are registered in
``rt_echo`` in the same way. The two copies carry a keep attribute, since
synthesis would otherwise merge them into one register and move the decode
back to one place. The copy holds a real count from the second cycle after
the datapath reset ends, so the strobes stay low in the first two cycles.
After a chip reset these are counts 1 and 2. No slot of the line interface
falls there, and the tap issues left out there would only rotate the zeros
that the rings hold after the reset. After the BIST hold the datapath can be
released at any count, and an event of those two cycles is then left out for
that sample period.

.. list-table::
   :header-rows: 1

   * - Count
     - Register or port
     - Event
   * - 0
     - converter clocks
     - rise (high for counts 0 to 19)
   * - 10
     - ``dac_d``
     - DAC word x[n] launched
   * - 17
     - ``txb_claim``
     - claim of transmit port B, even samples only
   * - 18
     - ``txb_en``, ``txb_addr``
     - read of one transmit word
   * - 19
     - ``step``
     - e[n-1] / 2^ECHO_SHIFT, rounded, taken for the pass of sample n+1
   * - 20
     - ``adc_word``
     - ADC word captured, 39 ns after the 155 ns budget ends
   * - 20
     - converter clocks
     - fall
   * - 21
     - ``next_word``, ``tx_odd``
     - transmit read data (valid at count 20) taken, saturated to 12 bits
   * - 21
     - ``est``
     - rounded estimate of sample n
   * - 22
     - ``cancelled``
     - e[n] = adc[n] - est, six cycles after count 16
   * - 22
     - ``rxa_claim``
     - claim of receive port A, odd stored samples only
   * - 23
     - ``sign_history``, ``mismatch_count``, ``loud_last``, ``rx_low`` or
       ``rx_high``
     - sign of e[n] shifted in, whether e[n] carries signal, stored sample
       sat16(e << RX_SHIFT) held
   * - 23
     - ``rxa_en``, ``rxa_addr``, ``rxa_wdata``
     - write of one receive word
   * - 24
     - acquisition and receive sequencer
     - window position, peak and ``loud_count``, drop and store counters
   * - 25, 26
     - acquisition
     - window centre, then the window decision

Assertions in ``rt_line`` hold the ADC capture to count 20, the DAC launch to
count 10 and every change of ``cancelled`` to counts 17 to 24, which is the
8-cycle bound from the latest ADC arrival at count 16. A fourth assertion
flags a symbol completed while the previous transform request is still
pending.

Echo canceller
==============

The coefficients and the reference words are rotating shift registers, so
the tap being issued is always in slot 0 and no multiplexer selects a tap.
Tap k of the pass for sample n is issued at count 19 + k of sample n-1. The
issue, rotation and last-tap strobes are registers loaded from the phase of
the next count. In the issue cycle slot 0 of the reference ring holds x[n-k] and slot 0 of the
coefficient ring holds w[k]. A coefficient is 22 bits wide (1.0 is 2^21).
Its upper 18 bits, ``w[k] >>> 4``, enter the 12 x 18 product, which is
registered, and the whole coefficient is written back at the far end of its
ring as ``sat22(w[k] + sign(x[n-2-k]) * step)``, with the step added at the
lowest bit. The product therefore uses the coefficient as it stood before
the pass, and every coefficient of the pass is updated with the same e[n-2].
The coefficient ring rotates ECHO_TAPS times a pass and comes back to its
starting order.

The reference ring holds ECHO_TAPS words. It rotates in the first
ECHO_TAPS-1 issue cycles, and in the last one slot 0 is loaded with the next
word x[n+1], so the ring holds x[n+1] to x[n-ECHO_TAPS+2] at the start of the
next pass. The updates of the last two taps need the signs of x[n-ECHO_TAPS]
and x[n-ECHO_TAPS-1], which have left the ring. The signs of the last two
words dropped are kept in ``dropped_sign`` (2 flops) instead of two more
12-bit words. The DAC register takes x[n] from a fixed slot of the ring at
count 9 (slot ECHO_TAPS-30 for 31 taps and more, slot 1 below), so the word
launched and the word in the history are the same register bits.

The accumulator loads the first product at count 20 and adds each later one
with saturation to 30 bits. The estimate register takes
``(acc + 2^16) >>> 17`` at count 21. Since the accumulator is within
-2^29 to 2^29-1, the estimate lies in -4096 to 4096 and e[n] in -6144 to 6143,
so ``est`` and ``cancelled`` are 14 bits wide and the sat16 of the plan never
acts. The step register takes ``(e + 2^(s-1)) >>> s`` for ECHO_SHIFT s > 0,
formed in 16 bits because the half step reaches 2^14 at s = 15, and e itself
for s = 0. While ``run`` is low the step is 0 and the coefficients hold.

.. list-table:: Pass schedule
   :header-rows: 1

   * - Event
     - ECHO_TAPS 24
     - ECHO_TAPS 40
   * - step register loaded with e[n-2] / 2^ECHO_SHIFT, rounded
     - count 19 of sample n-1
     - count 19 of sample n-1
   * - tap 0 issued
     - count 19 of sample n-1
     - count 19 of sample n-1
   * - last tap issued (slot 0 takes x[n+1] at the end of the cycle)
     - count 2 of sample n
     - count 18 of sample n
   * - last product registered
     - count 3 of sample n
     - count 19 of sample n
   * - accumulator final
     - count 4 of sample n
     - count 20 of sample n
   * - estimate registered
     - count 21 of sample n
     - count 21 of sample n
   * - e[n] registered
     - count 22 of sample n
     - count 22 of sample n
   * - idle cycles of the rings and the accumulator
     - 16 (clocks gated)
     - 0 (no clock gate)

The transmit sequencer loads ``next_word`` at count 21 of sample n-1 with
x[n+1], so the word is present at the last issue of the pass of sample n for
every ECHO_TAPS from 24 to 40.

Residual echo
-------------

The residual echo is the part of e[n] left by the estimate, e[n] minus the
far-end part of the ADC word. It was computed at 24 taps with a compiled
transcription of the model's ``cancel``, which agrees with the model bit for
bit over 20,000 samples at ECHO_SHIFT 0, 3, 6, 7, 9 and 12, at 24 and at 40
taps, and is not kept in the repository. The chip's own DAC signal and a
far-end signal of full-load symbols (362 LSB rms each, made by the model's
``transmit_frame`` from random bits, the far-end symbols 200 samples off the
own ones) are joined by an echo path h = (0.9, -0.45, 0.25, -0.1, 0.05),
which gives 376 LSB rms of echo. A run is 60,000 symbols from zero
coefficients. The residual is the mean over the last 10,000 symbols, and the
settling time is the first symbol from which the mean over 20 symbols is
within 3 dB of it.

Ten-bit loading needs 42.9 dB against the far-end signal, which is a
residual of at most 2.6 LSB rms. With the 22-bit coefficients:

.. list-table::
   :header-rows: 1

   * - ECHO_SHIFT
     - Residual
     - Settling
     - Below 2.6 LSB rms from
   * - 5
     - 3.3 LSB rms
     - 2,024 symbols
     - 2,843 symbols
   * - 6
     - 2.4
     - 4,455
     - 4,742
   * - 7
     - 1.7
     - 9,036
     - 8,926
   * - 8
     - 1.2
     - 19,070
     - 17,560
   * - 9
     - 1.0
     - 41,568
     - 34,072

At ECHO_SHIFT 9 the run was still settling when it ended. ECHO_SHIFT resets
to 7 on both sides, the largest step whose residual keeps a clear margin to
2.6 LSB rms (1.7 against 2.4 LSB rms at ECHO_SHIFT 6). Settling from zero
then takes about 9,000 symbols (1.9 s), so a host that needs the link sooner
starts with a smaller ECHO_SHIFT and moves to 7.

The four fraction bits are there because 18-bit coefficients, with the step
added at the lowest bit of the product, cannot reach 2.6 LSB rms. The same
runs with 18-bit coefficients gave, with random bits and with frames whose
scrambler restarted at every frame:

.. list-table::
   :header-rows: 1

   * - ECHO_SHIFT
     - Residual, random bits
     - Residual, frames
     - Settling, frames
   * - 0
     - 75.4 LSB rms
     - 76.0 LSB rms
     - 20 symbols
   * - 2
     - 37.1
     - 38.1
     - 24
   * - 4
     - 18.4
     - 20.2
     - 50
   * - 6
     - 9.1
     - 12.2
     - 205
   * - 7
     - 6.5
     - 10.3
     - 409
   * - 8
     - 4.8
     - 9.4
     - 860
   * - 9
     - 3.6
     - 8.7
     - 1,751
   * - 10
     - 3.0
     - 8.5
     - 4,277
   * - 11
     - 15.0
     - 17.6
     - not settled
   * - 12 to 15
     - 376 (no update)
     - 376
     -

With the far-end signal as noise, sign-data LMS leaves a residual power of
about ``N mu sigma_f^2 sigma_x^2 / (2 E|x|)``, where mu is the step in units of
1.0 (2^-(17+ECHO_SHIFT) with 18 bits, 2^-(21+ECHO_SHIFT) with 22 bits). The
18-bit runs with random bits follow it within 10% up to ECHO_SHIFT 9. The
rounded step moves no coefficient while ``|e|`` is below 2^(ECHO_SHIFT-1), so
above ECHO_SHIFT 10 the far-end signal no longer dithers the rounding and
adaptation stops. The fraction bits lower mu by 2^4 at the same rounding.
A larger echo path, h = (0.95, 0.7, -0.5, 0.3, -0.15) with 480 LSB rms of
echo, gave the same 18-bit residuals within 0.1 LSB rms and the same
settling times within 6% for ECHO_SHIFT 0 to 10.

With frames whose scrambler restarted at every frame, the fixed fields
(type, synced, length, fill) put the same points on the same tones in every
symbol, in the own signal and in the far end's. The far-end signal is then
correlated with the reference, and the coefficients settle to a biased
solution that left about 8 LSB rms at any step, 8.1 to 8.3 LSB rms with
six fraction bits at ECHO_SHIFT 4 to 7. The self-synchronizing scrambler of
the plan runs on across frames to avoid this. The residual with its frames
has not been computed.

Acquisition
===========

The signs of the last 544 cancelled samples are kept in ``sign_history``,
clocked once a sample through a clock gate. The running count of unequal
pairs s(n-i) != s(n-i-512), i = 0 to 31, is updated with the pair that enters
and the pair that leaves, so c(n) = 32 - 2 ``mismatch_count``. Both registers
reset to zero, which is a consistent state of all equal signs. The
correlation runs in every state.

While searching, each window of 544 samples records the largest c with the
first and the last sample at which it occurs. Near the boundary several
neighbouring samples reach the same c, because each sample away from the
peak swaps one matching pair for a random one, so the first maximum lies on
average more than one sample early. The window therefore takes the middle of
the first and last maximum, taken across the wrap of the window when they are
more than 272 samples apart.

Each window also counts in ``loud_count`` the samples that carry signal,
those whose stored value before saturation (``rx_scaled``, e << RX_SHIFT in
21 bits) lies outside -256 to 255. At RX_SHIFT 3 that is an error of 32 LSB
or more. The flag of each sample is registered with its sign as
``loud_last`` and added at count 24. A window counts when c >= 24 (28 equal
pairs) and at least 272 of its 544 samples carry signal. Three consecutive
counting windows whose positions are within two samples of the previous one
(cyclically) give the boundary, and the last of them is taken.

The count is needed because the correlation sees only signs. While the far
end is silent, the cancelled samples hold the line noise and the
canceller's residue of the side's own transmit signal. The residue is a few
LSB (2 LSB is stored as 16 at RX_SHIFT 3), below the 64 LSB from which a
rounded step of the canceller at ECHO_SHIFT 7 moves a coefficient, so it
stays. The side's own cyclic prefix makes it correlate at the last sample of
every own symbol, with c of 24 or more, and on c alone a silent far end
would give the side its own boundary. The far end's training at unit gain
(about 2,900 LSB rms stored) has more than 90% of its samples outside that
range, and a far end at 0.36 of unit gain, the verdict floor of READY, about
80% (437 and 439 of 544 in the ``weak`` runs), so the threshold of half a
window leaves a wide margin on both sides.

The peak is at the last sample of a far-end symbol. The next 32 samples are
its successor's cyclic prefix, and the window of 512 stored samples starts
29 samples after the peak, 4 samples before the end of the prefix. The
sequencer drops samples up to that point, raises ``acquired`` and then
repeats: drop 32, store 512. The first window after a reset is partly filled
with reset signs and may not count. In the testbench runs acquisition took 2
to 8 windows without echo, 19 windows with the echo path, while the
canceller converged, and 4 or 5 windows for a far end at 0.36 of unit gain.
A far end that returned from silence was acquired 1,768 and 3,916 samples
after its first symbol. The runs allow 12 windows, and 40 with the echo
path. A ``reacquire`` pulse or ``run`` low returns the sequencer to the
search and clears the window's counts, and a symbol being stored is
abandoned.

Buffer packing
==============

Stored sample j of a symbol (0 to 511) goes to half ``rx_half``. Even samples
are held in ``rx_low`` and odd ones in ``rx_high``, each a clock-gated 16-bit
register, and word j/2 = {sample j+1, sample j} is written at count 23 of the
odd sample, after a claim at count 22. After sample 511 the line raises
``fft_req`` with ``fft_half`` for that half and turns to the other half. When
``fft_done`` arrives, ``bins_ready`` is pulsed one cycle later with
``bins_half`` equal to the half of the request.

The transmit sequencer counts 544 samples a symbol with ``tx_index``.
Sample i of the symbol is sample 480 + i of the half for i < 32 and i - 32
otherwise, so words 240 to 255 are read first and then words 0 to 255. One
word is read at count 18 of every even index, after a claim at count 17,
and its data is taken at count 20. After index 543 is loaded, ``tx_start``
is pulsed with ``tx_build_half`` set to the half that has just been read out,
and the other half is played in the next symbol if a ``tx_valid`` came since
the previous ``tx_start``. Otherwise zeros are played and no word is read.
The first DAC word of a symbol is launched three samples after its
``tx_start``. While ``run`` is low the transmit sequencer is held, no port is
used and zeros reach the DAC within three samples. The first ``tx_start``
follows at the first count 20 after ``run`` rises, or at the first count 20
from the third cycle after the reset ends.

Window moves
============

A ``move_req`` pulse while acquired is kept as a pending move with its
direction. It takes effect at the next end of storing: the drop that follows
is 33 samples for ``move_dir`` = 1 and 31 samples for 0, so that symbol
period is 545 or 543 samples and later symbols return to 544. A request made
while a move is pending replaces it. A request that arrives in the cycle in
which storing ends applies to the following symbol. Since bins of a symbol
reach the per-tone unit while the next symbol is stored, a move asked for
after symbol m shifts symbol m+2 and every later symbol. The transmit timing
never moves.

Clocks and resets
=================

``sample_count`` counts 0 to 39 on clk, reset by ``rst_core_n``. The four
converter clocks are separate flops, each a registered copy of
``sample_count < 20`` decoded from the counter's next value, kept apart in
synthesis so that each can be placed at its pad.

.. list-table::
   :header-rows: 1

   * - Output
     - Source in mission mode
     - Source in test mode
   * - ``rst_core_n``
     - ``rst_n`` through ``u_rst_sync`` (two stages), released 2 cycles after ``rst_n``
     - ``rst_n``
   * - ``rst_dp_n``
     - ``rst_core_n`` and not ``mbist_hold``, registered, released 1 cycle after ``rst_core_n``
     - ``rst_n``
   * - ``spi_clk``
     - ``spi_sck`` through ``u_spi_clock_mux``
     - ``clk``

Every register of ``rt_line`` and ``rt_echo`` is reset by ``rst_dp_n`` to
zero, so the line interface also starts correctly when a simulator starts
its registers at zero without a reset edge. Clock gates (``rt_clock_gate``,
test enable on ``scan_en``) are used for the sign history, the receive word
halves, the transmit word pair, the acquisition registers, the estimate, the
cancelled sample, the step, the reference ring and, below 40 taps, the
coefficient ring and the accumulator.

Size
====

Trial synthesis with Yosys and the project's ABC script against the IHP
SG13G2 typical library (``make unit-line-synth``), before scan insertion, of
one line interface with ``SIDE`` = 0:

.. list-table::
   :header-rows: 1

   * - ECHO_TAPS
     - Cells
     - Flip-flops
     - Clock gates
     - Buffers
     - Other logic
   * - 24
     - 5,736
     - 1,658
     - 11
     - 211
     - 3,856
   * - 32
     - 6,002
     - 1,930
     - 11
     - 225
     - 3,836
   * - 40
     - 6,221
     - 2,200
     - 9
     - 227
     - 3,785

``rt_clocks`` is 48 cells with 13 flip-flops. A tap costs 34 flip-flops
(22 coefficient and 12 reference bits) and no logic, and the count grows by
about 30 cells a tap over the range, because the logic outside the rings
varies by some tens of cells between runs. ``rt_echo`` alone is 3,945 cells
at 24 taps, 928 of them flip-flops. The four fraction bits cost 150 cells at
24 taps (5,586 cells with 18-bit coefficients in the same synthesis), 96 of
them flip-flops. Both sides together come to about 11,500 to 12,400 cells,
against 10,400 in the architecture's estimate at 32 taps.

At the slow corner (1.08 V, 125 C), without wires and with ideal clocks,
OpenSTA gives 4.05 ns for the accumulate path (accumulator to accumulator
through the 30-bit saturating add), 4.09 ns for the tap product and 4.18 ns
for the coefficient update (step register through the 22-bit saturating add
into the far end of the ring) against the 9.408 ns available after 0.3 ns
of uncertainty, with ``tests/unit/line/sta_unit.tcl`` on the 32-tap netlist.
The coefficient update is the worst path of the unit. ``sample_count``
reaches only the six registers of the copy.

Verification
============

``make unit-line`` builds four Verilator testbenches in
``tests/unit/line`` with a behavioural receive and transmit buffer, a
transform engine that answers after a random delay and a per-tone unit that
refills the freed half. The fourth, ``tb_link``, joins the line interface
to the real per-tone unit. Its far end evaluates the tones of each symbol at
the far time of every own sample, so a sample-clock offset is an exact
fractional delay, and its transform is a DFT scaled by 1/16 that answers
after 2,450 to 9,800 cycles. The far end faces uphole and follows the
unit's state: sequence U in its training pattern (A, A, B, B by its own
symbol count) while the unit is in ``ACQUIRE`` or ``TRAIN``, B in every
symbol while the unit is in ``READY``, and random QPSK data from ``DATA``
on.

.. list-table::
   :header-rows: 1

   * - Run
     - Builds (side, taps)
     - Checks
   * - echo, path and full
     - taps 24, 32, 40
     - e[n] and the launched word bit exact against the project model and
       against an independent reference, 6,000 samples each, the path runs
       at ECHO_SHIFT 7 and 2, the full runs at 0 and 5, the full run at 0
       with 1,344 to 1,354 sat22 and 536 to 604 sat30 events
   * - tx
     - (0,32), (1,24), (0,40), (1,31)
     - every DAC word against the half played, prefix order, sat12, zero
       symbols without ``tx_valid``, 544-sample symbol starts, read data only
       in cycle t+2, claims and port spacing
   * - converge
     - all four
     - a 20-tap echo path on the DAC words at ECHO_SHIFT 2: at least 20 dB
       less error power (33.7 to 34.4 dB measured)
   * - acquire, acquire_echo
     - (0,32), (1,24), (0,40)
     - far-end symbols from a random boundary, with and without echo: window
       within -2 to +1 samples of sample 28 of the far-end symbol and every
       stored word equal to sat16(e << RX_SHIFT)
   * - silent
     - (0,32), (1,24), (0,40)
     - the far end silent, line noise of 0.3 LSB rms and an echo path of 3
       taps (e within -4 to 3, about 1 LSB rms) that the canceller leaves at
       ECHO_SHIFT 7: ``acquired`` stays low for 24 windows, while c at the
       end of at least three quarters of the own symbols is 24 or more (22
       of 22 measured) and every e is stored inside -256 to 255
   * - silent_return
     - (0,32), (1,24), (0,40)
     - the same silence, then the far end starts at a random boundary at
       least 8 samples from the own one: window within -2 to +1 samples of
       sample 28 of the far-end symbol within 12 windows of its return
   * - weak
     - (0,32), (1,24), (0,40)
     - a near-gaussian far end of 130 LSB rms, 0.36 of unit gain at RX_SHIFT
       3, on a line with 0.3 LSB rms of noise: window within -2 to +1 samples
       of sample 28 within 12 windows
   * - move, reacquire, stop
     - (0,32), (1,24), (0,40) for move
     - +1, +1 and -1 moves shift later symbols by one sample each, a move in
       the store phase, reacquisition, and the stopped side
   * - link: plus50, minus50, minus50_train8, common, plus50_invert
     - (1,24) with ``rt_tone``
     - start-up at +50, -50 and 0 ppm (TRAIN_LEN 16, and 8 at -50 ppm), then
       110 data symbols and at least 3 window moves with every frame good.
       The receive inversion at the entry to ``DATA`` must be set exactly
       when the run of ``TRAIN`` started on the far end's B. The far end of
       plus50_invert starts 1,088 samples later, so its count is two symbols
       on and the run starts on its B (on its A in the other runs).
       Each request must give the next drop 33 (``move_dir`` = 1) or 31
       samples and every other drop 32, tau must wrap exactly at the
       ``bins_ready`` of the first symbol with the moved window, and the
       window start in far samples plus tau must stay within 0.1 sample of
       its value at the first data symbol (0.0021 at most measured)
   * - clocks
     - rt_clocks
     - counter, converter clocks, reset release 2 and 3 cycles after
       ``rst_n``, asynchronous reset in mid-sample, BIST hold, test mode
       bypass and ``spi_clk``

Every line run is made with two seeds. Each check was seen to fail on a
modified copy of the RTL: 18-bit coefficients (5,927 to 5,995 error
mismatches in the four echo runs at 24 taps), a swapped dropped sign (962
to 4,819), the step shifted without rounding (411 to 759 in the runs with
ECHO_SHIFT above 0), the DAC launch at count 9 (the RTL assertion fires),
the window start moved 4 samples later (alignment check) and the prefix
read from words 224 to 239 (DAC check). With a window that counts on c
alone, silent and silent_return fail on every build and seed (``acquired``
in window 5 or 7 of the silence, the window 28 or 29 samples after the end
of an own symbol, and after the return the window 51 or 197 samples off),
and with a threshold of 460 samples weak fails on (0,32) (no acquisition).
The link runs fail with a drop of 31 samples for ``move_dir`` = 1 (drop
check, every frame lost, the side leaves DATA) and with the offset wrap at
the first ``bins_ready`` after the request (wrap check, 32 of 33 frames
lost). A far end that sends training A in every symbol of ``ACQUIRE`` and
``TRAIN`` fails all five link runs: ``READY`` takes three A from the run of
``TRAIN`` and sets the inversion, and every frame in ``DATA`` fails (0 good
of 30 or 31, the side leaves DATA). plus50_invert alone fails when three A
do not set the inversion in ``rt_tone`` (inversion check, every frame lost)
and with the ``rt_tone`` that counted every B verdict in ``READY`` (DATA not
reached within 60 symbols). With the acquisition rule of 1 sample in
``rt_line``, common stays in ``ACQUIRE`` for 60 symbols.
