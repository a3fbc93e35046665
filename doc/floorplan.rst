=========
Floorplan
=========

The die is square, with the core in its middle, the pad ring around the core
and the seal ring outside the bond pads. The core is sized from the
synthesized netlist so that the standard cells, with every clk-domain flop
counted as its scan flop, and the eight macros fill 53% of the whole core,
the keep-out included, within the outline frozen with the RTL. The scripts
find every pad, macro and flop by query, so a new netlist only changes the
figures below.

Core and die
============

The floorplan stage removes the buffers of technology mapping (repair puts
buffers back where the placement needs them) and then sums the areas:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run E8 (commit 27230c0)
   * - logic cells after buffer removal
     - 64,102
   * - their area, flops as scan flops
     - 1,306,711 um2
   * - eight macros
     - 1,316,854 um2
   * - core side at 53%
     - 2,224.9 um, nearest step 2,237.76 um
   * - core side held by the frozen outline
     - 2,207.52 um
   * - utilization of the whole core
     - 53.8%
   * - die side
     - 2,993.76 um

The side and the core offset are steps of 30.24 um, the smallest length that
is a whole number of both sites (0.48 um) and row pairs (7.56 um). The core
starts 393.12 um from the die edge: 70 um for the seal ring, 70 um of bond
pads, 180 um of pad cells and at least 45 um for the core ring. The outline
was frozen with the RTL at a 2,993.76 um die (the sign-off goal of at most
8,962,600 um2), where the frozen RTL filled 53.4% of the core. The late-start
logic of design review V1 added 1.5% of area, which moves the nearest step
up, so the stage keeps the frozen side (``DIE_MAX_UM``) at 53.8%, inside the
floorplan check's 53% +- 1. The plan estimated a 1,925 um core from 35,700
cells; the RTL is about twice that size (see the run record of the first
synthesis).

Keep-out
========

The southeast corner of the core, 350 by 350 um, is reserved for the line
driver and converter front end of the next revision. The floorplan stage cuts
the rows short of it, puts a placement blockage over it and routing
obstructions on Metal1 to Metal5, so only the TopMetal1 and TopMetal2 straps
and fill cross it.

Macros
======

The macros stand on the core's edges with their pins (all on one long edge)
facing the logic that uses them. They are only mirrored, because their supply
pins run upright on Metal4 and are crossed by horizontal Metal5 straps. The
plan's places on a 1,925 um core are:

.. list-table::
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - ``u_up_rxbuf``
     - 515 to 1200
     - 1705 to 1925
     - R0
     - south
   * - ``u_up_txbuf``
     - 1240 to 1925
     - 1705 to 1925
     - R0
     - south
   * - ``u_up_tones``
     - 1140.5 to 1925
     - 1405 to 1524
     - MX
     - north
   * - ``u_arq_down_buf``
     - 1140.5 to 1925
     - 1025 to 1362
     - R0
     - south
   * - ``u_dn_rxbuf``
     - 0 to 685
     - 0 to 220
     - MX
     - north
   * - ``u_dn_txbuf``
     - 725 to 1410
     - 0 to 220
     - MX
     - north
   * - ``u_dn_tones``
     - 0 to 784.5
     - 400 to 519
     - R0
     - south
   * - ``u_arq_up_buf``
     - 0 to 784.5
     - 560 to 897
     - MX
     - north

On another core size the macros keep their order along each axis and their
edges on the core boundary. The free length of a row or column of macros (the
keep-out counts as a macro in the southeast) scales with the core, and each
macro moves by the scaled free length before it. The lower left corner is
then rounded down to the site and row grid. On the 2,207.52 um core of run
E8 this gives (lower left corners):

.. list-table::
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
     - Channel beside it
   * - ``u_up_rxbuf``
     - 777.60
     - 1984.50
     - 58 um to ``u_up_txbuf``
   * - ``u_up_txbuf``
     - 1521.60
     - 1984.50
     -
   * - ``u_up_tones``
     - 1422.72
     - 1629.18
     - 237 um to the north buffers
   * - ``u_arq_down_buf``
     - 1422.72
     - 1236.06
     - 57 um to ``u_up_tones``
   * - ``u_dn_rxbuf``
     - 0
     - 0
     - 94 um to ``u_dn_txbuf``
   * - ``u_dn_txbuf``
     - 779.52
     - 0
     - 393 um to the keep-out
   * - ``u_dn_tones``
     - 0
     - 446.04
     - 226 um to the south buffers
   * - ``u_arq_up_buf``
     - 0
     - 619.92
     - 55 um to ``u_dn_tones``

