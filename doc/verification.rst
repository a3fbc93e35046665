=====================================
Raintree-WPR verification
=====================================

The top-level testbench ``raintree_tb`` sees the chip only at the pins of
``raintree_chip``, instantiated once as ``dut``. It plays the two
neighbouring modems, the uphole one on the ``up_*`` converters and the
downhole one on the ``dn_*`` converters, drives the SPI port and the TAP, and
checks what the chip does against the interface specification and the link
operation of the implementation plan. It is written from those two documents
alone and uses no signal inside the chip.

.. contents::
   :local:
   :depth: 1

Testbench
=========

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/raintree_tb_pkg.sv``
     - neighbour modem, line channel, byte stream and its in-order check
   * - ``tb/raintree_spi_host.sv``
     - SPI host, mode 0 at 10 MHz, and the MISO edge check
   * - ``tb/raintree_tap_host.sv``
     - TAP controller driver at 10 MHz and the TDO edge check
   * - ``tb/raintree_tb.sv``
     - pins, converter timing checks, the runs and the verdict
   * - ``tests/bench/raintree_bench_selftest.sv``
     - two neighbour modems back to back, with no chip
   * - ``tests/bench/bench.mk``
     - ``make bench-selftest`` and ``make bench``

A run is selected with ``+test=NAME``. The core clock takes its period from
``+period_ns`` (9.708 ns by default). A run prints ``BENCH PASS`` as its
last line only when none of its checks failed, and ``BENCH FAIL`` with the
error count otherwise. Every run has a watchdog in core cycles. The bench
uses no DPI and writes no file. Its parameter ECHO_TAPS (24) reaches the
chip only in the 40-tap build of ``make bench`` (see Runs), so the sign-off
bench runs the chip as delivered.

Neighbour modem
---------------

Each neighbour is a behavioural DMT modem in real arithmetic that follows the
line signal and link protocol of the plan:

* 544-sample symbols with the last 32 samples of the body as prefix, tones 1
  to 255, the Gray-coded rectangular constellations with the gains G[b], and
  the training points of PRBS9 (A of a sequence, and B as its negative).
  The uphole neighbour faces downhole, so it sends training sequence D and
  expects U from the chip, and the downhole neighbour sends U and expects D,
  both in training symbols and on the tones at 0 bits. The transmit scale is
  that of the chip's inverse transform with stages 6 to 0 halved, so both
  ends send about 362 LSB rms. In ``ACQUIRE`` and ``TRAIN`` each training
  symbol is A or B by the neighbour's count of symbols sent since its reset,
  which runs on through every state: the downhole neighbour, which faces
  uphole, sends A, A, B, B in turn and the uphole neighbour A, B. Every
  ``READY`` symbol is B.
* the start-up states ACQUIRE, TRAIN, READY and DATA with the rules of the
  plan, the return from READY after 128 symbols, and a retrain after
  RETRAIN_LIMIT symbols without a good frame. A symbol period in which it
  cannot find the far boundary counts as a failed frame in ``DATA``,
  restarts ``TRAIN`` and, in ``READY``, starts training again. A run may set
  it to leave ``READY`` only as the plan states, after 4 B symbols received
  or at the 128-symbol limit. As in the plan, ``TRAIN`` ends only after
  TRAIN_LEN training symbols in a row: a frame, or a symbol that is neither,
  restarts it from its first symbol, and 128 transmitted symbols without a
  training symbol return it to ``ACQUIRE`` with a new search for the far
  boundary. Because it receives the chip's DAC words exactly, it tells A
  from B in ``TRAIN`` by the sign of their correlation with A and trains its
  equalizer with each symbol's own sign.
* the plan's rules of ``READY``, on verdicts taken as the plan's receiver
  takes them. The neighbour keeps the sign of the first symbol of its run of
  ``TRAIN``, counts that symbol as A and reads every later verdict relative
  to it, turned by its receive inversion. ``READY`` takes the A, B, frame and
  none verdicts from C and M. A B counts as received only when it is the
  third of three equal A or B verdicts of consecutive symbols, the row running
  on from ``TRAIN``. A frame, no verdict or a missed symbol breaks the row.
  Three A set the receive inversion, count as a B received and leave the row
  reading as B. A frame verdict after an A verdict sets the inversion and
  counts 4 B, and one before any A verdict or B received returns the neighbour to
  ``ACQUIRE``. The inversion is cleared at the first symbol of a run and
  turns the bins of ``READY`` and ``DATA``, so a wrong inversion fails the
  far end's frames as it would in the plan's receiver. In ``DATA``, until a
  frame has passed its CRC, a failed symbol with a B verdict neither counts
  toward RETRAIN_LIMIT nor clears the count. Each neighbour has its own
  TRAIN_LEN and RETRAIN_LIMIT, set by the run.
* checks of the far end's start-up. The far end must send no more training
  A symbols in a row than its pattern has, one from the chip's downhole side
  and two from its uphole side, and at least 8 training B symbols after its
  last A symbol and before its first frame, and the first map frame of its
  proposal must go in its 16th data symbol at the earliest.
* frames of exactly the symbol's capacity, with the 48-bit header, the
  payload, zero fill and the CRC-32 over the unscrambled bits, sent through
  the self-synchronizing scrambler 1 + x^-18 + x^-23. Scrambler and
  descrambler run on across frames. The scrambler restarts from all ones at
  each entry to DATA. The descrambler keeps one history for the current map
  and one for the pending map, and both follow the line: every received
  symbol with an A or B verdict, in ``TRAIN``, ``READY`` or ``DATA``, sets
  both to all ones, and a frame taken in ``READY`` after an A or B verdict is
  sliced with the start-up map for the history alone. A frame that passes its
  CRC gives its line bits to both, when neither pass of a symbol passes each
  map keeps the line bits of its own pass, and with no change pending the
  pending map's history follows the current one. The first frame after an
  entry to DATA therefore meets the history it was sent with, whichever end
  entered first.
* hop ARQ with byte numbers modulo 2^16, a 4,096-byte window and Go-Back-N
  after 8 symbols without a freeing acknowledgement. An acknowledgement
  counts only from a frame with synced = 1 and up to the top of the bytes
  sent. SYNC is sent on every entry to DATA and when a SYNC with synced = 0
  arrives while the hop sends data. A received SYNC sets the receive pointer
  only when the neighbour has none (after its own reset), and a hop in SYNC
  with nothing outstanding takes the far end's acknowledgement as its base.
* the tone-map change in both roles. As receiver it proposes a map 16
  symbols after entering DATA at the earliest, with 8 map frames repeated
  every 16 symbols, slices every symbol with the current and then the pending
  map and adopts the one that passes its CRC. As transmitter it collects the
  fragments of one map number and sends with the new map from its next
  symbol. Map numbers restart at 0 with each entry to DATA.

The neighbour's receiver samples the chip's DAC word on each rising edge of
the DAC clock, so it works in the chip's own sample time. It finds the
chip's symbol boundary by the prefix correlation at a lag of 512, taken in
windows of 544 words. As in the plan's acquisition, a window counts only
when at least 272 of its words carry signal, here words outside -32 to 31,
which is the plan's stored level of 256 at RX_SHIFT 3 and unit gain. Two
consecutive counting windows with a correlation above 0.9 at positions one
symbol apart give the boundary. The receiver trains a one-tap equalizer only
on symbols that correlate with the training sequence it expects. Its
coefficient is the mean of the estimates of the run's training symbols, each
taken at full weight, so it has no training step and its first symbol trains
in full at every TRAIN_LEN. Because the words arrive exactly, it knows which
samples the chip's DAC clipped and removes them by decision feedback. With the scrambled
frames this is almost never needed, and the workload checks that fewer than
one word in 10,000 reaches the rails.

The neighbour's DAC has no 12-bit limit. Its samples reach the chip through
the line channel, so the only clipping on that path is the chip's own ADC.

A run can switch a neighbour off. From its next symbol boundary it then
sends zeros, returns to ``ACQUIRE`` and takes no far boundary. When the run
switches it on again it starts up at its next symbol boundary with its
training pattern from the start, as after a reset, but keeps its byte
numbers.

Payload bytes form a stream of 8-byte records, a scrambled 24-bit record
number and a 40-bit check word, so the sink finds the next record after a
gap. The downhole neighbour checks the downward stream of the uphole
neighbour and the uphole neighbour the upward stream: every byte in order
and exactly once. Only after a retrain or a reset, where the plan does not
keep the data, may the stream resume at a later or slightly earlier record,
and then the bytes before that record must still belong to the stream.

Line channel
------------

For each side the channel adds, at every chip sample:

* the far end's signal through a four-tap FIR (1, 0.15, -0.06, 0.02) and a
  gain, read at a far time that advances by 1 + offset / 10^6 far samples per
  chip sample,
* the echo of the side's own DAC words through a five-tap FIR,
* Gaussian noise of 0.2 LSB rms and, when a run asks for it, one tone of
  interference,

and rounds and saturates the sum to the 12-bit ADC word. A run may also give
the line a resonance, which scales one tone of the far signal ahead of the
FIR, so the line stays exact at every sample.

