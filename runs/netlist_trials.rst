==============
Netlist trials
==============

Before the full pass, the crossings and the gate-level simulation were run
on the placed database of the complete RTL (``7_place.odb`` as the final
netlist, ``1_synth.v`` as the synthesised one), each with a configuration of
its own that named that database.

Crossings
=========

With the crossing entries written, one item failed::

   FAIL  crossings    20 of 21 items passed, 54 s
           fail synchroniser/u_core.u_mbist.running: in mode bist, logic ahead of
           u_core.u_tap.u_busy_sync.stage1 joins u_core.u_mbist.draining, u_core.u_mbist.running and can glitch

The memory-test controller's busy flag was ``running | draining``. At the
end of a pass ``running`` falls as ``draining`` rises, so the flag could
glitch low at the TAP's synchronizer and report an idle controller. The
flag is now a register of its own (commit 3abd261, design review V3). On a
flow rebuilt with that RTL the crossings passed 21 of 21, structure 6 of 6
and equivalence 6 of 6, and the rerun on the full pass's layout repeated
those figures.

Gate-level runs
===============

The first gate-level run (``--only gatesim``) passed every run on the
synthesised netlist and 15 of 20 on the placed one::

   fail final/test=workload: fails from seed2: BENCH FAIL (1 errors), after:
        BENCH ERROR at 0.000 us: converter clocks are not in phase
   fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors), after:
        BENCH ERROR at 694.758 us: test mode shows DAC words 005 and ec4, not the scan outputs

Both came from the testbench. It judged the converter clocks from time 0,
before the first reset had acted on registers that start at random, and it
expected the DAC pins to show scan outputs tied low in test mode, which
holds only before the chains are stitched. The converter checks now start
with the first reset, and the test-mode check sits in the TAP run after a
reset in test mode, where every scanned register reads 0 with or without
chains (commit 6993a1e). The same check was seen to fail on RTL that drove
the DAC pins from the datapath in test mode. With the changed bench the check
passed 12 of 12 items, 48 runs from four starts on both netlists, and again
on the final netlist of the full pass (run record "Full pass").

A run took 90 to 186 s on either netlist, about six times the RTL's time. A
bench version that shifted zeros through the chains with ``scan_en`` high
made every run on the placed netlist 3.5 times slower, so the bench never
drives ``scan_en``.