The coordinates count from the core's southwest corner. The uphole per-tone
unit lies in the channel between its two buffers and its tone table, the
downhole one in the channel between its buffers and its tone table, and the
transform engine in the centre corridor (638 um) between the west and east
macro columns. The channels grow unevenly with the core because the free
length of each row and column differs. A halo of one site pair and one row around every macro holds no row.

The two channels of about 55 um (between ``u_dn_tones`` and ``u_arq_up_buf``, and between
``u_arq_down_buf`` and ``u_up_tones``) face no macro pins and take no cells. Every channel between macros
narrower than 100 um gets a placement blockage, because cells placed there were routed straight across the
macros, where the vertical layers are blocked.

Pad ring
========

The 82 pads stand in the order of the integration notes, four corner cells
close the ring, and I/O fillers fill the gaps. The bond pads (70 um) lie
outside the pad cells, 70 um from the die edge, which leaves the seal ring its
room.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals
     - Supplies
   * - north
     - 21
     - uphole ADC and its clock, SPI, ``irq``
     - VDD, VSS, IOVDD
   * - east
     - 19
     - downhole DAC and its clock, ``test_mode``, ``scan_en``
     - VDD, VSS, IOVDD, IOVSS
   * - south
     - 21
     - downhole ADC and its clock, TAP
     - VDD, VSS, IOVSS
   * - west
     - 21
     - uphole DAC and its clock, ``clk``, ``rst_n``
     - two VDD, two VSS, IOVDD, IOVSS

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - rails under the rows
     - 0.44 um
     - 3.78 um
   * - Metal5
     - horizontal straps over the macros, crossing their Metal4 pins
       ``VDD!``, ``VDDARRAY!`` and ``VSS!``
     - 2.4 um
     - 19.2 um
   * - TopMetal1
     - vertical straps, and the east and west sides of the core ring
     - 3.0 um (ring 10 um)
     - 75.6 um
   * - TopMetal2
     - horizontal straps, and the north and south sides of the core ring
     - 3.0 um (ring 10 um)
     - 75.6 um

The rails join TopMetal1 through via stacks at every crossing, so no Metal5
strap runs over the rows and Metal5 stays free for signals there. The core
ring (two 10 um rings 5 um apart, 4 um outside the core) joins the pad ring's
supply rails, which the five VDD and five VSS pads feed. The TopMetal2 ring
lines are wider than 5 um, so they keep 5 um from each other and from the
straps. The flow stops when ``check_power_grid`` finds an unconnected shape
or instance on VDD or VSS.

Scan
====

Before the power grid is built, every flop that the clk pad clocks (through
buffers, clock gates and the test clock multiplexer) becomes its scan flop
with its scan enable on ``scan_en``; the TAP's flops stay plain. After global
placement the flops are ordered along a serpentine of 40 um columns and cut
into 24 chains of equal length. Chain i starts at the pad of the i-th ADC data
input (``up_adc_d`` for 0 to 11, ``dn_adc_d`` for 12 to 23) and ends at the
buffer of ``g_scan_out[i]``, which the flow moves from its tie to the chain's
last flop. A synchronizer's second stage follows its first stage in the
chain, so the first stage feeds only the second and no chain ends on it.

Checks
======

``make check`` holds the flow settings and the placed design to these
targets: utilization of 53% of the whole core (within one point), the keep-out
free of cells, rows and signal wires and covered by obstructions on Metal1 to
Metal5, the pad count, supplies and interfaces of each side, the eight macros
inside the core, apart, out of the keep-out and only in R0 or MX as planned,
24 chains from the ADC pads to the scan outputs, balanced so that none is
longer than the scan flop count divided by 24 and every scan flop on one, the
pad sides of the pad table, signal wires on Metal1 to Metal5 only, and the
TopMetal2 spacing beside lines wider than 5 um. Each miss prints its key
(for example ``floorplan_scan_chains_balanced``), and a miss whose key stands in
``signoff/pending`` is reported as open instead of failing the check.

The placement stage itself stops on a constraint that matches nothing, an
endpoint without a constraint (the ports of the forwarded clocks aside, which
are the sources of their clocks), a macro outside the core, rotated or
overlapping another, and an illegal cell placement. The power grid stage stops
on an unconnected supply.
