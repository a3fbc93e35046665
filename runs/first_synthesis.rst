======================================
First synthesis and the echo-tap count
======================================

The first synthesis of the whole core ran on the RTL as it stood, with the two
hop ARQ units (``u_arq_down``, ``u_arq_up``) still replaced by stand-ins of
their ports (302 flops each, no real logic). Yosys mapped to the slow corner
with the delay-oriented ABC script of the flow and a 9,708 ps target, and the
floorplan stage then removed the mapping buffers::

   149446 cells (yosys stat, ECHO_TAPS 32)
   [INFO RSZ-0026] Removed 74999 buffers.
   floorplan: 74365 cells 1377806 um2, macros 1316854 um2, core side 2268.00 um

.. list-table::
   :header-rows: 1

   * - Figure
     - ECHO_TAPS 32
     - ECHO_TAPS 24
   * - cells from synthesis
     - 149,446
     - 149,393
   * - of them buffers
     - 75,409
     - 75,622
   * - logic cells (buffers aside)
     - 74,037
     - 73,771
   * - flops
     - 9,519
     - 9,039
   * - placed cells (32 taps, after repair)
     - 83,502
     -

Flops by unit at 32 taps: 1,779 in each line interface (echo canceller
included), 1,735 in each per-tone unit, 862 in the transform engine, 256 in
the SPI port, 166 in the TAP, 62 in the MBIST controller and about 65 in each
memory collar.

Eight taps a side move the design by 266 logic cells, not the 880 of the
plan. Even at 24 taps the synthesized design is 2.2 times the planned 33,000
placed cells, and the stand-in ARQ units will add to it. ECHO_TAPS is
therefore set to 24, the bound nearest the plan, and the planned size in the
specification has to be corrected to the measured figure once the ARQ units
are in. Nothing is padded or cut. The per-tone units are the largest
departure from the estimate (4,300 cells planned each); their worst paths in
the first placement are also 16 ns long (see the first placement record).

Not done: the synthesis with the real ARQ units, and a trial at 40 taps.
