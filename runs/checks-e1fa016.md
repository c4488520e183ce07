# Checks of commit e1fa016

Commit e1fa016 joins three changes to commit c8760d6, none of which changes
a unit's ports in any cycle:

- the hash banks' results are gathered in four groups of four banks, each
  kept as a block of its own, and the request rows are registered once per
  group instead of in every bank (runs/hash-bank-wiring.md),
- each lookup queue compares its entries against the skip bound a cycle
  ahead into registered flags, forms its request wires for every number of
  entries taken and chooses among them by the grant register last
  (runs/ooc-hash-grade7-third.md),
- the floorplan holds each output unit's four buffer block RAMs on
  neighbouring sites beside the transmitter (runs/output-unit-wiring.md).

The runs below were made in the working copy of the commit:

    make -j3 test
    make hash-lockstep
    make -j3 -k fullrate hammer saturate
    make netlist-smoke ; make coverage
    python3 flow/unit_utilization.py build/synth/hierarchy_stat.txt

The engine, output unit and completion queue sources are those of commit
c8760d6, so their lock-step checks and the models were not run again.

## Size

`flow/unit_utilization.py` on the synthesized netlist (57,596 LUT4, 3,133
CCU2C, 47,777 flip-flops). `make pack-check` packs it into 69,975 of 83,640
logic cells (83%), 644 more than commit c8760d6, and 47,433 flip-flops.

| Unit | Instances | LUT equivalent | Flip-flops | Release 1.0 | Change | Commit c8760d6 |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 25,096 | 13,040 | 24,816 | +1.1% | 25,096 |
| hash_unit | 1 | 19,776 | 14,513 | 19,499 | +1.4% | 19,196 |
| output_unit | 8 | 10,632 | 10,784 | 11,584 | -8.2% | 10,632 |
| link_rx and slot_sync | 1 and 8 | 3,204 | 4,363 | 3,174 | +0.9% | 3,204 |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,662 | 3,113 | 3,686 | -0.7% | 3,662 |
| control, link_supervisor, counts | 1 each | 1,428 | 1,335 | 1,409 | +1.3% | 1,428 |
| whole design | | 63,862 | 47,777 | 64,230 | -0.6% | 63,282 |

No unit grows by more than a tenth over release 1.0, and the whole design
stays below it. The hash unit gained about 700 logic cells for the compares
a cycle ahead and the candidate request wires, and lost 672 flip-flops with
the shared request rows. The flip-flops of the whole design are 17.1% above
release 1.0 (40,811).

## Tests

`make test` finished all 25 stages of the commit, its FAIL lines being the
planted faults of the self-tests. The congestion map's self-test, added to
main beside it, makes 26.

## Lock-step check

`make hash-lockstep` compares the hash unit with its sources at commit
dfcd3fd on the bench traffic, with hand-back on and off at seeds 1 and 2,
and found no cycle with a difference:

    hash-lockstep: hand-back 0, seed 2 matches the reference

## Full-rate runs

The full-rate, hammer and saturation runs give the figures of commit
c8760d6 page for page, as a cycle-identical change must:

| Run | Offered | Completed (pages/s) | Largest latency | Slowest page (cycles) | Over the 5,234-cycle cap |
|---|---:|---:|---:|---:|---:|
| `make fullrate` (mixed) | 120,000 | 119,989 | 113.5 us | 4,819 | 0 |
| `make hammer` | 120,000 | 120,008 | 70.2 us | 4,937 | 0 |
| `make saturate` | 140,000 | 129,557 | 134.5 us | 5,111 | 0 |

    t=16847.216 us check: 0 of 2000 pages over the 5234-cycle cap, the slowest page 70516 (pointer) at 4819 cycles

## Netlist and coverage

`make netlist-smoke` passed on the synthesized netlist:

    netlist-smoke: the smoke scenario passed on the synthesized netlist

`make coverage`: the top-level bench hits 3,425 of the 3,448 RTL lines with
coverage points (99.3%, 96.5% of all 3,552 lines), and 3,431 (99.5%, 96.7%)
with the unit benches.

## Not run

The models and the lock-step checks
of the engine, output unit and completion queue were not run again, because
their sources did not change.
