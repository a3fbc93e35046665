=============
Release 1.3
=============

Release 1.3 repairs three defects of the link start-up in the RTL (design
review, cases V13, V14 and V15) and lays the chip out again from synthesis
as run E14. Each repair has checks in a bench part that fail on the RTL
before it and pass after it.

Repairs and their runs
======================

.. list-table::
   :header-rows: 1

   * - Case
     - Repair
     - Bench part (run)
     - Fails on
   * - V13
     - the first symbol of every run of ``TRAIN`` updates the equalizer at
       step 1 (``rt_tone``, commit 9f60f5b)
     - ``trainstep`` (``test=latestart+trainstep``)
     - release 1.2 RTL (1a69372)
   * - V14
     - an acquisition window counts only with at least 272 of its 544
       samples outside -256 to 255 (``rt_line``, commit 9f60f5b)
     - ``silence`` (``test=strongtone+silence``)
     - release 1.2 RTL (1a69372)
   * - V15
     - the first symbol after an acquisition and of every run of ``TRAIN``
       is checked against the side's own training sequence, and a side
       leaves ``ACQUIRE`` only on a symbol that is not its own signal
       (``rt_tone``, ``rt_tone_rx``, commit 15e19ba)
     - ``ownecho`` (``test=farphase+ownecho``)
     - d4ceecb

