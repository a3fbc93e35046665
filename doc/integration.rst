=================
Integration notes
=================

Raintree-WPR is a square die of 2,993.76 um (run record "Full pass") with 82
pads: 66 signal pads and 16 supply pads. The pad cells are the kit's
``sg13g2_IOPad*`` cells, each with a 70 by 70 um bond pad on TopMetal2 outside
it. The number, side, signal, cell and bond-pad centre of every pad are given
in the pad order and bonding table, which is generated from the final DEF
together with its CSV form (``doc/pads.csv``). This note gives what a board,
a package and a tester need beyond the interface specification, and lists the
hand-off views.

Supplies
========

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Sign-off corners
     - Pads
     - Feeds
   * - VDD
     - 1.2 V
     - 1.08 V (slow) to 1.32 V (fast)
     - 5
     - core logic and SRAM macros through the core ring, and the core side of
       every pad cell
   * - VSS
     - 0 V
     -
     - 5
     - as VDD
   * - IOVDD
     - 3.3 V
     - 3.0 V (slow) to 3.6 V (fast)
     - 3
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     -
     - 3
     - as IOVDD

Every signal pad switches at IOVDD. Each of the four sides carries a VDD and
a VSS pad (the west side two of each), and each DAC side carries an IOVDD and
IOVSS pair. The specification limits the static drop to 2% of the supply at
1.25 times the power of the peak workload (both sides at full loading in full
duplex, the echo cancellers adapting, both store-forward buffers reading and
writing). The core's figures are:

