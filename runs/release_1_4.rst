=============
Release 1.4
=============

Release 1.4 repairs two defects of the link start-up beside a strong echo
(design review, cases V16 and V17) and lays the chip out again from
synthesis. The plan and the reference model were changed ahead of each
repair, and each has checks that fail on the RTL before it.

.. list-table::
   :header-rows: 1

   * - Case
     - Repair
     - Bench part (run)
     - Fails on
   * - V16
     - the first symbol of every run of ``TRAIN`` must be the far end's
       training alone (``rt_tone``, ``rt_tone_rx``, commits 87e2775 to
       34b4c6a)
     - ``echostart`` (``test=maplost+echostart``)
     - release 1.3 RTL (ca8491a)
   * - V17
     - training patterns in ``ACQUIRE`` and ``TRAIN``, the row of three
       equal verdicts in ``READY`` (``rt_tone``, commit 1dac861), and the
       acquisition tolerance of 2 samples that the patterns need
       (``rt_line``, commit accaae5)
     - ``echostart`` at 24 and 40 taps, ``ownecho``
     - b080d79

V16: a side trained on the far end and its own echo together
============================================================

Beside the echo path (0.9, -0.45, 0.25, -0.1, 0.05) on the chip's own DAC
words, about 376 LSB rms against a far end of about 360, the first symbol of
a run of ``TRAIN`` held the far end's training and the echo that the
canceller had not yet learned. The own-signal check of release 1.3 passed
it, ``TRAIN`` fitted each tone's equalizer to both, and in ``DATA`` every
frame of the far end failed until RETRAIN_LIMIT. The first pass of a run now
turns Z back by the far end's training point and sums unit vectors of the
sector steps from tone to tone; a run starts only at a figure of at least
60,516 above the verdict floor (plan, Far end's training). The first layout
attempt of that check (fdb4be3) missed setup at placement by 4.56 ns, so
commits 1a66ce7 and 34b4c6a spread it over one register pair a tone and
shift-add tangents; ``rt_tone_rx`` grew from 119,344 to 148,833 um2
(typical library, stock map).

V17: the canceller took in the far end's training
=================================================

While both ends repeated one training symbol at the same period, the
sign-data update settled where the correlation of the far end's training
with the side's own over the canceller's span was cancelled, so the
estimate took in part of the far end's training and handed it back as a
term of the side's own. The reference model measures 0.19 to 0.28 of the far
end's rms at 24 taps and 0.27 to 0.34 at 40 (``test_patterns``). The check
of V16 then held the side in ``TRAIN`` until a time-out of ``TRAIN``, and a
run that started near its limit trained on that term.

In ``ACQUIRE`` and ``TRAIN`` each side now sends A or B by its own transmit
count, A, A, B, B facing uphole and A, B facing downhole. Over every four
symbols the two patterns' product is +1 twice and -1 twice at every
alignment, so the far end's part of the estimate cancels: at most 0.030 of
the far end's rms in the model at ECHO_SHIFT 0 and 0.008 at 2. ``READY``
counts a B received only as the third of three equal verdicts in a row,
which the patterns never give, and three A set the receive inversion, since
a run now starts on the far end's A or B.

The first bench runs of the patterns (commit 1dac861) showed that a far end
sending A, A, B, B moves the acquisition's window position by 2 samples
from one window to the next, as the equal maxima of the prefix correlation
fall on the other side of the boundary after a changed symbol. The
downhole side then acquired after 22 symbols instead of 4, and ``rejoin``,
``trainstep`` and ``resets`` missed their bounds. Commits 9315bbb (plan and
model) and accaae5 (``rt_line``) take three windows each within 2 samples of
the one before.

Bench, beside the echo at ECHO_SHIFT 0x22:

.. list-table::
   :header-rows: 1

   * - Case
     - b080d79
     - 5168856
   * - 24 taps, neighbours from power-up, nine phases
     - up 100 to 182 symbols after power-up, 954 bytes upward at phase 0,
       14 good frames of 40 at phase 400
     - up 99 to 116 symbols after power-up, 32 to 41 good frames of 40,
       every byte floor met
   * - 24 taps, neighbours after 38 silent symbols
     - up 69 and 74 symbols after their start
     - up 67.4 and 69.4 symbols after their start
   * - ``ownecho`` (24 taps, 32 silent symbols at 0x22), bound 80
     - up 85.3 symbols after the start
     - up 76.0 symbols after the start
   * - 40 taps, neighbours from power-up, nine phases
     - up 110 to 187 symbols, 15 good frames at phase 100
     - up 101 to 128 symbols after power-up, the downhole side 15 to 18
       good frames of 40 at five phases, 414 and 744 bytes upward at two
       (listed)
   * - 40 taps, neighbours after 38 silent symbols
     - uphole link up 175.3 symbols after their start
     - up 67.5 and 74.1 symbols after their start
   * - 40 taps, ``ownecho``
     - the downhole side waits for a time-out of ``TRAIN``
     - up 80.5 symbols after the start against 80 (listed)

The figures of b080d79 come from its RTL with the neighbour modem of that
commit (``git show b080d79:tb/raintree_tb_pkg.sv``) in the bench of commit
5168856, built both ways as ``make bench`` builds them; with the new
neighbour it fails at once on the pattern check. That build gave::

   BENCH ERROR at 35027.271 us: echostart at 24 taps, neighbours from power-up 0 samples after the chip: only 1590 bytes down and 954 bytes up were delivered
   BENCH ERROR at 390214.001 us: echostart at 24 taps, neighbours from power-up 400 samples after the chip: only 14 good frames on the downhole side in the 40 symbols after its entry to DATA
   BENCH ERROR at 226138.929 us: echostart at 40 taps, neighbours from power-up 100 samples after the chip: only 15 good frames on the downhole side in the 40 symbols after its entry to DATA
   BENCH ERROR at 465054.410 us: echostart at 40 taps, neighbours from symbol 38: links not up 80 symbols after the neighbours' start (chip train/data, status 0842, IRQ_STATUS 0004, neighbours ready/data)

and ``make -j4 bench`` at commit 5168856 gave, beside its passing runs::

   BENCH ERROR at 14570.169 us: 7 uphole frames failed their CRC across the window moves
   BENCH ERROR at 30713.457 us: echostart at 40 taps, neighbours from power-up 0 samples after the chip: only 17 good frames on the downhole side in the 40 symbols after its entry to DATA
   BENCH ERROR at 239352.229 us: echostart at 40 taps, neighbours from power-up 200 samples after the chip: only 1643 bytes down and 744 bytes up were delivered
   BENCH ERROR at 44260.034 us: ownecho at 40 taps, ECHO_SHIFT 0x22: links not up 80 symbols after the neighbours' start (chip data/data, status 0444, IRQ_STATUS 0005, neighbours data/data)

The 40-tap misses
=================

At 40 taps the chip's downhole receiver fails 22 to 25 of its first 40
frames at five of the nine phases, while its uphole receiver and every
24-tap case pass. The following are diagnosis, not results: they come from
probes added to an uncommitted copy of the bench on the RTL of 1dac861
(phase 0) and from a floating-point and a bit-exact run of the canceller
outside the model's tests, and no committed file reproduces them. The rms
of the cancelled samples was the same on both lines in ``DATA`` (357 to 369
LSB against the far end's 360), and the canceller converged at the same
rate at 24 and 40 taps (0.16 of the far end's rms 100 symbols after
power-up), so its convergence does not explain the difference. The
downhole side's run started at a figure of 60,805, its timing tracker moved
by 0.09 sample through the run of ``TRAIN`` (0.03 on the uphole side), and
the map it proposed after 16 symbols of ``DATA`` unloaded tones (390 bits
against 510).
The bench's neighbours, whose equalizers take the mean of the whole run,
take every frame. A training step that grows through the run, so that the
chip's equalizer also approaches the mean, was written into the plan, the
model and the RTL and withdrawn before any chip-level run: it changed the
results of four model tests (tracking, frames at full load and two of the
canceller beside a far end), which were not worked through in time. The
cause is not established, and the misses are listed.

Run E15 and run E16
===================

E15, a clean checkout of 34b4c6a (V16 alone) built at 10 threads, reached
the merged stream in 3 hours 25 minutes; its floorplan check gave 55.88%
(cells 1,406,176 um2), placement setup -0.166 ns, global routing no overflow
and setup +0.051 ns. Its build folder was lost with the machine before its
final figures or a sign-off were recorded. E16, a clean checkout of
d683864 with the RTL of 1dac861, was stopped after its first ECO round
(extracted setup -0.156 ns, hold -0.104 ns; placement +0.013 ns, global
routing +0.216 ns) once the acquisition change was needed.

Runs E17 and E18
================

E17, a clean checkout of accaae5 at 10 threads, was stopped in its
clock-tree stage when commit 51d717e changed ``rt_tone``. E18 is a clean
checkout of 51d717e built with ``make THREADS=12 gds``. Synthesis gave
144,335 cells of 4,041,376 um2 with the pads and macros, the floorplan check
gives 55.94% (cells 1,408,961 um2, listed), placement setup -0.008 ns, and
global routing no overflow (Metal2 38.3%) with setup +0.134 ns and hold
-0.015 ns after its repair. Detailed routing ended with no violation. The
first ECO round gave::

   eco: extracted setup -0.606 ns, hold -0.232 ns
   eco: routed setup 0.146 ns, hold -0.087 ns

``runs/layout_e18_eco1.png`` shows E18 routed after that round; it was
drawn by ``scripts/layout_picture.py`` (as ``make picture-final`` calls it)
from a DEF that ``read_db build/flow/13_eco.odb`` and ``write_def`` in
OpenROAD wrote out of E18's build. E18 was stopped in its second ECO round
(drive), 3 hours 40 minutes after its start beside the bench and CI runs,
so that ``.ci/run`` could run once more before the work stopped; its last
lines were::

   eco drive: 64 pins over a slew or capacitance limit, 17 drivers to be made stronger, 5 to get a buffer
   eco drive: 33 pins over a slew or capacitance limit before routing

It has no final figures, and no sign-off run has been made on it.
