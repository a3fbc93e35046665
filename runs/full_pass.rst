=========
Full pass
=========

The chip was carried from the RTL of commit 3abd261 (the registered
memory-test busy flag, V3) through every stage to a merged GDS, and the whole
sign-off run was made on it in its three modes. The flow and configuration
are those of commit 876fd0f: ``make gds lvsnet THREADS=10``, then
``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis and floorplan
     - 62,762 logic cells (1,287,515 um2), core 2,207.52 um square at 53.0%,
       die 2,993.76 um square (die_area_um2 8,962,599)
     - 2 min
   * - placement
     - setup -0.101 ns, hold -0.711 ns (ideal clocks)
     - 2 min
   * - clock tree
     - insertion 4.91 ns mean, register skew 0.63 ns, macro offsets 0.46 to
       0.59 ns, 1,094 balance cells, 28 fanout buffers, 4,095 hold buffers;
       setup +0.026 ns, hold -0.015 ns
     - 10 min
   * - global route
     - no overflow; -0.900 and -0.415 ns before repair, -0.359 and -0.145 ns
       after it and a second global route (20 hold buffers)
     - 11 min
   * - detailed route
     - no violation after 5 iterations, 4,830 mm of wire, 560,086 vias;
       antenna rounds 30, 8, 1 and 0 nets
     - 20 min
   * - spare cells
     - 144 clusters on the 200 um grid, every flop within reach; 39,792
       supply pins connected by script
     - 5 min
   * - decap and fill cells
     - no checker marker, no decap replaced
     - 5 min
   * - ECO round
     - extracted -0.832 ns and -0.111 ns, after the round -0.548 ns and
       +0.022 ns (322 hold buffers); design area 2,861,757 um2 (59%)
     - 15 min
   * - seal ring, stream and fill
     - Activ 41.2%, GatPoly 13.5%, Metal1 to Metal5 42.4, 28.2, 44.1, 47.2
       and 49.9%, TopMetal1 49.9%, TopMetal2 45.3%
     - 36 min

The stage times are wall-clock times beside other runs on the machine. The
setup figures are the flow's own (OpenRCX at nominal RC for both corners);
sign-off reads the slow corner at 1.12 times that capacitance.

Sign-off run
============

