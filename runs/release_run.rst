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