At a fractional far time the channel does not interpolate between far
samples. It evaluates the 255 tones of the far symbol that holds that time,
at that time, once for each FIR tap, so the far signal is exact at every
fraction. A time between the last sample of one symbol and the first of the
next belongs to the earlier symbol, which only affects the prefix of the later
one. An interpolation kernel is not good enough near the band edge: a 48-tap
windowed sinc passes tone 255 with a gain of 1.0 at fraction 0 and 0.09 at
fraction 0.5. At 50 ppm the fraction turns once every 37 symbols, so the top
tones would swing in gain and phase within a few symbols, and the kernel's
error would be taken for the chip's. At an integer far time (every run
without a sample-clock offset) the channel reads the far samples directly.

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - Pins
     - Bench action
     - Check
   * - ``up_adc_d``, ``dn_adc_d``
     - the word is driven 160 ns after its converter clock rises and
       inverted 200 ns after it
     - a capture at any count but 20 corrupts the link
   * - ``up_dac_d``, ``dn_dac_d``
     - sampled on the rising edge of the DAC clock
     - a word changes only 10 clk cycles after its clock rises, except while
       the MBIST instruction holds the datapath in reset; 0 while ``rst_n``
       is low
   * - converter clocks
     -
     - period 40 clk cycles, high 20, all four in phase, low while ``rst_n``
       is low (the first pulse after a reset is reported, not judged)
   * - ``spi_*``
     - MOSI and CS_n change on the falling edge; MISO sampled just before the
       rising edge
     - MISO changes only after a rising edge, while SCK is high
   * - ``tap_*``
     - TMS and TDI change on the falling edge; TDO sampled just before the
       next falling edge
     - TDO changes only on a falling edge of TCK or at ``tap_trst_n``

Runs
====

The simulation runs at 75,000 to 180,000 core cycles a second, depending on
the load of the machine. The sign-off tool takes at most twelve runs, so
``test=registers``, ``test=tap`` and ``test=mbist`` run one after another as
the single run ``test=registers+tap+mbist``, and ``test=trainstep``,
``test=silence``, ``test=echostart`` and ``test=ownecho`` follow
``test=latestart``, ``test=strongtone``, ``test=maplost`` and
``test=farphase`` in the runs ``test=latestart+trainstep``,
``test=strongtone+silence``, ``test=maplost+echostart`` and
``test=farphase+ownecho``. Each part
starts from its own reset and has its own watchdog. Each start-up of a link costs 15 to 30 symbols, so the checks are
grouped into as few link starts as the cases allow, and the runs set
TRAIN_LEN, RETRAIN_LIMIT and MAP_CAP through SPI right after reset.

