=================
Release notes 1.0
=================

Release 1.0 hands Raintree-WPR to chip integration as a routed, filled and
extracted chip with its views, its pad table and its run records. The
design is not signed off: the sign-off run passes or has nothing to judge in
every check but six open groups, each of which stands on an item of the
open-item list with its figure and cause (Open items below).

Contents
========

The release holds the RTL of the chip and its pads, the reference model, the
top-level testbench and the unit tests, the constraints of the three modes,
the flow from synthesis to the merged stream, the sign-off configuration with
the locked limits and the open-item list, and the documents: the
specification, the interface, the integration notes, the floorplan, the back
end, the unit chapters, the test plan, the design review and the pad order
and bonding table.

The layout of the release is run E5 (run record "Closure pass"), built at 8
threads by the flow of commit fdfa58a. Its stages up to the mission-mode ECO
round come from the clean checkout of run E3, whose inputs' content is the
same. The commits after fdfa58a change documents, records and the open-item
list only, so the flow's inputs at the release commit are those of run E5;
a second build from a clean checkout of the release commit was not run.

Sign-off
========

Both runs read the layout of run E5, with the open-item list of commit
36cef2b:

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"``::

   SIGNOFF OPEN raintree (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

A first ``make signoff`` beside the release run was killed for want of
memory, so it was repeated alone.

``signoff run signoff/raintree.toml --release``::

   SIGNOFF FAIL raintree (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, routing, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The release run treats every open item as a failure, so its verdict is
FAIL while any item is open. Its ``record`` check compared the figures with
those of run E1 in ``runs/signoff.csv`` (78.2 mW against E5's 66.0 mW);
the ``--record`` run of ``make signoff`` renews that file. Every other check
of the release run passed: ``design``, ``size``, ``structure``,
``placement``, ``equiv``, ``rtl``, ``antenna``, ``parasitics``, ``corners``,
``slack`` (setup +0.323 ns, hold +0.026 ns), ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``crossings``, ``grid``, ``macros``,
``drc`` (the kit's extra rules are left out of a release run above 10,000
cells; ``make signoff`` ran them, 863 rules, and passed), ``lvs``, ``power`` (66.0 mW), ``ir`` and ``goals``. The lock check had nothing to compare in the
build folder, which lies outside the project's workspace; run from the
project's root, ``signoff run signoff/raintree.toml --only lock`` passes
(2 of 2 items). The project's own checks (``make own-checks``) all passed in the repeated run: scan shift, the four-state reset run, floorplan, spare clusters and decap, TopMetal2 spacing, the top layer, IR at 1.25 times the workload (0.85%), clock-pin slew and placed cells.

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
     - ``build/views`` (each view read back; 14 views on run E5)
   * - pad order and bonding table
     - ``make pad-table``
     - ``doc/pads.rst``, ``doc/pads.csv`` (unchanged by run E5's DEF)
   * - sign-off figures
     - ``make signoff SIGNOFF_ARGS="--record"``
     - ``runs/signoff.csv``
   * - layout picture
     - ``make picture-final``
     - ``runs/layout.png``

The integration notes give the supplies, reset, clocks, SPI and TAP timing,
test mode and scan, memory BIST and the views, with the power and IR figures
of run E5.

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - late start (design review V1): bench run ``test=latestart`` and its
       gate-level runs; the coverage and mutant checks stop on it
     - the link is not up 177 symbols after the start
     - a side that starts while its neighbour sends training B trains on the
       wrong sign; a training rule with B of alternating sign was tried and
       broke the drift and workload runs (design review V1 and V5)
   * - ``tap_tdo`` pad capacitance
     - 10.25 pF against the tri-state pad's 10 pF tables
     - the 10 pF board load and the pad's own 0.249 pF pin
   * - routing top layer (a tool item)
     - 66 port nets counted above Metal5
     - the sign-off check counts the bond pads on TopMetal2; the own check
       finds no signal wire or via above Metal5 outside the pad cells
   * - clock insertion delay
     - 4.99 ns mean at the slow corner, skew 0.63 ns
     - the tree is balanced to its latest gated branch; no limit is broken,
       and the scan inputs carry delay chains against it
