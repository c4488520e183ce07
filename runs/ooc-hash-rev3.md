# Hash unit out of context with the block RAM output register

The hash unit was rebuilt so that every bank reads its DP16KD through the
block RAM's own output register (REGMODE "OUTREG" on both ports). The result
reaches the output registers 4 cycles after the grant and the second's 5
cycles after, and inserts are booked 12 cycles after the grant. The unit was
then placed with one region per bank around a fixed block RAM site.

    SPEED=7 SEED=1 make hash-ooc
    SPEED=8 SEED=1 make hash-ooc

## Result

| Sources | Floorplan | Grade | Seed | Routed |
|---|---|---:|---:|---:|
| read straight from the DP16KD | lookup region only | 7 | 1 | 74.55 MHz |
| read straight from the DP16KD | lookup region only | 8 | 1 | 83.4 MHz |
| DP16KD output register | lookup region only | 7 | 1 | 75.36 MHz |
| DP16KD output register | one region per bank | 7 | 1 | stopped in placement |
| DP16KD output register | one region per bank | 8 | 1 | stopped in placement |

The first two rows come from the unit before this change, with its
floorplan. Seeds 2 and 3 were not run.

## Worst paths

Before the change, the worst path on grade 7 started at the DP16KD's
clock-to-output (5.05 ns), ran through the hit compare and the OR across the
sixteen banks and ended at the result register.

With the output register the read no longer appears in the worst path. On
grade 7 with the old floorplan, the worst path (13.27 ns, 10.94 ns of it
routing, 9 LUTs) runs from the request register of bank 13 at (53,75)
through its arbiter LUTs, which the placer spread to (61,23) and (45,41),
into the grant gathering and the grant register of queue 1 at (69,41):

    clk-to-q   0.46 banks.banks[13].bank.sweep_read_..._LUT4_Z_2_  (53,75)
    routing    3.52 ... (53,74) -> (61,23)
    routing    2.45 banks.banks[6].bank.select_... (60,23) -> (45,41)
    routing    1.82 queues[0].queue.head_zero_... (45,41) -> queues[1].queue.void_next_... (69,41)
    ooc: core_clk: 75.4 MHz against 100.0 MHz MISSED

The cause is placement. The arbiter and its request register are not held
beside the bank, so one cycle carries the arbiter's logic twice across the
device. The floorplan now fixes each bank's DP16KD to a site of the block RAM
rows at y = 46 and y = 70 and keeps the bank's cells in a region around it,
with the queues between the two rows.

Cells are found by name, and Yosys names the cells it creates after a
neighbouring net. In the synthesized unit, 2,585 cells (2,193 LUT4 and 392
flip-flops) carry names beginning with ``banks.banks[5].bank.port_hit``.
They are mostly the result gathering across all banks and the second's
result registers of the other banks, so the per-bank floorplan puts them in
bank 5's region (4,260 cells there against about 1,650 in each other bank).
That region holds about 2,400 LUTs, fewer than the cells given to it, and
the static placer's overlap stayed at about 32% of the logic cells after 8
minutes on both grades, so both runs were stopped. The next step is to
assign such cells by the nets they connect to rather than by name.

## Size

Out of context, from the synthesis log of the unit with the output register:

| Cells | Before | After |
|---|---:|---:|
| LUT4 | 19,497 | 19,454 |
| CCU2C | 541 | 541 |
| LUT equivalents (LUT4 + 2 CCU2C) | 20,579 | 20,536 |
| TRELLIS_FF | 13,525 | 14,429 |
| TRELLIS_DPR16X4 | 192 | 192 |
| DP16KD | 16 | 16 |

The limit is 21,449 LUT equivalents. The 904 added flip-flops are the
longer booking pipeline, the extra grant copy beside each RAM and the
queues' extra result stage.

## Checks

`make hash-test` passes with hand-back on (20 of 20). With hand-back off one
test fails on both of its cases: "1 stream on their own banks issue one
position every cycle" (17 refusals, 81 credit stalls in 20,000 cycles) and
"8 streams ..." (4,482 refusals, 26,295 credit stalls). With bookings 12
cycles after the grant, a stream's bookings fall in its own later grant
cycles, and without hand-back a squashed booking still holds its port, so
the stream refuses itself. The test stays in as a miss.

