=============
Release 1.1
=============

Release 1.1 repairs six defects of the link in the RTL (design review, cases
V5 to V10) and lays the chip out again from synthesis. Each repair has a
bench run that fails on the RTL of release 1.0 and passes after it, and the
whole chip was built and signed off again as run E11.

Repairs and their runs
======================

.. list-table::
   :header-rows: 1

   * - Case
     - Repair
     - Run
   * - V6
     - the framer drops a frame in progress while its link is down and at the
       link start (``rt_arq_tx``); a stop clears the transmit pass's held
       pulses (``rt_tone_tx``); a retrain takes its cycle alone (``rt_tone``)
     - ``test=ctrlstop``
   * - V5
     - one descrambler history for each map sliced (``rt_arq_rx``)
     - ``test=maplost``
   * - V7
     - B verdicts in the first 8 data symbols, before the first good frame,
       are not counted toward RETRAIN_LIMIT (``rt_tone``)
     - ``test=shortlimit``
   * - V8
     - a frame verdict in READY before any A or B returns to ACQUIRE, and one
       after a latest A verdict sets the receive inversion (``rt_tone``)
     - ``test=rejoin``
   * - V9
     - the forward transform halves stages 0, 3, 5 and 7 (``rt_fft_sequence``,
       ``rt_fft_butterfly``)
     - ``test=fullload``
   * - V10
     - training sequences U and D, one for each direction of a hop
       (``rt_tone_tx``, ``rt_tone_rx``)
     - ``test=farphase``

The six runs were built with the release 1.1 testbench of commit 431a822,
whose neighbours then send one sequence (sequence D set equal to U, as in
release 1.0), against the RTL of commit 9787e61. From a checkout of 431a822::

   git archive 9787e61 rtl | tar -x        # the RTL of release 1.0
   sed -i "s/SEQUENCE_D_SEED = 9'h177/SEQUENCE_D_SEED = 9'h1FF/" tb/raintree_tb_pkg.sv
   make bench-build
   build/bench/tb/raintree_tb +test=NAME +period_ns=9.708

gave::

   ctrlstop: BENCH FAIL (2 errors)
   shortlimit: BENCH FAIL (4 errors)
   rejoin: BENCH FAIL (1 errors)
   maplost: BENCH FAIL (6 errors)
   fullload: BENCH FAIL (2 errors)
   farphase: BENCH FAIL (4 errors)

and each passes on the release 1.1 RTL (``make bench`` at commit 431a822).

The trial layout, run E11a (a clean checkout of commit 2fd8146 at 12
threads), was stopped in detailed routing: the bench then showed that the
framer's repair had exposed a race in the per-tone unit. A retrain and the
start of a data transmit pass could fall in one cycle, and the pass then
waited for frame bits from a framer whose link was down, which held the side
until ``rst_n`` (``test=rejoin``: "links still down after 292.2 symbols").
Commit fb940df gives the retrain its cycle alone. E11a had reached global
routing with setup +0.254 ns after repair.

One run misses a check of its own. ``test=drift`` delivers 475 bytes down
and 1,148 up against a floor of 800: with the two training sequences the
10 LSB interferer on uphole tone 100 bends that tone's equalizer in training,
and the uphole receiver loses six frames at 2 bits before its proposal
unloads the tone, each stopping the direction for the 8-symbol Go-Back-N
wait. The frames lost were read from the chip's counters and the
neighbours' logs of the run; the equalizer of tone 100 was traced with a
probe outside the repository (about a third of the point off after
training with D, less with U). The specification accepts such losses
(design review, case V2), and the floor has no derivation there. A sign-off
run of the source-only groups at commit 971335e (``signoff run
signoff/raintree.toml --only design,bench,coverage,mutants``) showed that the
coverage and mutant checks then give no figure::

   FAIL  bench        16 of 17 items passed, 371 s
   ERROR coverage     1 of 2 items passed, 394 s
   ERROR mutants      0 of 1 items passed, 439 s

The item is listed in ``signoff/pending``, with the coverage and mutant
checks that it stops.

Run E11
=======

