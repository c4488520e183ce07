reach-lzo pin and bank plan
===========================

The design uses five I/O banks of the LFE5U-85F in the CABGA381 package. The
receive link sits in bank 7 on the left side, the transmit link in banks 2 and
3 on the right side, and the oscillator, the SPI register port, the reset and
the interrupt in banks 0 and 1 on the top side. Bank 8 holds only the
dedicated configuration pins and carries no design port. The pinout is frozen
at release 1.0, because the grade-7 build uses the same board.

Grade 7 uses every site, bank, pair, I/O standard and VCCIO below unchanged,
and ``make pinout-check`` holds the LPF to the release 1.0 pinout on both
grades. Only the I/O cells' delays differ, and the link and SPI budgets of
doc/interface.rst give them for both grades.

Banks
-----

.. list-table:: Bank plan
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Ports
     - Package pins used
     - Package pins in the bank
   * - 0
     - top
     - 3.3 V
     - 2
     - 2
     - 27
   * - 1
     - top
     - 3.3 V
     - 5
     - 5
     - 33
   * - 2
     - right
     - 2.5 V
     - 9
     - 18
     - 34
   * - 3
     - right
     - 2.5 V
     - 2
     - 4
     - 33
   * - 7
     - left
     - 2.5 V
     - 11
     - 22
     - 32

An LVDS port takes both pins of its pair. Bank 7 holds the ten receive lanes
and the forwarded clock on the PCLKT7_1 pair, so the whole receive side runs
under one edge clock. The transmit side needs 11 A/B pairs, which is more than
bank 2 has, so lanes 8 and 9 go to bank 3 and both banks take their edge
clocks from the same PLL output. The banks left with free pins can take board
test points, but every spare pin must keep its bank's VCCIO.

Ports
-----

Every port of ``reach_lzo_top`` is listed below with its site and the
complement pin of its pair. ``make constraints-check`` compares this table with
the constraint file and with the Trellis database for this package: the site,
the I/O standard, the bank, the complement pin and the VCCIO of every port, and
the port counts and pins of the bank table above.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 9 6 10 7 41

   * - Port
     - Dir
     - Site
     - Complement
     - Bank
     - Standard
     - VCCIO
     - Meaning
   * - ``osc_clk``
     - in
     - B11
     -
     - 0
     - LVCMOS33
     - 3.3 V
     - 25 MHz oscillator, on the PCLKT0_0 clock input
   * - ``irq_n``
     - out
     - E6
     -
     - 0
     - LVCMOS33, 8 mA
     - 3.3 V
     - interrupt, active low, push-pull
   * - ``spi_sck``
     - in
     - A12
     -
     - 1
     - LVCMOS33
     - 3.3 V
     - register port clock, SPI mode 0
   * - ``spi_cs_n``
     - in
     - A13
     -
     - 1
     - LVCMOS33, pull-up
     - 3.3 V
     - register port select, active low
   * - ``spi_mosi``
     - in
     - B13
     -
     - 1
     - LVCMOS33
     - 3.3 V
     - register port data from the host
   * - ``spi_miso``
     - out
     - C13
     -
     - 1
     - LVCMOS33, 8 mA
     - 3.3 V
     - register port data to the host, high impedance while ``spi_cs_n`` is high
   * - ``rst_n``
     - in
     - D13
     -
     - 1
     - LVCMOS33, pull-up
     - 3.3 V
     - board reset, active low
   * - ``rx_lane_clk``
     - in
     - G3
     - F3
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - forwarded receive clock, 250 MHz, on the PCLKT7_1 clock pair
   * - ``rx_lane[0]``
     - in
     - A4
     - A5
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 0
   * - ``rx_lane[1]``
     - in
     - B5
     - C5
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 1 (C/D pair)
   * - ``rx_lane[2]``
     - in
     - C4
     - B4
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 2
   * - ``rx_lane[3]``
     - in
     - A3
     - B3
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 3 (C/D pair)
   * - ``rx_lane[4]``
     - in
     - E4
     - D5
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 4
   * - ``rx_lane[5]``
     - in
     - C3
     - D3
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 5 (C/D pair)
   * - ``rx_lane[6]``
     - in
     - F4
     - E3
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 6
   * - ``rx_lane[7]``
     - in
     - E5
     - F5
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 7 (C/D pair)
   * - ``rx_lane[8]``
     - in
     - A2
     - B1
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 8
   * - ``rx_lane[9]``
     - in
     - C1
     - D1
     - 7
     - LVDS, 100 ohm
     - 2.5 V
     - receive lane 9
   * - ``tx_lane_clk``
     - out
     - K16
     - K17
     - 2
     - LVDS
     - 2.5 V
     - forwarded transmit clock, 250 MHz
   * - ``tx_lane[0]``
     - out
     - C18
     - D17
     - 2
     - LVDS
     - 2.5 V
     - transmit lane 0
   * - ``tx_lane[1]``
     - out
     - D18
     - E17
     - 2
     - LVDS
     - 2.5 V
     - transmit lane 1
   * - ``tx_lane[2]``
     - out
     - F17
     - G18
     - 2
     - LVDS
     - 2.5 V
     - transmit lane 2
   * - ``tx_lane[3]``
     - out
     - H18
     - H17
     - 2
     - LVDS
     - 2.5 V
     - transmit lane 3
   * - ``tx_lane[4]``
     - out
     - C20
     - D19
     - 2
     - LVDS
     - 2.5 V
     - transmit lane 4
   * - ``tx_lane[5]``
     - out
     - E20
     - F19
     - 2
     - LVDS
     - 2.5 V
     - transmit lane 5
   * - ``tx_lane[6]``
     - out
     - G19
     - H20
     - 2
     - LVDS
     - 2.5 V
     - transmit lane 6
   * - ``tx_lane[7]``
     - out
     - J19
     - K19
     - 2
     - LVDS
     - 2.5 V
     - transmit lane 7
   * - ``tx_lane[8]``
     - out
     - L20
     - M20
     - 3
     - LVDS
     - 2.5 V
     - transmit lane 8
   * - ``tx_lane[9]``
     - out
     - L16
     - L17
     - 3
     - LVDS
     - 2.5 V
     - transmit lane 9

Each LVDS port is named by the true pin of its pair, and the constraint file
places only that pin. The complement is the B pin of an A/B pair, or the D pin
of a C/D pair, at the same row and column of the Trellis database for this
package. The receive pairs have the 100 ohm on-chip termination enabled, so the
board needs no termination at the device. The transmit pairs are A/B pairs,
which have the true LVDS output drivers, and the host's receiver terminates
them. Pull-ups on ``spi_cs_n`` and ``rst_n`` keep the port deselected and the
device out of reset when the host does not drive them.
