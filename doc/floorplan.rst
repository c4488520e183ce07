reach-lzo floorplan
===================

The hash unit sits in the middle of the LFE5U-85F, because every engine
sends its requests there and takes its results back, one hop each way. The
receiver faces the receive pins of bank 7 on the left edge, and the
transmitter and the completion queue face banks 2 and 3 on the right edge.
Each engine's eight page buffer block RAMs are held on one stretch of a
block RAM row, engines 0 to 3 on the row above the hash unit and engines 4 to
7 on the row below it. Each output unit's four buffer block RAMs are held on
four neighbouring sites beside the transmitter. The engines' logic, output
units and slot logic are left to the placer, which gathers each engine around
its page buffers and each output unit around its buffer.

Inside the hash unit, the lookup region holds the whole grant loop: the
eight lookup queues with their grant registers, and every bank's arbiter with
its request register. Each arbiter keeps its own registered copies of the
bank state it reads (the booked ports due, the sweep's reserved ports, the
landed insert decisions for hand-back and the lookup enable), loaded a stage
early from the same sources as the bank's own registers, and its port
selects return to the bank through a register. Both hops of the loop, from
the queues to the request registers and from the arbiters to the grant
registers, therefore stay inside the region, and only registered wires cross
to the banks, which the placer puts around it. ``flow/pnr.sh`` and
``flow/ooc.sh`` run ``flow/floorplan.py`` before placement, and the script
gives nextpnr one rectangular region for the lookup loop, one for the rest of
the hash unit and one for each link unit.

Regions
-------

Coordinates are tile columns (x, 0 to 126) and rows (y, 0 to 95). Block RAM
rows lie at y = 22, 46, 70 and 82.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - x
     - y
   * - lookup
     - the flip-flops of the lookup queues and bank arbiters, the queue rings, and every logic cell and carry chain fed only from them
     - 44 to 87
     - 33 to 59
   * - hash
     - the rest of ``table_unit`` (banks, bookings, sweep, result gathering, tags)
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
   * - engine0_rams to engine3_rams
     - the page buffer DP16KD of engines 0 to 3, in turn
     - 4 to 31, 33 to 60, 62 to 91 and 93 to 120
     - 22
   * - engine4_rams to engine7_rams
     - the page buffer DP16KD of engines 4 to 7, in turn
     - as engines 0 to 3
     - 70
   * - output0_rams to output3_rams
     - the output buffer DP16KD of the output units of engines 0 to 3, in turn
     - 87 to 93, 96 to 102, 105 to 111 and 114 to 120
     - 46
   * - output4_rams to output7_rams
     - the output buffer DP16KD of the output units of engines 4 to 7, in turn
     - as units 0 to 3
     - 82

Each engine stretch holds 13 block RAM sites for an engine's 8, and each
output stretch holds exactly the unit's 4. Without the output stretches the
placer spread a unit's block RAMs over two or three rows, for example at
(64, 70), (71, 70), (78, 46) and (87, 82), so the slot write data, the slot
select and the parity check of one unit each ran 24 to 36 rows. On one
stretch beside the transmitter, which reads them in ``tx_clk``, the unit's
logic gathers between them and its engine. Holding units 4 to 7 on the row
at y = 70 instead would take sites from the engines' stretches, and placing
the units between the engines on the engine rows left the placer unable to
legalize in 36 minutes.

Yosys names a mapped cell after a neighbouring net, so in the flat hash unit
a cell's name does not tell which instance it belongs to. The script
therefore finds the loop's flip-flops by the source file that Yosys records
on each of them (``rtl/hash/lookup_queue.sv`` and ``rtl/hash/bank_arbiter.sv``)
and the queue rings by name. It then adds every logic cell whose inputs all
come from the region or from a port, until none is left, which takes the
arbiters, the grant gathering and the queues' own logic. The bank logic that
loads the arbiters' copies reads bank registers, so it stays out. A carry
chain joins as one piece, with the cell that the packer adds at its end, when
every input of every cell in it comes from the region. This takes the five
position compares of each queue, so they sit beside the ring and registers
they read, and leaves every other chain of the design to the placer. The
script prints how many cells of each kind the region took. On the whole
design at commit 9729aa5 it took 2,841 registers, 960 ring cells, 4,790 logic
cells and 640 carry cells, and out of context on the sources of the grade-7
work (runs/ooc-hash-grade7-rev3.md) 2,777, 960, 4,693 and 640.

