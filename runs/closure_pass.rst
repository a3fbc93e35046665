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

Runs E3 to E5: the last misses of E2
====================================

Run E3 was built from a clean checkout of commit 9d83ed4 at 8 threads, with
three changes against E2, each at the cause of one of E2's misses:

* The delay chains of the scan-mode stage and the SPI test-clock delays are
  don't-touch once built. E2's one scan-mode hold miss came from the
  resizing round turning a chain's last delay cell into a buffer. Marking
  each cell as it was made stopped the stage (ODB-0369, a cell hung on a
  don't-touch cell), so the stage marks them once every chain stands
  (commit 1647739; the tree stage's database of the first attempt was kept,
  since its script had not changed, and the tree and scan-mode stages are
  now separate targets).
* Clock pins farther than 400 um from their net's driver get a buffer
  beside them. E2's four clock pins over 150 ps at typical hung 700 to
  1,200 um from their driver. The tree stage buffered 31 such sinks, and the
  passes after its repair and at global route found none.
* The scan-mode ECO round ran the resizer's slew and capacitance repair on
  the extracted nets. On E2's database this left 40 pins over the slew
  limit (4 before), since the resizer sized its new buffers without their
  wires, so it was replaced before E3 reached that round: the driver of each
  pin over a limit is made stronger where that keeps the net, and a flop, a
  memory output or a single-size cell gets an ``sg13g2_buf_8`` beside it.
  On E2's database that left 2 slew and 8 capacitance pins at sign-off; the
  memory pins among them had not been found, because macro bus pins carry
  plain brackets in the timer's names (fixed in 39db94d).

E3's sign-off (stopped after the timing checks, when the fix below was
ready) passed the clock checks, so the clock-pin slew row was removed.
Electrical left the ``tap_tdo`` pad and two memory data pins at 0.614 and
0.600 ns against 0.595 ns. Slack failed on one endpoint in every mode,
``u_up_tone.ram_wdata[1]`` to ``u_up_tones`` ``A_DIN[1]``, -0.116 ns at
slow: the round had repaired hold before routing its stronger drivers, and
the faster edge broke a hold that had rested on a slow one.

Run E4 (commit 757ba19) took E3's database up to the mission-mode round and
gave the drivers a round of their own (``eco_drive.tcl``), which routes and
extracts its changes; the resizing round then repairs mission-mode hold on
those wires (it had skipped hold whenever setup met its margin), and the
scan-mode round repairs scan-mode hold last. Its sign-off, stopped once E5
was ready, passed slack in every mode and corner (63 of 63) and the clock
checks (30 of 30); electrical left the ``tap_tdo`` pad and one memory data
pin, ``u_dn_tones`` ``A_DIN[51]``, at 0.610 ns.

Run E5 (commit fdfa58a, pending rows of 36cef2b) holds memory inputs to
0.54 ns in the drive round, 9% under their limit, since sign-off read them
up to 3% above the flow's extraction. Every stage up to the mission-mode
round is E3's: the content of their inputs is the same at E5's commit, so
the flow's stamps kept them, and they are what a clean checkout of that
commit builds at 8 threads.

.. list-table:: Flow figures, runs E3 to E5 (slow corner for setup, fast for hold)
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 59 fanout buffers, 31 buffers beside far sinks; balance 991, 139
       and 7 delay cells (1,137), latest branch 5.048 ns; insertion 4.994 ns
       mean, skew 0.629 ns; macro offsets 0.538 to 0.563 ns; 4,127 hold
       buffers
   * - scan-mode stage
     - SPI shifter 2.143 ns ahead before 19 delay cells, 0.078 ns after;
       242 delay cells after the test pads, 100 hold buffers; hold +0.009 ns
   * - global route
     - setup -0.077 ns and hold -0.305 ns (a ``tap_trst_n`` removal path,
       repaired in the ECO rounds) after repair to a 0.3 ns margin
   * - detailed route
     - antenna rounds of 34 and 6 diodes, then clean
   * - mission-mode round
     - -0.935 ns before, +0.363 ns and hold -0.013 ns routed
   * - drive round (E5)
     - 15 drivers made stronger and 13 buffered (6 memory inputs over
       0.54 ns among the pins); hold -0.200 ns routed
   * - resizing round (E5)
     - 20 hold buffers; setup +0.323 ns, hold +0.030 ns
   * - scan-mode round (E5)
     - scan-mode hold +0.030 ns, no repair needed
   * - last figures of the flow (E5)
     - setup +0.323 ns, hold +0.030 ns; design area 2,873,208 um2 (59%)

Tool lines of runs E3 to E5
---------------------------

