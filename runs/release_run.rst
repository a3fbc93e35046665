===========
Release run
===========

The late-start fix of design review V1 changed the per-tone unit, so the
chip was built again from a clean checkout and signed off whole. Two misses
of that build, one in the clock tree and one in the outline, were fixed in
the flow and built again.

Run E6: the late-start fix
==========================

Commit 3742818, ``make signoff THREADS=8 SIGNOFF_ARGS="-j 12 --record"`` in
an empty build folder. Synthesis gave 64,102 cells and 1,306,711 um2 at the
floorplan, 1,340 cells and 1.5% of area more than the frozen RTL. The flow
went through as on run E5:

.. list-table:: Flow of run E6
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - global route
     - +0.120
     - -0.172
     - run E5: -0.077 and -0.305
   * - mission-mode ECO, extracted
     - -0.769
     - -0.112
     - run E5: -0.935 and -0.110
   * - after the four ECO rounds
     - +0.187
     - +0.030
     - 14 drivers in the drive round, 12 hold buffers

The clock tree stood at 4.63 ns of mean insertion with 0.68 ns of skew
(run E5: 4.99 ns), and the macro clocks 0.515 to 0.567 ns ahead of their
registers.

Sign-off, 81 minutes beside run E7's flow::

   SIGNOFF FAIL raintree (not signed off): 24 passed; failed: clocks, goals; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check that the late start had held open passed: ``bench`` 13 of 13
(``FIGURE latestart_symbols 26``), ``gatesim`` 16 of 16 (``test=latestart``
and ``test=mbist`` on both netlists), ``coverage`` 6 of 6 and ``mutants``
2 of 2 (survivors 3, 17 and 21, with written proofs). ``slack`` passed 63 of
63 (setup +0.187 ns, hold +0.025 ns), as did ``equiv``, ``rtl``, ``lvs``,
``drc``, ``crossings``, ``macros``, ``power`` (66.8 mW) and ``ir``. The own
checks passed (IR 0.811% at 1.25 times the workload, farthest flop 131.1 um
from a spare cluster, decap 93.1%, 84,016 placed cells). Two checks failed:

::

   FAIL  clocks       27 of 30 items passed, 274 s
           fail slew/func/typ_1p20V_25C: 166.79 ps (at most 150), u_core.u_tap.bsr_update[56]$_DFFE_NN0P_/CLK; 2 of 10713 pins over
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.1446e+06 (at most 8.9626e+06)

Clock pins. ``bsr_update[56]`` and ``[57]`` lie 340 um from their driver, an
``sg13g2_buf_16`` that the resizer put on the TAP's falling-edge tree. That
is inside the tree stage's reach of 400 um, so they kept the driver's net,
but the net runs on to three far-sink buffers 600 to 920 um away, and the
flops see the slope of the whole wire. The flow read 206 ps at the slow
corner on ``bsr_update[56]``, 201 ps on ``u_core.u_fft.north_read_data[7]``
and 183 ps on ``bsr_update[57]``; the next register clock pin read 108 ps.
The drive round now gives every register clock pin over 0.15 ns at the slow
corner a buffer beside it (commit 1c8dda1).

Outline. The locked goal holds the die to the 2,993.76 um square of the
frozen RTL. With 1.5% more area the floorplan's core side, the nearest step
of 30.24 um to 53% utilization, rounded up to 2,237.76 um (die 3,024 um).
The floorplan now keeps the frozen side of 2,207.52 um, at 53.8%
utilization, inside the floorplan check's 53 +- 1% (commit 27230c0).

Run E7: clock pins of long nets
===============================

The drive round of commit 1c8dda1 on a copy of run E6's build folder, so that
only the drive round and the stages after it were made again (the content
stamps kept the rest). The round found 3 register clock pins over 0.15 ns,
put an ``sg13g2_buf_8`` beside each group, and read none over it once
routed::

   eco drive: 3 register clock pins over 0.15 ns of slew
   eco drive: routed setup 2.590 ns, hold -0.098 ns, 31 pins over a slew or capacitance limit, 0 register clock pins over 0.150 ns
   eco: final setup 0.250 ns, hold 0.007 ns