`make hash-mutant` catches all 16 planted faults, among them a result valid
one cycle early (seen as "stream 0 result one cycle early, 3 cycles after
its grant") and one cycle late ("stream 0 result one cycle late, 5 cycles
after its grant"). `make netlist-ram-test` compares 4,299 reads of the RTL
bank RAM against its netlist on the DP16KD model with the output register,
and `make netlist-ram-selftest` catches a model that skips port B's output
register.

`make mutation-check` passes (the table names no changed line).

Not run: the whole-design flow with the new floorplan, the full netlist
smoke test and `make hash-lockstep`, whose reference commit has the old
latencies, so it cannot match.

## The whole grant loop in one lookup region

The per-bank floorplan was dropped. Each bank arbiter now registers its own
copies of what it reads from the bank (requests, lookup enable, reserved
ports, the bookings due and the landed keep and second flags), loaded a
stage early from the same sources as the bank's registers, and returns its
port selects and booking flags to the bank through a register. One central
lookup region (x 44 to 87, y 33 to 59) takes the queues and all sixteen
arbiters. Its flip-flops are found by the source file Yosys records on
them, not by name, and a logic cell joins when all its inputs come from the
region. The script reports:

    floorplan: lookup takes 2841 queue and arbiter registers
    floorplan: lookup takes 960 queue ring cells
    floorplan: lookup takes 3983 loop logic cells
    floorplan: lookup holds 7784 cells

On the whole-design netlist of the same commit it takes 2,809, 960 and
4,023 cells, and the hash, receiver and transmitter regions take 29,371,
4,600 and 4,240 (checked before placement only).

    SPEED=7 SEED=1 make hash-ooc    (seeds 1 to 3)
    SPEED=8 SEED=1 make hash-ooc

| Floorplan | Grade | Seed | Routed |
|---|---:|---:|---:|
| lookup region holding the queues only | 7 | 1 | 75.36 MHz |
| lookup region holding the whole loop | 7 | 1 | 85.55 MHz |
| lookup region holding the whole loop | 7 | 2 | not finished (still routing after 29 minutes, 3,595 wires overused) |
| lookup region holding the whole loop | 7 | 3 | 83.7 MHz |
| lookup region holding the whole loop | 8 | 1 | 95.5 MHz |

The grant loop no longer appears among the worst paths. On seed 1 the worst
path (11.69 ns, 9.36 ns routing, 9 LUTs) stays inside bank 7, from a sweep
register at (47,32) through the reservation and sweep read logic, which the
placer spread to (75,35), (95,57) and (100,65). On seed 3 it (11.94 ns, 9.28
ns routing, 9 LUTs) runs from queue 0's front index at (48,35) through a ring
read and a carry chain at (46,24), outside the region because carry chains
are left to the placer, into the request lines of banks 2 and 10 and a
request register at (57,54).

On grade 8 the worst path (10.47 ns, 8.46 ns routing, 9 LUTs) is the first
hop of the loop inside the region: queue 4's outcome register at (66,43)
through the take, a ring read, a carry chain and the head selection into
bank 8's arbiter request register at (80,50).

This was the first of the three attempts on grade 7. The next steps, not yet
taken: hold each bank's sweep and booking logic
together (by connectivity from its block RAM, since names cannot be
trusted), and take the queues' carry chains into the lookup region.

## Size after the change

| Cells | Before | After |
|---|---:|---:|
| LUT4 | 19,454 | 19,914 |
| CCU2C | 541 | 541 |
| LUT equivalents | 20,536 | 20,996 |
| TRELLIS_FF | 14,429 | 14,829 |
| TRELLIS_DPR16X4 | 192 | 192 |

The 460 LUTs are each arbiter's own keep decode and booking flags and each
bank's own request OR. The limit is 21,449.

## Full-rate test restated

The test that failed with hand-back off now asserts what the specification
claims. Each stream's consecutive positions go to different banks, so a head
and its second never share a bank and no lookup can be refused. One stream
and eight streams issued 20,000 and 160,000 positions in 20,000 cycles with
no refused head or second and no credit stall, with hand-back on and off. A
lone stream on any bank with every insert squashed is checked apart: with
hand-back on it was never refused, and with it off 13 heads were refused,
all 13 with both ports of their bank booked by the stream's own head and
second of 12 cycles before. `make hash-test` passes 21 of 21 with each
setting, and `make hash-mutant` catches all 16 planted faults.

A copy of the bench with 6 credits fails all three checks (17,504 positions
in 20,000 cycles, 2,496 credit stalls). With 7 credits the bench still
passes, so the loop needs 7 credits and 8 leave one spare.