The tool's verdict lines, in the order it printed them::


   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   ERROR rtl          0 of 1 items passed, 16 s
   ERROR structure    0 of 1 items passed, 16 s
   ERROR crossings    0 of 1 items passed, 16 s
   ERROR equiv        0 of 1 items passed, 24 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  bench        11 of 11 items passed, 62 s
   FAIL  antenna      0 of 1 items passed, 82 s
   ERROR power        0 of 1 items passed, 117 s
   ERROR ir           0 of 1 items passed, 117 s
   PASS  coverage     6 of 6 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 173 s
   FAIL  electrical   16 of 28 items passed, 176 s
   FAIL  slack        55 of 63 items passed, 188 s
   PASS  corners      15 of 15 items passed, 189 s
   PASS  grid         11 of 11 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 456 s
   FAIL  clocks       26 of 30 items passed, 457 s
   PASS  sdc          31 of 31 items passed, 457 s
   PASS  constrained  26 of 26 items passed, 457 s
   ERROR gatesim      6 of 7 items passed, 605 s
   PASS  macros       15 of 15 items passed, 775 s
   PASS  mutants      2 of 2 items passed, 1190 s
   FAIL  routing      5 of 6 items passed, 1285 s
   PASS  lvs          26 of 26 items passed, 2113 s
   FAIL  drc          3 of 8 items passed, 4042 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL raintree (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, antenna, power, ir, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Items that failed, with the tool's text (cut at 200 characters; the seven
checks that read the netlist stopped with a Yosys error, see below)::

   fail nets: 2 nets break an antenna rule: net14229 on Metal3 at u_core.u_dn_rxbuf.bist_enable_next$_DFF_PN0_/D (ratio 240.82, at most 200.00), dn_adc_d_core[11] on Metal2 at fanout14294/A (ratio 205.62, at mo
   fail slew/func/slow_1p08V_125C: 116 pins over; worst u_core.u_dn_tones.bist_enable_next$_DFF_PN0_/D 3.658 ns (at most 2.507), u_core.u_dn_rxbuf.bist_enable_next$_DFF_PN0_/D 3.658 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 49 pins over; worst u_pad_tap_tdo/pad 1.025e+04 fF (at most 1e+04), fanout14266/X 498.4 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 32 pins over; worst u_pad_tap_tdo/pad 1.024e+04 fF (at most 1e+04), fanout14266/X 447.8 fF (at most 300)
   fail capacitance/func/fast_1p32V_m40C: 17 pins over; worst u_pad_tap_tdo/pad 1.024e+04 fF (at most 1e+04), fanout14266/X 397.3 fF (at most 300)
   fail slew/scan/slow_1p08V_125C: 116 pins over; worst u_core.u_dn_tones.bist_enable_next$_DFF_PN0_/D 3.658 ns (at most 2.507), u_core.u_dn_rxbuf.bist_enable_next$_DFF_PN0_/D 3.658 ns (at most 2.507)
   fail capacitance/scan/slow_1p08V_125C: 50 pins over; worst fanout14230/X 568.6 fF (at most 300), u_pad_tap_tdo/pad 1.025e+04 fF (at most 1e+04)
   fail capacitance/scan/typ_1p20V_25C: 33 pins over; worst u_pad_tap_tdo/pad 1.024e+04 fF (at most 1e+04), fanout14230/X 512 fF (at most 300)
   fail capacitance/scan/fast_1p32V_m40C: 18 pins over; worst u_pad_tap_tdo/pad 1.024e+04 fF (at most 1e+04), fanout14230/X 455.7 fF (at most 300)
   fail slew/bist/slow_1p08V_125C: 116 pins over; worst u_core.u_dn_tones.bist_enable_next$_DFF_PN0_/D 3.658 ns (at most 2.507), u_core.u_dn_rxbuf.bist_enable_next$_DFF_PN0_/D 3.658 ns (at most 2.507)
   fail capacitance/bist/slow_1p08V_125C: 49 pins over; worst u_pad_tap_tdo/pad 1.025e+04 fF (at most 1e+04), fanout14266/X 498.4 fF (at most 300)
   fail capacitance/bist/typ_1p20V_25C: 32 pins over; worst u_pad_tap_tdo/pad 1.024e+04 fF (at most 1e+04), fanout14266/X 447.8 fF (at most 300)
   fail capacitance/bist/fast_1p32V_m40C: 17 pins over; worst u_pad_tap_tdo/pad 1.024e+04 fF (at most 1e+04), fanout14266/X 397.3 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.88351 ns (at least 0), u_core.u_up_tone.u_rx.select_a1[0]$_DFF_PN0_/Q to u_core.u_up_tone.ram_addr[6]$_DFF_PN0_/D; 39 of 22635 endpoints miss, by 13.05 ns in all
   fail removal/scan/slow_1p08V_125C: -3.0325 ns (at least 0), rst_n to u_core.u_clocks.u_rst_sync.stage1$_DFF_PN0_/RESET_B; 203 of 10655 endpoints miss, by 66.75 ns in all
   fail hold/scan/slow_1p08V_125C: -3.8081 ns (at least 0), up_adc_d[5] to u_core.u_up_tone.u_tx.map_level_i[5]$_DFFE_PN0P_/SCD; 2815 of 33198 endpoints miss, by 1202 ns in all
   fail removal/scan/typ_1p20V_25C: -1.9301 ns (at least 0), rst_n to u_core.u_clocks.u_rst_sync.stage1$_DFF_PN0_/RESET_B; 395 of 10655 endpoints miss, by 88.99 ns in all
   fail hold/scan/typ_1p20V_25C: -2.3757 ns (at least 0), up_adc_d[5] to u_core.u_up_tone.u_tx.map_level_i[5]$_DFFE_PN0P_/SCD; 5132 of 33198 endpoints miss, by 1464 ns in all
   fail removal/scan/fast_1p32V_m40C: -1.3226 ns (at least 0), rst_n to u_core.u_clocks.u_rst_sync.stage1$_DFF_PN0_/RESET_B; 918 of 10655 endpoints miss, by 168.9 ns in all
   fail hold/scan/fast_1p32V_m40C: -1.6142 ns (at least 0), up_adc_d[6] to u_core.u_up_tone.u_track.rate[0]$_DFFE_PN0P_/SCD; 8938 of 33198 endpoints miss, by 2493 ns in all
   fail setup/bist/slow_1p08V_125C: -0.88351 ns (at least 0), u_core.u_up_tone.u_rx.select_a1[0]$_DFF_PN0_/Q to u_core.u_up_tone.ram_addr[6]$_DFF_PN0_/D; 39 of 22639 endpoints miss, by 13.05 ns in all
   fail slew/func/typ_1p20V_25C: 185.64 ps (at most 150), u_core.u_tap.bsr_shift[25]$_DFF_PN0_/CLK; 3 of 10655 pins over
   fail port_skew/scan/slow_1p08V_125C/clk: 1.7427 ns (at most 1.2), u_core.u_spi.u_shifter.finished$_DFF_PN0_/CLK at 2.357, mean 4.099; 79 of 10489 port registers over
   fail slew/scan/typ_1p20V_25C: 185.64 ps (at most 150), u_core.u_tap.bsr_shift[25]$_DFF_PN0_/CLK; 3 of 10655 pins over
   fail slew/bist/typ_1p20V_25C: 185.64 ps (at most 150), u_core.u_tap.bsr_shift[25]$_DFF_PN0_/CLK; 3 of 10655 pins over
   fail top_layer: 66 nets above Metal5: clk on TopMetal2 at 105.000 720.000 um, dn_adc_clk on TopMetal2 at 2260.000 105.000 um, dn_adc_d[0] on TopMetal2 at 940.000 105.000 um, dn_adc_d[10] on TopMetal2 at 2040
   fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1496.88, 1496.88) in raintree_chip
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1496.88, 1496.88) in raintree_chip
   fail rule/M2Fil.h: 16 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 2000.00) in raintree_chip, (2400.00, 1200.00) in raintree_c
   fail rule/M3Fil.h: 10 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 2000.00) in raintree_chip, (1200.00, 2000.00) in raintree_ch
   fail rule/M4Fil.h: 3 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 2000.00) in raintree_chip, (1600.00, 1200.00) in raintree_ch

