=================================
First clock tree and global route
=================================

The back-end stages ran on the placed database of the first placement (83,502
cells, worst setup slack -16.35 ns with ideal clocks), with the mission-mode
constraints, the slow and fast corners, and four threads or fewer. Setup
repair after the tree was limited to the worst path of each endpoint
(``SETUP_REPAIR_TNS_PCT=0``), since the placed design misses by 16 ns. The
run decided three things: the tree needs a balance of its gated branches,
the macros' clock taps work, and the global route must not extend the macro
blockages.

Unbalanced branches
===================

The first tree (sink clusters of 8 within 60 um, buffers every 100 um) gave
every macro its offset but spread the registers by 2.2 ns::

   registers 9274 insertion mean 3.792 min 2.669 max 4.860 skew 2.191 ns
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 0 delay buffers

The tree builder built a tree behind each of the 35 clock gates and one for
the ungated registers, with depths from 2 to 16 levels, and inserted no delay
to balance them. Hold repair then needed 9,069 buffers. Grouped by the gate
that drives them, the registers' mean arrivals ran from 2.59 ns (the SPI read
registers) to 4.02 ns (the downhole line interface's sign registers). Wider
clusters (100 um) and buffers every 200 um shortened the tree by 0.3 ns and
left the spread at 1.7 ns; ``-balance_levels`` changed nothing.

The clock tree stage now puts delay cells (``sg13g2_buf_2``, taken as 0.12 ns
each) at the root of every branch whose mean arrival is early against the
latest branch of at least 100 registers, in four rounds:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - First tree
     - With branch balance
   * - register insertion delay, mean (ns)
     - 3.792
     - 3.774
   * - earliest and latest register (ns)
     - 2.669, 4.860
     - 2.979, 4.309
   * - skew of the ``clk`` registers (ns)
     - 2.191
     - 1.330
   * - delay cells of the balance
     - 0
     - 777
   * - hold buffers
     - 9,069
     - 5,128
   * - setup slack after repair (ns)
     - -1.494
     - -1.586
   * - hold slack after repair (ns)
     - -0.421
     - -0.071
   * - cell area (um2)
     - 2,987,532
     - 2,922,734

The balance stops short: after four rounds of 0.12 ns steps the branches
still lie 0.2 to 1.0 ns apart. A version that sized each round by the delay
it had measured diverged (10,770 delay cells in its third round) and was
stopped; the stage keeps the nominal step. The remaining spread fails the
sign-off clock checks and drives most of the hold buffers.

Macro clock offsets
===================

Each macro's clock is tapped from the register tree through a buffer of its
own, as the back-end chapter describes. With the branch balance the offsets
against the mean arrival of each macro's registers are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Registers
     - Their arrival, mean (min to max) (ns)
     - Macro clock (ns)
     - Offset (ns)
   * - ``u_arq_down_buf``
     - 220
     - 3.634 (3.172 to 3.751)
     - 3.128
     - 0.506
   * - ``u_arq_up_buf``
     - 220
     - 3.687 (3.172 to 4.022)
     - 3.184
     - 0.503
   * - ``u_dn_rxbuf``
     - 189
     - 3.820 (3.172 to 4.095)
     - 3.252
     - 0.568
   * - ``u_dn_tones``
     - 402
     - 3.637 (3.079 to 4.026)
     - 3.069
     - 0.567
   * - ``u_dn_txbuf``
     - 184
     - 3.818 (3.172 to 4.123)
     - 3.277
     - 0.541
   * - ``u_up_rxbuf``
     - 189
     - 3.694 (3.172 to 4.047)
     - 3.184
     - 0.510
   * - ``u_up_tones``
     - 402
     - 3.582 (3.079 to 3.964)
     - 3.021
     - 0.561
   * - ``u_up_txbuf``
     - 184
     - 3.754 (3.172 to 4.047)
     - 3.232
     - 0.523

Every mean offset lies in the planned 0.5 to 0.6 ns, but the registers of
each macro spread by up to 1 ns, so the earliest of them (3.17 ns, the same
registers for six macros) are clocked with the macro and their paths rely on
hold buffers. The offset holds for every register only once the branches
are balanced.

Global route
============

The first global route, on the first tree and with the macro blockages
extended by two gcells, ended with 9,227 overflows, 7,537 of them in gcells
of no capacity at the macros' edges::

   Total           5030887        876421           17.42%            14 /  7 / 9227
   worst slack max -5.957
   worst slack min -1.353

That run had also lowered the layer adjustments to 0.3, 0.3, 0.1 and 0.1. The
extension was removed, and the balanced tree routed with the adjustments of
the back-end settings (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5)::

   Metal2          500973        176826           35.30%             0 /  1 / 11
   Metal3          876884        305811           34.87%             3 /  0 / 79
   Metal4         1217650        194985           16.01%             1 /  2 / 15
   Metal5         1507715        179751           11.92%             5 /  0 / 73
   Total          4103222        857373           20.90%             9 /  3 / 178
   worst slack max -5.315
   worst slack min -0.293

The routed wire length was 8.02 m. The repair that follows at global route
(``repair_design`` on the routed estimate) printed no progress in 45 minutes
and was stopped, so the stage wrote no ``9_groute.odb``; the figures above are
from before that repair.

The 178 overflows lie at the ends of the west macro column: about 90 where
``u_dn_tones`` and ``u_arq_up_buf`` end at the centre corridor, and about 40
between their west ends and the core edge.

Not run
=======

Detailed routing was not started: global routing has overflow, and setup
misses by 5.3 ns at global route (the per-tone units' paths, which miss by
16 ns at placement). The spare-cell, decap, ECO, fill, seal-ring and stream
stages have not run on this design, so no merged GDS, LVS netlist, DRC, LVS
or density figure of the chip exists yet. The scan and BIST modes were not
timed in these stages.

Later finding
=============

The balance cells of these runs were wired in parallel: each cell of a round
drove the branch net beside the one before, whose input was left open, so a
branch gained one cell a round. The stall and the divergence above come from
that fault, not from the step size (run record "Back-end fixes").
