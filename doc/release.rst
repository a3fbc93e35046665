=================
Release notes 1.0
=================

Release 1.0 hands Raintree-WPR to chip integration as a routed, filled and
extracted chip with its views, its pad table and its run records. The
design is not signed off (Sign-off below).

Contents
========

The release holds the RTL of the chip and its pads, the reference model, the
top-level testbench and the unit tests, the constraints of the three modes,
the flow from synthesis to the merged stream, the sign-off configuration with
the locked limits and the open-item list, and the documents: the
specification, the interface, the integration notes, the floorplan, the back
end, the unit chapters, the test plan, the design review and the pad order
and bonding table.

Release 1.0 contains the late-start fix of design review V1: a side whose
training took the far end's B as A turns its received bins by half a turn
(specification, Link operation, Start-up).

Sign-off
========

Run E8 built a clean checkout of commit 27230c0 at 12 threads and ran
``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` (run record
"Release run")::

   SIGNOFF FAIL raintree (not signed off): 25 passed; failed: antenna, electrical; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The late start's checks pass (``bench``, ``gatesim`` with memory BIST and
the late start on both netlists, ``coverage``, ``mutants``), and so do
``slack`` (setup +0.260 ns), ``clocks``, ``equiv``, ``crossings``,
``macros``, ``lvs``, ``power`` (66.7 mW) and ``ir``. Its two failures, two
antenna nets and one net of fanout 13, were left by the ECO rounds and are
repaired in the last round since commit 8ccc986. Run E9 remade E8's build
from that round on; a partial sign-off run on it passed ``antenna``,
``slack`` (hold +0.029 ns), ``clocks`` and the other timing and constraint
checks, with ``electrical`` open only on the listed ``tap_tdo`` pad. DRC,
LVS, the routing, RTL and gate-level checks and the goals were not run on
run E9, and no whole sign-off run has been made at the release commit.

The lock check has nothing to compare in a build folder outside the
project's workspace; run from the project's root, ``signoff run
signoff/raintree.toml --only lock`` passes (2 of 2 items). A release run,
``signoff run signoff/raintree.toml --release``, which fails every open
item, was not made on runs E8 and E9.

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
     - ``build/views`` (each view read back; 14 views on run E9)
   * - pad order and bonding table
     - ``make pad-table``
     - ``doc/pads.rst``, ``doc/pads.csv`` (unchanged by run E9's DEF)
   * - sign-off figures
     - ``make signoff SIGNOFF_ARGS="--record"``
     - ``runs/signoff.csv``
   * - layout picture
     - ``make picture-final``
     - ``runs/layout.png``

The integration notes give the supplies, reset, clocks, SPI and TAP timing,
test mode and scan, memory BIST and the views, with the power and IR figures
of run E8.

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``tap_tdo`` pad capacitance
     - 10.25 pF against the tri-state pad's 10 pF tables
     - the 10 pF board load and the pad's own 0.249 pF pin
   * - routing top layer (a tool item)
     - 66 port nets counted above Metal5
     - the sign-off check counts the bond pads on TopMetal2; the own check
       finds no signal wire or via above Metal5 outside the pad cells
   * - clock insertion delay
     - 4.92 ns mean at the slow corner, skew 0.49 ns (run E8)
     - the tree is balanced to its latest gated branch; no limit is broken,
       and the scan inputs carry delay chains against it