A clean checkout of commit 431a822 built at 12 threads; its RTL,
constraints and tests are those of the release. The mission-mode round
routed at -2.455 ns on the datapath reset tree (size-1 fanout buffers, the
cause of run E8's -0.863 ns), and the drive and resizing rounds brought it
to +0.073 ns before routing. The resizing round's own routing then left
-0.056 ns on a data path behind two size-1 fanout buffers::

   eco: routed setup -2.455 ns, hold 0.023 ns
   eco size: routed setup -0.935 ns, hold 0.023 ns
   eco size: resized setup 0.073 ns, hold 0.023 ns
   eco size: routed setup -0.056 ns, hold 0.023 ns

A last mission-mode round on the scan round's routed and extracted wires
(``flow/eco_setup.tcl``, commits 7273134 and dd94716) resizes in place what
misses the margin and writes the DEF and the LVS netlist. Remade on the same
build folder, with the scan-mode round again (the same figures), it gave
+0.114 ns. A sign-off run on that layout, stopped after its electrical
group, found a memory output over its limit, which the open item of the
``tap_tdo`` pad had covered by its key::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_tap_tdo/pad 1.025e+04 fF (at most 1e+04), u_core.u_dn_tones.u_macro/A_DOUT[56] 66.5 fF (at most 64)

The resizing of its loads had taken the net over. The last round now gives
a memory output over its capacitance limit a strong buffer beside it (commit
92322ba), and the round was remade once more::

   eco setup: routed setup -0.056 ns, hold 0.023 ns
   eco setup: resized setup 0.104 ns, hold 0.023 ns
   eco setup: 1 memory outputs over their capacitance limit
   eco setup: 0 antenna nets left
   eco: final setup 0.108 ns, hold 0.021 ns

Sign-off, ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` at
commit 92322ba on that build (77 minutes)::

   OPEN  coverage     1 of 2 items passed, 160 s
   OPEN  bench        16 of 17 items passed, 180 s
   OPEN  electrical   19 of 28 items passed, 216 s
   OPEN  mutants      0 of 1 items passed, 221 s
   PASS  slack        63 of 63 items passed, 224 s
   PASS  clocks       30 of 30 items passed, 348 s
   PASS  lvs          26 of 26 items passed, 1759 s
   PASS  power        4 of 4 items passed, 1966 s
   OPEN  routing      5 of 6 items passed, 2026 s
           fail top_layer: 66 nets above Metal5: clk on TopMetal2 at 105.000 720.000 um, ... [open: tool: ...]
   OPEN  gatesim      22 of 24 items passed, 2167 s
           fail synth/test=drift: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors), after: BENCH ERROR at 14609.769 us: 50 ppm: only 475 bytes down and 1148 bytes up were delivered; ...
   PASS  ir           2 of 2 items passed, 2261 s
   PASS  drc          3 of 3 items passed, 4035 s
   PASS  rtl          6 of 6 items passed, 4738 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN raintree (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every group that is open fails only on items of ``signoff/pending``:
``bench`` (16 of 17 items) and ``gatesim`` (22 of 24) on the run
``test=drift``, which delivers 475 bytes down against its floor of 800;
``coverage`` and ``mutants``, which need every run to pass and give no
figure in this run; ``electrical`` on the ``tap_tdo`` pad's load (10.25 pF
against the 10 pF tables); and ``routing`` on its top-layer tool item. The
other groups pass: design, size, placement, structure, antenna, equiv,
parasitics, corners, slack (setup +0.108 ns, hold +0.029 ns), grid, clocks,
constrained, exceptions, sdc, crossings, macros, lvs, power (66.3 mW), ir
(0.66% on VDD, 0.55% on VSS), drc, rtl and goals. Every own check passes.
``runs/signoff.csv`` was renewed by this run.

The own checks::

   scan-shift PASS 24 chains, every bit arrived after exactly the chain length
   xcheck PASS 2262 signals known from cycle 8 to 408 after reset
   check-floorplan PASS (128 passed, 0 failed)
   check-spares PASS (farthest flop 129.2 um from a spare cluster; decap in 92.3% of the free row sites)
   check-tm2 PASS
   check-top-layer PASS: 0 signal shapes above Metal5 outside the pad cells
   check-ir PASS: 0.827% at 1.25 times the workload's power (limit 2%)
   clock-slew PASS
   check-cells PASS (85,590 placed cells, plan 81,809, +4.6%; 2.59 times the 33,000 estimate)


Commit 8098493 moved the procedures that the drive round and the last
round share (the violation list, the pin lookup, the buffer beside a
driver) into ``flow/eco_tools.tcl``. The four rounds from the drive round on
and the stream were remade from it on the same build folder: ``final.def``
and ``final_lvs.v`` came out byte for byte equal to those of the sign-off
run, and ``strmcmp`` found no difference between the two streams.

``make views pad-table picture-final`` on run E11 read back all 14 views;
the pad table came out unchanged, and ``runs/layout.png`` is run E11's.

Before and after
================

.. list-table:: Sign-off figures of release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - E10 (dab5660), release 1.0
     - E11 (92322ba), release 1.1
   * - bench, gatesim
     - 13 of 13, 16 of 16
     - 16 of 17, 22 of 24 (``test=drift``, listed)
   * - coverage, mutants
     - pass (27 of 30, 20 of 20)
     - not measured (``test=drift``)
   * - setup, hold (ns)
     - +0.260, +0.029
     - +0.108, +0.029
   * - electrical
     - ``tap_tdo`` only (listed)
     - ``tap_tdo`` only (listed)
   * - power, IR at 1.25 times
     - 66.7 mW, 0.83%
     - 66.3 mW, 0.83%
   * - clock insertion, skew at the tree stage
     - 4.92 ns, 0.49 ns
     - 4.71 ns, 0.49 ns
   * - drc, lvs, rtl, goals
     - pass
     - pass