The lookup region holds about 9,500 LUTs, of which the cells it takes fill about 6,400. The
receiver and transmitter regions overlap the hash region at its sides. The
I/O cells, PLLs and clock cells stay where the constraints and the packer put
them. The script stops place and route when a region matches no cell, so a
renamed instance cannot drop the floorplan unnoticed. Out of context
(``FLOORPLAN_UNIT=hash_unit``) only the lookup region is made.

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

With an earlier form of these regions, whose lookup region held only the
queues, four seeds of the same netlist had 60,000 to
91,000 arcs left in the router's queue after half an hour, against 83,000
and 145,000 without regions on seeds 1 and 2, and seed 4 finished routing in
2.2 hours (runs/pnr-grade8-congestion.md). The regions also raised the
placer's estimate for ``core_clk`` by about a fifth. They lowered the estimate
for ``rx_clk``, which still routed at 144.89 MHz on seed 4. You can skip the
regions with ``FLOORPLAN=none make pnr``.

On the revision-3 netlist the regions are not what slows routing. Without
the lookup region, without the page buffer rows, with the regions of
release 1.0 or with none at all, router1 still has 113,000 to 134,000 arcs
queued after 20 minutes, where the netlist of release 1.0 has 55,000, and
the lookup region alone is worth 23 MHz of placed ``core_clk``
(runs/routing-cause-rev3.md). The added wire lies in the hash banks and the
output units, and ``flow/wire_by_unit.py`` measures it on a placed netlist.
Holding each output unit's block RAMs together took the output units' placed
wire on seed 3 from 130,033 to 107,854 tiles and router2's overuse after
five iterations from 39,130 to 34,932, but lowered the placed ``core_clk``
estimate from 76.29 to 71.81 MHz (runs/output-unit-wiring.md).

Without the page buffer rows, the placer scattered each engine's block RAMs
along a row and split the engine's logic between them and the hash unit, so
that paths inside one engine ran across the device. On seed 1 of commit
96fda14 the placed estimate of ``core_clk`` was 43.48 MHz, and its worst
estimated paths ran from an engine's slot flags to logic 74 columns away and
back. Holding the page buffers together raised the estimate to 62.76 MHz on
the same netlist, and the other fixes of commit fe6f1f7 to 78.80 MHz
(runs/placement-estimates-rev3.md). ``make placed-paths`` places a seed
without routing and ranks its estimated worst paths with
``flow/placed_paths.py``, because nextpnr writes no path report for a
placement alone.

Grade 7
-------

Grade 7 uses the same regions and page buffer rows, because the device,
package and pins are the same, and ``flow/pnr.sh`` builds both grades from
one script. Placed on grade 7, seeds 1 and 2 of commit 344f867 estimated
``core_clk`` at 66.40 and 55.45 MHz, and seeds 1 and 2 of commits 7b260ba and
8b4ad08 at 71.60 and 68.07 MHz (runs/placement-estimates-rev3.md). At
release 1.1 the same regions give routed ``core_clk`` figures of 69.68 to
75.41 MHz on grade 7, seed 1 meeting every clock. The paths that missed are
an engine's command queue count, the output unit's literal read grant and
two transmitter paths, which commit 6912a39 changes in the RTL
(runs/release-runs-cae9c42.md). At release 2.0 (commit f2b59b4) the same
regions give routed ``core_clk`` figures of 79.25 to 85.19 MHz on grade 7,
all four seeds meeting every clock (runs/release-runs-f2b59b4.md). No
region has been changed for grade 7, and no floorplan setting differs between
the grades.

Placement
---------

The picture of each run, with the regions' cells as placed, is in its run
record under runs/.
