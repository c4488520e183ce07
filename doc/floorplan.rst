reach-lzo floorplan
===================

The hash unit sits in the middle of the LFE5U-85F, because every engine
sends its requests there and takes its results back, one hop each way. The
receiver faces the receive pins of bank 7 on the left edge, and the
transmitter and the completion queue face banks 2 and 3 on the right edge.
The engines, with their page buffers, output units and slot logic, are left
to the placer, which puts them around the hash unit. Inside the hash unit,
the eight lookup queues share a smaller region in its middle, because each
queue's requests reach the request register beside every bank's arbiter, and
every arbiter's grants return to the queues' grant registers, within one
cycle each. The arbiters stay beside their banks. ``flow/pnr.sh`` runs
``flow/floorplan.py`` before placement, and the script gives nextpnr one
rectangular region for each of the three placed units and one for the lookup
queues. A cell takes the first region that matches it.

Regions
-------

Coordinates are tile columns (x, 0 to 126) and rows (y, 0 to 95). Block RAM
rows lie at y = 22, 46, 70 and 82, so the hash unit's sixteen banks take the
middle of the row at y = 46, the upper engines use the row at y = 22 and the
lower engines the rows at y = 70 and 82.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - x
     - y
   * - lookup
     - ``table_unit.queues``, the pair request wires and the grant gathering
     - 44 to 87
     - 33 to 59
   * - hash
     - the rest of ``table_unit`` (``hash_unit``: banks, arbiters, bookings, sweep, crossbar)
     - 8 to 118
     - 16 to 78
   * - receiver
     - ``receiver`` (training, framing, dispatcher, CRC)
     - 1 to 40
     - 4 to 66
   * - transmitter
     - ``transmitter`` and ``queue`` (completion queue)
     - 86 to 125
     - 4 to 66

The receiver and transmitter regions overlap the hash region at its sides.
The I/O cells, PLLs and clock cells stay where the constraints and the
packer put them. The script stops place and route when a region matches no
cell, so a renamed instance cannot drop the floorplan unnoticed.

The hash region holds about 55,000 LUTs for a unit of about 19,500, so the
placer can spread the crossbar over the three middle block RAM rows.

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

With the regions of this guide, four seeds of the same netlist had 60,000 to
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
