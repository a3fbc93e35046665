======================
Raintree-WPR interface
======================

This document specifies what is seen at the pins and registers of
Raintree-WPR, fully enough to verify the chip from. The line signal, the
frames and the link protocol that a neighbouring modem must follow are given
in the implementation plan under Numbers and formats and Link operation; the
figures there are part of this interface.

Pins
====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 103 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, low active, at least 32 clk cycles
   * - ``up_adc_d[11:0]``, ``dn_adc_d[11:0]``
     - in
     - converter clock
     - ADC words, two's complement; scan inputs in test mode
   * - ``up_adc_clk``, ``dn_adc_clk``
     - out
     - clk / 40
     - ADC sample clocks
   * - ``up_dac_d[11:0]``, ``dn_dac_d[11:0]``
     - out
     - converter clock
     - DAC words, two's complement; scan outputs in test mode
   * - ``up_dac_clk``, ``dn_dac_clk``
     - out
     - clk / 40
     - DAC clocks
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - spi_sck
     - SPI register port, mode 0
   * - ``spi_miso``
     - out
     - spi_sck
     - SPI read data
   * - ``irq``
     - out
     - level
     - interrupt, high active, a clk-domain level
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - in
     - tap_tck
     - IEEE 1149.1 test access port
   * - ``tap_tdo``
     - out
     - tap_tck
     - test data out, changes on the falling edge
   * - ``test_mode``, ``scan_en``
     - in
     - static, scan
     - test mode and scan shift enable; 0 in mission mode

Converter timing
----------------

The converter clocks of both sides are in phase: each is high for 20 clk
cycles (counts 0 to 19 of the divide-by-40 counter) and low for 20. The chip
captures the ADC word on the clk edge at count 20, 194 ns after the
converter clock rises, so the word must be valid from 155 ns after the rising
edge to 194 ns. The chip launches the DAC word on the clk edge at count 10
(97 ns after the rising edge); it is stable from 175 ns before to 97 ns after
each rising edge of the DAC clock, under the 10 pF board load.
The first high phase after ``rst_n`` is 19 cycles (counts 1 to 19), because
the counter leaves reset at count 0 with the clocks low. In that first period
the DAC word is launched 9 cycles and the ADC word captured 19 cycles after
the rising edge, and from the second period on the figures above hold.

While ``rst_n`` is low, with the TAP reset since power-up and not in EXTEST,
the DAC outputs are 0 and the converter clocks are low. A side that is
stopped (``CTRL``) sends 0 to its DAC within three sample periods.

SPI
===

The host drives ``spi_mosi`` and ``spi_cs_n`` on the falling edge of
``spi_sck`` and the chip samples them on the rising edge. ``spi_miso``
changes after the rising edge on which the host sampled the previous bit and
is sampled by the host on the next rising edge. ``spi_sck`` idles low. A
transfer is 32 bits, most significant first, with ``spi_cs_n`` low throughout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31
     - 1 write, 0 read
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data (MOSI), or read data (MISO)

