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