The flow's last hold figure was a removal check from ``tap_trst_n`` to
``bsr_update[57]``, whose clock the new buffer delays by 0.10 ns. Sign-off
passed ``slack`` (63 of 63; setup +0.251 ns, hold +0.025 ns) and ``clocks``
(30 of 30), and every check before them. The run was stopped after ``grid``
to give its cores to run E8, since its outline still fails the goal.

Run E8: the frozen outline
==========================

Commit 27230c0 from a clean checkout, ``make signoff THREADS=12
SIGNOFF_ARGS="-j 12 --record"``, with both fixes. The floorplan held the
core to the frozen side::

   floorplan: 64102 cells 1306711 um2, macros 1316854 um2, core side 2237.76 um
   floorplan: core side 2237.76 um held to 2207.52 um by the frozen outline
   floorplan: die 2993.76 um, core 2207.52 um at 393.12 um, keep-out 350 um

.. list-table:: Flow of run E8
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - clock tree
     -
     -
     - insertion 4.92 ns mean, skew 0.49 ns; macro clocks 0.513 to 0.564 ns
       ahead of their registers
   * - global route
     - +0.087
     - -0.037
     - 59% utilization with the tree and repair buffers
   * - detailed route
     -
     -
     - 0 violations, 0 antenna nets
   * - mission-mode ECO, extracted
     - -0.029
     - -0.048
     -
   * - mission-mode ECO, routed
     - -0.863
     - -0.030
     - the datapath reset's recovery through a buffer of size 1 driving
       505 fF (3.2 ns of slew), which the round sized without its wire
   * - drive round
     - +0.260
     - -0.032
     - 10 drivers made stronger, 10 buffered, 1 register clock pin buffered
   * - after the four ECO rounds
     - +0.260
     - +0.031
     -

Sign-off of run E8, 12 threads::

   FAIL  antenna      0 of 1 items passed, 90 s
           fail nets: 2 nets break an antenna rule: net5618 on Metal3 at _179166_/A1 (ratio 405.70, at most 200.00), net5611 on Metal3 at _179141_/A1 (ratio 346.28, at most 200.00)
   FAIL  electrical   10 of 28 items passed, 188 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew6881/X 13 (at most 8)

Both misses were left by the ECO rounds. The resizing round's antenna repair
left two nets, which the flow's own last check also reported
(``Found 2 net violations``), and the scan-mode round, the last to route,
repaired antennas only when it had hold to repair. ``load_slew6881``, a
buffer of the placement's repair, drives 13 bit-mask pins of ``u_dn_tones``;
no round judged fanout after routing. The scan-mode round now repairs
antenna nets in up to three passes whenever any is left, and splits every
signal net with more than 8 loads by place, with an ``sg13g2_buf_8`` beside
each group (commits d18fd30 and 8ccc986). The tap_tdo capacitance is the
listed item; everything else that had run passed: ``slack`` 63 of 63,
``clocks`` 30 of 30, ``bench`` 13 of 13, ``gatesim`` 16 of 16, ``coverage``,
``mutants``, ``equiv``, ``crossings``, ``macros``, ``power`` (66.7 mW) and
``ir`` (0.66% on VDD, 0.55% on VSS).

Run E9: the last round's repairs
================================

Commit 8ccc986 on a copy of run E8's build folder; only the scan-mode round
and the stages after it were made again::

   eco scan: 1 signal nets over a fanout of 8
   eco scan: 0 antenna nets left
   eco scan: final setup 4.049 ns, hold 0.031 ns
   eco: final setup 0.260 ns, hold 0.031 ns

