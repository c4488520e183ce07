reach-lzo floorplan
===================

The hash unit sits in the middle of the LFE5U-85F, because every engine
sends its requests there and takes its results back, one hop each way. The
receiver faces the receive pins of bank 7 on the left edge, and the
transmitter and the completion queue face banks 2 and 3 on the right edge.
The engines, with their page buffers, output units and slot logic, are left
to the placer, which puts them around the hash unit.

Inside the hash unit, each of the sixteen banks has its block RAM fixed to
one site and its request register, arbiter, bookings and sweep in a region
around that site, so the arbiter's grant and the read address never leave
the bank. The eight lookup queues, their grant registers and the result
registers share a region between the two block RAM rows that hold the banks.
A queue's requests reach every bank's request register, and every bank's
grants and results come back, each in a whole cycle, because both ends are
registered. ``flow/pnr.sh`` and ``flow/ooc.sh`` run ``flow/floorplan.py``
before placement, and the script gives nextpnr one rectangular region for
each bank, its block RAM, the lookup queues and the two link units. A cell
takes the first region that matches it.

Regions
-------

Coordinates are tile columns (x, 0 to 126) and rows (y, 0 to 95). Block RAM
rows lie at y = 22, 46, 70 and 82. Banks 0 to 7 use the row at y = 46 and
banks 8 to 15 the row at y = 70, so the upper engines keep the row at y = 22
and the lower engines the row at y = 82.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - x
     - y
   * - ram\ *k*
     - the DP16KD of bank *k* (``table_unit.banks.banks[k].bank.ram.block``)
     - 13, 26, 40, 53, 71, 84, 98, 111 for *k* mod 8 = 0 to 7
     - 46 for *k* below 8, else 70
   * - bank\ *k*
     - the rest of ``table_unit.banks.banks[k].bank`` (request register, arbiter, bookings, sweep)
     - 6 to 19, 20 to 32, 33 to 46, 47 to 61, 62 to 77, 78 to 90, 91 to 104, 105 to 118
     - 36 to 56 for *k* below 8, else 60 to 80
   * - lookup
     - the rest of ``table_unit`` (queues, grant registers, result gathering and registers, tags)
     - 44 to 83
     - 50 to 66
   * - receiver
     - ``receiver`` (training, framing, dispatcher, CRC)
     - 1 to 40
     - 4 to 66
   * - transmitter
     - ``transmitter`` and ``queue`` (completion queue)
     - 86 to 125
     - 4 to 66

The hash unit is synthesized flat, so its cells carry the names of the nets
they drive, and a bank's cells are found by its instance name in them. Note
that Yosys names a cell it created after a neighbouring net, so a few
thousand cells of the result gathering are named after one bank and placed
in its region (see the run record of the hash unit out of context).

The receiver and transmitter regions overlap the outer bank regions.
The I/O cells, PLLs and clock cells stay where the constraints and the
packer put them. The script stops place and route when a region matches no
cell, so a renamed instance cannot drop the floorplan unnoticed.

The bank regions hold about 2,400 LUTs each for about 1,200 LUTs of a bank,
and the lookup region about 5,400 LUTs for the queues and the gathering.
The lookup region overlaps the inner bank regions.

Effect on routing
-----------------

The first floorplan also gave each engine a region of about 8,700 LUTs above
or below a hash region of about 24,000. On the netlist of the registered
crossbar, which fills 84% of the logic cells, those regions made routing
slower. After half an hour of routing, two seeds placed without them had
about half as many overused wires as the four seeds placed in them, and none
of the floorplanned seeds finished routing in 2.5 hours
(runs/pnr-grade8-crossbar.md). The regions packed each unit closer than the
placer would on its own, and the hash region took about 30,700 cells in
3,075 tiles. The engine regions were therefore dropped and the other three
widened.

With the earlier regions, one for the whole hash unit and one for the
lookup queues, four seeds of the same netlist had 60,000 to
91,000 arcs left in the router's queue after half an hour, against 83,000
and 145,000 without regions on seeds 1 and 2, and seed 4 finished routing in
2.2 hours (runs/pnr-grade8-congestion.md). The regions also raised the
placer's estimate for ``core_clk`` by about a fifth. They lowered the estimate
for ``rx_clk``, which still routed at 144.89 MHz on seed 4. You can skip the
regions with ``FLOORPLAN=none make pnr``.

Placement
---------

The picture of each run, with the regions' cells as placed, is in its run
record under runs/.
