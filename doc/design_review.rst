=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
statement of work, the plan and the locked limits, and who reported only
faults that they could show with a failing case. The plan carries every fix
below. A second reading of the plan (cases S1 to S5) worked link-level cases
through the start-up, hop ARQ and tone-map rules; the implementation plan was
written with those cases settled, before the RTL.

Each serious finding (R1 to R10) and each second-reading case has a test or
run of its own. A run that does not pass yet is listed as a miss under Status,
with the figure it gave.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Neighbours' oscillators differ, so the far end's samples drift against
       the FFT window. A one-sample move rotates bin k by 2 pi k / 512 and
       1024-QAM decisions fail; drift between moves already passes the corner
       tolerance; tone words hold power-up content at start.
     - Frequency-domain timing tracking with a window move inside the cyclic
       prefix and an offset wrap; training after reset, with every tone word
       written during training.
     - bench run ``test=drift`` (50 ppm each way, window moves, frames intact); line-interface link test ``tb_link`` (real line interface and per-tone unit at +-50 ppm); per-tone unit tests ``drift`` and ``drift10``
   * - R2
     - serious
     - A map change that names its start symbol is missed when its frame is
       lost, and the ends disagree on the loading.
     - The far end applies a map from its next symbol after accepting it; the
       receiver slices a second time with the pending map and adopts the one
       whose frame passes its CRC.
     - bench run ``test=drift`` (a lost map frame each way); Murphi hop model; per-tone unit test ``mapchange``
   * - R3
     - serious
     - SPI registers reset by spi_cs_n revert when the host raises cs_n; an
       rst_n pulse mid-transfer turns the rest into a new command; in test mode
       cs_n clears the scan chain.
     - Register file in clk reset by rst_n only; shifter reset by cs_n, writes
       crossing by a toggle synchronizer; the shifter waits for cs_n high
       after rst_n; test mode bypasses the cs_n reset.
     - bench runs ``test=resets`` and ``test=registers``; SPI unit test ``tb_spi`` (rst_n at each bit); scan shift simulation with spi_cs_n high
   * - R4
     - serious
     - After a one-end reset the sequence numbers never meet again; a full
       buffer refusing frames also drops the acknowledgements they carry, so
       both directions deadlock.
     - Acknowledgement and type of every good frame are used, out-of-window
       acknowledgements are ignored, SYNC restarts the numbering.
     - bench runs ``test=resets`` (downhole neighbour reset, rst_n while MBIST holds the datapath) and ``test=workload`` (slower downhole loading, full buffer); Murphi hop model (loss, one-end reset, full buffer)
   * - R5
     - serious
     - MBIST started while the engine uses a buffer raises BIST_EN with the
       memory enable high, and March C- overwrites unacknowledged frames that
       are then resent with a good CRC.
     - BIST is offline: the MBIST instruction holds the datapath in reset, the
       wrappers fence the functional enables around each BIST_EN change, and
       leaving BIST retrains the links.
     - bench run ``test=resets`` (MBIST loaded mid-transform); bench run ``test=mbist`` (timed passes, inverted pass, pass cut short); enable-rule assertion in every memory wrapper, shown firing in ``tb_ram_rule``
   * - R6
     - serious
     - A DAC word launched with its clock edge races the clock through like
       pads into 10 pF and misses hold at the pins.
     - DAC word launched at count 10.
     - sign-off timing of the DAC outputs at slow and fast (output_hold, setup); launch-count assertion in the line interface; the bench's pin check of the launch count
   * - R7
     - serious
     - TDO and MISO budgets left no time on chip, and input edges were not
       stated.
     - Edges fixed for SPI and TAP and stated in the integration notes.
     - sign-off ``sdc`` and ``slack`` on the SPI and TAP ports in every mode; the bench's SPI and TAP edge checks in every run; bench run ``test=tap``
   * - R8
     - serious
     - symbol_cycles measured between completed symbols exceeds 21,760 on a
       working design; payload bits miss 2,550 by the header and CRC.
     - Figures taken on the workload run at the DACs, between symbols that
       carry a new data frame, counting frame bits.
     - bench run ``test=workload`` (``FIGURE symbol_cycles``, ``FIGURE symbol_bits``); transform unit test of four simultaneous requests against the deadline
   * - R9
     - serious
     - The macros' hold requirement exceeds a flop's clock-to-output, so with
       balanced clocks every macro input misses hold.
     - Each macro clock arrives 0.5 to 0.6 ns (slow) ahead of its registers.
     - clock-tree run record (macro clock offsets, hold-buffer count); sign-off hold at the fast corner
   * - R10
     - serious (as reported)
     - The locked cell count allows three times the planned size.
     - Not changed: it is a ceiling; the planned size is held by ECHO_TAPS and
       the count of placed cells against the plan's corrected figure, with
       its ratio to the estimate of 33,000.
     - placed-cell count of ``scripts/check_cells.py`` in the README targets table
   * - R11
     - minor
     - spi_irq fell under the SPI port budget.
     - Renamed irq, bounded by a maximum delay.
     - sign-off ``sdc`` and ``constrained`` (``irq`` under set_max_delay)
   * - R12
     - minor
     - The west side had one I/O supply pad for 13 outputs into 10 pF.
     - Sides 21/21/21/19 with an I/O supply pair on each DAC side.
     - pad order and bonding table in the integration notes; pad sides and counts in ``scripts/check_floorplan.py``
   * - R13
     - minor
     - Utilization measured less the keep-out gave a larger die.
     - 53% of the whole core, keep-out included.
     - utilization figure of ``scripts/check_floorplan.py``
   * - R14
     - minor
     - Two east macros overran a 2,000 um core.
     - Coordinates recomputed; macros placed by script from the core size.
     - macro placement checks of ``scripts/check_floorplan.py`` and sign-off ``macros``
   * - R15
     - minor
     - The unit sum was wrong and 24 taps still exceed 33,000 placed cells.
     - Sum corrected; ECHO_TAPS set from the first synthesis, nothing padded.
     - first-synthesis run record with the ECHO_TAPS decision
   * - R16
     - minor
     - An SPI write to a tone word between the per-tone unit's read and masked
       write-back is lost.
     - Field masks; SPI waits while a read-modify-write of that word is open.
     - bench runs ``test=workload`` (tone words in traffic) and ``test=registers`` (stopped side); per-tone unit test ``spi``
   * - R17
     - minor
     - At 39 or 40 taps a pass starts before the newest error exists.
     - Every coefficient of a pass uses one error, e[n-2].
     - line-interface unit test: echo canceller against the model at ECHO_TAPS 24 and 40
   * - R18
     - minor
     - The 8-cycle bound had no start point.
     - Counted from count 16.
     - latency assertion in the line interface
   * - R19
     - minor
     - A tone at 0 bits can never be measured or loaded again.
     - Tones at 0 bits carry their training point.
     - bench run ``test=drift`` (tones 40 to 47 at 0 bits and loaded again; tones 100 and 150 dropped by the chip's own SNR)
   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With frame-numbered Go-Back-N, a frame resent after the loading drops
       either no longer fits the symbol or, cut shorter, is taken as a
       duplicate, and the next frame then repeats bytes with a good CRC.
     - Sequence and acknowledgement fields number payload bytes; the receiver
       takes only the bytes beyond rcv_next, so a resent frame may be cut
       anew.
     - bench run ``test=workload`` (bytes resent after the loading dropped arrive once); Murphi hop model with frames cut differently on retransmission
   * - S2
     - serious
     - After one repeater alone is reset, its running neighbour keeps sending
       data symbols, so neither end trains and SYNC never passes.
     - A side with RETRAIN_LIMIT symbols without a good frame returns to
       acquisition and sends training; frames start only after both ends have
       sent training B.
     - bench run ``test=resets`` (the downhole neighbour resets while the chip runs on)
   * - S3
     - serious
     - Holding timing updates during a map change loses the link at 50 ppm,
       since the drift exceeds the corner tolerance within two symbols.
     - A second-order tracker whose rate term advances the offset every
       symbol; each slicing pass keeps its own timing error and the passing
       one is applied.
     - bench run ``test=drift`` (the chip's own tone-map change at 50 ppm)
   * - S4
     - serious
     - A map that would repair the link cannot be sent through a full data
       window.
     - Map frames travel outside the data window with their own number, are
       accepted in any window or buffer state and are repeated until the map
       is adopted.
     - bench run ``test=workload`` (a tone-map change with the window full); Murphi hop model
   * - S5
     - serious
     - A 1,020-bit map does not fit one frame at low loading, nor in the first
       frame after training.
     - A fixed start-up loading of 2 bits on every tone; the map travels in 8
       fragments of 208 bits, applied after the last.
     - bench runs ``test=workload`` and ``test=drift`` (changes started at the start-up loading); model frame test of a 208-bit map frame at 510 bits

Found in verification
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - serious
     - A side that starts training after the far end already sends training
       B sees only B. The first symbol of ``TRAIN`` is taken as A, so the side
       trains its equalizer with the opposite sign and never recognizes B.
       It was expected to recover through the 128-symbol limit of ``READY``
       and a retrain, but it does not: the far end's frames gave random B
       verdicts, the side entered ``DATA`` with the wrong sign and acquired
       again about every 35 symbols. No receiver can tell A from -A without
       a reference.
     - The far end's own rule gives the reference. It leaves ``READY`` only
       on this side's B, so frames seen in ``READY`` after training A, with
       no B received, mean that this side's training took B as A. ``READY``
       now tells training symbols from frames by the size of the verdict sum
       against the sum of ``|Re Z| + |Im Z|``; on that case the side sets a
       receive inversion (half a turn on every bin) and counts the B as
       received (specification, Link operation, Start-up). An earlier rule,
       B sent as A and -A in turn, brought the link up in 150 symbols but
       failed runs ``test=drift`` and ``test=workload``, because the drift
       run's interferer on tone 150 was no longer averaged out by the timing
       loop; it was not adopted.
     - bench part ``latestart`` of the run ``test=latestart+trainstep``: link
       up 26 symbols after the start, with no ``READY`` time-out, exit from
       ``DATA`` or neighbour retrain; model test of a receiver trained on B as
       A
   * - V2
     - minor
     - A single-tone interferer whose phase turns each symbol can hold a
       tone's SNR word below T[1], so it gets 1 bit where 0 bits would be
       expected.
     - Accepted limitation, stated in the specification (Per-tone unit,
       Receive pass). The SNR word averages decision-directed errors clipped
       at 65,535, so an interferer larger than the tone's own signal can hold
       it under T[1] and the tone gets 1 bit. At 1 bit the interferer's
       quadrature part counts in full, the word rises above T[1], and a later
       proposal gives 0 bits, which holds while the phase turns. Frames with a
       wrong decision on that tone are resent by hop ARQ meanwhile.
     - bench run ``test=drift``; reference model (126 interferer cases from
       the 2-bit start-up, 3 of them through 1 bit to 0 bits)
   * - V5
     - serious
     - ``MAP_CAP`` 0x66 on a clean line. 16 symbols into ``DATA`` the side
       proposes its 6-bit receive map, and after the 8 fragments the far end
       sends on it from its next symbol. One tone of that first frame is
       wrong on the line, and every later frame is clean. From then on the
       first pass slices with the old map and fails, and with one
       descrambler history, left by the first pass when neither frame
       passes, every later second pass starts from 23 wrong bits and fails.
       The map is never adopted, ``GOOD`` stops, ``BAD`` counts every
       symbol and pending stays 1 until ``RETRAIN_LIMIT`` forces a retrain.
     - Repaired in release 1.1. The deframer keeps one descrambler history
       for each map that it slices with, a pass starts from the history of
       its own map, and a frame that passes its CRC gives its bits to both
       (specification, Link operation, Tone-map change). The lost frame
       costs itself and at most the next one, and the map is adopted with
       the next good frame.
     - bench run ``test=maplost``; model test of a map adopted after a lost
       first frame, with the one-history rule failing the same case
   * - V6
     - serious
     - Both sides in ``DATA`` at the start-up loading. ``CTRL`` stops one
       side while its transmit pass builds the next frame and starts it
       again. The frame generator keeps the 32 CRC bits of the cut frame and
       sends them ahead of the first frame of the next link, so every later
       frame of that side fails its CRC until ``rst_n``.
     - Repaired in release 1.1. A link start drops everything that belongs
       to a frame in progress in the framer (generator, pending request,
       read pipeline and word queue).
     - bench run ``test=ctrlstop`` (stops timed into the transmit pass on
       both sides, every frame after each restart checked)
   * - V7
     - serious
     - RETRAIN_LIMIT 4 on a clean line. The side that leaves ``READY``
       first still receives up to 4 of the far end's B symbols and about two
       more symbols of its latency before the first frame, counts them as
       failed and retrains before the far end's first frame arrives, so the
       link never comes up.
     - Repaired in release 1.1. In the first 8 symbols of ``DATA``, before
       the first good frame, a symbol with a B verdict is not counted
       (specification, Link operation, Start-up).
     - bench run ``test=shortlimit`` (RETRAIN_LIMIT 4 with equal and with
       very different TRAIN_LEN at the two ends)
   * - V8
     - serious
     - The chip restarts while its neighbour is still in ``DATA``. The
       restarting side acquires on the neighbour's frames and trains on
       them, ``READY`` never sees B and waits for its 128-symbol time-out,
       and the two start-ups can miss each other again: links came back
       after 180 to 476 symbols, or not within 700.
     - Repaired in release 1.1. A frame verdict in ``READY`` before any A or
       B verdict returns the side to ``ACQUIRE``, so it keeps sending
       training A until the neighbour leaves ``DATA``; a frame verdict after
       a latest A verdict sets the receive inversion, which covers a training
       that ended reversed on the neighbour's first training symbols. The
       specification states the recovery bound.
     - bench run ``test=rejoin`` (chip reset, and one side's receive signal
       lost, with the neighbours in ``DATA``)
   * - V9
     - serious
     - At the chip's own full loading (``MAP_CAP`` 0xAA) on a line without
       noise, RX_SHIFT 3 and unit gain, the forward transform saturates in
       about one symbol in twenty at its unscaled stages (about 4 sigma of
       headroom), one saturated value puts hundreds of LSB into a bin and a
       10-bit decision fails. The SNR word does not see such rare errors, so
       2.5% of frames are lost and Go-Back-N cuts the throughput to 55 to 89%.
     - Repaired in release 1.1. The forward transform halves stages 0, 3, 5
       and 7 and no longer the split stage, which gives every stage about 8
       sigma of headroom with the same bin scale (specification, Transform
       engine arithmetic).
     - bench run ``test=fullload``; transform unit test ``full_load``; model
       loopback (no saturated value in 1,000 symbols)
   * - V10
     - serious
     - Both ends sent the same training sequence. A far end whose symbols
       arrive within ECHO_TAPS samples of the side's own sends a delayed copy
       of the side's own training signal, and the echo canceller learned it
       as echo: 8 symbols into ``DATA`` the equalizer was 1.2% high and the
       mean SNR word 190 to 232 instead of 10 to 14, so the tones carried
       about 1,900 of 2,550 bits.
     - Repaired in release 1.1. The two directions of a hop train on
       different sequences, U from a side facing uphole and D from a side
       facing downhole (specification, Constellations). Stopping the
       canceller's adaptation outside ``DATA`` was not adopted, because at
       an echo as strong as the far-end signal the canceller must converge
       during the start-up attempts.
     - bench part ``farphase`` of the run ``test=farphase+ownecho``
       (far-end symbols 4 to 16 samples after the side's own); model test of a far end 4 to 16 samples behind; per-tone
       unit tests of both sides' sequences
   * - V11
     - serious
     - ``TRAIN`` trained on whatever arrived. A side restarted beside a
       neighbour in ``DATA`` trained on its frames, and when the neighbour
       left ``DATA`` during that ``TRAIN`` the preview verdict of its first
       training A took a random sign. ``TRAIN`` then ended with the equalizer
       turned by half a turn or trained on fewer than TRAIN_LEN training
       symbols, ``READY`` took the neighbour's A for B, and the side entered
       ``DATA`` and failed every frame. The neighbour, in ``DATA`` on the
       side's good frames, left only after its own RETRAIN_LIMIT, and the same
       timing could come round again, so a link could stay down for hundreds
       of symbols against the bound of the specification.
     - Repaired in release 1.2. From the second symbol of ``TRAIN`` the
       preview verdict takes the conditions of ``READY``. A frame or no
       verdict restarts ``TRAIN`` on that symbol from an equalizer of 1.0,
       and the 128th such verdict in a row returns the side to ``ACQUIRE``.
       The bound becomes about RETRAIN_LIMIT of the neighbour + TRAIN_LEN +
       15 symbols, 5 more when the TRAIN time-out falls in the wait
       (specification, Start-up).
     - bench run ``test=rejoin`` (three chip resets at three far-symbol
       phases and a cut signal, each link held to the bound); model tests of
       the restart; per-tone unit tests ``restart``, ``restartsilent`` and
       ``trainlimit``
   * - V12
     - minor
     - The first frame after an entry to ``DATA`` failed its CRC on a clean
       line. The deframer set its descrambler history to all ones at its own
       entry and then took in the bits of the far end's B symbols that
       followed, and where the far end entered first its scrambler had run on
       over frames that the side had not sliced. Each start-up and retrain
       lost one SYNC frame in each direction and counted one BAD.
     - Repaired in release 1.2. The deframer's history follows the line. A
       symbol with an A or B verdict sets it to all ones, a frame received in
       ``READY`` is sliced a second time for it alone, and the entry to
       ``DATA`` leaves it as it is (specification, Frames).
     - bench run ``test=shortlimit`` (first frame after the entry in four
       cases, both orders of entry); neighbour self-test; ARQ unit checks of
       ``rx_keep``, ``rx_train`` and the link's rise; per-tone unit test
       ``history``; model tests of both orders of entry
   * - V13
     - serious
     - At training steps 3 and 4 no start-up left ``TRAIN``. The preview
       verdict of a run's second symbol used the equalizer after one update
       from 1.0 at the training step, which removes only 2^-s to 2^(1-s) of a
       tone's error, and every tone arrives turned by the window's place in
       the cyclic prefix and the line's phase. ``|C|`` stayed at 7% to 35% of
       M, so each symbol gave a frame verdict or none, restarted ``TRAIN``,
       and the 128th sent the side back to ``ACQUIRE``.
     - Repaired in release 1.3. The pass of the first symbol of a run
       updates the equalizer at step 1 whatever the training step, so the
       next symbol's preview sees an equalizer at least half trained
       (specification, Receive pass and Start-up). The TRAIN_LEN table and
       the recovery bound are unchanged.
     - bench part ``trainstep`` of the run ``test=latestart+trainstep``
       (both sides at training steps 3, 4 and 5 with TRAIN_LEN 8, 17 and 33
       beside neighbours at TRAIN_LEN 2 and 3); per-tone unit runs ``step3``
       and ``step7`` and their mutant; model tests of start-up at every
       training step and of the preview after the first pass
   * - V14
     - minor
     - While the far end was silent, a side could take its own transmit
       boundary. The cancelled samples then held the canceller's residue of
       the side's own signal, a few LSB but larger than the line noise, and
       the side's own cyclic prefix made it correlate at its own boundary.
       Training symbols repeat, so the far end's return passed ``TRAIN`` and
       ``READY`` through that window, and the side entered ``DATA``, failed
       every frame and retrained.
     - Repaired in release 1.3. An acquisition window counts only when at
       least 272 of its 544 samples carry signal, a stored value outside
       -256 to 255, which the far end's signal gives and the residue and the
       line noise do not (specification, Acquisition).
     - bench part ``silence`` of the run ``test=strongtone+silence`` (the
       uphole neighbour silent for 16 symbols after the side leaves
       ``DATA``, then back at another boundary); line unit runs ``silent``,
       ``silent_return`` and ``weak``; model tests of acquisition beside a
       silent far end and at the verdict floor
   * - V15
     - serious
     - A side took the echo of its own training for the far end's signal.
       With the neighbours silent from power-up and an echo of about
       376 LSB rms (path 0.9, -0.45, 0.25, -0.1, 0.05), both sides left
       ``ACQUIRE`` about 5 symbols after reset, since the canceller starts
       from 0 and the loud-sample count of release 1.3 accepts the echo,
       whose cyclic prefix peaks at the side's own boundary. The first pass
       of ``TRAIN`` fitted the equalizers to the echo of the side's own A,
       later own A symbols gave A verdicts and the echo of its own B gave B
       verdicts in ``READY``, so both sides entered ``DATA`` and sent frames
       with no far end, at ECHO_SHIFT 0x22 and 0x77 alike. Neighbours that
       started while the sides trained on their echo failed every frame.
     - Repaired in release 1.3. The pass of the first symbol after an
       acquisition and of the first symbol of every run of ``TRAIN`` counts
       the quadrant steps between neighbouring tones of Z turned back by
       the side's own training point; at ``|U| + |V| >= 64`` the symbol is
       the side's own signal. A side leaves ``ACQUIRE`` only on a first
       symbol that is not its own signal, and a restart of ``TRAIN`` on its
       own signal returns it to ``ACQUIRE`` (specification, Own signal).
       The loud-sample count of V14 stays.
     - bench part ``ownecho`` of the run ``test=farphase+ownecho`` (both
       sides silent with that echo for 40 symbols at ECHO_SHIFT 0x77 and 32
       at 0x22, then the link up within 80 symbols of the neighbours' start
       and held for 48); per-tone unit runs ``ownecho``, ``ownrestart``,
       ``farstill``, ``farframe`` and ``ownlimit``, the unit's U and V in
       the model check, and nine mutants; model tests of the own echo, the
       far end, frames, noise and mixtures (``test_own``)
   * - V16
     - serious
     - A side trained on the far end's training and the echo of its own
       training together. Beside an echo that the canceller had not yet
       learned, at about 0.6 of the far end's rms, the first symbol of a run
       passed the own-signal check (``|U| + |V|`` of 22), ``TRAIN`` fitted
       each tone's equalizer to both, and ``READY`` passed, since both ends
       then send B. In ``DATA`` the echo changed with the side's frames,
       every frame of the far end failed and the side retrained after
       RETRAIN_LIMIT, again and again at the reset ECHO_SHIFT.
     - Repaired in release 1.4. The pass of the first symbol of every run of
       ``TRAIN`` also turns Z back by the far end's training point and sums
       the steps of its sectors of 11.25 degrees from tone to tone; a run
       starts only at a figure of at least 60,516 and the verdict floor, so
       with at most about a quarter of the far end's rms of own echo, and
       the side waits in ``TRAIN`` otherwise (specification, Far end's
       training). The wait ends once the canceller has learned the echo
       (V17).
     - bench part ``echostart`` of the run ``test=maplost+echostart``
       (fails on ca8491a with both sides leaving ``DATA``); per-tone unit
       runs ``farmix``, ``farlimit``, ``farcount``, ``farown``,
       ``farrestart`` and ``farpreview`` with the unit's sums in the model
       check and 28 new mutants; model tests ``test_far``
   * - V17
     - serious
     - While both ends repeated one training symbol at the same period, the
       sign-data canceller took in the part of the far end's training that
       correlates with the side's own over its span, about a fifth of the
       far end's rms at 24 taps and a third at 40, and handed it back as a
       term of the side's own training. The check of V16 then held a side in
       ``TRAIN``: at ECHO_TAPS 40 with the neighbours training from power-up
       no uphole link came up in 1,300 symbols, and on the chip the links
       came up 129 to 178 symbols after a late start of the neighbours,
       after a time-out of ``TRAIN``. A run that started near the check's
       limit trained its equalizer on that term, and the side failed up to
       26 of its first 40 frames in ``DATA``.
     - Repaired in release 1.4. In ``ACQUIRE`` and ``TRAIN`` a side sends A
       or B by its own transmit count, A, A, B, B facing uphole and A, B
       facing downhole, so that over every four symbols the far end's
       training meets the side's own with each sign equally often and its
       part of the estimate cancels. ``READY`` counts a B received only as
       the third of three equal verdicts in a row, which the patterns never
       give, and three A set the receive inversion (specification,
       Constellations, Echo canceller and Start-up).
     - bench part ``echostart`` at 24 and 40 taps, from power-up at nine
       phases and after 38 silent symbols, and ``ownecho`` held to 80
       symbols after the neighbours' start; per-tone unit runs ``pattern``,
       ``readyrow`` and ``rowinvert`` with their mutants; the neighbour
       modem's self-test; model tests ``test_patterns``
   * - V4
     - minor
     - An interferer whose phase is the same every symbol (on-bin at a tone
       that is a multiple of 16) is absorbed by a 0-bit tone's equalizer,
       because its training point is the same every symbol. The SNR word then
       falls, the tone is loaded again, and at 1 bit the errors return, so the
       map cycles between 0 and 1 bit at every proposal (reference model,
       tone 112 at 20 LSB, 5 to 12 of 16 frames failing in each 1-bit period).
     - Open. A proposed rule: vary the sign of the 0-bit training point from
       symbol to symbol.
     - reference model only; no bench run
   * - V3
     - serious
     - The memory test's busy flag, read through the TAP, was the OR of two
       sequencer registers into a synchronizer in ``tap_tck``. At the end of
       a pass ``running`` falls as ``draining`` rises, so the flag could
       glitch low at the synchronizer and report an idle controller.
     - ``busy`` is a register of its own in ``clk``.
     - sign-off crossings check (synchronizer structure)

Status
======

The figures below are those of the runs named in the README, at the commit
it names.

* Passing: eleven of the twelve bench runs of the delivered chip (24 taps),
  among them ``test=latestart`` (V1), the runs of cases V5 to V10 (the part
  ``maplost``, ``test=ctrlstop``, ``test=shortlimit``, ``test=rejoin``,
  ``test=fullload`` and the part ``farphase``), each of which fails on the
  RTL of release 1.0, the checks of V11 and V12 in ``test=rejoin`` and
  ``test=shortlimit``, which fail on the RTL of release 1.1, the parts
  ``trainstep`` and ``silence`` (V13, V14), which fail on the RTL of release
  1.2, the part ``ownecho`` (V15), which fails on the RTL of commit d4ceecb,
  and the part ``echostart`` (V16, V17), which fails on the RTL of release
  1.3 and of commit b080d79; the unit tests named above for R1, R2, R5, R16
  and R17, the per-tone unit tests of both sides' training sequences and
  patterns, of the start-up inversion and the row of verdicts, of the
  restart and history rules, of the training step, of the own-signal rule
  and of the far end's training with their mutants, the line unit's
  acquisition and link runs, the hop ARQ unit test on seeds 1 to 3 with its
  history checks and its 20 mutants; the model tests but six listed
  expected failures (below); the latency and launch-count assertions (R6,
  R18), which no run has fired.
* Missed: ``test=drift`` delivers 314 bytes down against its floor of 800,
  and 7 uphole frames fail against its limit of 2. With the two training
  sequences of release 1.1 the interferer on uphole tone 100 bends that
  tone's equalizer in training, and frames at 2 bits are lost until the
  proposal unloads the tone, which the specification accepts (V2). In the
  bench build with ECHO_TAPS 40, ``echostart`` fails on the downhole side's
  first 40 frames at five of nine phases from power-up (15 to 18 good
  against 20) and on its upward byte floor at two (414 and 744 bytes against
  1,000), and ``ownecho`` comes up 80.5 symbols after the neighbours'
  start against 80 (V17); the cause of the downhole side's frame losses is
  not established (run record "Release 1.4"). The sign-off coverage and
  mutant checks need every run to pass and give no figure while they miss
  (release 1.0: 27 of 30 and 20 of 20). The memory BIST unit test misses
  one check, "busy low at done", since the busy flag became a register of
  its own (V3), one cycle later. Six model tests are strict expected
  failures: the acquisition's boundary for training D comes 2 to 3 samples
  early where equal maxima straddle the window's seam; beside an unlearned
  echo as strong as the far end one window start in 68 passes the
  own-signal check (the check of the far end's training rejects it); and a
  far end whose path reaches into the window or has 32 equal taps can fall
  under the limit of the far end's training with no echo at all, on each
  side. The floorplan check's utilization of the whole core with scan flops
  is above 53% +- 1 (R12), since the die stays at its frozen outline. The
  drift item and the utilization are listed in ``signoff/pending``.
* Routed layout (run record "Release 1.3", run E14): setup, hold, recovery
  and removal pass in every mode and corner (R6, R7, R11), and the sign-off
  ``sdc``, ``constrained``, ``exceptions``, ``crossings``, ``equiv`` and
  clock checks pass, as do ``macros`` (R9), ``lvs``, ``drc`` and ``rtl``. The placed-cell count misses the plan's corrected figure by 6.1%
  against 5% (R10, R15), a listed miss. The gate-level
  runs pass on the synthesized and final netlists, memory BIST, the late
  start and the own-echo part included, but for ``test=drift`` (above).
