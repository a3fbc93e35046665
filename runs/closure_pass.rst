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