The stop of E3's first scan-mode stage, E3's and E5's far-sink passes (tree,
after its repair, global route twice), the flow's ECO lines and sign-off's
lines (``electrical`` and ``slack``) on each variant::

   Error: cts_scan.tcl, 75 ODB-0369
   clock sinks: 31 buffers beside sinks over 400 um from their driver
   clock sinks: 0 buffers beside sinks over 400 um from their driver
   eco scan: final setup 4.099 ns, hold -0.116 ns                       (E3)
   eco drive: 6 memory inputs over 0.54 ns of slew                      (E5)
   eco drive: 101 pins over a slew or capacitance limit, 15 drivers to be made stronger, 13 to get a buffer
   eco drive: routed setup 4.110 ns, hold -0.200 ns, 31 pins over a slew or capacitance limit
   eco size: routed setup 0.323 ns, hold 0.030 ns
   eco scan: final setup 4.114 ns, hold 0.030 ns
   eco: final setup 0.323 ns, hold 0.030 ns

   resizer's repair in the scan-mode round, on E2's database:
     fail slew/func/slow_1p08V_125C: 40 pins over; worst u_core.u_dn_txbuf.bist_enable_next$_DFF_PN0_/D 4.435 ns (at most 2.507)
   driver strengthening on E2's database, before macro bus pins were found:
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_dn_tones.u_macro/A_DIN[62] 0.9249 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_pad_tap_tdo/pad 1.025e+04 fF (at most 1e+04), u_core.u_dn_tones.u_macro/A_DOUT[61] ...
   E3:
     fail hold/func/slow_1p08V_125C: -0.11576 ns (at least 0), u_core.u_up_tone.ram_wdata[1]$_DFF_PN0_/Q to u_core.u_up_tones.u_macro/A_DIN[1]
     fail pending/slew/*: nothing fails under the pending row raintree:clocks:slew/*: remove the row
   E4:
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_dn_tones.u_macro/A_DIN[51] 0.6096 ns (at most 0.5952)
   E5:
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tap_tdo/pad 1.025e+04 fF (at most 1e+04)

.. list-table:: E2's misses before and after (sign-off figures)
   :header-rows: 1

   * - Miss
     - Run E2
     - Run E5
   * - scan-mode hold
     - -0.064 ns, one endpoint (``spi_cs_n``)
     - met, +0.026 ns worst hold in any mode
   * - clock-pin slew at typical
     - 4 pins, worst 215 ps
     - none; worst 111.9 ps
   * - slew at slow
     - 4 pins, worst 3.21 ns against 2.51 ns
     - none
   * - capacitance
     - 13 pins at slow: the ``tap_tdo`` pad, flops up to 367 fF, memory
       outputs up to 79 fF
     - the ``tap_tdo`` pad alone, 10.25 pF
   * - setup, slow
     - +0.130 ns
     - +0.323 ns

Run E5: sign-off
----------------

Two sign-off runs read E5's layout side by side, ``make signoff THREADS=8
SIGNOFF_ARGS="-j 8 --record"`` and ``signoff run signoff/raintree.toml
--release``. The first was killed by the kernel for want of memory after its
``crossings`` check (the two runs' DRC, LVS and gate-level jobs together),
so it was repeated alone, ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12
--record"`` (68 minutes), which renewed ``runs/signoff.csv``. Both completed
runs gave the same results check by check, but for ``drc``, where the
release run leaves the kit's extra rules out (591 rules) and the other ran
them (863 rules); both passed. The release run counts open items as
failures:

.. list-table:: Sign-off of run E5, release run
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - 63 of 63; setup +0.323 ns (slow, mission and BIST), hold +0.026 ns
       (fast, scan and mission), the flow's last figures +0.323 and
       +0.030 ns
   * - clocks
     - 30 of 30; worst clock-pin slew 111.9 ps at typical
   * - electrical
     - only the ``tap_tdo`` pad, 10.25 pF against 10 pF (listed)
   * - equiv, rtl
     - 6 of 6 each; 11,695 register next states and 2,384 macro inputs of
       the final netlist proved equal to the RTL
   * - drc, lvs, antenna, macros, grid
     - 3 of 3 (591 rules and density, 0 violations; the extra rules are
       left out of a release run), 26 of 26, 1 of 1, 15 of 15, 11 of 11
   * - power, ir
     - 66.0 mW in the full-load window; static drop 0.68% on VDD and 0.55%
       on VSS
   * - gatesim
     - 14 of 16; ``test=mbist`` passes on both netlists, the two failing are
       ``test=latestart`` (V1)
   * - bench, coverage, mutants
     - ``test=latestart`` fails (V1), which stops coverage and mutants
   * - routing
     - 5 of 6; ``top_layer`` counts the 66 port nets on the bond pads (tool
       item)
   * - record
     - 19 of 20; power 66.0 mW against run E1's recorded 78.2 mW

Verdict lines::

   make signoff:  SIGNOFF OPEN raintree (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   --release:     SIGNOFF FAIL raintree (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, routing, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had no copy of the locked limits beside the build folder;
``signoff run signoff/raintree.toml --only lock`` from the project's root
passes (2 of 2 items). The own checks of ``make signoff`` all passed: scan
shift through all 24 chains, the four-state reset run, the floorplan, spare
clusters (farthest flop 130.4 um) and decap (92.6%), TopMetal2 spacing, the
top layer, IR at 1.25 times the workload (0.851% on VDD, 0.687% on VSS),
the clock-pin slew and the placed cells (82,406 against the plan's 81,809,
2.50 times the estimate).
