=================
Release notes 1.4
=================

Release 1.4 repairs the link start-up beside an echo that the canceller has
not yet learned, in the plan, the reference model and the RTL. Its RTL was
laid out again from synthesis as run E18, which was stopped in its ECO
rounds and has not been signed off; the last signed-off layout is run E14 of release 1.3 (Sign-off below).

Contents
========

The release holds the RTL of the chip and its pads, the reference model, the
top-level testbench and the unit tests, the constraints of the three modes,
the flow from synthesis to the merged stream, the sign-off configuration with
the locked limits and the open-item list, and the documents: the
specification, the interface, the integration notes, the floorplan, the back
end, the unit chapters, the test plan, the design review and the pad order
and bonding table.

Changes from release 1.3
========================

.. list-table::
   :header-rows: 1

   * - Case (design review)
     - Change
   * - V16
     - The pass of the first symbol of every run of ``TRAIN`` also turns Z
       back by the far end's training point and sums the steps of its
       sectors of 11.25 degrees from tone to tone. A run starts only on a
       symbol whose figure reaches 60,516 above the verdict floor, so with
       at most about a quarter of the far end's rms of echo not yet learned;
       otherwise the next symbol is a first symbol again and the symbol
       counts toward the 128 without a training verdict (specification,
       Far end's training).
   * - V17
     - In ``ACQUIRE`` and ``TRAIN`` a side sends training A or B by its own
       transmit count, A, A, B, B facing uphole and A, B facing downhole, so
       that the canceller no longer takes in the far end's repeated
       training. ``READY`` counts a B received only as the third of three
       equal verdicts in a row and sets the receive inversion on three A,
       since a run may start on the far end's B. A frame verdict in
       ``READY`` before any A verdict or B received returns the side to
       ``ACQUIRE``. Acquisition takes three windows each within 2 samples
       of the one before, since the windows of a far end that sends A, A,
       B, B lie 2 samples apart (specification, Constellations, Echo
       canceller, Acquisition and Start-up).

A side beside a strong echo now starts its run once the canceller has
learned the echo, with no time-out of ``TRAIN`` in the testbench's
start-ups. At ECHO_SHIFT 0x22 and 24 taps the links came up 99 to 116
symbols after power-up with the far end training from power-up, and 67.4
and 69.4 symbols after a far end that started after 38 silent symbols, and
every first entry to ``DATA`` held with its byte floors met. At 40 taps,
where the accepted range of ECHO_TAPS ends, the downhole side still fails 22
to 25 of its first 40 frames at five of nine phases and misses the upward
byte floor at two, and ``ownecho`` comes up 80.5 symbols after the
neighbours' start against 80 (listed). The training patterns change what a
neighbour modem must send and count, so a neighbour of release 1.3 or
earlier does not start up with release 1.4. Each per-tone unit grew by about
30,000 um2 (typical library) for the check of V16. The registers, the
throughput and the recovery bound are unchanged. The bench run
``test=maplost`` became ``test=maplost+echostart``, a second bench build
runs the canceller at 40 taps (outside the sign-off tool, which builds the
delivered chip), and ``ownecho`` keeps its bound of 80 symbols after the
neighbours' start. The model gained the far end's training check, the
training patterns and a chapter on the canceller beside the far end's
training.

Changes in release 1.3
======================

.. list-table::
   :header-rows: 1

   * - Case (design review)
     - Change
   * - V13
     - The pass of the first symbol of a run of ``TRAIN`` updates the
       equalizer at step 1 whatever the training step, so the next symbol's
       preview verdict sees an equalizer at least half trained and a
       start-up leaves ``TRAIN`` at every training step from 1 to 7 with the
       TRAIN_LEN that the interface requires (specification, Receive pass
       and Start-up).
   * - V14
     - An acquisition window counts only when at least 272 of its 544
       samples carry signal, a stored value outside -256 to 255, so a side
       no longer takes its own transmit boundary from the canceller's residue
       while the far end is silent (specification, Acquisition).
   * - V15
     - The pass of the first symbol after an acquisition and of the first
       symbol of every run of ``TRAIN`` tells the side's own signal from the
       far end's by the quadrant steps between neighbouring tones of Z
       turned back by the side's own training point. A side leaves
       ``ACQUIRE`` only on a first symbol that is not its own signal, and a
       restart of ``TRAIN`` on its own signal returns it to ``ACQUIRE``, so
       an echo that the canceller has not yet learned no longer takes a side
       through ``TRAIN`` and ``READY`` into ``DATA`` while the far end is
       silent (specification, Own signal).

The transmit side, the registers and the recovery bound are unchanged. STATUS
shows ``TRAIN`` from the end of the first symbol's pass, one symbol later
than in release 1.2, and that symbol still counts toward TRAIN_LEN. The
bench runs ``test=latestart``, ``test=strongtone`` and ``test=farphase``
became ``test=latestart+trainstep``, ``test=strongtone+silence`` and
``test=farphase+ownecho``, whose new parts fail on the RTL of release 1.2 (the
first two) and on the RTL before the own-signal rule (the third). The neighbour
modems of the testbench follow the rules of release 1.3 and see no echo of
their own. The model gained the acquisition of the line interface and the
own-signal check (model chapter).

Changes in release 1.2
======================

.. list-table::
   :header-rows: 1

   * - Case (design review)
     - Change
   * - V11
     - ``TRAIN`` trains only on symbols whose preview verdict is A or B. A
       frame or no verdict restarts it from an equalizer of 1.0, and the
       128th such verdict in a row returns the side to ``ACQUIRE``, so a side
       restarted beside a neighbour in ``DATA`` can no longer end ``TRAIN``
       reversed or part-trained. The link is back within about RETRAIN_LIMIT
       of the neighbour + TRAIN_LEN + 15 symbols, 5 more when the TRAIN
       time-out falls in the wait (specification, Start-up).
   * - V12
     - The deframer's descrambler histories follow the line. A symbol with an
       A or B verdict sets them to all ones, a frame received in ``READY`` is
       sliced a second time for them, and the entry to ``DATA`` leaves them,
       so the first frame after an entry passes in either order of entry and
       BAD counts only the far end's B symbols (specification, Frames).

The per-tone unit and the deframer gained the signals ``rx_keep`` and
``rx_train`` between them (specification, Unit interfaces). The transmit
side is unchanged, and no run has tried a neighbour of release 1.1. The
model chapter's readings of the training sequence name both sequences, and
the back-end chapter describes the five ECO rounds. In the flow, the scan
and last ECO rounds repair hold through ``repair_hold``, which outlives the
resizer's stop on a test input's delay chain (RSZ-3009), and the last round
makes every driver over its capacitance limit stronger, not only memory
outputs.

Changes in release 1.1
======================

.. list-table::
   :header-rows: 1

   * - Case (design review)
     - Change
   * - V6
     - A link start drops a frame in progress in the framer, so a ``CTRL``
       stop during a transmit pass no longer breaks that side's framing until
       ``rst_n``. A stop clears the transmit pass's pulses, and a retrain
       takes its cycle alone.
   * - V5
     - The deframer keeps one descrambler history for each map that it
       slices with, so a map is adopted with the next good frame after a lost
       one.
   * - V7
     - A symbol with a B verdict in the first 8 data symbols, before the
       first good frame, does not count toward RETRAIN_LIMIT, so a link comes
       up at every RETRAIN_LIMIT from 4.
   * - V8
     - A frame verdict in READY before any A or B verdict returns the side to
       ACQUIRE, and one after a latest A verdict sets the receive inversion,
       so a side that restarts beside a neighbour in DATA comes back within
       the bound that the specification states (Link operation, Start-up).
   * - V9
     - The forward transform halves stages 0, 3, 5 and 7, so a clean line at
       the chip's own full loading no longer saturates it.
   * - V10
     - The two directions of a hop train on different sequences, U and D
       (specification, Constellations), so the echo canceller no longer
       learns a far end's training as echo. A neighbour modem of release 1.0
       does not link with a side of release 1.1 that faces it with the other
       sequence.

The interface, the integration notes, the model chapter and the plan were
corrected in eight places: the first converter clock pulse after ``rst_n``,
the TAP reset at power-up (``tap_trst_n`` held low with ``rst_n``), the
scaling of the hand-off parasitics, STATUS bits 8 to 11, the tone word
before the first training pass, what the MBIST hold resets, the bytes
outstanding for Go-Back-N, and the usable EQ_SHIFT steps with the least
TRAIN_LEN for each.

Sign-off
========

The last signed-off layout is run E14 of release 1.3: a clean checkout of
commit 15e19ba built at 10 threads from synthesis to the merged stream, and
then ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` at commit
9cff45e (run record "Release 1.3")::

   SIGNOFF OPEN raintree (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

On E14 every group that was open failed only on items of
``signoff/pending``: ``bench`` (16 of 17 items) and ``gatesim`` (22 of 24)
on the run ``test=drift``; ``coverage`` and ``mutants``, which need every run
to pass and give no figure; ``electrical`` on the ``tap_tdo`` pad's load
(10.25 pF against the 10 pF tables), the only pin over its limit; and
``routing`` on its top-layer tool item. The other groups passed: design,
size, placement, structure, antenna, equiv, parasitics, corners, slack
(setup +0.068 ns, hold +0.029 ns), grid, clocks, constrained, exceptions,
sdc, crossings, macros, lvs, drc, rtl, goals, power (67.2 mW) and ir (static
drop 0.67% on VDD and 0.57% on VSS). ``runs/signoff.csv`` holds the figures
of that run. Of the own checks on the E14 build, the placed-cell check failed
(86,770 cells, 6.1% over the plan's 81,809 against 5%) and the others passed.

The RTL of release 1.4 (commit 51d717e) was laid out as run E18, a clean
checkout built at 12 threads, to detailed routing without violations and
through its first ECO round (global route: no overflow, setup +0.134 ns,
hold -0.015 ns after repair; routed setup +0.146 ns, hold -0.087 ns after
the first round), and stopped in its second round. No sign-off run has been made on the RTL of release 1.4, and
its netlists have not been simulated.

Deliverables
============

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Target
     - Output
   * - merged stream with pads, seal ring and fill; LVS netlist
     - ``make signoff`` (or the stage targets up to ``gds``)
     - ``build/flow/final.gds``, ``build/flow/final_lvs.v``
   * - hand-off views: stream, LVS netlist, DEF, LEF abstract, Liberty and
       SPEF at each corner, the SDC of each mode, power-aware netlist
     - ``make views``
     - ``build/views`` (14 views read back on run E12; not built on E14 or E18)
   * - pad order and bonding table
     - ``make pad-table``
     - ``doc/pads.rst``, ``doc/pads.csv`` (from run E12's DEF; not remade on E14 or E18)
   * - sign-off figures
     - ``make signoff SIGNOFF_ARGS="--record"``
     - ``runs/signoff.csv``
   * - layout picture
     - ``make picture-final``
     - ``runs/layout.png``

The integration notes give the supplies, reset, clocks, SPI and TAP timing,
test mode and scan, memory BIST and the views, with the power and IR figures
of run E12.

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - placed cells
     - 86,770 on E14, 6.1% over the plan's corrected 81,809 (own check, 5%);
       not counted on the layout of release 1.4
     - the repairs of releases 1.3 and 1.4 and the repair around them; the
       plan's figure was not corrected again
   * - core utilization with scan flops
     - 55.94% on E18's placement (54.30% on E14) against 53% +- 1
       (floorplan check)
     - the die stays at its frozen outline while the repairs add logic
   * - ``tap_tdo`` pad capacitance
     - 10.25 pF against the tri-state pad's 10 pF tables
     - the 10 pF board load and the pad's own 0.249 pF pin
   * - routing top layer (a tool item)
     - 66 port nets counted above Metal5
     - the sign-off check counts the bond pads on TopMetal2; the own check
       finds no signal wire or via above Metal5 outside the pad cells
   * - clock insertion delay
     - 4.98 ns mean at the slow corner, skew 0.63 ns at the tree stage
       (run E12; latest branch 5.11 ns at E14's tree stage)
     - the tree is balanced to its latest gated branch; no limit is broken,
       and the scan inputs carry delay chains against it
   * - start-up beside a strong echo at ECHO_TAPS 40 (bench build outside
       the sign-off tool)
     - the downhole side fails 22 to 25 of its first 40 frames at five of
       nine phases and passes 414 and 744 bytes upward at two, against 20
       good frames and 1,000 bytes; ``ownecho`` comes up 80.5 symbols after
       the neighbours' start against 80
     - not established (run record "Release 1.4"); the uphole side and every
       24-tap case pass
   * - ``test=drift`` byte floor and failed frames
     - 314 bytes down and 1,154 up against 800, and 7 uphole frames failed
       against 2 (bench of release 1.4; 477 bytes and 5 frames on E14 and
       both its netlists)
     - the interferer on uphole tone 100 bends that tone's equalizer in
       training with sequence D, and frames at 2 bits are lost until the
       proposal unloads the tone (accepted by the specification, design
       review V2); the coverage and mutant checks need every run to pass
       and give no figure
