========
Back end
========

The back end takes the placed database of the placement stage to a merged
GDS and an LVS netlist. Each stage is an OpenROAD or KLayout script that reads
the checkpoint before it and writes its own, and ``flow/backend.mk`` holds the
settings of every stage and the make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
   * - ``cts``
     - ``flow/cts.tcl``
     - ``8_cts.odb``
   * - ``groute``
     - ``flow/groute.tcl``
     - ``9_groute.odb``
   * - ``route``
     - ``flow/droute.tcl``
     - ``10_route.odb``
   * - ``spares``
     - ``flow/spares.tcl``
     - ``11_spares.odb``
   * - ``decap``
     - ``flow/decap.tcl``
     - ``12_decap.odb`` and its extracted parasitics
   * - ``eco``
     - ``flow/eco.tcl``
     - ``13_final.odb``, ``final.def`` and ``final_lvs.v``
   * - ``gds``
     - ``flow/sealring.py``, ``flow/gds.py``, ``flow/fill.py``
     - ``final.gds``
   * - ``lvsnet``
     - ``flow/eco.tcl``
     - ``final_lvs.v``
   * - ``backend-checks``
     - ``scripts/check_spares.py``, ``scripts/check_tm2.py``
     - none

Timing stages load the slow and the fast corner together and read the
mission-mode constraints. Setup is repaired against the slow corner and hold
against the fast one, with 0.05 ns of setup margin and 0.03 ns of hold margin.
``scan_en`` is freed from its case analysis during repair, so that the scan
shift paths get hold repair too.

Clock tree
==========