Netlist checks on the same layout
=================================

RTL, structure, crossings, equivalence, gate-level simulation, power and IR
drop stopped in the full pass. The macros' clock delay cells and their nets
shared a name (``u_core.u_dn_rxbuf.u_macro_clock_delay1``), which a Verilog
netlist cannot hold. The clock tree stage now gives that net a ``_net``
suffix (first in the ECO stage at commit a376ec2, then at its source). The
same routed database, with that one net renamed to the same name in a
session of its own, was run again for these checks (``--only rtl,structure,crossings,equiv,gatesim,power,ir``)::

   PASS  structure    6 of 6 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  crossings    21 of 21 items passed, 129 s
   PASS  gatesim      12 of 12 items passed, 1050 s
   PASS  power        4 of 4 items passed, 1220 s
   PASS  ir           2 of 2 items passed, 1786 s
   PASS  rtl          6 of 6 items passed, 3802 s

The gate-level runs include ``test=mbist``, so the memory BIST passes on the
final netlist from three random starts and from all ones. The workload's
power is 65.8 mW, and the static drop is 0.69% on VDD and 0.55% on VSS, each
fed at its five supply pads (0.86% at 1.25 times the power, by the
project's own check). The RTL check passed, comparing the final netlist with the RTL
with ``scan_en`` and the scan-out buffers held at 0. The
project's scan shift (24 chains, every bit after exactly the chain length)
and four-state run (2,234 signals known from cycle 8 after reset) pass on
this layout.

Closure work
============

The misses, each listed in the open items with its figure, in the order in
which they are to be taken:

#. Scan-mode hold and removal. The flow repairs hold against the
   mission-mode constraints only, with ``scan_en`` freed, so the shift paths
   from the scan inputs and those between flops whose clocks differ in scan
   mode were never repaired (up to 8,938 endpoints at the fast corner). A
   hold repair under the scan-mode constraints is to follow the
   mission-mode one in the clock tree stage and in the ECO round. ``rst_n`` reaches
   the registers directly in scan mode and misses removal on up to 918 of
   them; the same repair is to cover it.
#. Mission-mode setup at the slow corner, -0.88 ns on 39 paths from
   ``u_up_tone.u_rx.select_a1[0]``. The last cell of the worst path, an
   ``sg13g2_a22oi_1``, drives 134 fF of wire to the memory address register
   (1.37 ns). The flow's extraction reads nominal RC at both corners and saw
   -0.55 ns; sign-off's slow corner takes 1.12 times the capacitance. The
   ECO round is to read the slow corner at that scale (OpenRCX
   ``adjust_rc``) or the sign-off run's own parasitics.
#. Fill density: GatPoly and Metal2 over the die, and Metal2 to Metal4 in
   800 um windows. The fill boxes of those layers are to be smaller and
   closer.
#. The memory-test mode net (3.66 ns of slew) and the drivers over 300 fF
   on the TAP reset: repair left a weak buffer there in the ECO round.
#. Two antenna nets at ratios 240.8 and 205.6, after three repair rounds.
#. Three TAP clock pins at 186 ps at the typical corner, and port registers
   in scan mode up to 1.74 ns from the mean arrival.
#. The macro clocks of ``u_dn_rxbuf`` and ``u_dn_txbuf`` at 0.46 and
   0.47 ns ahead of their registers, below the planned 0.5 ns.

Two further items stand apart: the ``tap_tdo`` pad carries 10.25 pF where
the kit's tri-state pad tables end at 10 pF, and the 66 port nets end on the
bond pads' TopMetal2, which the locked top layer (Metal5) counts as routing.

The project's own checks ran after the sign-off run (``make own-checks``):
floorplan, spare cells and decap (farthest flop 130.4 um from a spare
cluster, decap in 92.6% of the free row sites), TopMetal2 spacing and
clock-pin slew pass. The scan shift and the four-state run stopped on the
same name clash and were run again on the renamed layout (below). The cell
count fails (83,105 against the planned 33,000, a listed miss), and the IR
check at 1.25 times the workload had no figure in this run; on the renamed
layout's run it passes (below).