``signoff run signoff/raintree.toml --only placement,structure,antenna,
equiv,parasitics,corners,slack,clocks,electrical,sdc,constrained,
exceptions,grid -j 4`` on run E9::

   SIGNOFF PARTIAL raintree (not signed off): 12 passed; open: electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, frozen, macros, routing, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

``antenna`` passed, ``electrical`` failed only on the listed ``tap_tdo``
pad, and ``slack`` passed 63 of 63 (setup +0.260 ns, hold +0.029 ns). DRC,
LVS, the routing, RTL and gate-level checks and the goals were not run on
run E9, whose routing differs from run E8's by the split net, its two
buffers and the antenna repair.

Run E10: the whole chip at commit dab5660
=========================================

A clean checkout of commit dab5660, whose flow, RTL, constraints, tests and
sign-off inputs are those of run E9 (commit 8ccc986), ``make signoff
THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` in an empty build folder. The
flow took 1 hour 48 minutes and the sign-off run 67 minutes; the own checks
followed. Every stage up to the resizing round gave logs equal to run E8's
line for line (thread count and times aside), and the scan-mode round gave
run E9's figures::

   eco scan: 1 signal nets over a fanout of 8
   eco scan: 0 antenna nets left
   eco scan: final setup 4.049 ns, hold 0.031 ns
   eco: final setup 0.260 ns, hold 0.031 ns

Sign-off::

   OPEN  electrical   19 of 28 items passed, 170 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tap_tdo/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   PASS  slack        63 of 63 items passed, 179 s
   PASS  clocks       30 of 30 items passed, 298 s
   PASS  gatesim      16 of 16 items passed, 990 s
   OPEN  routing      5 of 6 items passed, 1624 s
           fail top_layer: 66 nets above Metal5: clk on TopMetal2 at 105.000 720.000 um, ... [open: tool: ...]
   PASS  lvs          26 of 26 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 3904 s
   PASS  rtl          6 of 6 items passed, 4023 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN raintree (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The two groups that did not pass failed only on the items of
``signoff/pending``: the nine
``electrical`` items left are the ``tap_tdo`` pad's capacitance in each mode
and corner, and ``routing`` the top-layer tool item. The other groups pass:
design, size, placement, structure, bench (13 of 13), antenna, equiv,
parasitics, corners, slack (setup +0.260 ns, hold +0.029 ns), grid, clocks,
constrained, exceptions, sdc, coverage, crossings, gatesim (16 of 16, memory
BIST and the late start on both netlists), macros, power (66.7 mW), ir,
mutants, lvs, drc, rtl and goals. ``runs/signoff.csv`` was renewed by this
run. The own checks all pass::

   scan-shift PASS 24 chains, 427 to 440 flops, every bit arrived after exactly the chain length
   xcheck PASS 2270 signals known from cycle 8 to 408 after reset
   check-floorplan PASS (128 passed, 0 failed; utilization 53.84%)
   check-spares PASS (farthest flop 129.7 um from a spare cluster; decap in 92.4% of the free row sites)
   check-tm2 PASS
   check-top-layer PASS: 0 signal shapes above Metal5 outside the pad cells
   check-ir PASS: 0.829% at 1.25 times the workload's power (limit 2%)
   check-clock-slew PASS
   check-cells PASS (84,495 placed cells, plan 81,809, +3.3%; 2.56 times the 33,000 estimate)

The ``tap_tdo`` item against the kit's other pads: ``python3
scripts/pad_survey.py`` reads the pad pin of every output and bidirectional
pad in the kit's I/O Liberty at the three corners. Its slow-corner lines::

   corner                             cell                     pad pin   own pF tables to pF  load pF within
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadInOut16mA    inout      0.272         10.0   10.272 no
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadInOut30mA    inout      0.366         10.0   10.366 no
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadInOut4mA     inout      0.190         10.0   10.190 no
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadOut16mA      output     0.037         15.0   10.037 yes
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadOut30mA      output     0.037         30.0   10.037 yes
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadOut4mA       output     0.037         10.0   10.037 no
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadTriOut16mA   output     0.249         10.0   10.249 no
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadTriOut30mA   output     0.345         10.0   10.345 no
   sg13g2_io_slow_1p08V_3p0V_125C     sg13g2_IOPadTriOut4mA    output     0.166         10.0   10.166 no

The typical and fast corners give the same verdicts (own pins 0.16 to
0.35 pF). Every tri-state and bidirectional pad has delay tables to 10 pF
and so carries more than 10 pF with the 10 pF board load; the smallest,
``sg13g2_IOPadTriOut4mA``, would carry 10.17 pF. Only the plain 16 mA and
30 mA output pads cover the load, and they cannot turn off, which IEEE
1149.1 asks of TDO. The item stays listed with the chip's
``sg13g2_IOPadTriOut16mA`` at 10.25 pF; no pad was changed, since that
changes the chip's netlist and every stage after synthesis.

``make views pad-table picture-final`` on run E10 read back all 14 views; the
pad table and the layout picture came out byte for byte as on run E9.

The release run
===============

``signoff run signoff/raintree.toml --release -j 12`` at commit ff6a26b
(run E10's records on dab5660 and the reason texts of ``signoff/pending``,
with no change to the flow, RTL, constraints or tests), from a checkout in the project's workspace whose build folder is
run E10's, 60 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   19 of 28 items passed, 154 s
   FAIL  routing      5 of 6 items passed, 1108 s
   PASS  rtl          6 of 6 items passed, 3546 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL raintree (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults

A release run fails every open item, so the two listed items of
``signoff/pending`` fail here with the same figures as in run E10
(``tap_tdo`` at 10.25 pF; the top-layer tool item). Every other group
passed, as in run E10, and two more apply here: ``lock`` (the project's
copies equal the locked limits) and ``record`` (the run's figures within
2% of ``runs/signoff.csv``, 21 of 21).

Before and after
================

.. list-table:: Sign-off figures of the release runs
   :header-rows: 1

   * - Figure
     - E5 (fdfa58a), before the late-start fix
     - E6 (3742818)
     - E8 (27230c0)
     - E9 (8ccc986), partial run
     - E10 (dab5660), whole run
   * - bench, gatesim
     - 12 of 13, 14 of 16 (``test=latestart`` fails)
     - 13 of 13, 16 of 16
     - 13 of 13, 16 of 16
     - not run
     - 13 of 13, 16 of 16
   * - setup, hold (ns)
     - +0.323, +0.026
     - +0.187, +0.025
     - +0.260, +0.029
     - +0.260, +0.029
     - +0.260, +0.029
   * - register clock-pin slew at typical
     - 111.9 ps
     - 166.8 ps (fails)
     - passes
     - passes
     - passes
   * - die
     - 2,993.76 um
     - 3,024 um (fails the goal)
     - 2,993.76 um
     - 2,993.76 um
     - 2,993.76 um
   * - antenna, fanout
     - pass
     - pass
     - 2 nets, 1 net of 13 (fail)
     - pass
     - pass
   * - power, IR at 1.25 times
     - 66.0 mW, 0.85%
     - 66.8 mW, 0.81%
     - 66.7 mW, 0.83%
     - not run
     - 66.7 mW, 0.83%
   * - placed cells (plan 81,809)
     - 82,406
     - 84,016
     - 84,490
     - not counted
     - 84,495

E9 is remade by building commit 27230c0 at 12 threads (run E8) and then
making the same build folder at commit 8ccc986 with ``THREADS=8``, which
remakes the scan-mode round and the stages after it. Run E10 is the clean
checkout at one thread count (12) throughout: its scan-mode round gave E9's
figures, its layout picture is byte for byte E9's, and its sign-off figures
lie within 0.02% of E8's in ``runs/signoff.csv``.
