=============
Closure pass
=============

The chip was built again from the frozen RTL (commit 3abd261) with the
closure changes of the flow, in an empty build folder, and the whole
sign-off run was made on it (``make signoff THREADS=12 SIGNOFF_ARGS="-j 12
--record"``). Stages were remade by the content of their inputs; the flow
through global route ran with 8 threads, the stages after it with 12.

Run E1: flow of commit 319fdc5
==============================

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 62,762 logic cells, core 2,207.52 um at 53.0%
   * - clock tree
     - insertion 3.361 ns mean, skew 0.708 ns, 129 balance cells, 41 branch
       taps, macro offsets 0.494 to 0.561 ns, 2,020 hold buffers; setup
       +0.052 ns, hold +0.025 ns (placement parasitics)
   * - scan-mode stage
     - SPI shifter's test clock 0.044 ns from the mean, 162 delay cells after
       the test input pads, 30 hold buffers; scan hold +0.030 ns
   * - global route
     - no overflow; -1.017 ns before repair, +0.278 ns after it (0.3 ns
       aim), hold -0.021 ns
   * - detailed route
     - no violation; antenna rounds of 31 and 6 diodes, then none
   * - ECO, mission-mode round
     - sign-off parasitics and libraries: -0.265 ns before the round; +0.140
       ns after its repair, read -0.837 ns once routed (buffers of the
       round's own electrical repair, sized without wires)
   * - ECO, resizing round
     - +0.135 ns, hold +0.027 ns on the routed and extracted chip
   * - ECO, scan-mode round
     - 7 drivers made stronger, 1 hold buffer; mission mode +0.136 ns and
       +0.030 ns, scan mode 3.048 ns and 0.030 ns
   * - fill
     - GatPoly 18.7%, Metal1 to Metal5 43.3, 40 to 45, 51.3, 52.8 and 53.1%
       of the die (329 s)

The flow's last slack and sign-off's, both at max RC (slow) and min RC
(fast), mission mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow (``eco_report.tcl``)
     - Sign-off
   * - setup, slow
     - +0.136 ns
     - +0.1356 ns
   * - hold, fast
     - +0.030 ns
     - +0.0293 ns

Sign-off
--------

Slack passed in every mode and corner (63 of 63 items: setup, hold,
recovery, removal, scan mode included), antenna passed, and the port skew
of scan mode passed. Two faults of the flow showed up:

* ``make signoff`` depended on the GDS and the LVS netlist but not on the
  database, so a copy of the database from before the last ECO round was read
  beside a newer GDS, and LVS failed its ``gds/wires`` and ``gds/cells``
  items (558 shapes, 57 cells). The target now depends on the database; the
  run was stopped and made again.
* Equivalence failed::

     fail registers: 1630 of 10655 registers' next states differ from the synthesised netlist: u_core.u_dn_tone.u_rx.angle[0], ...

  The 1,630 registers are those of four register trees that the tree builder
  had split off below clock gates of the per-tone units (740 in each receive
  pass, 75 in each transmit pass). The branch taps treated each tree's first
  buffer as a branch root and fed it from the ungated tree, which took the
  registers off their gates. The gate-level runs had passed on this netlist.
  The clock tree stage now gives such a tree to its gate and moves no root
  that is fed through a gate (commit 9ecfb2b); every stage from the clock
  tree on was built again (run E2).

The verdict lines of the whole run on E1 (``runs/signoff.csv`` holds its
figures)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 68 s
   OPEN  bench        12 of 13 items passed, 71 s
   OPEN  coverage     1 of 2 items passed, 95 s
   OPEN  mutants      0 of 1 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 170 s
   OPEN  electrical   10 of 28 items passed, 172 s
   PASS  slack        63 of 63 items passed, 192 s
   PASS  corners      15 of 15 items passed, 192 s
   PASS  constrained  26 of 26 items passed, 269 s
   OPEN  clocks       27 of 30 items passed, 269 s
   PASS  sdc          31 of 31 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 270 s
   PASS  grid         11 of 11 items passed, 306 s
   PASS  crossings    21 of 21 items passed, 798 s
   FAIL  equiv        5 of 6 items passed, 916 s
   OPEN  gatesim      14 of 16 items passed, 1262 s
   PASS  macros       15 of 15 items passed, 1264 s
   OPEN  routing      5 of 6 items passed, 1310 s
   PASS  power        4 of 4 items passed, 1402 s
   PASS  ir           2 of 2 items passed, 1776 s
   PASS  lvs          26 of 26 items passed, 2263 s
   FAIL  rtl          4 of 6 items passed, 4174 s
   OPEN  drc          3 of 12 items passed, 4425 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL raintree (not signed off): 19 passed; failed: equiv, rtl; open: bench, coverage, mutants, gatesim, routing, drc, clocks, electrical

Besides the equivalence fault above:

* ``rtl`` failed for the same cause, with more registers (2,478 of 11,228,
  among them the downward hop ARQ's receive registers) and 652 memory
  inputs; the check compares with the RTL, where the branch taps' gating
  fault shows in every register whose next state reads the ungated ones.
* ``drc`` passed every density rule (GatPoly 18.7% and Metal2 40% of the
  die, every 800 um window of Metal2 to Metal4 over 25%) and failed only on
  the fill's drawing grid: 1,099,201 of 1,503,217 fill boxes off the 5 nm
  grid, because the region fill places each polygon's pattern where it fits
  best. The fill now moves every box to the grid (commit ec0040f); on E1's
  layout no fill box is then off the grid, and the kit's density deck
  (``run_drc.py --density_only``) passes on that fill ("No DRC violations
  detected", 621 s); the whole deck was not run on it.
* ``clocks`` kept four clock pins of ``u_dn_tone.ram_addr`` over 150 ps at
  typical (226 ps): the registers hang on an upper net of the tree, 700 um
  from its driver. ``electrical`` kept the items listed in the open items.
* The own checks of ``make signoff`` passed: floorplan (128 items), spare
  clusters (farthest flop 130.4 um), decap (92.9% of the free sites),
  TopMetal2 spacing, the top-layer check (no signal shape above Metal5
  outside the pad cells), and IR at 1.25 times the workload (power 78.19 mW
  in the full-load window, 1.004% on VDD and 0.819% on VSS).

Run E2: branch taps off
=======================

Every stage from the clock tree on was built again with the taps off
(flow of commit ec0040f, 12 threads), and sign-off was run on it with
``--only`` for every check that reads the layout or its netlists except
``rtl`` (about 70 minutes), into ``build/signoff/e2``. The bench, coverage
and mutant checks read only the RTL and the bench, and their E1 results
stand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - latest branch 5.045 ns, insertion 4.992 ns mean, skew 0.625 ns, 1,143
       balance cells, 4,162 hold buffers; macro offsets 0.538 to 0.562 ns
   * - scan-mode stage
     - SPI shifter 2.140 ns ahead before 19 delay cells, 0.075 ns after; 242
       delay cells after the test pads, 87 hold buffers; hold +0.030 ns
   * - ECO rounds
     - mission-mode round -0.276 ns before, +0.038 ns routed; resizing
       +0.149 ns; scan-mode round 9 drivers made stronger, 2 hold buffers,
       scan hold -0.075 ns on one endpoint once routed
   * - last figures of the flow
     - setup +0.130 ns, hold +0.031 ns (mission mode); design area
       2,871,927 um2 (59%)

.. list-table:: The flow's last slack and sign-off's, run E2
   :header-rows: 1

   * - Corner
     - Flow
     - Sign-off
   * - setup, slow, mission mode
     - +0.130 ns
     - +0.1300 ns
   * - hold, fast, mission mode
     - +0.031 ns
     - +0.0314 ns
   * - hold, fast, scan mode
     - -0.075 ns
     - -0.0641 ns

Equivalence passes (6 of 6 items), so the tree fault of E1 is gone. Slack
fails on one endpoint in scan mode, ``spi_cs_n`` to the chip-select
synchronizer's first stage: the resizing round made the last delay cell of
that pad's chain an ``sg13g2_buf_2``, since the chains are not held against
resizing. The own checks on E2's layout pass: floorplan, spare clusters
(farthest flop 130.4 um), decap (92.6%), TopMetal2 spacing, the top layer,
the placed cells (82,324 against the plan's 81,809) and the scan shift
through all 24 chains. Gate-level runs pass on both netlists but for
``test=latestart`` (``test=mbist`` included), and LVS passes (26 of 26). No
fill box of E2's stream is off the 5 nm grid (1,487,707 boxes).

The DRC deck passes on E2's merged GDS; its only failed item is the open-item
row of the fill density, which nothing fails under any more and which is
removed. The ``goals`` check reports no bench figures, since the ``--only``
run left the bench out (die_area_um2 8,962,600 passes). Verdict line of the
run::

   SIGNOFF FAIL raintree (not signed off): 16 passed; failed: drc, slack, goals; open: gatesim, routing, clocks, electrical; not run: lock, design, bench, coverage, mutants, rtl, frozen, rebuilt, levels, faults, record