The plan (Receive pass, Acquisition, Start-up, Own signal) and the reference
model were changed ahead of each repair. V13 and V14 were repaired in
commit 9f60f5b. Run E13, a clean checkout of 9f60f5b, gave 64,799 cells and
the floorplan check's utilization of 54.04% at synthesis and reached the
merged stream (final setup +0.080 ns, hold +0.031 ns by the flow's report),
but its build folder and its sign-off run were lost with the machine before
either was recorded, so it has no sign-off figure. Run E14 lays out the RTL
of all three repairs.

V15: a side trained on its own echo
===================================

With the echo path (0.9, -0.45, 0.25, -0.1, 0.05) on the chip's own DAC
words on both lines, about 376 LSB rms, and neighbours silent from
power-up, both sides of the RTL of d4ceecb left ``ACQUIRE`` 5 to 6 symbols
after reset and went through ``TRAIN`` and ``READY`` into ``DATA`` with no
far end, at ECHO_SHIFT 0x22 and 0x77. The canceller starts from 0, the
loud-sample count of V14 accepts the echo, and its cyclic prefix peaks at
the side's own boundary. The first pass of ``TRAIN`` then fits every tone's
equalizer to the echo of the side's own A, so later own A symbols give A
verdicts and the echo of its own B gives B verdicts in ``READY``.

The side's own training reaches its receiver through a path that turns
neighbouring tones by nearly the same angle, so Z turned back by the side's
own training point steps by nearly the same quadrant from tone to tone,
where the far end's symbols, frames and noise step at random. The pass from
1.0 of a run's first symbol counts those steps (U, V), and a symbol with
``|U| + |V| >= 64`` is the side's own signal. In the reference model
(``tests/model/test_own.py``) the own echo gives at least 72 at any window
start and 244 to 254 with the window on the echo, the far end at most 46,
and the far end beside an echo of half its rms at most 62. Beside an echo as
strong as the far end, one window start in 68 took the far end's boundary
and gave 42, which trains on both (listed, strict xfail).

Bench part ``ownecho`` holds both sides in ``ACQUIRE`` through 40 silent
symbols at ECHO_SHIFT 0x77 and 32 at 0x22, then wants both links up within
80 symbols of the neighbours' start and held for 48. A clone of commit
54b10eb with ``rtl/`` taken from d4ceecb (``git archive d4ceecb rtl | tar
-x``, ``make bench-build``, then ``+test=farphase+ownecho``) gave::

   BENCH ERROR at 12932.860 us: ownecho, ECHO_SHIFT 0x77: the downhole side is in train 5.13 symbols after power-up, with only its own echo on the line
   BENCH ERROR at 13170.506 us: ownecho, ECHO_SHIFT 0x77: the uphole side is in train 6.25 symbols after power-up, with only its own echo on the line
   BENCH ERROR at 17986.139 us: ownecho, ECHO_SHIFT 0x77: IRQ_STATUS 0004 and irq 1 29.05 symbols after power-up, with only the own echo on the line
   BENCH ERROR at 21442.515 us: ownecho, ECHO_SHIFT 0x22: the downhole side is in train 5.14 symbols after power-up, with only its own echo on the line
   BENCH ERROR at 21680.161 us: ownecho, ECHO_SHIFT 0x22: the uphole side is in train 6.27 symbols after power-up, with only its own echo on the line
   BENCH ERROR at 26495.794 us: ownecho, ECHO_SHIFT 0x22: IRQ_STATUS 0004 and irq 1 29.06 symbols after power-up, with only the own echo on the line
   BENCH ERROR at 51821.947 us: ownecho, ECHO_SHIFT 0x22: IRQ_STATUS 000f after 48 symbols in data; each side must enter data once and never leave
   BENCH FAIL (7 errors)

On the release 1.3 RTL the part passes, and the links come up 69.9 symbols
after the neighbours' start. The per-tone unit gained the runs ``ownecho``,
``ownrestart``, ``farstill``, ``farframe`` and ``ownlimit`` on both sides,
the unit's U and V in the model check and nine mutants (23 of 23 caught);
``ownecho`` and ``ownrestart`` fail on the RTL of d4ceecb ("TRAIN entered on
the side's own echo", "the side did not return to ACQUIRE on its own echo").

STATUS now shows ``TRAIN`` from the end of the first symbol's pass, one
symbol later than before, so the per-tone unit bench counts the symbol whose
pass takes the side into ``TRAIN`` as a ``TRAIN`` symbol.

Run E14
=======

A clean checkout of commit 15e19ba (the RTL of all three repairs, with the
flow of release 1.2) built at 10 threads from synthesis to the merged
stream in one piece, 4 hours 43 minutes beside other work (the hold repair
at global route took most of an hour). The commits after 15e19ba change
tests, the bench's run list, documents, records and the reason texts of the
open items, and no RTL, constraint or flow file.
Synthesis gave 65,538 cells of 1,329,420 um2, and the floorplan check's
utilization of the whole core with scan flops rose to 54.30% (53.97% on
run E12), against 53% +- 1 with the die at its frozen outline; the item is
listed. Placement gave setup -0.018 ns; global routing had no overflow and
setup -0.037 ns, hold -0.021 ns after repair; detailed routing ended with
no violation after antenna rounds of 29, 19 and 1 diodes. The ECO rounds::

   eco: extracted setup 0.012 ns, hold -0.041 ns
   eco: routed setup -0.138 ns, hold -0.013 ns
   eco drive: routed setup 1.012 ns, hold -0.013 ns, 31 pins over a slew or capacitance limit, 0 register clock pins over 0.150 ns
   eco size: resized setup 0.126 ns, hold -0.013 ns
   eco size: routed setup 0.086 ns, hold 0.016 ns
   eco scan: final setup 1.012 ns, hold 0.031 ns
   eco setup: resized setup 0.126 ns, hold 0.031 ns
   eco setup: 0 outputs over their capacitance limit:
   eco: final setup 0.068 ns, hold 0.031 ns

No round stopped, and no ECO script or patch outside the flow was needed.
The setup round's routing took 0.058 ns of the resized figure back, which
the final figure keeps.

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` at commit 9cff45e
on that build had, when this record was written, finished these groups::

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  placement    3 of 3 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  grid         11 of 11 items passed, 439 s
   OPEN  bench        16 of 17 items passed, 604 s
   OPEN  coverage     1 of 2 items passed, 654 s
   PASS  parasitics   3 of 3 items passed, 804 s
   OPEN  electrical   19 of 28 items passed, 806 s
   PASS  corners      15 of 15 items passed, 823 s
   PASS  slack        63 of 63 items passed, 826 s
   OPEN  mutants      0 of 1 items passed, 1360 s
   PASS  exceptions   3 of 3 items passed, 1558 s
   PASS  constrained  26 of 26 items passed, 1567 s
   PASS  clocks       30 of 30 items passed, 1568 s
   PASS  sdc          31 of 31 items passed, 1572 s
   PASS  macros       15 of 15 items passed, 1969 s
   PASS  crossings    21 of 21 items passed, 2333 s
   PASS  power        4 of 4 items passed, 3054 s
   PASS  lvs          26 of 26 items passed, 5089 s
   OPEN  routing      5 of 6 items passed, 5091 s
   PASS  ir           2 of 2 items passed, 5358 s
   OPEN  gatesim      22 of 24 items passed, 5488 s
   PASS  drc          3 of 3 items passed, 9028 s
   PASS  rtl          6 of 6 items passed, 9722 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN raintree (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The run took 2 hours 42 minutes to its verdict, slower than E12's beside
the own checks and other work, and renewed ``runs/signoff.csv`` (setup
+0.068 ns, hold +0.029 ns, power 67.2 mW). Every open group
fails only on listed items: ``test=drift`` in bench and gatesim (and so
coverage and mutants), the ``tap_tdo`` pad in electrical, the top-layer
tool item in routing (66 port nets on the bond pads' TopMetal2, tried again
with signoff 1.6d). The slow corner's setup is +0.068 ns in mission and
BIST mode and +1.012 ns in scan mode; hold +0.029 ns. Static drop 0.67% on VDD and 0.57% on VSS.
The gate-level runs of ``test=farphase+ownecho`` pass on both netlists.

The own checks, run on the same build beside the sign-off run
(``CHECKS_OUT=build/checks_early``)::

   scan-shift PASS (SHIFT PASS 24 chains, every bit arrived after exactly the chain length)
   xcheck PASS
   check-floorplan PASS (118 passed, 1 open, listed: utilization 54.30%)
   check-spares PASS (farthest flop 128.6 um from a spare cluster; decap in 92.1% of the free sites)
   check-tm2 PASS
   check-top-layer PASS: 0 signal shapes above Metal5 outside the pad cells
   placed_cells 86770 (planned 81809, +6.1%)
   MISS +6.1% from the planned 81809, outside 5%
   check-cells FAIL

The placed-cell count missed: release 1.3's repairs and the timing and hold
repair around them added about 2,000 cells to E12's 84,705. The miss is
listed in ``signoff/pending``; the plan's figure was not corrected again.
check-ir, run after the sign-off run by its target, passed::

   check-ir PASS: 0.844% at 1.25 times the workload's power (limit 2%)

check-clock-slew read the sign-off run's reports and had given no verdict
when this record was written.

Before and after
================

.. list-table:: Figures of release 1.2 and release 1.3
   :header-rows: 1

   * - Figure
     - E12 (d3ec0ce), release 1.2
     - E14 (9cff45e), release 1.3
   * - bench, gatesim
     - 16 of 17, 22 of 24 (``test=drift``, listed)
     - 16 of 17, 22 of 24 (``test=drift``, listed)
   * - setup, hold (ns)
     - +0.105, +0.015
     - +0.068, +0.029
   * - placed cells
     - 84,705 (+3.5%)
     - 86,770 (+6.1%, missed)
   * - utilization of the whole core with scan flops
     - 53.97%
     - 54.30% (listed)
   * - static drop on VDD, VSS
     - 0.76%, 0.55%
     - 0.67%, 0.57%
   * - ``FIGURE rejoin_reset_symbols``
     - 62
     - 62

Not checked
===========

* The link-up at ECHO_SHIFT 0x77 beside an echo as strong as the far end is
  not run: the canceller takes thousands of symbols to learn it.
* The neighbour modems of the testbench have no echo path, so the
  own-signal rule never fires there.
* ``ownecho`` starts the neighbours 32 symbols after power-up only; the
  bound of 80 symbols rests on the reference model's canceller at
  ECHO_SHIFT 2 and has about 10 symbols of margin.
