===========================
Pad order and bonding table
===========================

This table is generated from ``build/flow/final.def`` by ``scripts/pad_table.py``
(``make pad-table``), which writes the same rows to ``doc/pads.csv``.
Neither file is edited by hand.

The die is 2993.76 by 2993.76 um. Pad 1 is the westernmost pad of the
north side, at the north-west corner, and the numbers run clockwise: the
north side from west to east, the east side from north to south, the south
side from east to west and the west side from south to north. The position
of a pad is the centre of its bond pad in um from the south-west corner of
the die.

Signal pads switch at the I/O supply (IOVDD and IOVSS). The supply pads are
marked in the domain column: a core supply pad carries VDD or VSS of the
core, and an I/O supply pad carries IOVDD or IOVSS of the pad drivers. The
board load is the specification's 10 pF on every output, and an input has
none.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Signal
     - Cell
     - Direction
     - x (um)
     - y (um)
     - Domain
     - Load (pF)
   * - 1
     - north
     - ``up_adc_d[0]``
     - ``sg13g2_IOPadIn``
     - input
     - 390.000
     - 2888.000
     - I/O
     -
   * - 2
     - north
     - ``up_adc_d[1]``
     - ``sg13g2_IOPadIn``
     - input
     - 500.000
     - 2888.000
     - I/O
     -
   * - 3
     - north
     - ``up_adc_d[2]``
     - ``sg13g2_IOPadIn``
     - input
     - 610.000
     - 2888.000
     - I/O
     -
   * - 4
     - north
     - ``up_adc_d[3]``
     - ``sg13g2_IOPadIn``
     - input
     - 720.000
     - 2888.000
     - I/O
     -
   * - 5
     - north
     - ``up_adc_d[4]``
     - ``sg13g2_IOPadIn``
     - input
     - 830.000
     - 2888.000
     - I/O
     -
   * - 6
     - north
     - ``up_adc_d[5]``
     - ``sg13g2_IOPadIn``
     - input
     - 940.000
     - 2888.000
     - I/O
     -
   * - 7
     - north
     - ``up_adc_d[6]``
     - ``sg13g2_IOPadIn``
     - input
     - 1050.000
     - 2888.000
     - I/O
     -
   * - 8
     - north
     - ``up_adc_d[7]``
     - ``sg13g2_IOPadIn``
     - input
     - 1160.000
     - 2888.000
     - I/O
     -
   * - 9
     - north
     - ``up_adc_d[8]``
     - ``sg13g2_IOPadIn``
     - input
     - 1270.000
     - 2888.000
     - I/O
     -
   * - 10
     - north
     - ``up_adc_d[9]``
     - ``sg13g2_IOPadIn``
     - input
     - 1380.000
     - 2888.000
     - I/O
     -
   * - 11
     - north
     - ``up_adc_d[10]``
     - ``sg13g2_IOPadIn``
     - input
     - 1490.000
     - 2888.000
     - I/O
     -
   * - 12
     - north
     - ``up_adc_d[11]``
     - ``sg13g2_IOPadIn``
     - input
     - 1600.000
     - 2888.000
     - I/O
     -
   * - 13
     - north
     - ``up_adc_clk``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 1710.000
     - 2888.000
     - I/O
     - 10
   * - 14
     - north
     - **IOVDD**
     - ``sg13g2_IOPadIOVdd``
     - supply
     - 1820.000
     - 2888.000
     - I/O supply
     -
   * - 15
     - north
     - **VDD**
     - ``sg13g2_IOPadVdd``
     - supply
     - 1930.000
     - 2888.000
     - core supply
     -
   * - 16
     - north
     - **VSS**
     - ``sg13g2_IOPadVss``
     - supply
     - 2040.000
     - 2888.000
     - core supply
     -
   * - 17
     - north
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
     - input
     - 2150.000
     - 2888.000
     - I/O
     -
   * - 18
     - north
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - input
     - 2260.000
     - 2888.000
     - I/O
     -
   * - 19
     - north
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - input
     - 2370.000
     - 2888.000
     - I/O
     -
   * - 20
     - north
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2480.000
     - 2888.000
     - I/O
     - 10
   * - 21
     - north
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2590.000
     - 2888.000
     - I/O
     - 10
   * - 22
     - east
     - ``dn_dac_d[11]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 2579.000
     - I/O
     - 10
   * - 23
     - east
     - ``dn_dac_d[10]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 2458.000
     - I/O
     - 10
   * - 24
     - east
     - ``dn_dac_d[9]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 2337.000
     - I/O
     - 10
   * - 25
     - east
     - ``dn_dac_d[8]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 2216.000
     - I/O
     - 10
   * - 26
     - east
     - ``dn_dac_d[7]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 2095.000
     - I/O
     - 10
   * - 27
     - east
     - ``dn_dac_d[6]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 1974.000
     - I/O
     - 10
   * - 28
     - east
     - **IOVSS**
     - ``sg13g2_IOPadIOVss``
     - supply
     - 2888.000
     - 1853.000
     - I/O supply
     -
   * - 29
     - east
     - **IOVDD**
     - ``sg13g2_IOPadIOVdd``
     - supply
     - 2888.000
     - 1732.000
     - I/O supply
     -
   * - 30
     - east
     - ``dn_dac_d[5]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 1611.000
     - I/O
     - 10
   * - 31
     - east
     - ``dn_dac_d[4]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 1490.000
     - I/O
     - 10
   * - 32
     - east
     - ``dn_dac_d[3]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 1369.000
     - I/O
     - 10
   * - 33
     - east
     - ``dn_dac_d[2]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 1248.000
     - I/O
     - 10
   * - 34
     - east
     - ``dn_dac_d[1]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 1127.000
     - I/O
     - 10
   * - 35
     - east
     - ``dn_dac_d[0]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 1006.000
     - I/O
     - 10
   * - 36
     - east
     - ``dn_dac_clk``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2888.000
     - 885.000
     - I/O
     - 10
   * - 37
     - east
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - input
     - 2888.000
     - 764.000
     - I/O
     -
   * - 38
     - east
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - input
     - 2888.000
     - 643.000
     - I/O
     -
   * - 39
     - east
     - **VDD**
     - ``sg13g2_IOPadVdd``
     - supply
     - 2888.000
     - 522.000
     - core supply
     -
   * - 40
     - east
     - **VSS**
     - ``sg13g2_IOPadVss``
     - supply
     - 2888.000
     - 401.000
     - core supply
     -
   * - 41
     - south
     - **VSS**
     - ``sg13g2_IOPadVss``
     - supply
     - 2590.000
     - 105.000
     - core supply
     -
   * - 42
     - south
     - **VDD**
     - ``sg13g2_IOPadVdd``
     - supply
     - 2480.000
     - 105.000
     - core supply
     -
   * - 43
     - south
     - **IOVSS**
     - ``sg13g2_IOPadIOVss``
     - supply
     - 2370.000
     - 105.000
     - I/O supply
     -
   * - 44
     - south
     - ``dn_adc_clk``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2260.000
     - 105.000
     - I/O
     - 10
   * - 45
     - south
     - ``dn_adc_d[11]``
     - ``sg13g2_IOPadIn``
     - input
     - 2150.000
     - 105.000
     - I/O
     -
   * - 46
     - south
     - ``dn_adc_d[10]``
     - ``sg13g2_IOPadIn``
     - input
     - 2040.000
     - 105.000
     - I/O
     -
   * - 47
     - south
     - ``dn_adc_d[9]``
     - ``sg13g2_IOPadIn``
     - input
     - 1930.000
     - 105.000
     - I/O
     -
   * - 48
     - south
     - ``dn_adc_d[8]``
     - ``sg13g2_IOPadIn``
     - input
     - 1820.000
     - 105.000
     - I/O
     -
   * - 49
     - south
     - ``dn_adc_d[7]``
     - ``sg13g2_IOPadIn``
     - input
     - 1710.000
     - 105.000
     - I/O
     -
   * - 50
     - south
     - ``dn_adc_d[6]``
     - ``sg13g2_IOPadIn``
     - input
     - 1600.000
     - 105.000
     - I/O
     -
   * - 51
     - south
     - ``dn_adc_d[5]``
     - ``sg13g2_IOPadIn``
     - input
     - 1490.000
     - 105.000
     - I/O
     -
   * - 52
     - south
     - ``dn_adc_d[4]``
     - ``sg13g2_IOPadIn``
     - input
     - 1380.000
     - 105.000
     - I/O
     -
   * - 53
     - south
     - ``dn_adc_d[3]``
     - ``sg13g2_IOPadIn``
     - input
     - 1270.000
     - 105.000
     - I/O
     -
   * - 54
     - south
     - ``dn_adc_d[2]``
     - ``sg13g2_IOPadIn``
     - input
     - 1160.000
     - 105.000
     - I/O
     -
   * - 55
     - south
     - ``dn_adc_d[1]``
     - ``sg13g2_IOPadIn``
     - input
     - 1050.000
     - 105.000
     - I/O
     -
   * - 56
     - south
     - ``dn_adc_d[0]``
     - ``sg13g2_IOPadIn``
     - input
     - 940.000
     - 105.000
     - I/O
     -
   * - 57
     - south
     - ``tap_tdo``
     - ``sg13g2_IOPadTriOut16mA``
     - output
     - 830.000
     - 105.000
     - I/O
     - 10
   * - 58
     - south
     - ``tap_tdi``
     - ``sg13g2_IOPadIn``
     - input
     - 720.000
     - 105.000
     - I/O
     -
   * - 59
     - south
     - ``tap_tms``
     - ``sg13g2_IOPadIn``
     - input
     - 610.000
     - 105.000
     - I/O
     -
   * - 60
     - south
     - ``tap_tck``
     - ``sg13g2_IOPadIn``
     - input
     - 500.000
     - 105.000
     - I/O
     -
   * - 61
     - south
     - ``tap_trst_n``
     - ``sg13g2_IOPadIn``
     - input
     - 390.000
     - 105.000
     - I/O
     -
   * - 62
     - west
     - **VDD**
     - ``sg13g2_IOPadVdd``
     - supply
     - 105.000
     - 390.000
     - core supply
     -
   * - 63
     - west
     - **VSS**
     - ``sg13g2_IOPadVss``
     - supply
     - 105.000
     - 500.000
     - core supply
     -
   * - 64
     - west
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - input
     - 105.000
     - 610.000
     - I/O
     -
   * - 65
     - west
     - ``clk``
     - ``sg13g2_IOPadIn``
     - input
     - 105.000
     - 720.000
     - I/O
     -
   * - 66
     - west
     - **VDD**
     - ``sg13g2_IOPadVdd``
     - supply
     - 105.000
     - 830.000
     - core supply
     -
   * - 67
     - west
     - **VSS**
     - ``sg13g2_IOPadVss``
     - supply
     - 105.000
     - 940.000
     - core supply
     -
   * - 68
     - west
     - ``up_dac_clk``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 1050.000
     - I/O
     - 10
   * - 69
     - west
     - ``up_dac_d[0]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 1160.000
     - I/O
     - 10
   * - 70
     - west
     - ``up_dac_d[1]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 1270.000
     - I/O
     - 10
   * - 71
     - west
     - ``up_dac_d[2]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 1380.000
     - I/O
     - 10
   * - 72
     - west
     - ``up_dac_d[3]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 1490.000
     - I/O
     - 10
   * - 73
     - west
     - ``up_dac_d[4]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 1600.000
     - I/O
     - 10
   * - 74
     - west
     - ``up_dac_d[5]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 1710.000
     - I/O
     - 10
   * - 75
     - west
     - **IOVDD**
     - ``sg13g2_IOPadIOVdd``
     - supply
     - 105.000
     - 1820.000
     - I/O supply
     -
   * - 76
     - west
     - **IOVSS**
     - ``sg13g2_IOPadIOVss``
     - supply
     - 105.000
     - 1930.000
     - I/O supply
     -
   * - 77
     - west
     - ``up_dac_d[6]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 2040.000
     - I/O
     - 10
   * - 78
     - west
     - ``up_dac_d[7]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 2150.000
     - I/O
     - 10
   * - 79
     - west
     - ``up_dac_d[8]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 2260.000
     - I/O
     - 10
   * - 80
     - west
     - ``up_dac_d[9]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 2370.000
     - I/O
     - 10
   * - 81
     - west
     - ``up_dac_d[10]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 2480.000
     - I/O
     - 10
   * - 82
     - west
     - ``up_dac_d[11]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 105.000
     - 2590.000
     - I/O
     - 10