``make bench`` builds the bench twice. The first build runs the chip as
delivered, with 24 taps, and makes the twelve runs. The second sets the
bench's ECHO_TAPS to 40, the other end of the accepted range, and defines
``BENCH_CHIP_PARAMETERS`` so that the bench hands the parameter to the chip
(``-GECHO_TAPS=40 +define+BENCH_CHIP_PARAMETERS``). It makes
``test=echostart`` and ``test=farphase+ownecho``, whose canceller learns
beside the far end. The runs go side by side under ``make -j``, and the
figures of the second build are printed as ``FIGURE (40 taps)``. The sign-off
tool builds only the bench of its configuration, at 24 taps, so the 40-tap
runs are made by ``make bench`` alone. The sign-off tool also stops a run
after 10 minutes and makes every run on the netlists as well, so its
``test=maplost+echostart`` takes the phases 0 and 400 of ``test=echostart``
(``+echostart_phase=0,400``), about 12 million cycles, while ``make bench``
takes all nine, about 37 million.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Findings
   * - ``test=workload``
     - Peak workload with common clocks, TRAIN_LEN 12 and the echo cancellers
       adapting from reset at ECHO_SHIFT 7 on a small echo. Both neighbours
       propose 10 bits on every tone and the chip proposes from its own SNR
       (MAP_CAP 10). Checks that both directions of both sides reach 10 bits
       on every tone. Over 8 full-load symbols it prints ``FIGURE
       symbol_cycles`` (longest interval between two symbols that carry a new
       data frame at either DAC) and ``FIGURE symbol_bits`` (fewest frame bits
       of those symbols), with goals 21,760 and 2,550, checks at least 250
       bytes a symbol each way and a DAC signal of 300 to 430 LSB rms, and
       prints ``FIGURE full_load_start_ns`` and ``full_load_end_ns`` around
       the window. Over the same symbols each neighbour's decided points must
       match its transform of the chip's DAC words to 51 dB over all tones
       (see Point accuracy). Then the downhole neighbour takes nothing for a
       while. As the downward buffer fills, tone words read in traffic match
       the neighbours' maps, an equalizer write is refused and a loading write
       is kept. The downhole neighbour then lowers the chip's downhole loading
       to 332 bits (tones 1 to 3 at 8 bits), so the chip goes back
       (DN_RESENT) and resends in frames cut anew. The downward buffer fills
       (DOWN_LEVEL, IRQ_STATUS bit 4 and irq), the uphole neighbour goes back
       when its payload is refused, its change to 8 and 9 bits on alternate
       tones goes through with its window full, both directions keep flowing,
       and every byte arrives once. Last, ``CTRL`` stops both sides in
       ``DATA``: both DACs send 0 within three sample periods, STATUS shows
       both stopped, and the leave-data events set IRQ_STATUS bits 1 and 3
       and irq.
     - R8, R16, R4, S1, S4
   * - ``test=resets``
     - Three random start states (a cut SPI transfer, a random TAP walk, a
       random register), then rst_n, cs_n and tap_trst_n together at their
       minimum lengths, with the reset values and IDCODE checked after each.
       rst_n at each of the 32 bits of a write, and in each clk cycle from
       two before to nine after the last bit: nothing is written and nothing
       is written late. A transfer begun while rst_n is low reads 0. An
       access in the first clk cycle after rst_n ends, and a TAP access in
       the first TCK cycle after tap_trst_n. Writes cut by cs_n at 11 bit
       counts write nothing. With the links up: the enter-data events in
       IRQ_STATUS, IRQ_MASK and irq; cut writes and tap_trst_n pulses in
       mid-shift leave the links in data. The downhole neighbour resets and
       restarts its byte numbers at 0: the chip times out, both ends retrain
       and resynchronize, the uphole hop stays in DATA, and IRQ_STATUS shows
       the downhole side leaving and entering data and nothing of the uphole
       side. Then MBIST is loaded through the TAP in traffic, a quarter of a
       symbol after a chip symbol boundary while a transform runs: all eight
       macros pass, and the MBIST register, IRQ_STATUS bit 6 and the TAP
       register agree. rst_n then comes while the instruction still holds the
       datapath and returns the registers to their reset values, and loading
       BYPASS releases the datapath. After the neighbour's reset and after
       MBIST the links retrain, the chip's hops restart their numbering
       through SYNC, and data flows again with no byte outside the stream.
       Each flow check polls every half symbol until 100 bytes have arrived
       each way.
     - R3, R4, R5, S2
   * - ``test=drift``
     - The uphole neighbour's sample clock at +50 ppm and the downhole one at
       -50 ppm, TRAIN_LEN 8 and MAP_CAP 0x72 (2 bits uphole, 7 downhole, so
       that the chip's downhole receiver slices 3- and 4-bit levels), through
       at least two window moves on each side with at most two bad frames a
       side and no retrain. From the end of start-up UP_MOVES and DN_MOVES
       are read after every symbol, and each read must show the previous
       count or one more. An interferer of 10 LSB on tone 100 of the uphole
       line and on tone 150 of the downhole line makes each of the chip's own
       proposals give that tone 0 bits. The neighbours set tones 40 to 47 of
       the chip's transmitters to 0 bits, and their receivers check that the
       chip sends the training point there. One map frame of the chip's
       downhole proposal is lost and one of the uphole neighbour's map frames
       is corrupted, so both changes need a second round. The interferers stop
       as soon as the chip's uphole change is through, since the receiver
       holds its SNR updates while its change is pending, and the SNR word of
       uphole tone 100 must then fall below T[1] within 48 symbols (the
       tracking step's time constant of 32 symbols and the SNR word's average
       of 16), so that the tone is measured through its training point and
       the chip's next proposal loads it again. At least 800 bytes must pass
       each way in the run. At the same time the uphole neighbour's hop
       alone starts again and sends SYNC with synced = 0 while the chip's hop
       sends data: the chip must answer with SYNC frames, and the hop
       synchronizes again and delivers data with no retrain. The chip's tone
       table matches the neighbours' maps afterwards.
     - R1, R2, R4, R19, S3, S5
   * - ``test=registers``
     - Reset values of every register, unused addresses, writes to read-only
       addresses, RW registers read back after cs_n has risen. A stopped side
       sends 0 within three sample periods, shows as stopped, takes a write of
       every field and a masked write, and sends training again within three
       symbols of being started. With ``test_mode`` high (``scan_en`` low)
       all 24 DAC data pins read 0, the value of the unconnected scan outputs
       before scan insertion, and the DAC words return once ``test_mode``
       falls.
     - R3, R16
   * - ``test=tap``
     - IDCODE after tap_trst_n and after five TMS-high cycles, the
       instruction register capture, BYPASS and an unused code as BYPASS,
       IDCODE shifted in two halves around Pause-DR, an instruction loaded in
       two halves around Pause-IR, SAMPLE/PRELOAD against the pins at the
       capture edge, and EXTEST driving every output cell with two patterns
       and capturing the ADC pins. After EXTEST the pads return to the core.
     - R7
   * - ``test=mbist``
     - Memory BIST from reset with no link, short enough for the simulation
       of the final netlist. The run applies rst_n once more after the first
       reset, so that every register behind the reset synchronizer sees a
       reset edge from any start state, and judges nothing before it. The MBIST
       register captures 0 before any pass. A pass with the invert bit clear
       passes all eight macros; the MBIST register, the SPI register MBIST
       (0x1FF), IRQ_STATUS bit 6 and irq agree, and clearing bit 6 drops irq.
       A second pass is cut short by loading BYPASS: both sides then start
       from acquisition. A pass with the invert bit set fails every macro
       (MBIST register 0x100) and captures the invert bit. Each pass is timed
       against its 40,965 clk cycles: a capture just after the start shows
       busy, and done rises 40,966 or 40,967 cycles after the update of the
       run bit, checked to within 3 cycles at the lower bound in the first
       pass and at the upper bound in the inverted pass.
     - R5
   * - ``test=latestart``
     - The chip's uphole side starts while the uphole neighbour already sends
       training B. Once the neighbour has trained on the chip's training A,
       the uphole side is stopped through ``CTRL`` for two symbols and
       started again, while the neighbour stays in ``READY`` by the plan's
       rule. TRAIN_LEN and RETRAIN_LIMIT are 8. The side's state is read
       every quarter symbol, and both links must be in data and synchronized
       within 28 symbols of the start: 3 to start, 5 for acquisition,
       TRAIN_LEN, 8 B symbols sent and 4 for the neighbour's verdicts and
       first frames. The way up must take no READY time-out, no exit from
       ``DATA`` and no retrain of the neighbour, as the inversion rule of the
       start-up gives. The run prints ``FIGURE latestart_symbols`` with the
       symbols taken. The downhole link must not retrain, and data must then
       flow both ways.
     - V1
   * - ``test=trainstep``
     - A clean line (one tap at unit gain, 0.3 LSB of noise, no echo),
       MAP_CAP 0x22, and neighbours that train 2 (uphole) and 3 (downhole)
       symbols. Both sides of the chip are stopped through ``CTRL``, given a
       training step and the least TRAIN_LEN of the plan for it, and started
       again with ``CTRL`` 3 while both neighbours start up afresh: step 3
       with TRAIN_LEN 8 (``EQ_SHIFT`` 0x83), step 4 with 17 (0x54) and step 5
       with 33 (0x85). STATUS is read every quarter symbol, and both links
       must be in data and synchronized within TRAIN_LEN + 20 symbols of the
       start, with ``UP_GOOD`` and ``DN_GOOD`` risen and good frames of the
       chip at both neighbours. The bound is 3 symbols for the start, 5 for
       acquisition (three windows and two symbols more), TRAIN_LEN, 8 B
       symbols and 4 for the first frames each way. The links come up after
       25.3, 34.8 and 50.0 symbols (bounds 28, 37 and 53). The run prints
       ``FIGURE trainstep_symbols``, the slowest case. Step 7 with TRAIN_LEN
       133 would add about 150 symbols and is left to the reference model.
     - no start-up at training steps 3 and 4 (V13)
   * - ``test=strongtone``
     - The downhole line has a resonance of 8 times the line gain at tone 16,
       with TRAIN_LEN 8 and MAP_CAP 0x22. Bin 16 then stands at about 18,000
       LSB, and because the window starts 4 samples before the end of the
       prefix it is turned by 45 degrees, so one QPSK point lies near the
       negative real axis. Twelve data symbols after the start the SNR word
       of tone 16 must be at most T[4] (3,669), and the magnitude of its
       equalizer 0.8 to 1.25 times an eighth of that of tone 17.
     - per-tone multiplier with operands below -16,384 (see Mutants)
   * - ``test=silence``
     - A clean line as in ``test=trainstep``, TRAIN_LEN 4 on the chip and 3
       on the neighbours, RETRAIN_LIMIT 8 and MAP_CAP 0x22. With both links
       in data the uphole neighbour falls silent and sends zeros. The uphole
       side must leave ``DATA`` within RETRAIN_LIMIT + 4 symbols, and STATUS,
       read every quarter symbol, must then show ``ACQUIRE`` for 16 symbols.
       The neighbour then starts up again with its training pattern, its
       symbols moved by 181 samples against those before the silence
       (``+silence_shift=N`` moves them by N). The uphole link must be in data
       and synchronized within 24 symbols of the return (3 + 5 + TRAIN_LEN + 8 + 4, as in
       ``test=trainstep``). irq, with only ``IRQ_MASK`` bit 0 set, times the
       side's entry to ``DATA``. For 24 symbols from the entry (RETRAIN_LIMIT,
       the 8 symbols in which a B verdict is not counted, and 8 more) the side
       must stay in ``DATA`` with ``IRQ_STATUS`` bit 1 clear, ``UP_GOOD`` must
       rise by at least 16, and ``UP_BAD`` may rise only by the neighbour's B
       symbols whose last sample reaches the ADC less than a symbol before
       the entry or later, since a symbol's receive pass ends within a period
       of its last sample. The downhole link must not retrain.
     - a side that acquires its own boundary while the far end is silent
       (V14)
   * - ``test=ctrlstop``
     - Both links in data at the start-up loading (MAP_CAP 0x22, TRAIN_LEN
       and RETRAIN_LIMIT 8) with data flowing both ways, and the neighbours
       at RETRAIN_LIMIT 4. The uphole side is stopped through ``CTRL`` six
       times and the downhole side once. Each stop takes effect 300 to 500
       clk cycles after a symbol of that side has ended on the line, while
       the transmit pass builds the next frame, and the side is started
       again 400 to 21,760 cycles later. After each start both links must be
       in data and synchronized within 60 symbols, with at least 100 bytes
       each way within 8 more. From the neighbour's next entry to ``DATA``
       on, no frame of that side may fail its CRC, since a link start drops
       the frame in progress. The error names the header of the first failed
       frame. The stops begin at 400 cycles, because two SPI writes are at
       least 340 cycles apart.
     - frame in progress at a link start
   * - ``test=shortlimit``
     - RETRAIN_LIMIT 4 on the chip and on the neighbours, MAP_CAP 0x22 and a
       clean line, from rst_n four times: TRAIN_LEN 16 on both ends; the same
       with the neighbours' receivers starting 8 symbols late, so that the
       chip's sides enter ``DATA`` first; the chip at TRAIN_LEN 2 with
       neighbours that train 22 (uphole) and 29 (downhole) symbols, where the
       chip's sides enter first as well; and the chip at TRAIN_LEN 24 with
       neighbours that train 2 symbols and wait in ``READY``, so that the
       neighbours enter first. A neighbour counts the chip's B only from the
       third equal verdict in a row, so in the last case each side is stopped
       through ``CTRL`` once its neighbour has counted 2 of its B symbols,
       which must come in the side's ``READY``, and both sides start again 2
       symbols later. The neighbour then enters ``DATA`` on the side's second,
       third or fourth B, at any phase of the side's training pattern. After
       each start the channel places the far symbols 48 samples after the
       chip's own, as in ``test=farphase``. A neighbour builds each symbol 30
       samples before it reaches the ADC, so it sends its first frame at once,
       and the chip's sides take that frame in ``READY``, before they enter
       ``DATA`` on building their eighth B. Each time both links must be in
       data and synchronized within 100 symbols of rst_n, and then stay in
       ``DATA`` for 40 symbols with no exit at either end (``IRQ_STATUS`` bits
       1 and 3, the neighbours' link starts) while at least 1,000 bytes pass
       each way. The first frame that each side takes in ``DATA`` must pass.
       1,000 cycles after the last sample of the neighbour's first frame has
       reached the ADC the run reads the side's GOOD and BAD counters, and
       their next change must be GOOD rising by one with BAD unchanged, so that
       BAD counts only the far end's B symbols. In these runs a count is seen
       5,700 to 10,600 cycles after the last sample of its symbol has reached
       the ADC, so that read comes after the last B symbol has been counted and
       before the frame is. The order of the entries is checked on the line:
       each side of the second and third cases counts some of the far end's B
       symbols in ``DATA``, and each side of the fourth counts its first frame
       more than a symbol after the neighbour's first frame arrived. The
       neighbour's own first frame after its entry must pass as well. The first
       case prints ``FIGURE shortlimit_symbols``.
     - B symbols at the entry to DATA, the first frame after an entry to
       DATA
   * - ``test=rejoin``
     - Both links in data with TRAIN_LEN 16 on every end and RETRAIN_LIMIT 16
       on the chip. rst_n is held for 32 cycles three times while the
       neighbours stay in ``DATA`` until their own RETRAIN_LIMIT runs out,
       with the far symbols at sample 0, 181 and 362 of their period at the
       uphole ADC and with neighbour limits of 31 and 23, 17 and 28, and 26
       and 20 (uphole and downhole). Then the uphole neighbour's limit is set
       to 31 and the uphole side hears nothing until it leaves ``DATA``,
       while its neighbour still hears the chip. STATUS is read every
       quarter symbol, and each link must be in data and synchronized again
       within its neighbour's RETRAIN_LIMIT + TRAIN_LEN + 15 symbols of the
       end of the rst_n pulse or of the signal's return. The 128-symbol
       time-out of ``TRAIN`` cannot fall in these waits, so its 5 symbols are
       not added. Data must flow both ways after each case. The run prints
       ``FIGURE rejoin_reset_symbols`` (the slowest of the six links after
       rst_n) and ``rejoin_cut_symbols``, and waits up to 100 symbols past a
       missed bound for the figure.
     - training on a far end still in DATA
   * - ``test=maplost``
     - A clean line at unit gain with TRAIN_LEN 8, MAP_CAP 0x66 and
       RETRAIN_LIMIT 16. Each side of the chip proposes its 6-bit receive map
       16 symbols into ``DATA``, and each neighbour sends on it from the
       symbol after its last fragment. That first symbol carries the in-phase
       level of tone 100 negated, so its frame fails both slicing passes,
       and every later symbol is clean. STATUS bits 8 and 9 are read every quarter
       symbol, and each side must adopt the map within 5 symbols of its
       neighbour's first symbol on it. From the neighbour's last fragment to
       4 symbols after that limit, ``UP_BAD`` and ``DN_BAD`` must rise by 1
       or 2 and ``UP_GOOD`` and ``DN_GOOD`` by at least 5, with no side
       leaving ``DATA`` and no retrain.
     - V5
   * - ``test=fullload``
     - Far ends that send the plan's symbols exactly, the ADC word being the
       rounded far sample: a line of one tap at unit gain with no noise and
       no echo, RX_SHIFT 3, TRAIN_LEN 12 and MAP_CAP 0xAA. Both neighbours
       ask for 10 bits on every tone, and the chip's own proposals (2,491 to
       2,549 bits in the runs) are in force on both sides. The window then
       runs in three segments of 40 symbols, each with byte streams of other
       seeds, since the losses come in some streams and not in others.
       Between two segments the neighbours send only what is outstanding
       until every byte has arrived, which takes 3 to 21 symbols, and then
       change streams. From the first segment to the last ``UP_BAD`` and
       ``DN_BAD`` must not rise, neither neighbour may fail a frame of the
       chip, and neither stream may have a gap. The run prints the counters
       every 10 symbols and the bytes delivered each way in each segment
       against the payload of the frames. ``+seed=N`` starts the streams from
       seeds N and N + 1.
     - frames lost in the forward transform at the chip's own full loading
   * - ``test=farphase``
     - A clean line (one tap at unit gain, 0.3 LSB of noise, no echo), the
       chip at its reset values, and neighbours that train for 20 (uphole)
       and 24 (downhole) symbols. The channel places the far symbols so that
       they reach the ADC 6 samples (uphole) and 14 samples (downhole) after
       the chip's own symbols leave the DAC, counted from the chip's first
       DAC word after rst_n, and the run checks that placement against the
       neighbour's lock to the chip's symbols. From 8 symbols into ``DATA``
       every third tone of each side is read through ``TONE_CMD``: the mean
       equalizer magnitude must lie within 1.0 of 256 and the mean SNR word
       must be at most T[10] (53). With the far symbols half a symbol away
       (``+far_phase=272``) the means are 256.2 and 13 to 16, which set
       these limits.
     - far training symbols taken as echo by the echo canceller
   * - ``test=ownecho``
     - Both neighbours send nothing from power-up, and each line carries the
       echo of the chip's own DAC words through h = (0.9, -0.45, 0.25, -0.1,
       0.05), where DAC word n - 2 - k reaches ADC sample n through h[k], with
       0.3 LSB of noise. The echo is measured at about 370 LSB rms and must lie
       within 10% of 376 LSB rms. rst_n is held for 32 cycles, and in the
       first symbol ``IRQ_MASK`` is set to 0x7F while every other register
       keeps its reset value (TRAIN_LEN 16, RETRAIN_LIMIT 32, MAP_CAP 0xAA).
       First with ``ECHO_SHIFT`` at its reset value 0x77, STATUS and
       ``IRQ_STATUS`` are read every quarter symbol for 40 symbols: both
       sides must show ``ACQUIRE``, with ``IRQ_STATUS`` 0 and irq low. The
       canceller needs thousands of symbols at that step, so no link is
       brought up there. Then from a new reset with ``ECHO_SHIFT`` 0x22 the
       same holds for 32 symbols, after which both neighbours start up with
       their training patterns (``+ownecho_start=N`` moves the start to N
       symbols, 16 to 40). Both links must be in data and synchronized within
       80 symbols of the start. A start-up at TRAIN_LEN 16 takes 36 of them
       (3 + 5 + 16 + 8 + 4), and the other 44 are left to the canceller, which
       must bring the echo that it has not yet learned under about a quarter
       of the far end's rms beside the far end's training (specification,
       Far end's training). STATUS is read every quarter symbol and each
       side's states are printed. A missed bound is followed for up to 100
       symbols for the time alone. The run prints ``FIGURE ownecho_symbols``.
       For 48 symbols from then
       (RETRAIN_LIMIT and 16) both sides must stay in ``DATA``,
       ``IRQ_STATUS`` must show one entry to data of each side and no exit,
       neither neighbour may start its link again, ``UP_GOOD`` and
       ``DN_GOOD`` must each rise by at least 24 and 1,000 bytes must pass
       each way. The neighbours receive the chip's DAC words and have no echo
       path, so they never see their own signal and the plan's own-signal
       check has nothing to act on there.
     - a side that leaves ``ACQUIRE`` on the echo of its own training while
       the far end is silent
   * - ``test=echostart``
     - The lines of ``test=ownecho``, with the neighbour's signal at unit
       gain (about 360 LSB rms) beside the echo, and the registers as there
       with ``ECHO_SHIFT`` 0x0022 written in the first symbol. Each part
       powers up a quarter cycle after a rise of the converter clocks, so
       that its outcome does not depend on the part before it. In the first
       nine parts the neighbours send from power-up, their symbols reaching
       the ADC 0, 12, 25, 50, 100, 150, 200, 272 and 400 samples after the
       chip's own symbols leave the DAC (``+echostart_phase=N`` runs phase N
       alone), and both links must be in data and synchronized within 194
       symbols of power-up. A start-up at TRAIN_LEN 16 takes 36 of them, and
       the rest are left to the canceller, which learns the echo from 0
       beside the far end's training. In the last part the neighbours are
       silent for 38 symbols, in which both sides must show ``ACQUIRE`` with
       ``IRQ_STATUS`` 0 as in ``test=ownecho``, and then start up with their
       training patterns. Both links must then be up within 80 symbols of the
       neighbours' start, the bound of ``test=ownecho``. STATUS and
       ``IRQ_STATUS`` are read every quarter symbol, and each side's states
       are printed. From its first entry to ``DATA`` each side must
       stay in ``DATA`` with its exit bit of ``IRQ_STATUS`` clear, and over
       the first 40 symbols (RETRAIN_LIMIT and 8) its GOOD counter and the
       good frames that its neighbour takes must each rise by at least 20.
       1,000 bytes must pass each way in the 48 symbols after both links are
       up, and neither neighbour may start its link twice. The run prints
       ``FIGURE echostart_together_uphole_symbols`` and
       ``echostart_together_downhole_symbols``, the slowest link-up of each
       side over the nine phases, and ``echostart_late_uphole_symbols`` and
       ``echostart_late_downhole_symbols``, each in symbols after the
       neighbours' start. It follows a missed bound for up to 100 symbols for
       the figure.
     - a side that trains on the far end's training and its own echo
       together, and an echo canceller that takes in the far end's training
       (see Start-up beside an own echo)