.. list-table::
   :header-rows: 1

   * - Run
     - Workload power
     - Static drop, VDD
     - Static drop, VSS
     - Drop at 1.25 times the power
   * - run record "Release 1.2", run E12 (sign-off ``power`` and ``ir``,
       and the project's IR check)
     - 66.7 mW
     - 0.76%
     - 0.55%
     - 0.95% on VDD, 0.69% on VSS (limit 2%)
   * - run record "Release 1.1", run E11
     - 66.3 mW
     - 0.66%
     - 0.55%
     - 0.83% on VDD, 0.69% on VSS (limit 2%)
   * - run record "Release run", runs E10 and E8, the same figures in both
     - 66.7 mW
     - 0.66%
     - 0.55%
     - 0.83% on VDD, 0.69% on VSS (limit 2%)
   * - run record "Closure pass", run E5, before the late-start fix
     - 66.0 mW
     - 0.68%
     - 0.55%
     - 0.85% on VDD, 0.69% on VSS (limit 2%)
   * - run record "Closure pass", run E1
     - 78.19 mW
     - 0.80%
     - 0.66%
     - 1.00% on VDD, 0.82% on VSS (limit 2%)

In every run each net was fed at its five supply pads. Of E8's 66.7 mW, the
clock network takes about 25.5 mW, the registers 25.0 mW, the other logic
7.5 mW, the macros 5.6 mW and the pads 3.2 mW (sign-off's power of each
instance, grouped by cell; typical corner, workload run ``test=workload``).

Power-up and reset
==================

The specification sets no order between the core and the I/O supplies. The
chip is brought up as follows:

#. Hold ``rst_n`` and ``tap_trst_n`` low, ``spi_cs_n`` high, and
   ``test_mode`` and ``scan_en`` low, while VDD and IOVDD ramp.
#. Once both supplies are in range, run ``clk`` and keep ``rst_n`` low for at
   least 32 clk cycles (311 ns). The reset is asserted without a clock, but
   its release passes a two-stage synchronizer and clears the SPI toggle
   synchronizers, which takes clock edges.
#. Release ``rst_n``. Both sides start from acquisition and send training
   symbols, since ``CTRL`` resets to 0x0003. The canceller starts from 0,
   and a side starts training only once the echo it has not yet learned is
   under about a quarter of the far end's signal. Where the line's echo is
   strong, write ``ECHO_SHIFT`` 0x0022 in the first symbol and 0x0077 once
   the links are up. Beside an echo of 376 LSB rms the testbench's links
   (24 taps) then came up 67 to 70 symbols after a far end that started 38
   symbols after power-up, and 99 to 116 symbols after power-up with a far
   end that trained from power-up, whereas at the reset value the canceller
   takes thousands of symbols to learn the echo (specification, Echo
   canceller and Far end's training). Neighbour modems must send the
   training patterns of release 1.4 and count B in ``READY`` by its row
   rule (specification, Constellations and Start-up).
#. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises. A
   transfer that began while ``rst_n`` was low, or before ``spi_cs_n`` had
   been high once after it, is ignored and reads as 0.
#. Release ``tap_trst_n`` after ``rst_n``, or leave it tied low where no
   tester is attached (a pull-down or the reset supervisor). While
   ``tap_trst_n`` is low the TAP stays in Test-Logic-Reset with IDCODE, and
   the pads follow the core.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n`` low
     - 32 clk cycles (311 ns)
     - every register of the clk domain
   * - ``spi_cs_n`` high
     - 100 ns
     - SPI shifter, bit counter and command decoder
   * - ``tap_trst_n`` low, or five TCK cycles with TMS high
     - 100 ns
     - TAP controller, instruction register, boundary-scan update stage

The TAP has no power-on reset, and its instruction register and update
stage are cleared only by ``tap_trst_n`` or Test-Logic-Reset. IEEE 1149.1
asks for the TAP controller to be in Test-Logic-Reset from power-up, and on
this chip only ``tap_trst_n`` provides that. With EXTEST left in the
instruction register by power-up the output pads show the update stage, and
with MBIST the datapath stays held, through and after ``rst_n``. While
``rst_n`` is low, with the TAP reset since power-up, the converter clocks are
low and the DAC words are 0. The memories are not cleared by any reset, and
every tone word is written during the start-up of its side.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Note
   * - ``clk``
     - in
     - 103 MHz (9.708 ns); 25 MHz (40 ns) for scan shift
     - core clock, also for memory BIST
   * - ``spi_sck``
     - in
     - up to 10 MHz
     - asynchronous to ``clk``, idles low (SPI mode 0)
   * - ``tap_tck``
     - in
     - up to 10 MHz
     - asynchronous to ``clk``; need not run during a memory BIST pass
   * - ``up_adc_clk``, ``up_dac_clk``, ``dn_adc_clk``, ``dn_dac_clk``
     - out
     - 2.575 MHz (388.32 ns), ``clk`` divided by 40
     - forwarded, each from a register placed at its pad

The timing constraints carry 0.3 ns of setup and 50 ps of hold uncertainty on
every clock. The four converter clocks come from one divide-by-40 counter, so
they are in phase. Each is high for counts 0 to 19 and low for counts 20 to
39. The first high phase after ``rst_n`` is 19 cycles (counts 1 to 19),
because the counter leaves reset at count 0 with the clocks low, so in that
first period the DAC word is launched 9 cycles and the ADC word captured 19
cycles after the rising edge. The table below holds from the second period
on. A converter's data pads stand next to its clock pad, and data and clock
leave through like output pads into the 10 pF board load.

.. list-table::
   :header-rows: 1

   * - Signal
     - At the chip
     - Board requirement
   * - ``up_adc_d``, ``dn_adc_d``
     - captured at count 20, 194 ns after the rising edge of the ADC clock
     - valid at the pad from 155 ns after a rising edge of the ADC clock
       until the next rising edge
   * - ``up_dac_d``, ``dn_dac_d``
     - launched at count 10, 97 ns after the rising edge of the DAC clock
     - the converter samples on the rising edge of its DAC clock, and the
       word is stable at the pad from 175 ns before to 97 ns after that edge

The 155 ns input budget and the 175 ns output budget are the flow's timing
constraints, and they include the board trace and the converter's own
clock-to-output or setup time.

SPI and TAP
===========

On both ports the host or tester drives the inputs on the falling edge and
the chip samples them on the rising edge. A transfer on SPI is 32 bits, most
significant first, with ``spi_cs_n`` low throughout and high for at least
100 ns between transfers. The frame and the registers are given in the
interface specification.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven
     - Sampled
     - Budget at the pad
   * - ``spi_mosi``, ``spi_cs_n``
     - by the host on the falling edge of ``spi_sck``
     - by the chip on the rising edge
     - valid within 40 ns of the falling edge, held until the next falling
       edge
   * - ``spi_miso``
     - by the chip after the rising edge on which the host sampled the
       previous bit
     - by the host on the next rising edge
     - valid within 50 ns of that rising edge
   * - ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - by the tester on the falling edge of ``tap_tck``
     - by the chip on the rising edge
     - valid within 40 ns of the falling edge, held until the next falling
       edge
   * - ``tap_tdo``
     - by the chip on the falling edge
     - by the tester on the next falling edge
     - valid within 50 ns of the falling edge

``spi_miso`` is 0 outside the 16 data bits of a read. ``tap_tdo`` is released
(high impedance) outside Shift-DR and Shift-IR, so the board needs a pull
resistor on it. ``irq`` is a level of the clk domain, high while an unmasked
bit of ``IRQ_STATUS`` is set, and has no timing relation to either port.

The TAP's instruction register is 4 bits and captures 0001:

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - EXTEST
     - 0000
     - boundary scan, 58 cells
   * - IDCODE
     - 0001
     - 0x15257001
   * - SAMPLE/PRELOAD
     - 0010
     - boundary scan
   * - MBIST
     - 1000
     - MBIST register, 11 bits
   * - BYPASS
     - 1111 and every unused code
     - one bit

The order of the boundary-scan cells is given in the interface
specification, section Boundary scan.

Test mode and scan
==================

Every register of the clk domain and of the SPI shifter is a scan flop on one
of 24 chains. The TAP, the boundary-scan register and the spare flops are not
scanned.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use in a scan test
   * - ``test_mode``
     - 1 throughout: the SPI shifter runs on ``clk``, and the synchronizers
       and the chip-select reset are bypassed
   * - ``scan_en``
     - 1 to shift, 0 for the capture cycles
   * - ``up_adc_d[i]``, ``dn_adc_d[i]``
     - scan inputs of chains i and 12 + i
   * - ``up_dac_d[i]``, ``dn_dac_d[i]``
     - scan outputs of chains i and 12 + i
   * - ``rst_n``
     - reaches every scanned register directly, without its synchronizer;
       held high while shifting
   * - ``clk``
     - test clock, 25 MHz for shift

The tester drives the scan inputs within 16 ns of the rising edge of ``clk``
and holds them to the next rising edge, and strobes the scan outputs from
20 ns after a rising edge (the falling edge at 25 MHz) until the next rising
edge. ``tap_trst_n`` is held low, ``spi_cs_n`` high and ``spi_sck`` low during
a scan test, as in the project's shift simulation of the final netlist
(``scripts/scan_shift.py``, ``make scan-shift``). A chain may pass through
inverters, so the length and polarity of every chain are traced from the
final netlist by that script. The full pass gave chains
of 415 to 438 flops (10,489 scan flops), so a shift takes 438 clk cycles
(17.5 us at 25 MHz). The patterns for a capture test are not part of this
hand-off.

Memory BIST
===========

Memory BIST runs March C- with solid and checkerboard data on every port of
the eight macros at 103 MHz. It is started through the TAP:

#. Load the instruction MBIST (1000). The datapath is held in reset while it
   is the current instruction.
#. Shift 11 bits into the MBIST register, least significant bit first, with
   bit 1 (run) at 1 and bit 0 (invert) at 0. The pass starts at Update-DR.
#. Keep ``clk`` running for at least 40,965 cycles (398 us). ``tap_tck`` need
   not run meanwhile.
#. Capture and shift the register out with the run bit at 0, since a 1 in the
   run bit at Update-DR starts another pass.
#. Load another instruction (BYPASS or IDCODE). The datapath leaves reset,
   and both sides restart from acquisition, because BIST has overwritten
   every macro.

.. list-table:: Expected results
   :header-rows: 1

   * - Pass
     - MBIST register (TAP)
     - ``MBIST`` register (SPI, 0x38)
   * - invert bit 0, every macro good
     - 0x7FC: done (bit 2) and the eight pass bits (10:3) set
     - 0x1FF
   * - invert bit 1, so every macro must fail
     - 0x005: done and the captured invert bit set, no pass bit
     - 0x100

Bit 1 of the TAP register reads busy while a pass runs, and ``IRQ_STATUS``
bit 6 is set when a pass is done. The pass bits are, from bit 3 up,
``u_up_rxbuf``, ``u_up_txbuf``, ``u_dn_rxbuf``, ``u_dn_txbuf``,
``u_up_tones``, ``u_dn_tones``, ``u_arq_down_buf`` and ``u_arq_up_buf``. The
gate-level run of the memory BIST part of ``test=registers+tap+mbist`` on
the final netlist, which makes both kinds of pass, passes from three random
start states and from all ones (sign-off run E12, run record "Release
1.2").

Hand-off views
==============

``make views`` builds the views from the final layout of the flow into
``build/views`` and reads each one back with a tool that uses it. A view that
does not load stops the target with a message naming it. The views are not
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
     - Read back by
   * - merged layout
     - ``raintree_chip.gds``
     - tape-out stream with the pads, seal ring and fill, a copy of the
       flow's ``final.gds``
     - KLayout: one top cell, the die's size
   * - LVS netlist
     - ``raintree_chip_lvs.v``
     - the flow's ``final_lvs.v``, with supplies and without the fill cells,
       I/O fillers and bond pads
     - OpenSTA, linked with each mode's constraints
   * - layout
     - ``raintree_chip.def``
     - placement and routing, a copy of the flow's ``final.def``
     - OpenROAD, against the abstract
   * - abstract
     - ``raintree_chip.lef``
     - outline, pins on the bond pads and obstructions for an assembly
       (``write_abstract_lef``)
     - OpenROAD: the DEF's outline and ports
   * - timing models
     - ``raintree_chip_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - the chip as one cell at each corner (``write_timing_model``)
     - OpenSTA: the cell, its pins and its arcs
   * - parasitics
     - ``raintree_chip_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - OpenRCX extraction, with the capacitance scaled at the slow and fast
       corners
     - OpenSTA, on the power-aware netlist at its corner
   * - constraints
     - ``raintree_func.sdc``, ``raintree_scan.sdc``, ``raintree_bist.sdc``
     - each mode as sign-off reads it, copies of ``constraints/``
     - OpenSTA, on the LVS netlist
   * - power-aware netlist
     - ``raintree_chip.v``
     - every cell but the bond pads, with supplies (``write_verilog
       -include_pwr_gnd``), for simulation with the kit's models
     - OpenSTA, with each corner's parasitics

Each corner is written in an OpenROAD session of its own with only that
corner's libraries loaded, because a session with several corners gives
every arc of a model the slow corner's clock-to-output. The models are timed
from the mission-mode constraints without their ``set_driving_cell`` line,
which ``write_timing_model`` would count into every input arc. The
parasitics are extracted as the flow's last stages extract them: the kit's
cut resistances, the one nominal model of the extraction rules, and
``adjust_rc`` with the flow's factors, which scale the capacitance alone as
sign-off does. The capacitance is multiplied by 1.12 at the slow corner and
by 0.88 at the fast one, and the resistance stays nominal at every corner.

A few properties of the views follow from the tools:

* The 66 port nets join a port, its bond pad and its pad pin by abutment and
  have no wires, so they carry no parasitics. Spare cells and the clock
  tree's dummy loads drive no net, so their outputs have none either.
* The forwarded clocks are generated clocks on their own output ports, so the
  model's arcs of those four outputs are related to the outputs themselves.
  OpenSTA reads them with warning 1212 (a timing group from an output port)
  and keeps them as arcs from each output to itself, which relate it to no
  input clock. The converter interfaces are timed against the budgets above.
* The installed OpenSTA crashes in ``report_lib_cell`` of a model, at the
  clock tree path arcs that ``write_timing_model`` writes. The read-back
  counts the arcs by role instead.
* The constraints source ``/opt/signoff/sdc.tcl`` of the sign-off
  installation, and ``raintree_bist.sdc`` sources
  ``constraints/raintree_func.sdc``, so they are read from the repository's
  root.

The inputs are variables of ``flow/views.mk`` (``VIEWS_ODB``, ``VIEWS_DEF``,
``VIEWS_GDS``, ``VIEWS_LVS``), and ``VIEWS_OUT`` names the output folder. A
database without routing is refused unless ``VIEWS_ESTIMATE=1`` accepts
placement estimates in place of an extraction. Three sessions run in parallel
with ``make views -j3``. ``make pad-table`` writes the pad order and bonding
table from the final DEF (``PAD_DEF``).

Listed misses
=============

These misses stand open for the final layout. The figures are those of run
E12 (run record "Release 1.2") and of the open items of the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Effect at integration
   * - ``tap_tdo`` capacitance
     - 10.25 pF at the pad (10 pF board load and 0.249 pF of its own pin)
       where every tri-state pad of the kit has tables to 10 pF
     - the ``tap_tdo`` board load is at the end of the pad's characterized
       range
   * - clock insertion delay
     - about 5.0 ns mean at the slow corner; the scan inputs, ``scan_en`` and
       ``rst_n`` carry delay chains after their pads to meet hold against it
     - none at the pins; the scan-mode input budgets are met
   * - top routing layer
     - the 66 port nets end on the bond pads' TopMetal2
     - none; no signal wire lies above Metal5
