reach-lzo floorplan
===================

The hash unit sits in the middle of the LFE5U-85F, because every engine
sends its requests there and takes its results back, one hop each way. Four
engines sit above it and four below, each with its page buffers, its output
unit and its slot logic. The receiver faces the receive pins of bank 7 on the
left edge, and the transmitter and the completion queue face banks 2 and 3 on
the right edge. ``flow/pnr.sh`` runs ``flow/floorplan.py`` before placement,
and the script gives nextpnr one rectangular region for each of these units.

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
   * - hash
     - ``table_unit`` (``hash_unit``: queues, arbiters, banks, sweep)
     - 26 to 100
     - 26 to 66
   * - engine0 to engine3
     - ``engines[0]`` to ``engines[3]``: engine, output unit, slot handshake, snapshot slice
     - 1 to 34, 30 to 65, 61 to 96, 92 to 125
     - 1 to 32 (30 for engines 1 and 2)
   * - engine4 to engine7
     - ``engines[4]`` to ``engines[7]``, as above
     - 1 to 34, 30 to 65, 61 to 96, 92 to 125
     - 62 to 94 (64 for engines 5 and 6)
   * - receiver
     - ``receiver`` (training, framing, dispatcher, CRC)
     - 1 to 30
     - 6 to 62
   * - transmitter
     - ``transmitter`` and ``queue`` (completion queue)
     - 96 to 125
     - 6 to 62

Neighbouring regions overlap by a few tiles, so the placer can still trade
cells along every border. The I/O cells, PLLs and clock cells stay where the
constraints and the packer put them. The registers, the link supervisor, the
credit crossing and the resync snapshot are left free, and so are the page
write registers beside each engine, which the placer can then put between the
receiver and their engine. The script stops place and route when a region
matches no cell, so a renamed instance cannot drop the floorplan unnoticed.

The hash region holds about 24,000 LUTs for a unit of about 17,000, and each
engine region about 8,700 for about 5,200, which was meant to leave room for
the router (see the next section for how that turned out).
No hop between an engine and the hash unit runs further than the hash unit's
distance to the farthest engine region.

Effect on routing
-----------------

On the netlist of the registered crossbar, which fills 84% of the logic
cells, the regions made routing slower. After half an hour of routing, two
seeds placed without the regions had about half as many overused wires as
the four seeds placed in them, and none of the floorplanned seeds finished
routing in 2.5 hours (runs/pnr-grade8-crossbar.md). The regions pack each unit
closer than the placer would on its own, and the hash region takes about
30,700 cells in 3,075 tiles. Until looser regions have been measured against
no regions on the same seeds, you can skip them with ``FLOORPLAN=none make
pnr``.

Placement
---------

The picture of each run, with the regions' cells as placed, is in its run
record under runs/.