The lengths below are those of ``make -j4 bench`` on the RTL of the training
patterns, four runs at a time beside other work on the machine. A run that
fails may end early. The failures are described under Start-up beside an own
echo and Training patterns in the other runs.

.. list-table:: Length of the runs
   :header-rows: 1

   * - Run
     - Core cycles
     - Seconds
     - Note
   * - ``test=workload``
     - 2,241,000
     - 34
     -
   * - ``test=resets``
     - 2,200,000
     - 33
     - fails, stopped by its watchdog
   * - ``test=drift``
     - 1,442,000
     - 27
     - fails
   * - ``test=registers+tap+mbist``
     - 164,000
     - 2.9
     -
   * - ``test=latestart+trainstep``
     - 3,216,000
     - 56
     - fails
   * - ``test=strongtone+silence``
     - 2,870,000
     - 41
     -
   * - ``test=ctrlstop``
     - 5,570,000
     - 75
     -
   * - ``test=shortlimit``
     - 7,753,000
     - 146
     -
   * - ``test=rejoin``
     - 899,000
     - 18
     - fails at the start-up
   * - ``test=maplost+echostart``
     - 36,946,000
     - 481
     - nine phases
   * - ``test=fullload``
     - 4,670,000
     - 71
     -
   * - ``test=farphase+ownecho``
     - 5,943,000
     - 93
     -
   * - ``test=echostart``, 40 taps
     - 36,919,000
     - 519
     - fails
   * - ``test=farphase+ownecho``, 40 taps
     - 4,980,000
     - 88
     - fails

Most of the time goes to the protocol itself, and Verilator spends it on the
RTL, not on the neighbour models: a start-up of 20 to 30 symbols, the 16
symbols that a receiver waits before it proposes a map, 8 or more symbols for
each map change, 37 symbols between window moves at 50 ppm and 27 symbols to
fill the downward buffer at full load. The runs stay above the 40 s that the
sign-off bench check asks for (see Coverage and run time).

Point accuracy
--------------

The neighbours take the chip's DAC words exactly, so after their transform
the points of a decided data symbol differ from the ideal ones only by the
chip's rounding in its gain products and inverse transform. The workload sums
the decision error over tones 1 to 255 in the 8 full-load symbols and
compares it with a unit point of 4,096. The RTL gives 53.7 dB uphole and
53.9 dB downhole. An error of 16 in a gain product on about half the levels
of a 10-bit constellation adds some 256 to the error power of a tone and
brings the ratio near 47 dB, so the limit is 51 dB. A single tone is not
judged, because the band-edge tones 1 to 4 and 252 to 255 lie at 38 to 48 dB
over 8 symbols.

