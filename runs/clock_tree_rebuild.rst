==================
Clock tree rebuild
==================

The full pass's tree had a mean insertion delay of 4.91 ns at the slow
corner, half the period, after 1,094 chained balance cells. A probe on the
placed database of this closure run (the tree builder's tree alone, before
any balance) listed every branch root with its registers' mean arrival and
the arrival at the root's clock input::

   clkbuf_regs_0_clk/X  n=3349 mean=3.343 root_out=1.576 in={A=1.364}
   u_core.u_dn_line.u_sign_gate.u_cell/GCLK n=550 mean=3.588 in={CLK=2.591}
   u_core.u_up_line.u_sign_gate.u_cell/GCLK n=550 mean=3.686 in={CLK=2.658}
   clkbuf_regs_1_clk/X  n=157 mean=4.609 in={A=3.431}
   u_core.u_dn_tone.u_tx.u_map_gate.u_cell/GCLK n=128 mean=4.510 in={CLK=3.744}
   u_core.u_up_tone.u_tx.u_map_gate.u_cell/GCLK n=128 mean=4.991 in={CLK=4.230}

Cause
=====

The tree builder treats each clock gate's clock pin, and the input of each
register tree that it splits off, as a sink near the bottom of the tree:
their clock inputs arrive at 2.1 to 4.2 ns, against 1.36 ns at the input of
the largest register tree. A gated branch therefore pays most of the tree,
the gate and a subtree of its own, and the latest (the uphole per-tone unit's
map gate, 128 registers) set the balance target at 4.99 ns. The pad and the
test clock mux are not the cause: the core clock's first buffer sees 1.36 ns,
and the SPI clock mux only carries the shifter's 79 registers.

Fix
===

The clock tree stage now feeds every branch root whose registers are later
than the largest branch (3.343 ns, 3,349 ungated registers) from a net higher
in the tree: a buffer beside that net's driver and a second one beside the
root, the net chosen by its arrival plus an estimate of the buffers and the
wire, corrected each round. 41 roots moved in five rounds (worst miss 91 ps);
the balance then delays the early branches as before. A first try let two
roots take the last free load of one net, which left a net of 16 sinks over
the fanout limit; the choice now counts the net's loads as they stand.

The macro clocks are set by the same taps and delay cells, and then the
sizes of each macro's tap, drive and delay buffers are tried at every drive
strength and the sizes nearest 0.55 ns kept (``macro_clocks.rpt``). A first
version measured each trial without estimating the resized nets again and
made every offset worse (0.69 to 1.28 ns); each trial is now estimated.

.. list-table:: Clock tree at the slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - Full pass
     - Closure run
   * - latest branch (balance target)
     - 4.991 ns
     - 3.402 ns
   * - register insertion delay, mean
     - 4.913 ns
     - 3.361 ns
   * - register skew (earliest to latest)
     - 0.626 ns
     - 0.708 ns
   * - balance delay cells
     - 1,094
     - 129
   * - branch taps (two buffers each)
     - none
     - 41
   * - hold buffers in the tree stage (mission mode)
     - 4,095
     - 2,020
   * - macro clock offsets
     - 0.463 to 0.594 ns
     - 0.494 to 0.561 ns

The figures of the closure run are those of ``cts_clock.rpt`` of the clock
tree stage (flow of commit 0bd9461). The offset of ``u_dn_tones`` stays
6 ps under 0.5 ns at the tree; the sign-off figures of the routed chip are in
the closure record.

Later finding: gated register trees and nested gates
=====================================================

Sign-off's equivalence check on the layout of this tree failed on 1,630
registers of the two per-tone units (run record "Closure pass", run E1). The
tree builder had split register trees off below the units' clock gates
(``clkbuf_regs_1`` to ``clkbuf_regs_4``), and the receive passes hang their
small gates below the gate ``u_rx.u_gate``. The taps treated those trees'
first buffers and the nested gates as branch roots and fed them from the
ungated tree, which took their registers off the outer gate. A register
tree below a gate now belongs to the gate, and no root that is fed through
another gate is moved (commit 9ecfb2b).

Two further attempts kept every register behind its gates:

.. list-table:: Clock tree stage, slow corner, placement parasitics
   :header-rows: 1

   * - Attempt
     - Latest branch
     - Insertion (mean, skew)
     - Balance cells
     - Result
   * - taps on every root (run E1)
     - 3.402 ns
     - 3.361 ns, 0.708 ns
     - 129
     - 1,630 registers off their gates
   * - a root behind a gate never moves
     - 4.584 ns
     - 4.655 ns, 1.554 ns
     - 965
     - hold -0.879 ns after 5,547 hold buffers; 11 roots moved
   * - the outermost gate moves by the latest branch below it, nested
       roots first move up inside their gate's tree (34 of them)
     - 4.790 ns
     - not finished
     - 1,025
     - the nested map gates stay 1.3 to 1.6 ns late
   * - no taps (the full pass's balance)
     - about 4.99 ns
     - see run E2
     -
     - kept

The nested gates of the transmit passes (``u_tx_gate`` above
``u_tx.u_map_gate``) hang their registers two gates and two subtrees below
the tree's top, and no net of the outer gate's tree arrives early enough for
them. The branch taps are therefore switched off (``CTS_BRANCH_TAPS = 0``)
and the tree is balanced as in the full pass. A tree that puts the gates
themselves at its upper level, built before the registers' subtrees, is the
remaining fix; it was not made in this revision.
