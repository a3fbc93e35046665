===============
Back-end fixes
===============

These runs took the placed chip to a routed one and decided the changes
that the full pass was built with. Each names the commit of its fix. The
placement they started from is that of the complete RTL (``make place``,
slow corner with ideal clocks at -0.10 ns).

Channels between macros
=======================

A global route of the placed database, with no clock tree and no repair
(a session of its own with the flow's layer adjustments), left 676
overflows::

   Metal2          473163        149125           31.52%             0 /  2 / 212
   Metal3          823133        257242           31.25%             2 /  0 / 170
   Metal4         1144477        133116           11.63%             1 /  2 / 236
   Metal5         1417868        115506            8.15%             2 /  0 / 58
   Total          3858641        654989           16.97%             5 /  4 / 676

Of the 659 regions in the congestion report, 610 read
``capacity:0 usage:1``, all over ``u_dn_tones`` and ``u_arq_up_buf``. Their
nets ran from cells placed in the 55 um channel between those two macros
(for example a register at 929.8, 997.9 um driven from 1206.7, 1262.5 um)
straight across a macro, where Metal2 and Metal4 are blocked. The macro
stage now puts a placement blockage over every channel between macros
narrower than 100 um (commit 078b0fc). The full pass then routed globally
with no overflow::

   Total          3858641        663010           17.18%             0 /  0 /  0

Clock tree balance
==================

With the branch balance of the first clock tree the registers still spread
by 1.68 ns, and four rounds of delay cells moved the earliest branch by only
0.27 ns::

   cts: balance round 0, latest branch 4.783 ns, earliest 2.041 ns before it, 847 delay cells
   cts: balance round 3, latest branch 4.783 ns, earliest 1.769 ns before it, 671 delay cells
   registers 10409 insertion mean 3.856 min 3.137 max 4.819 skew 1.682 ns
   hold buffers 9594
   worst slack max -4.986

The worst setup path ran through 81 hold buffers into ``A_BIST_MEN`` of
``u_dn_rxbuf``, and its clock showed one balance cell a round. Each cell of
a round drove the branch net, in parallel with the one before, whose input
was left open. The chain is now built in series (commit 078b0fc), and the
balance settles in three rounds::

   cts: balance round 0, latest branch 4.991 ns, earliest 2.283 ns before it, 964 delay cells
   cts: balance round 2, latest branch 4.991 ns, earliest 0.142 ns before it, 7 delay cells
   registers 10410 insertion mean 4.913 min 4.642 max 5.269 skew 0.626 ns
   hold buffers 4095
   worst slack max 0.026

The same run showed gated branches of 16 and 32 registers behind one
buffer (fanout limit 8) and macro clock pins at up to 0.95 ns of slew (limit
0.38 ns). The stage now splits such nets into groups of 8 and puts a second
buffer beside each macro (commit 078b0fc); its check report then lists no
clock pin. The TAP's falling-edge registers behind an inverter on
``tap_tck`` (22 and 18 loads) are split at the global route stage (commit
3abd261).

Repair at global route
======================

Hold repair in the router's incremental mode had printed nothing after 20
minutes (-0.445 ns of hold before it). Outside that mode, with a second
global route afterwards (commit 3abd261), setup went from -0.900 to +0.038
and hold from -0.415 to -0.076 ns (20 hold buffers), and the whole stage took
11 minutes in the full pass. The second global route then read -0.359 and
-0.145 ns.

Spare cells, decap and extraction
=================================

The spare stage stopped in ``global_connect`` with a segmentation fault on
the routed chip. Connecting the supply pins by script found 39,792 open
supply pins: the cells added after the grid stage (repair, tree and hold
buffers) had never been connected. The same stage then put 72 spare cells
and two fill cells on rows under the channel blockages or off the site
grid (``DPL-0004``, ``DPL-0006``); both now keep to the free, aligned sites
(commit 8466fdf).

``write_spef`` after extraction stopped with a segmentation fault in
``rcx::extSpef::writeDnet``, on the routed database too. A session that
renamed the two objects whose names exceeded 200 characters wrote the
parasitics. The clock tree stage had named a macro's clock delay cell and
its net after a whole Tcl dictionary (commit f146eb2 names them by number).

Reset buffers in the ECO round
==============================

The first extraction read -0.832 ns, the datapath reset's recovery through
chains of ``sg13g2_buf_1`` (up to 1.47 ns a stage). A trial round that first
made every buffer on a reset net an ``sg13g2_buf_8`` (1,908 cells; the ECO
stage of commit 89d5c71) against the round without it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the swap
     - With the swap
   * - setup after the round, flow extraction (ns)
     - -0.548
     - -0.526
   * - setup at sign-off, slow corner (ns)
     - -0.884
     - -0.859
   * - scan-mode removal misses, slow corner
     - 203
     - 9,274

The repair round's own setup repair had already mended the recovery paths,
and the stronger reset tree brought ``rst_n`` to the registers so early in
scan mode that removal failed nearly everywhere. The swap was taken out
again (commit a376ec2).