MISO drives the read data in bits 15:0 and 0 elsewhere. A write takes effect
when the 32nd bit has been sampled; a transfer cut short by ``spi_cs_n``
rising writes nothing. A read returns the value of the register at the time
the address had been received (bit 24). ``spi_cs_n`` must be high for at
least 100 ns between transfers. Transfers begun while ``rst_n`` is low, or
before ``spi_cs_n`` has been high once after ``rst_n`` rose, are ignored and
read as 0. A write to a read-only or unused address has no effect, and a read
of an unused address returns 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5257
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0003
     - bit 0 uphole side runs, bit 1 downhole side runs
   * - 0x02
     - ``STATUS``
     - RO
     -
     - 2:0 uphole link state, 6:4 downhole link state (0 stopped, 1
       acquire, 2 train, 3 ready, 4 data), 8 uphole map pending, 9 downhole
       map pending, 10 uphole hop has left SYNC (sends data or idle frames),
       11 the same downhole. Bits 8 to 11 keep their value after the side
       leaves data until its next start-up restarts them.
   * - 0x03
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 uphole enters data, 1 uphole leaves data, 2 downhole enters data, 3
       downhole leaves data, 4 downward buffer full (fewer than 308 bytes free), 5 upward buffer full,
       6 MBIST done; a bit is set when its event begins, so a level event
       sets it once as it rises
   * - 0x04
     - ``IRQ_MASK``
     - RW
     - 0
     - a 1 lets the event of the same bit drive ``irq``
   * - 0x05
     - ``ECHO_SHIFT``
     - RW
     - 0x0077
     - 3:0 uphole, 7:4 downhole: each coefficient moves by
       round(e / 2^ECHO_SHIFT) of its 22-bit LSB a sample
   * - 0x06
     - ``EQ_SHIFT``
     - RW
     - 0x0051
     - 3:0 training step (1 to 7), 7:4 tracking step (3 to 15). Other
       values are not allowed.
   * - 0x07
     - ``TRAIN_LEN``
     - RW
     - 16
     - 7:0 training symbols after acquisition, at least 2, 4, 8, 17, 33, 67
       or 133 at training step 1, 2, 3, 4, 5, 6 or 7. Other values are not
       allowed.
   * - 0x08
     - ``MAP_CAP``
     - RW
     - 0x00AA
     - 3:0 uphole, 7:4 downhole: largest proposed loading (0 to 10)
   * - 0x09
     - ``RETRAIN_LIMIT``
     - RW
     - 32
     - 7:0 symbols without a good frame before retraining (at least 4); a
       symbol with a B verdict in the first 8 symbols of data, before the
       first good frame, is not counted
   * - 0x0A
     - ``RX_SHIFT``
     - RW
     - 0x0033
     - 3:0 uphole, 7:4 downhole: left shift of the cancelled sample (0 to 4)
   * - 0x10
     - ``TONE_ADDR``
     - RW
     - 0
     - 7:0 tone, 8 side (0 uphole, 1 downhole), 15:12 field mask of a write
       (12 equalizer, 13 SNR, 14 receive loadings, 15 transmit loadings)
   * - 0x11
     - ``TONE_CMD``
     - RW
     - 0
     - write 1 to read the tone word, 2 to write it; reads as bit 0 busy,
       bit 1 refused (the last write was refused)
   * - 0x12 to 0x15
     - ``TONE_DATA0`` to ``TONE_DATA3``
     - RW
     - 0
     - tone word bits 15:0, 31:16, 47:32 and 63:48
   * - 0x16
     - ``MAP_SELECT``
     - RO
     -
     - 0 uphole receive, 1 uphole transmit, 2 downhole receive, 3 downhole
       transmit: the loading nibble (0 map 0, 1 map 1) that is current
   * - 0x20, 0x28
     - ``UP_GOOD``, ``DN_GOOD``
     - RO
     - 0
     - frames received in ``DATA`` with a good CRC, wrapping; the frames
       that ``READY`` slices for the descrambler history are not counted
   * - 0x21, 0x29
     - ``UP_BAD``, ``DN_BAD``
     - RO
     - 0
     - data symbols whose frame failed its CRC, wrapping
   * - 0x22, 0x2A
     - ``UP_RESENT``, ``DN_RESENT``
     - RO
     - 0
     - Go-Back-N returns of the sender on that hop, every return, also one
       that finds the send pointer at the oldest byte, wrapping
   * - 0x23, 0x2B
     - ``UP_MOVES``, ``DN_MOVES``
     - RO
     - 0
     - window moves, wrapping
   * - 0x30
     - ``DOWN_LEVEL``
     - RO
     - 0
     - bytes held in the downward buffer
   * - 0x31
     - ``UP_LEVEL``
     - RO
     - 0
     - bytes held in the upward buffer
   * - 0x38
     - ``MBIST``
     - RO
     - 0
     - 7:0 pass of each macro (see the TAP's MBIST register), 8 done

Tone word access
----------------

``TONE_CMD`` starts a read or a write of one tone word, with ``TONE_DATA``
as data and ``TONE_ADDR`` as address and field mask. ``TONE_CMD`` reads busy
until the access has completed, at most 2,000 clk cycles later; a command
written while busy is ignored. While ``TONE_CMD`` reads busy, writes to
``TONE_ADDR`` and ``TONE_DATA0`` to ``TONE_DATA3`` have no effect, and a value
other than 1 or 2 written to ``TONE_CMD`` has no effect. A read copies the word into ``TONE_DATA``.

The outcome where SPI and the per-tone unit meet on a word is fixed:

* A write waits while a read-modify-write of that word by the per-tone unit
  is open, and then changes only the fields of its mask, so neither write is
  lost.
* While the side runs (``CTRL``), the equalizer and SNR bits of the mask are
  dropped and refused reads 1; the loading fields are written. While the side
  is stopped, every field is written.
* A read returns the word as it stands after any access of the per-tone unit
  that has completed before the read is served.

The loadings of a running link are the link's own; a write to them changes
what the chip sends or expects and is meant for a stopped side.

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS`` is 1 whose ``IRQ_MASK`` bit is
1. It is a level of the clk domain with no timing relation to the host.

Test access port
================

The TAP follows IEEE 1149.1. ``tap_tdi`` and ``tap_tms`` are driven by the
tester on the falling edge of ``tap_tck`` and sampled on the rising edge;
``tap_tdo`` changes on the falling edge and is sampled by the tester on the
next falling edge. The TAP is reset by ``tap_trst_n`` low or by five TCK
cycles with TMS high, and then holds IDCODE. It has no power-on reset, so its
instruction register and boundary-scan update stage hold an unknown value
from power-up until the TAP is reset.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - EXTEST
     - 0000
     - boundary scan (58 bits)
   * - IDCODE
     - 0001
     - device identification, 0x15257001
   * - SAMPLE/PRELOAD
     - 0010
     - boundary scan
   * - MBIST
     - 1000
     - MBIST register (11 bits)
   * - BYPASS
     - 1111, and every unused code
     - one bit

The instruction register is 4 bits and captures 0001.

MBIST register, shifted least significant bit first:

.. list-table::
   :header-rows: 1

   * - Bit
     - Capture
     - Update
   * - 0
     - invert
     - invert: compare against inverted data, so every macro must fail
   * - 1
     - busy
     - run: a 1 starts a BIST pass over all eight macros
   * - 2
     - done
     -
   * - 10:3
     - pass of u_up_rxbuf, u_up_txbuf, u_dn_rxbuf, u_dn_txbuf, u_up_tones,
       u_dn_tones, u_arq_down_buf, u_arq_up_buf
     -

While MBIST is the current instruction the datapath (line interfaces,
transform engine, per-tone units and hop ARQ) is held in reset, so the
counters and levels (0x20 to 0x31) read 0 and count from 0 afterwards. The
configuration registers and ``IRQ_STATUS`` keep their values. When another
instruction is loaded the datapath is released and both sides start
from acquisition. A pass takes 40,965 clk cycles (398 us).

Boundary scan
-------------

The boundary-scan register has one cell for each of these signals, cell 0
nearest ``tap_tdo``: 0 to 11 ``up_adc_d[0..11]``, 12 to 23 ``dn_adc_d[0..11]``,
24 ``rst_n``, 25 ``spi_sck``, 26 ``spi_cs_n``, 27 ``spi_mosi``, 28 to 39
``up_dac_d[0..11]``, 40 to 51 ``dn_dac_d[0..11]``, 52 ``up_adc_clk``, 53
``up_dac_clk``, 54 ``dn_adc_clk``, 55 ``dn_dac_clk``, 56 ``spi_miso``, 57
``irq``. Every cell captures the value at the pad (inputs) or the core's value
for the pad (outputs). In EXTEST the output pads are driven from the update
stage.
