================================
Scan-mode hold, removal and skew
================================

The full pass missed hold in scan mode on up to 8,938 of 33,198 endpoints
(fast corner) and removal from ``rst_n`` on up to 918 registers, and the SPI
shifter's registers arrived 1.74 ns ahead of the mean on clk in test mode::

   fail hold/scan/slow_1p08V_125C: -3.8081 ns (at least 0), up_adc_d[5] to u_core.u_up_tone.u_tx.map_level_i[5]$_DFFE_PN0P_/SCD; 2815 of 33198 endpoints miss
   fail hold/scan/fast_1p32V_m40C: -1.6142 ns (at least 0), up_adc_d[6] to u_core.u_up_tone.u_track.rate[0]$_DFFE_PN0P_/SCD; 8938 of 33198 endpoints miss
   fail removal/scan/fast_1p32V_m40C: -1.3226 ns (at least 0), rst_n to u_core.u_clocks.u_rst_sync.stage1$_DFF_PN0_/RESET_B; 918 of 10655 endpoints miss
   fail port_skew/scan/slow_1p08V_125C/clk: 1.7427 ns (at most 1.2), u_core.u_spi.u_shifter.finished$_DFF_PN0_/CLK at 2.357, mean 4.099

Cause
=====

The misses start at the test inputs. The scan constraints give ``scan_en``,
``rst_n``, the 24 scan inputs (the ADC data pins) and the SPI pins a minimum
input delay of 0 against clk, while the registers take clk through the whole
tree, so every path from those pins misses hold or removal by about the
insertion delay less the path's own delay: ``scan_en`` reaches the scan
enable of all 10,489 scan flops, each scan input the first flop of its chain
and the converter's capture register, and ``rst_n`` every reset pin through
the test multiplexer. The flow had repaired hold only under the mission-mode
constraints, in which these pins are held or timed against other clocks.
Between registers the tree is the same in both modes, except at the SPI clock
mux, whose clk input the tree reached near its top.

Measured per pin on this run's tree (3.36 ns mean insertion) under the scan
constraints, before any repair (``cts_scan.log``)::

   cts scan: up_adc_d[2] hold -2.593 ns slow, -1.646 ns fast, 7 delay cells
   cts scan: rst_n hold -1.765 ns slow, -0.860 ns fast, 4 delay cells
   cts scan: scan_en hold -0.637 ns slow, -0.823 ns fast, 4 delay cells
   cts scan: spi_mosi hold -1.669 ns slow, -0.827 ns fast, 4 delay cells

Fix
===

A scan-mode stage follows the clock tree stage (``flow/cts_scan.tcl``). It
puts delay cells ahead of the SPI clock mux's clk input alone until the
shifter's registers are at the mean (0.476 ns ahead, then 0.044 ns after four
cells); ``spi_sck`` keeps the other input. It then puts a chain of
``sg13g2_dlygate4sd3_1`` right after each test input pad, sized from the
worst slack at each corner, so that all loads of a pin move at once (162
cells on 29 pins in two rounds), where hold repair at the endpoints would
take a buffer for each scan-enable pin. A hold repair under the scan
constraints then took the 24 endpoints left (30 buffers), and the stage ended
at +0.030 ns of hold with 3.571 ns of setup in scan mode. ``rst_n`` keeps its
scan-mode budget: no exception and no case analysis was added to the scan
constraints. The ECO round on the routed chip repeats the scan-mode check and
repairs in a round of its own (``flow/eco_scan.tcl``).

.. list-table:: Scan mode, clock tree stage of the closure run (flow of commit 0bd9461)
   :header-rows: 1

   * - Figure
     - Before the stage
     - After it
   * - worst hold, both corners
     - -2.593 ns (``up_adc_d[2]``)
     - +0.030 ns
   * - SPI shifter ahead of the mean
     - 0.476 ns
     - 0.044 ns
   * - delay cells after the test pads
     - none
     - 162
   * - hold buffers
     - none
     - 30

The removal figures are inside the hold figures above (the stage's
``find_timing_paths -path_delay min`` with recovery and removal checks on).
The sign-off figures of the routed chip are in the closure record.

With the branch taps switched off (run E2, record "Clock tree rebuild"), the
tree is back at the full pass's insertion (4.99 ns mean, 0.625 ns skew), and
the same stage sized itself to it: the SPI shifter came 2.140 ns ahead of
the mean and took 19 delay cells (0.075 ns after them), the test input pads
242 delay cells, and the hold repair 87 buffers; the stage ended at +0.030
ns of hold and 3.583 ns of setup in scan mode.
