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

Run E10 built a clean checkout of commit dab5660 at 12 threads and ran
``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` (run record
"Release run")::

   SIGNOFF OPEN raintree (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check group passes but ``electrical`` and ``routing``, which fail
only on the two open items below: ``bench`` (13 of 13), ``gatesim`` (16 of
16, memory BIST and the late start on both netlists), ``coverage``,
``mutants``, ``slack`` (setup +0.260 ns, hold +0.029 ns), ``clocks``,
``equiv``, ``crossings``, ``macros``, ``antenna``, ``drc``, ``lvs``,
``rtl``, ``power`` (66.7 mW), ``ir`` and ``goals`` among them. Every own
check passes. The commits after dab5660 change records, documents, the
reason texts of the open-item list and a survey script of the kit's pads
only.

The release run, ``signoff run signoff/raintree.toml --release``, fails
every open item. At commit ff6a26b (run E10's records on dab5660) on run
E10's build, from a checkout in the project's workspace, where the lock
check compares the project's copies of the locked limits, it gave::

   SIGNOFF FAIL raintree (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults

Its two failures are the two open items below, with run E10's figures;
``lock`` and ``record`` passed as well.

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
     - ``build/views`` (each view read back; 14 views on run E10)
   * - pad order and bonding table
     - ``make pad-table``
     - ``doc/pads.rst``, ``doc/pads.csv`` (unchanged by run E10's DEF)
   * - sign-off figures
     - ``make signoff SIGNOFF_ARGS="--record"``
     - ``runs/signoff.csv``
   * - layout picture
     - ``make picture-final``
     - ``runs/layout.png``

The integration notes give the supplies, reset, clocks, SPI and TAP timing,
test mode and scan, memory BIST and the views, with the power and IR figures
of run E10.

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
     - 4.92 ns mean at the slow corner, skew 0.49 ns (runs E8 and E10)
     - the tree is balanced to its latest gated branch; no limit is broken,
       and the scan inputs carry delay chains against it