The IHP cells allow a fanout of 8, clock nets included. The tree is built with
sink clusters of at most 8 registers within 100 um, buffers every 200 um
along the trunk, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` in
the tree and ``sg13g2_buf_16`` at the root. The tree builder gives a small
gated branch (16 or 32 registers) a single buffer, so the stage splits every
clock net with more than 8 loads. Its sinks are halved across their longer
spread until each group has 8 at most, and each group gets an ``sg13g2_buf_8``
at its centre. The TAP's falling-edge registers hang behind an inverter on
``tap_tck`` where the tree builder does not go, and the global route stage
splits those nets in the same way.

Far sinks
---------

The tree builder and the resizer's long-wire buffers left a few registers
700 to 1,200 um from the driver of their net, where the pin sees the slope of
the whole wire (four clock pins at up to 215 ps at the typical corner in run
E2, against 150 ps). After the tree and the fanout split, after the repair
that follows the tree and again at global route, every clock pin farther
than 400 um from its net's driver is moved to an ``sg13g2_buf_8`` beside it,
with the far pins grouped by the 100 um cluster diameter.

Branch balance
--------------

Every unit gates its idle register groups, so ``clk`` reaches its registers
through 35 clock gates and the ungated branch. The tree builder hangs each
gate's clock pin, and the input of each register tree that it splits off,
low in the tree, and the latest branch sets the balance target at about
5.0 ns at the slow corner. The stage measures the mean arrival of the
registers behind every branch root (a gate, or a register tree's first
buffer) and puts a chain of ``sg13g2_buf_2`` delay cells, each counted as
0.12 ns, at every root that is early against the latest branch with 100
registers or more, in up to four rounds.

Feeding late roots from higher in the tree (branch taps) brought the mean
insertion to 3.36 ns, but moved 1,630 registers of the per-tone units off
their clock gates, and two variants that kept the gates left the latest
branch at 4.6 to 4.8 ns (run record "Clock tree rebuild"). The taps were
therefore taken out of the flow.

Macro clocks
------------

The macros' hold requirement on address and data (0.85 ns slow, 0.34 ns fast)
is longer than a flop's clock-to-output, so each macro is clocked ahead of the
registers that drive and capture it. The offset is 0.55 ns at the slow
corner, within the planned 0.5 to 0.6 ns, and it also adds to the read path.

Before the tree is built, the clock pins of the macros (``A_CLK``,
``A_BIST_CLK`` and, on the two-port macros, ``B_CLK`` and ``B_BIST_CLK``) are
taken off their nets, so the tree balances the registers alone. After the
branch balance each macro gets two clock buffers (``sg13g2_buf_8``). The
first is hung on a net of the register tree whose driver arrives early
enough and stands beside that driver, so the tree sees one more pin. The
second stands beside the macro and drives all its clock pins, whose slew
limit is 0.38 ns. A tap is chosen by the driver's arrival plus an estimate of
the buffers and the wire (0.3 ns and 0.4 ps per um), and each round corrects
the estimate of each macro by what it measured. Nets with eight loads are
passed over, and taps within 300 um of the macro's clock pins are tried
first. Each macro keeps the best tap of six rounds, and one that stays more
than 0.025 ns early gets ``sg13g2_buf_1`` delay cells ahead of its first
buffer. The sizes of the delay cells, then of the two buffers, are tried at
every drive strength for all macros at once, each trial estimated afresh,
and each macro keeps the sizes nearest 0.55 ns (``macro_clocks.rpt``). Each delay cell's net takes a ``_net`` suffix, since a Verilog
netlist keeps one name space for cells and wires.

The registers of a macro are those in the fan-in of its inputs and the
fan-out of its outputs, found by the timer. The offset is the mean clock
arrival of those registers minus the mean arrival at the macro's clock pins,
both at the slow corner with propagated clocks.

Figures
-------

At the slow corner, after the repair of the clock tree stage, with
placement parasitics (run records "Full pass", "Clock tree rebuild" and
"Closure pass"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Full pass
     - Branch taps (run E1)
     - Balance only (run E2)
     - Far sinks buffered (run E5)
   * - register insertion delay, mean (ns)
     - 4.91
     - 3.36
     - 4.99
     - 4.99
   * - register skew (ns)
     - 0.63
     - 0.71
     - 0.63
     - 0.63
   * - balance delay cells
     - 1,094
     - 129
     - 1,143
     - 1,137
   * - macro offsets (ns)
     - 0.46 to 0.59
     - 0.49 to 0.56
     - 0.54 to 0.56
     - 0.54 to 0.56
   * - hold buffers
     - 4,095
     - 2,020
     - 4,162
     - 4,127

After the tree
--------------

The stage reads the mission-mode constraints again with
``::clock_tree_built`` set, so the port budgets count from the clock arrival,
and then repairs slew, capacitance and fanout, setup and hold. It writes the
insertion delay, the skew of the ``clk`` registers, each macro's offset and
the number of hold buffers to ``cts_clock.rpt``.

Scan mode
---------

A stage of its own follows under the scan constraints (``cts_scan.tcl``,
run record "Scan-mode hold, removal and skew"). The SPI shifter takes clk
through the clock mux in test mode, so delay cells go ahead of the mux's clk
input alone until its registers are at the mean. The tester drives
``scan_en``, ``rst_n``, the scan inputs and the SPI pins with no hold time
against the whole insertion delay, so a chain of ``sg13g2_dlygate4sd3_1``
goes right after each of those pads, sized from the worst slack at each
corner; a hold repair under the scan constraints takes what is left. The
delay cells of the chains and of the SPI test clock are don't-touch, because
a resizing round of run E2 turned one of them into a buffer and the chain
lost its hold margin.

Routing
=======

Signals are routed on Metal2 to Metal5, with Metal1 only inside the cells'
pin access. The floorplan sets the tracks of Metal1 to Metal5 to the cells'
grid (0.48 um in x, 0.42 um in y), since the kit's own tracks miss it. Global
routing leaves part of each layer's capacity unused: 65% on Metal2, 50% on
Metal3 and 15% on Metal4 and Metal5.

Global routing gives up after 30 rounds of congestion repair and keeps the
routes with their overflow, so that the stage always reports. The macro
blockages are not extended: an extension of two gcells left 9,227 overflows
at the macros' edges on the first full-size run. Most of the overflow that
remained came from cells placed in the 55 um channels between two macros
stacked with their pin edges apart, whose routes could only leave the
channel straight across a macro, where the vertical layers are blocked. The
floorplan therefore puts a placement blockage over every channel between
macros narrower than 100 um.

The global route stage routes, repairs timing against the routed estimate to
0.3 ns of setup margin, since sign-off's max RC on the routed wires reads 0.3
to 0.5 ns worse (the changed nets are routed again incrementally) and inserts
``sg13g2_antennanp`` diodes where a net breaks the antenna rule. Detailed
routing starts only when global routing has no overflow and the timing at
global route is within a few tenths of a nanosecond of closure, since a
repair after detailed routing costs another full detailed route. The detailed
route stage runs up to 64 iterations, then checks antennas and, in up to
three rounds, repairs them with one diode pass aimed at half the limit and
routes again. A round runs whatever the router's own check says, since
sign-off's ratios ran up to 1.5 times the router's on two nets of the full
pass.

Last timing fixes
=================

The decap stage extracts the parasitics of the finished layout after it has
written its checkpoint, because extraction drops the router's patches from
the database in memory. It extracts them as sign-off does: the kit's rules,
the kit's cut resistances, and the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one. The last stages time with the libraries
that sign-off reads, the platform's cell views and run-time copies of its
memory views with the output pin limit in picofarads. On the full pass's
layout and sign-off's own parasitics these gave sign-off's -0.884 ns
exactly, where the kit's cell views gave -1.150 ns.

Five rounds follow, each a stage with its own checkpoint:

* The mission-mode round (``eco.tcl``) removes the decap and fill cells,
  repairs slew and capacitance with the case analysis of the mission-mode
  constraints lifted (the test controls and the memory test's mode switch in
  the other modes) and a 20% margin, repairs setup to 0.1 ns and hold, and
  routes the changed nets again. The nets of its own new buffers have no
  extracted wires, so it times them without wires: on run E1 it ended at
  +0.140 ns, which read -0.837 ns once routed.
* The drive round (``eco_drive.tcl``) takes every pin that is over a slew or
  capacitance limit on the extracted wires, and memory inputs over 0.54 ns
  of slew (9% under the macros' own limit, since sign-off read two of them
  up to 3% above the flow's extraction on run E3). The driver of each is
  made stronger where that keeps its net: a buffer or an inverter by two
  sizes, another logic cell by one size where the library has it. A flop, a
  memory output or a cell with a single size gets an ``sg13g2_buf_8``
  beside it, which takes the whole net. Pad pins are left alone, since
  sign-off holds their load to their tables' range. The resizer's own
  repair is not used here, because it sizes its new buffers without their
  wires (on run E2's layout it left 40 pins over the slew limit where there
  had been 4). Register clock pins over 0.15 ns of slew at the slow corner
  (sign-off allows 150 ps at the typical corner, about 185 ps at the slow
  one) get an ``sg13g2_buf_8`` beside them, grouped by the cluster diameter
  as the far sinks of the tree stage are. Those are flops part-way along a
  long clock net, within the tree stage's reach of their driver: on run E6
  two boundary-scan flops 340 um from their driver, on a net that ran on to
  far-sink buffers 900 um away, read 206 ps here and 167 ps at sign-off's
  typical corner. The round routes its changes and extracts them.
* The resizing round (``eco_size.tcl``) works on those extracted wires and
  only resizes cells for setup, which keeps every net, and then repairs
  hold. The stronger drivers of the drive round speed up paths whose hold
  rested on a slow edge (a memory input at -0.12 ns on run E3, where hold
  had been repaired ahead of their routing).
* The scan-mode round (``eco_scan.tcl``) repairs hold and removal under the
  scan constraints. It also mends what the earlier rounds left: antenna
  nets, in up to three passes of repair and routing, and signal nets with
  more than 8 loads (antenna diodes aside), whose loads are grouped by the
  cluster diameter with an ``sg13g2_buf_8`` beside each group. Run E8 ended
  with two antenna nets after the resizing round and a memory bit-mask net
  of 13 loads, and sign-off failed both. The round routes its changes and
  writes ``13_scan.odb``.
* The last round (``eco_setup.tcl``) times the mission-mode paths again on
  the scan round's extracted wires. Where setup misses 0.1 ns, hold misses
  its margin or a memory output is over its capacitance limit, it resizes
  cells in place for setup, buffers such an output with an
  ``sg13g2_buf_8``, repairs hold and routes its changes. On run E11 the
  resizing round had routed at -0.056 ns and a memory output stood at
  66.5 fF against 64 fF. The round writes ``13_final.odb``, the DEF for the
  stream and the LVS netlist, and ``eco_report.tcl`` then reports the
  mission-mode timing of a fresh extraction.

The scan and last rounds repair hold through ``repair_hold``
(``flow/hold_tools.tcl``). When ``repair_timing`` picks a test input pad or
a cell of the don't-touch delay chain behind it as the driver, it finds no
load to buffer and stops with RSZ-3009. ``repair_hold`` reports that stop
and lets the round go on with what the repair had done. It stopped so in the
scan round of run E12, at a worst hold of +0.022 ns.

Spare cells
===========

A spare cluster holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an
``sg13g2_inv_1``, an ``sg13g2_mux2_1`` and an ``sg13g2_dfrbpq_1``. Every
input of the cluster is tied low by one of two ``sg13g2_tielo`` cells of the
cluster, so no tie drives more than 8 pins. The spare flop is not scanned and
is held in reset.

The clusters go in after detailed routing. Their centres start on a grid over
the core whose pitch is at most 200 um, so no point of the core lies more than
141 um from a grid point. Each cell takes the free row sites nearest its
point, and grid points without rows within a quarter pitch (under a macro, in
the keep-out) are left out. Then every flop is measured against the cluster
centres, and a flop beyond 150 um gets a cluster of its own at its place. The
new cells are fixed and marked do-not-touch, and their tie nets are routed
incrementally.

Decap and fill cells
====================

After the spare cells, every gap in the rows takes as many ``sg13g2_decap_8``
and ``sg13g2_decap_4`` cells as its width allows, and plain fill cells in the
rest. The requirement is decap in at least 80% of the row sites that no logic
or spare cell takes.

A decap cell placed after routing can break the Metal1 spacing (M1.b) against
a wire that the router laid next to its gap. The stage runs the router's own
checker over the die, and each decap cell under a marker is replaced by plain
fill cells of its width; the check then runs again.

Seal ring, fill and stream
==========================

The seal ring is drawn by the kit's generator (``sealring.py`` of the KLayout
technology, run as ``klayout -n sg13g2`` with ``PDK`` and ``KLAYOUT_PATH``
set) at the die size of the final DEF. The stream step reads the DEF with the
technology and cell LEFs and the kit's layer map, replaces every cell by its
GDS (standard cells, I/O cells, bond pad and SRAM macros), and copies the seal
ring's shapes into the design's top cell, so that the GDS holds no cell that
the database lacks.

Fill is drawn into the top cell on the kit's filler datatype (22) inside the
seal ring, the keep-out included. It keeps 2 um from the inner edge of the
seal ring and from every pad and bond pad. Activ and GatPoly fill stay outside
every cell outline, because no device layer may lie over a cell of the layout,
so they fill the keep-out, the space between the core and the pad ring, and
whatever the rows and macros leave open. Metal1 fill stays out of the standard
cells too, whose own Metal1 is dense. The macros keep Metal1 to Metal4 fill
out, since their own layout is dense there. Metal2 to Metal5 fill the routed
core between the wires, the macro channels and the open ground.

The fill is sized for margin over the kit's density rules: at least 17%
GatPoly and 38% Metal2 over the die, at least 28% of Metal2, Metal3 and Metal4
in every 800 um window, and Metal3 to Metal5 well under the maximum of 60% over
the die. Each layer is filled with KLayout's region fill in passes, largest
boxes first, each pass in what the earlier ones left. Sizes are x by y:

.. list-table::
   :header-rows: 1

   * - Layer
     - First pass (um)
     - Later passes (um)
     - Space between boxes (um)
     - Space to drawn shapes (um)
     - Kept out of
   * - Activ and GatPoly
     - 5 x 5 of each
     - 2 x 2, 1 x 1 of each
     - 1.1 across, 1.0 between rows
     - 1.1, 1.5 to PWell:block
     - every cell
   * - Metal1, Metal3, Metal5
     - 5 x 2
     - 5 x 2, 5 x 1, 2 x 1, 1 x 1
     - first pass 1.2 (Metal1), 1.0 (Metal3) or 1.5 (Metal5), then 0.42
     - 0.42
     - every cell (Metal1), macros and pads (Metal3), pads (Metal5)
   * - Metal2, Metal4
     - 5 x 5 (Metal2), 2 x 5 (Metal4)
     - 2 x 5, 1 x 5, 1 x 2, 1 x 1
     - first pass 0.6 (Metal2) or 1.2 (Metal4), then 0.42
     - 0.42
     - macros and pads
   * - TopMetal1
     - 10 x 5
     - 5 x 5
     - 3.0
     - 3.5
     - pads
   * - TopMetal2
     - 5 x 10
     - 5 x 5
     - 3.0
     - 3.5
     - pads

The sizes and spaces are the kit's filler rules. Metal fill is 1 to 5 um wide
(MFil.a1, MFil.a2) and keeps 0.42 um from drawn metal and from other fill
(MFil.c, MFil.b). Activ fill keeps 1.1 um from GatPoly and Cont (AFil.c) and
GatPoly fill 1.1 um from Activ (GFil.d), and both are at most 5 um wide. The
kit's rule values give 1.0 um for the Activ filler space, which also covers
the 0.8 um of GatPoly filler (GFil.c). An Activ box and a GatPoly box are
placed side by side, 1.1 um apart, and never overlap, unlike the kit's own
filler, which lays GatPoly across Activ. No fill can then form a gate.

Metal boxes lie along the layer's routing direction (horizontal on Metal1,
Metal3 and Metal5, vertical on Metal2 and Metal4), so that they fit between
wires. A 1 um strip needs 1.84 um between two wires, which is there wherever
four tracks between them are empty, on the 0.48 um pitch of Metal2 and Metal4
and the 0.42 um pitch of Metal3 alike. The first pass sets the density of open
ground: 80% on Metal2, which carries the least routing, 56% on Metal3, 50% on
Metal1 and Metal4, and 44% on Metal5, which also fills over the macros. The
device pattern puts 34% Activ and 34% GatPoly on open ground.

Every box is placed with a footprint of half its pass's space around it, and
no two footprints overlap, so boxes of different passes, tiles or pieces of
the free area keep their space by construction. Boxes placed at their bare
size were seen 0.1 um apart where two pieces of free area nearly touch, since
each piece gets a grid of its own. The free area is cut into tiles of 50 um,
which keeps each fill call small, and the shapes inside outlines that are
kept out already are not read. TopMetal2 fill is never wider than 5 um, so no
fill box counts as a wide line beside a strap.

The LVS netlist is ``write_verilog -include_pwr_gnd`` of the final database,
without the fill cells, the I/O fillers and the bond pads. Decap cells stay in
it, since they hold devices.

Checks
======

Two scripts of the back end check what the sign-off command does not measure:

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/check_spares.py``
     - every cluster is complete and its inputs are tied, every flop lies
       within 150 um of a cluster centre, and decap takes at least 80% of the
       free row sites
   * - ``scripts/check_tm2.py``
     - on the merged GDS, every TopMetal2 line wider than 5 um keeps 5 um from
       any TopMetal2 shape (fill included) where the two run side by side for
       more than 50 um, in the straps, the ring and the pads alike

Each fails when its input is missing.