R7 is also covered by the SPI and TAP edge checks, which are active in every
run, and R6 by the DAC launch-count check.

Self-test
=========

``make bench-selftest`` runs two neighbour modems back to back, one in the
chip's place with 12-bit DAC words, and checks the model before the chip is
used: the CRC-32 check value of "123456789" (0xFC891918), the descrambler
recovering the frame bits from a wrong history after 23 bits, the
far line value against exact tones (each of tones 1 to 255 alone, at 61
fractions of the sample period, and the training symbols of a pattern
between B symbols through the line FIR at 50 ppm, both at least 100 dB below
the signal),
start-up and SYNC, full loading
with a lost map frame each way, 2,550 bits and 21,760 cycles per new frame at
full load, Go-Back-N after lost frames, a receiver that takes few bytes,
0-bit tones, a reset of one end, acquisition of training sent at 0.055 of its
level (about 20 LSB rms, so that most words lie within -32 to 31), which must
give no boundary although its prefix correlates, and at full level, which
must give one, and two ends at RETRAIN_LIMIT 4 that train
2 and 24 symbols, where each must enter ``DATA`` once and stay, and the first
frame after each entry must pass at both ends. With a descrambler history
that restarts at the entry to ``DATA`` and takes no ``READY`` frames, both
ends fail that frame and the self-test fails. A receiver that does not count
the words that carry signal takes a boundary from the weak training, and the
self-test fails as well.

The training patterns and the row of ``READY`` are checked on their own. A
sender of each facing goes through ``ACQUIRE``, ``TRAIN``, ``READY``,
``TRAIN`` and ``ACQUIRE`` for 16 symbols, and the sign of each symbol must
follow its pattern by the count of symbols sent, with B in ``READY``. A
receiver at TRAIN_LEN 2 then takes symbols made directly from the far end's
training, and after each symbol its count of B received must be as the
plan's rule gives:

.. list-table::
   :header-rows: 1

   * - Case
     - First symbol, then the symbols that follow
     - B received after each
   * - pattern A, A, B, B, then ``READY``
     - A, then A B B A A B B A A B B B B B B
     - 0 0 0 0 0 0 0 0 0 0 0 1 2 3 4
   * - the same pattern from its B
     - B, then B A A B B A A B B B B
     - 0 0 0 0 0 0 0 0 0 1 2
   * - pattern A, B, then ``READY``
     - A, then B A B A B A B B B B
     - 0 0 0 0 0 0 0 0 1 2
   * - far end already in ``READY``
     - B, then B B B B B
     - 0 1 2 3 4
   * - training A repeated
     - A, then A A A
     - 0 1 2
   * - row broken by a frame (F), no verdict (n) and a silent symbol (0)
     - A, then A B B F B B B n B B B 0 B B B
     - 0 0 0 0 0 0 1 1 1 1 2 2 2 2 3
   * - frame after an A
     - A, then A B A F
     - 0 0 0 4

The first symbol of each row is the first of the run of ``TRAIN`` and the
next one completes it, so the receiver's ``READY`` starts at the third. The
neighbour of commit b080d79, which sends training A in every symbol of
``ACQUIRE`` and ``TRAIN`` and counts every B verdict, fails the self-test
with 9 errors: the line check, both patterns and six of the seven rows. A
neighbour that counts every B fails five rows and the start at
RETRAIN_LIMIT 4, one that never sets its inversion fails three rows and the
start-up, and one that sends training A in every symbol of ``ACQUIRE`` and
``TRAIN`` fails the line check, both patterns, the start-up and the far end's
check of its pattern.

Limits of the line signal
=========================

These properties of the specified link shape the runs:

* A side that restarts (after rst_n or on leaving MBIST) while the far end
  is still in DATA restarts ``TRAIN`` on each of its frames and trains only
  once the far end has left DATA after its RETRAIN_LIMIT (``test=rejoin``).
  After MBIST ``test=resets`` stops the chip's sides with ``CTRL`` until
  both neighbours, with their limit lowered to 4, have timed out of DATA, so
  that the links come back from one start-up.
* The SNR word is held only through the first TRAIN_LEN / 2 training
  symbols. At TRAIN_LEN 2 it starts DATA with the errors of an untrained
  equalizer on the high tones, and the first proposal 16 symbols later is
  1 to 3 bits a tone. The workload runs at TRAIN_LEN 12, which gives a
  10-bit first proposal.
* A strong interferer on one tone (40 LSB at the ADC with a line gain of 0.5)
  collapses training on every tone. The 0-bit case uses 10 LSB, which
  saturates that tone's SNR word without decision errors on its start-up
  QPSK. Its SNR word passes T[1] by the first proposal only when training
  has given it a few updates, so that run uses TRAIN_LEN 8.
* Sign-data LMS at ECHO_SHIFT 7 settles from zero in about 9,000 symbols, far
  longer than a run. The workload keeps the echo at 0.001 of the DAC signal
  and the other runs have none, so the cancellers adapt from their reset
  state without limiting the SNR.

Late start
==========

Before the inversion rule of the start-up, ``test=latestart`` failed on the
RTL, and the link did not come up in 177 symbols. The uphole side took the
neighbour's first B as A and trained its equalizer with the opposite sign,
then read the neighbour's frames as random verdicts, entered ``DATA`` on
false B verdicts, failed RETRAIN_LIMIT frames and acquired again about every
35 symbols (design review, V1):

.. code-block:: text

   late start: READY time-outs 0, exits from data 5 (IRQ_STATUS 0027), uphole neighbour retrains 5
   BENCH ERROR at 39358.296 us: late start: links not up 177 symbols after the uphole side started (chip acquire/data, status 0841, neighbours ready/data)

With the rule, the side reads the neighbour's B as A in ``READY``, then the
neighbour's first frames as frames, sets its receive inversion and enters
``DATA``:

.. code-block:: text

   1931.912 us: the uphole side is in acquire, 0.02 symbols after its start
   2605.250 us: the uphole side is in train, 3.20 symbols after its start
   4513.042 us: the uphole side is in ready, 12.23 symbols after its start
   5971.941 us: the uphole side is in data, 19.14 symbols after its start
   late start: READY time-outs 0, exits from data 0 (IRQ_STATUS 0005), uphole neighbour retrains 0
   FIGURE latestart_symbols 26

The other seven runs gave the same log with and without the rule, line for
line but for the simulator's times.

Restarts and the first frame
============================

``test=rejoin`` and ``test=shortlimit`` hold two start-up rules of the plan:
``TRAIN`` trains only on symbols with a training verdict and restarts on any
other, and the descrambler history follows the line. On the RTL of release
1.2 every link of ``test=rejoin`` is back within its bound:

.. list-table::
   :header-rows: 1

   * - Restart
     - Link
     - Neighbour RETRAIN_LIMIT
     - Bound (symbols)
     - Back after (symbols)
   * - rst_n, far symbols at sample 0
     - uphole, downhole
     - 31, 23
     - 62, 54
     - 61.7, 53.5
   * - rst_n, far symbols at sample 181
     - uphole, downhole
     - 17, 28
     - 48, 59
     - 46.0, 57.2
   * - rst_n, far symbols at sample 362
     - uphole, downhole
     - 26, 20
     - 57, 51
     - 54.8, 49.0
   * - signal toward the uphole side cut
     - uphole
     - 31
     - 62
     - 60.8

The links come back 0.3 to 2.2 symbols inside the bound, which the quarter
symbol of the polling and a symbol or two of the hop's SYNC exchange take up
in part. On the same RTL every side of ``test=shortlimit`` passes its first
frame in ``DATA``, with BAD holding the 1 or 4 B symbols that it took in
``DATA`` (0 in the fourth case, where the first frame in ``DATA`` is the
neighbour's second), and the count is seen 5,700 to 10,600 cycles after the
last sample of the frame has reached the ADC.

On the RTL of release 1.1, which trains on every symbol of ``TRAIN`` and
starts the descrambler history from all ones at the entry to ``DATA``, both
runs fail. In ``test=rejoin`` the downhole link after the first rst_n comes
back after 56.4 symbols (bound 54), and after the third rst_n after 85.9
symbols (bound 51). There the downhole side sent its 8 B symbols and then
frames 13 symbols after the neighbour had left ``DATA``, while the neighbour
still sent training A. The side had therefore taken A for B in ``READY``, on
an equalizer of the wrong sign, and the neighbour restarted its ``TRAIN`` 23
times on those frames. In ``test=shortlimit`` every side of all four cases fails its
first frame in ``DATA``, for example:

.. code-block:: text

   BENCH ERROR at 39855.412 us: RETRAIN_LIMIT 4, chip TRAIN_LEN 2, neighbours 22 and 29: the first frame that the uphole side took in DATA failed its CRC (GOOD 0 to 0, BAD 4 to 5 at cycle 4105419); the descrambler history must follow the line
   BENCH ERROR at 58547.702 us: RETRAIN_LIMIT 4, chip TRAIN_LEN 24, neighbours 2: the first frame that the uphole side took in DATA failed its CRC (GOOD 0 to 0, BAD 0 to 1 at cycle 6030872); the descrambler history must follow the line

Training steps and a silent far end
===================================

``test=trainstep`` and ``test=silence`` were run on the RTL of release 1.2
(commit 1a69372), each with only the file of its unit taken from that
release: ``rt_tone.sv`` for ``test=trainstep`` and ``rt_line.sv`` for
``test=silence``. In release 1.2 the first training pass of a run of
``TRAIN`` updates the equalizer at the training step, and an acquisition
window counts without the samples that carry signal. Every case of
``test=trainstep`` then fails, with both sides in ``TRAIN`` and both
neighbours waiting in ``READY``:

.. code-block:: text

   BENCH ERROR at 13871.073 us: training step 3, TRAIN_LEN 8: links not up 28 symbols after the start (chip train/train, status 0022, neighbours ready/ready); the first symbol of a run of TRAIN must train at step 1
   BENCH ERROR at 21749.786 us: training step 4, TRAIN_LEN 17: links not up 37 symbols after the start (chip train/train, status 0022, neighbours ready/ready); the first symbol of a run of TRAIN must train at step 1
   BENCH ERROR at 32995.190 us: training step 5, TRAIN_LEN 33: links not up 53 symbols after the start (chip train/train, status 0022, neighbours ready/ready); the first symbol of a run of TRAIN must train at step 1

In ``test=silence`` the uphole side enters ``TRAIN`` 12 symbols after it
has left ``DATA``, while its neighbour is silent, and its link is not back
within 24 symbols of the neighbour's return:

.. code-block:: text

   BENCH ERROR at 15818.511 us: silence, far symbols moved by 181 samples: the uphole side is in train 11.97 symbols after it left DATA, with its neighbour silent; a window without signal must give no boundary
   BENCH ERROR at 21832.344 us: silence, far symbols moved by 181 samples: the uphole link is not up 24 symbols after the neighbour's return (chip data, neighbour data)

The same two errors come with the far symbols moved by 0 and by 362
samples. Each part passes with the other file of release 1.2, so each fails
only on its own defect. On the RTL of commit 9f60f5b both pass. The links of
``test=trainstep`` come up after 25.3, 34.8 and 50.0 symbols. In
``test=silence`` the side stays in ``ACQUIRE`` through the silence, and with
the far symbols moved by 0, 91, 181, 272, 362 and 453 samples its link is
back 20.5 to 21.8 symbols after the return. The side enters ``DATA`` 1.2 to
1.9 symbols after the neighbour's last B symbol has reached the ADC, so
``UP_BAD`` may not rise and does not, and ``UP_GOOD`` rises by 24.

Start-up beside an own echo
===========================

``test=echostart`` and ``test=ownecho`` start both links beside an echo of
376 LSB rms at ECHO_SHIFT 2 (specification, Link operation, Start-up and Far
end's training). The training patterns keep the far end's training out of the
canceller's estimate, so a side starts its run of ``TRAIN`` once the echo
that the canceller has not yet learned is under about a quarter of the far
end's rms, and no side needs a time-out of ``TRAIN``. The figures below are
those of ``make -j4 bench`` at commit 5168856.

With the neighbours sending from power-up, both links are up within the
bound of 194 symbols at every phase and at either tap count:

.. list-table:: test=echostart, neighbours from power-up
   :header-rows: 1

   * - Phase (samples)
     - 24 taps: link up, uphole and downhole (symbols after power-up)
     - 24 taps: failed frames in the first 40 symbols of DATA
     - 40 taps: link up
     - 40 taps: failed frames
   * - 0
     - 106.48, 110.64
     - 2, 1
     - 106.48, 111.33
     - 2, 23
   * - 12
     - 106.30, 105.64
     - 2, 2
     - 106.55, 106.58
     - 2, 1
   * - 25
     - 108.83, 105.76
     - 0, 2
     - 108.64, 104.89
     - 0, 1
   * - 50
     - 105.42, 115.83
     - 1, 5
     - 106.58, 128.26
     - 0, 24
   * - 100
     - 104.58, 113.76
     - 1, 0
     - 104.58, 123.26
     - 1, 25
   * - 150
     - 108.54, 100.95
     - 1, 8
     - 108.64, 105.92
     - 1, 4
   * - 200
     - 108.89, 114.08
     - 1, 3
     - 105.95, 109.08
     - 1, 18
   * - 272
     - 101.95, 106.11
     - 1, 6
     - 107.11, 116.08
     - 0, 22
   * - 400
     - 99.30, 112.26
     - 7, 0
     - 101.01, 117.20
     - 2, 25

At 24 taps every side passes at least 32 of its first 40 frames, at least
1,316 bytes pass each way, and ``test=maplost+echostart`` passes. Its figures
are ``echostart_together_uphole_symbols`` 109 and
``echostart_together_downhole_symbols`` 116. At 40 taps the uphole side
fails at most 2 of its first 40 frames at every phase, but the downhole side
passes only 15 to 18 of its first 40 at phases 0, 50, 100, 272 and 400,
against 20, and only 414 bytes (phase 0) and 744 bytes (phase 200) pass
upward, against 1,000. ``test=echostart`` at 40 taps therefore fails with
seven errors, and it stays in ``make bench`` as a listed miss. No side
leaves ``DATA`` at either tap count. The chip's first proposals, 16 symbols
into ``DATA``, load 308 to 1,530 bits, against the start-up loading of 510,
so many links enter ``DATA`` with part of the echo still to be learned.

After 38 silent symbols the links come up 69.4 (uphole) and 67.4 (downhole)
symbols after the neighbours' start at 24 taps, with 1 and 6 failed frames
in the first 40, and 67.5 and 74.1 symbols after it at 40 taps, with 2 and 16
failed frames, all within the bound of 80.

``test=ownecho`` at 24 taps brings both links up 76.0 symbols after the
neighbours' start (bound 80). The downhole side leaves ``ACQUIRE`` 14.1
symbols after the start and the uphole side 33.2, and both enter ``DATA``
after 69.1. GOOD rises by 54 and 52, and 1,590 bytes pass down and 1,484 up.
At 40 taps the sides enter ``DATA`` 65.1 (uphole) and 74.9 (downhole)
symbols after the start and the links are up after 80.5 symbols, so the run
fails its bound by half a symbol and stays as a listed miss:

.. code-block:: text

   BENCH ERROR at 44260.034 us: ownecho at 40 taps, ECHO_SHIFT 0x22: links not up 80 symbols after the neighbours' start (chip data/data, status 0444, IRQ_STATUS 0005, neighbours data/data)
   44316.146 us: ownecho at 40 taps, ECHO_SHIFT 0x22: both links in data and synchronized 80.50 symbols after the neighbours' start, past the bound

The RTL of commit b080d79 sends training A in every symbol of ``ACQUIRE`` and
``TRAIN``. Against the neighbours of this bench it fails both runs at both tap
counts. Each neighbour reports the far end's pattern at once (2 training A in
a row from the downhole side, 3 from the uphole side), takes the repeated A
as three A in a row in ``READY`` and enters ``DATA`` while the chip's sides
are still in ``TRAIN``, and no link comes up in any part:

.. code-block:: text

   BENCH ERROR at 1269.782 us: downhole neighbour: the far end sent 2 training A symbols in a row, its pattern at most 1
   BENCH ERROR at 1481.028 us: uphole neighbour: the far end sent 3 training A symbols in a row, its pattern at most 2
   BENCH ERROR at 41011.773 us: echostart at 40 taps, neighbours from power-up 0 samples after the chip: links not up 194 symbols after power-up (chip train/train, status 0022, IRQ_STATUS 0000, neighbours data/data)
   BENCH ERROR at 584455.866 us: echostart at 40 taps, neighbours from symbol 38: links not up 80 symbols after the neighbours' start (chip train/train, status 0022, IRQ_STATUS 0000, neighbours data/data)

With the neighbour of that commit, which also sends training A in every
symbol of ``ACQUIRE`` and ``TRAIN`` and counts every B verdict, the same runs
fail on that RTL for the echo alone. Both ends then repeat their training,
and a side often waits in ``TRAIN`` for its time-out of 128 symbols: the
links come up 100 to 182 symbols after power-up at 24 taps and 110 to 187 at
40 taps. At 24 taps ``test=echostart`` fails with 954 bytes upward at phase 0
and 14 good frames of the downhole side at phase 400. At 40 taps the downhole
side passes 15 frames at phase 100, and after 38 silent symbols the uphole
link comes up only 175.3 symbols after the neighbours' start. ``test=ownecho``
fails at both tap counts, with the links up 85.3 symbols after the
neighbours' start at 24 taps, and at 40 taps with the downhole side in
``TRAIN`` until its time-out.

Each check of ``test=echostart`` has been seen to fail. The good frames of
the side and the bytes fail at 40 taps on the RTL of the training patterns,
and the bounds, ``IRQ_STATUS`` at the end and the neighbours' check of the
far end's pattern on the RTL of commit b080d79. The exit from ``DATA`` and
the neighbours' link starts fail on the RTL of commit ca8491a, which trains on
the first symbol of a run whatever it holds. With a copy of the testbench
changed for the purpose, the neighbour's good frames fail when 128 of every
544 DAC words of the uphole side are negated at its neighbour's input, the
placement check fails when the far symbols are left where they fall, and the
silence check fails when the neighbours of the second part start at
power-up. A phase outside 0 to 543 is refused.

Training patterns in the other runs
===================================

At commit 5168856 ``make -j4 bench`` passes every run of the
24-tap build but ``test=drift``, which fails 7 uphole frames against its
limit of 2 and delivers 314 bytes down against 800, the listed miss of that
run. ``test=rejoin`` prints ``rejoin_reset_symbols`` 62 and
``rejoin_cut_symbols`` 62, and ``test=latestart+trainstep`` prints
``latestart_symbols`` 25 and ``trainstep_symbols`` 49. In the 40-tap build
``echostart`` fails on the downhole side's first 40 frames at five of the
nine phases and ``ownecho`` comes up 80.5 symbols after the neighbours'
start against 80, the listed misses of that build.

The fourth case of ``test=shortlimit`` (chip TRAIN_LEN 24, neighbours at 2)
needs the neighbours to enter ``DATA`` first. A neighbour counts the chip's
B only as the third of three equal verdicts, while a side enters ``DATA``
when it builds its eighth B, as its seventh is sent, so no TRAIN_LEN or
symbol phase lets the downhole neighbour count 4 B in time. The case
therefore stops each side in ``READY`` once its neighbour has counted 2 of
its B symbols and starts it again 2 symbols later; both neighbours then
enter on the side's fourth B at the latest. The case fails with the slicing
in ``READY`` taken out of ``rt_tone.sv`` (the first frame in ``DATA`` fails
its CRC) and on the RTL of commit b080d79.

Coverage and run time
=====================

The sign-off coverage check counts the lines and branches of the RTL that
the six runs reach together, each module once however many instances it has.
It asks for 90% of each.

.. list-table::
   :header-rows: 1

   * - Bench
     - Lines
     - Branches
   * - the five earlier runs
     - 97.99% (3,120 of 3,184)
     - 96.71% (1,560 of 1,613)
   * - the six runs
     - 98.62% (3,141 of 3,185)
     - 97.71% (1,575 of 1,612)

The difference comes from checks of interface rules that no run exercised
before: the Pause-DR and Pause-IR walks of the TAP, an MBIST pass cut short by
another instruction, a SYNC with synced = 0 during data, sides stopped in
``DATA``, and the 8-bit constellation in the chip's transmitters.

``signoff/coverage.toml`` leaves out three default arms that no input can
reach:

.. list-table::
   :header-rows: 1

   * - Module
     - Line
     - Reason
   * - ``rt_arq_tx``
     - ``default`` of the step machine
     - the enumeration has seven codes, and the reset and every arm load only
       those, so the eighth code never occurs
   * - ``rt_fft_twiddle``
     - ``default: value = 15'd0``
     - the butterfly folds every twiddle step into 0 to 128 before the table
   * - ``rt_tone_tx``
     - ``default: state <= IDLE``
     - the reset and every arm load only the six codes IDLE to DRAIN

The points still missed are reachable but not tested. Most need conditions
that the runs do not reach in their length or that the interface leaves
unspecified: saturation of the echo coefficients and accumulator, of the
cancelled sample at RX_SHIFT 4 and of the equalizer and timing loops; the
READY time-out after 128 symbols; the sixteenth map number; loadings above 10
written through SPI; TRAIN_LEN below 2; frames shorter than 80 bits;
transfers longer than 32 bits; a TONE_ADDR write that lands while a tone
access is busy; the idle arm of the MBIST sequencer, which only ``scan_en``
high reaches; and a window limit or an acknowledgement beyond the send
pointer in the sender of a hop.

The bench check of sign-off asks for all runs to take under 40 s together,
and notes a longer bench without failing it. In the sign-off run at commit
3742818 the eight runs took 74 s in all, of which ``test=latestart``, which
now ends when the link comes up, took about 7 s. The protocol waits listed
under Runs set these lengths. The two runs that need no link, ``test=tap``
and ``test=mbist``, take under a second each.

Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. In a run of ``signoff run signoff/raintree.toml --only mutants`` before
``test=latestart`` and ``test=strongtone`` were added, the six runs caught 26
of 30 and 20 of 20, and one more mutant was proved equivalent by the check
itself. Four survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 3
     - ``rt_line``: ``count_valid`` of ``u_up_line`` is never reset
     - equivalent, proof below
   * - 17
     - ``rt_sync``: ``stage2`` of ``u_spi.u_cs_sync`` is never reset
     - equivalent for every rst_n of the specified length, proof below
   * - 21
     - ``rt_echo``: ``step_slot`` of ``u_up_echo`` is never reset
     - equivalent, proof below
   * - 24
     - ``rt_tone_mac`` of ``u_dn_tone``: in row 7 of the first multiplier,
       the match of Booth code 101 sees ``b0[13]`` inverted
     - caught by ``test=strongtone``

A register that is never reset still takes its next value at every clk edge,
so each of the first three differs from the design only at the start of a
reset or in the first cycles after it.

Mutant 3. ``count_valid`` masks the sample slots in the first cycle after a
reset, while ``previous_count`` still holds its reset value 0. Without its
reset it is 1 in that cycle. Every slot of the line interface compares
``previous_count`` with a count from 7 to 23, and the slots of the echo
canceller with 16, 18 and 19, so none of them fires. The tap phase of count 0
is 23, so the echo canceller registers one extra issue of tap 23 (the last
tap at ECHO_TAPS 24), with no history shift. In the next cycle it loads
``tap_word`` with ``next_word``, rotates the coefficient ring by one place
with the updated tap ``coefficient[0] +- step``, shifts ``dropped_sign`` by
the sign of ``tap_word``, and sets ``product_valid``, which accumulates
``product`` one cycle later. All of these registers are cleared by the same
reset, ``next_word`` and ``step`` are loaded only by slots that have not
fired, and ``product`` is formed from ``tap_word`` and ``coefficient[0]``,
so every value moved or added is 0 and the zero state is unchanged. From the
third cycle on both designs compute every slot from the same
``previous_count`` with ``count_valid`` at 1. The mutant therefore changes no
output after any reset.

Mutant 17. ``stage2`` of the chip-select synchronizer feeds only
``cs_last`` and the ``cs_last && !cs_sync`` edge that sets
``transfer_ok``, both cleared by the same reset. Without its reset,
``stage2`` keeps its value until the next clk edge and then takes ``stage1``,
which the reset holds at 0, so it is 0 from the first clk edge of the reset
on. In func and bist the core reset comes from the two-stage reset
synchronizer, which holds it low through at least one clk edge after any
rst_n pulse. In test mode rst_n is the core reset, and the specified minimum
of 32 clk cycles covers that edge. The state at the end of every reset of
the specified length is therefore that of the design.

Mutant 21. ``step_slot`` only enables the clock of ``step``. Without its
reset it can stay 1 for at most one clk edge after a reset begins, or after
a pulse shorter than a clk cycle. At that edge ``step`` is either still held
by the reset or loads ``(cancelled + half) >>> ECHO_SHIFT`` (0 when
``adapt`` is low), where half is 0 at ECHO_SHIFT 0 and 2^(ECHO_SHIFT-1)
above. ``cancelled`` then holds its reset value 0, so the value loaded is 0
for every ECHO_SHIFT from 0 to 15, which is the reset value of ``step``.

Mutant 24. The mutant changes a product only when ``b0`` lies in -32,768 to
-16,385 (bits 15:13 of 100 or 101): the top Booth digit then becomes 0
instead of -1, or -1 instead of -2, an error of ``a0`` times 16,384. Of the
operands of ``b0`` (bins, rotated bins, decisions, errors, the slicer's
reciprocal and the timing weights), the bins and rotated bins of a strong
tone reach that range, and the wrong products then spoil that tone's
rotation, equalizer and SNR word. ``test=strongtone`` puts bin 16 of the
downhole side near -18,000 in one of its QPSK points. On the RTL it reads
an SNR word of 532 and an equalizer of 40 + 41j for tone 16, 0.125 of that of
tone 17. With the mutant applied by hand to a copy of the RTL, only in the
downhole per-tone unit, it reads 16,631 and 313 + 432j (1.156 of tone 17),
and both checks fail.

With the eight runs and the inversion rule of the start-up (``signoff run
signoff/raintree.toml --only lock,design,bench,coverage,mutants`` at commit
3742818), the check catches 27 of 30 (mutant 24 by ``test=strongtone``) and
20 of 20 in control logic, mutant 15 is proved equivalent by the check, and
mutants 3, 17 and 21 survive as above. ``test=latestart`` catches two of the
control mutants, in the hop ARQ units.

Those figures are of the RTL of release 1.0. On the RTL of releases 1.1
and 1.2 the check does not draw: it needs every run to pass with no mutant
on, and ``test=drift`` misses its byte floor (``signoff/pending``), so the
mutant check, and the coverage check for the same reason, give no figure in
runs E11 and E12. On the release 1.2 RTL the hop ARQ unit's own mutant script catches
all 20 of its mutants (``make unit-arq-mutants``) and the per-tone unit's
all 14 of its own (``make unit-tone-mutants``), as described in the sections
of the two unit tests.

Hop ARQ unit test
=================

``make unit-arq`` runs the two hop ARQ units between neighbour ends of the
protocol (hop ARQ unit chapter, section Verification). Its loss stretch sends
300 symbols in which one line bit, anywhere in the frame, is flipped in 10% of
the frames of each of the four channels, and each channel's loading is drawn
every 7 symbols from 510, 830, 1,210, 2,000 and 2,550 bits. Then 30 symbols
follow without loss at the last loadings. Each stream must have arrived
exactly once and must have carried more than 11,000 bytes over the 330
symbols.

Descrambler history
-------------------

Every link start of the bench follows an ``rx_train`` pulse to both
deframers, as the neighbours' last B symbols give it. After its other checks
the bench feeds the uphole deframer the uphole neighbour's frames at 1,210
bits, each pass at least 80 cycles after the last so that none is taken as a
second pass, except where a case names one.

.. list-table::
   :header-rows: 1

   * - Check
     - Case
     - Must hold
   * - frame taken with keep
     - a data frame with ``rx_keep`` high at ``rx_start``, link up
     - ``rx_done`` within 64 cycles, ``rx_crc_ok`` low, no ``rxh_valid``,
       no commit, no fragment
   * - frame after a frame taken with keep
     - the neighbour's next frame, scrambled on from the kept one
     - passes, with one ``rxh_valid``
   * - ``rx_train`` after a B symbol
     - 1,210 random line bits ending in a zero (a B symbol sliced in
       ``DATA``), ``rx_train``, then a frame scrambled from all ones
     - the B bits fail and the frame passes
   * - both histories
     - the B bits in a failed first and a failed second pass,
       ``rx_train``, then a frame scrambled from all ones with a bit flipped
       mid-frame in its first pass and a clean second pass 14 cycles later
     - the second pass passes
   * - no reset at the rise of ``link_up``
     - link down, ``rx_train``, the neighbour restarts and two of its
       frames are taken with keep, then ``link_up`` rises and its next frame
       follows
     - the kept frames give no ``rx_crc_ok`` and the next frame passes

Both streams must then still arrive exactly once over 30 symbols.

Seven of the mutants of ``make unit-arq-mutants`` undo these rules: the
histories set to ones again at the rise of ``link_up`` (caught only by the
last check), ``rx_train`` ignored, ``rx_train`` leaving the pending map's
history (caught only by the check of both histories), ``rx_keep`` ignored, a
kept pass answering ``rx_crc_ok``, a kept pass passing its fields, and a kept
pass left out of the history. A kept pass that takes its payload bytes into
the buffer changes nothing at the ports, because the bytes are written past
the receive pointer and never committed, so it is not in the list.

Throughput floor
----------------

The floor follows from the resend rules of the specification (section Hop
ARQ). When a data frame fails, the receiver drops the frames sent after it,
because their seq lies beyond rcv_next, and the acknowledgements that it sends
back free nothing. The sender's timer counts the frames sent since the last
freeing acknowledgement, so the sender returns to the first byte of the failed
frame with the eighth frame after it. A failure therefore costs 8 frame
slots: the failed frame and the 7 frames dropped after it. Each lost frame in
the other direction of the hop, which carries the acknowledgements, delays the
last freeing acknowledgement by one symbol and adds one slot. At 10% loss that
adds 0.1 / 0.9 = 0.11 slots on average, so a failure costs 8.1 slots. A
second failure among the dropped frames costs nothing more, and a flip in the
last 23 bits of a frame, which also fails the next frame, nearly always falls
where that frame is dropped anyway. The window does not limit the rate,
because the 8 frames sent before a return carry at most 2,464 bytes, under
4,096.

A hop whose frames fail with probability p = 0.1 therefore carries new bytes
in (1 - p) / (1 - p + 8.1 p) = 0.53 of its symbols. At the mean payload of the
five loadings, 167 bytes, one hop alone carries 88 bytes a symbol, or about
26,350 bytes in the 300 symbols.

Each stream crosses two hops with the repeater's buffer between them, and the
four channels draw their loadings and losses separately. The buffer starts
nearly empty, so over each stretch of loadings the slower of the two hops sets
the rate, and the last 30 symbols carry 53 to 308 bytes a symbol according to
a single draw of the draining hop's loading. The buffer of 8,192 bytes fills
only when the hop into it runs faster than the hop out of it for many symbols.
The loadings therefore spread the figure more than the losses do, and the low
end of the spread has to be computed. ``tests/unit/arq/loss_floor.py`` applies
the rules above symbol by symbol, with frames and acknowledgements in the
order of the bench, to random patterns of the stretch (100,000 runs take about
4 minutes). The bench figures below are the two streams of seeds 1 to 500.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``loss_floor.py 100000`` (200,000 figures)
     - Bench, seeds 1 to 500 (1,000 figures)
   * - mean
     - 26,272 bytes
     - 26,494 bytes
   * - standard deviation
     - 4,040 bytes
     - 3,869 bytes
   * - 1% of the figures under
     - 17,588 bytes
     - 18,236 bytes
   * - 0.01% of the figures under
     - 13,475 bytes
     -
   * - lowest
     - 11,589 bytes
     - 16,412 bytes (seed 386, downward)
   * - figures of 20,000 bytes or fewer
     - 10,719 (5.4%)
     - 43 (4.3%), on 42 seeds

The floor is 11,000 bytes, under every figure of the calculation, which runs
slightly below the RTL. The earlier floor of 20,000 bytes lay near the 5%
point of the spread, so a correct unit failed it on about one seed in twelve.
Seed 2 was one of them, with 19,796 bytes downward.

.. list-table:: Seeds of ``make unit-arq``
   :header-rows: 1

   * - Seed
     - Downward
     - Upward
   * - 1
     - 29,414 bytes
     - 29,686 bytes
   * - 2
     - 19,796 bytes
     - 20,844 bytes
   * - 3
     - 25,709 bytes
     - 28,884 bytes

The floor catches a stream that stops or runs at well under half the rate of
the rules. With the loss of the stretch raised to 40% on every channel, the
downward check fails on seeds 1 to 3 with 7,114, 8,450 and 5,349 bytes. A
recovery that is slower than the rules but not by that much shows only in the
mean over many seeds, not in the three seeds of the make target.

Per-tone unit test
==================

``make unit-tone`` builds one bench for each side, since the side sets the
two training sequences, and runs every test on both (per-tone unit chapter,
section Size and test). The bench plays the line interface, the transform
engine, the far end, a framer and a deframer that compares the bits passed
to it with those sent and answers a pass started with ``rx_keep`` with
``rx_crc_ok`` low. For the runs below it keeps a record of every received
symbol, closed at the next ``bins_ready``: the state, what the far end sent,
the tone words written with their loading fields (a pass from an equalizer
of 1.0), the ``rx_train`` pulses, and the passes started with ``rx_keep``
with their capacity and whether their bits were those sent.

.. list-table::
   :header-rows: 1

   * - Run
     - Far end
     - Must hold
   * - ``restart``
     - training A, with a frame at 2 bits a tone as the third ``TRAIN``
       symbol, then the start-up
     - the frame's pass writes all 255 tone words, equal to the model's
       receive pass from 1.0 at tau 0 with SNR 0 and every loading 2;
       ``READY`` comes on the TRAIN_LEN-th symbol of the run that starts
       with the last such pass, and every later symbol of the run is a
       training symbol that rewrites nothing; at ``READY`` the equalizer
       lies within 1% of 256 / H or of its negative on every tone; at least
       5 of 6 frames pass in ``DATA``
   * - ``restartsilent``
     - the same with a silent third symbol (noise of 64 LSB)
     - the same
   * - ``trainlimit``
     - frames, every tenth symbol silent, from the entry to ``TRAIN``; three
       training A after 60 symbols, then frames again
     - ``READY`` never entered; each of the first 127 symbols after the last
       training verdict rewrites all tone words, and the 128th returns the
       side to ``ACQUIRE``
   * - ``history``
     - training A; in ``READY`` 4 B, then frames while the unit still sends
       B; after ``DATA`` training A again, so the unit retrains, and a far
       end that follows the unit
     - one ``rx_train`` pulse for each symbol with an A or B verdict and
       none for a frame, in ``DATA`` after the last
       ``rx_done`` of its symbol; each ``READY`` frame has exactly one pass,
       started with ``rx_keep`` at 510 bits, whose bits are those sent;
       GOOD and BAD stay unchanged in ``READY``; at least 4 B and 2 frames
       in ``READY`` and 10 training symbols in ``DATA``
   * - ``step3``, ``step7``
     - training A with the window 4 samples before the end of the prefix,
       at training step 3 (TRAIN_LEN 8) and 7 (TRAIN_LEN 133)
     - the second ``TRAIN`` symbol gets an A verdict and trains, ``TRAIN``
       runs TRAIN_LEN symbols from one pass from 1.0, and the model
       comparison finds the first pass at step 1 and the next training pass
       at the training step

The first symbol of a run of ``TRAIN`` is taken as A without a verdict, so
its ``rx_train`` is not checked, and neither is a symbol during which the
state changed. The model comparison of the two restart passes is part of
``check_model.py``, which also compares the first training pass.

``make unit-tone-mutants`` (``tests/unit/tone/mutants.py``) runs the six
runs on both sides, with the model comparison of their passes, on a
copy of the RTL with one rule undone, and requires a run to fail for each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - no restart in ``TRAIN`` (every preview verdict trains)
     - ``restart``, ``restartsilent``, ``trainlimit``, model comparison
   * - the restart trains on from the current equalizer
     - ``restart``, ``restartsilent``, ``trainlimit``, model comparison
   * - the restart keeps the count of ``TRAIN`` symbols
     - ``restart``, ``restartsilent``, ``trainlimit``
   * - no time-out in ``TRAIN``
     - ``trainlimit``
   * - the time-out at the 127th symbol
     - ``trainlimit``
   * - the time-out count kept over a training verdict
     - ``trainlimit``
   * - no ``rx_train`` in ``TRAIN``, in ``READY`` or in ``DATA`` (three mutants)
     - ``history``
   * - ``rx_train`` after every symbol in ``DATA``
     - ``history``
   * - no history pass, ``rx_keep`` held low
     - ``history``
   * - the history pass counted in GOOD or BAD
     - ``history``
   * - the first pass of a run at the training step
     - ``step3``, ``step7``, model comparison
