# Release runs of commit 397ff77

These are the full-size runs that release 1.0 needs, made on commit 397ff77
from a clean clone into an empty folder, with the tools on this machine
(Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13.0,
Trellis 1.4-12). Nothing was edited in the clone. Place and route had not
finished on any seed when this record was written, so no bitstream or flash
image of this commit exists, and commit 397ff77 is not release 1.0. The
commands were:

    make synth
    make -j4 release-pnr
    make -j3 fullrate hammer saturate fullrate-selftest
    make -j3 coverage
    make netlist-smoke
    make xcheck-top

`make test`, the CI stages, passed in a clean clone with an empty `HOME` on
commit 344dae3, which has the same RTL, and on commit 969ee5b (21 stages,
about 7 minutes each).

## Synthesis

`flow/synth.sh` gave 56,296 LUT4, 4,108 CCU2C, 41,467 flip-flops, 487
distributed RAM cells and 112 DP16KD. That is 64,888 LUT equivalents (a carry
cell counts as two LUTs) against the requirement's estimate of 52,000, or 78%
of the device's 83,640 LUTs. The netlist is byte for byte the one that the
place and route runs of runs/pnr-grade8-crossbar.md read (MD5
c489e5c8a33d7f2c7a1a70d773594017).

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Plan LUTs |
|---|---:|---:|---:|---:|---:|
| page_engine | 8 | 27,880 | 13,328 | 64 | 25,600 |
| hash_unit | 1 | 17,088 | 9,887 | 16 | 4,500 (about 6,000 expected) |
| output_unit | 8 | 11,584 | 10,104 | 32 | 7,200 |
| link_rx and slot_sync | 1 and 8 | 3,174 | 4,353 | 0 | 5,300 |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,691 | 2,215 | 0 | 2,200 |
| control, link_supervisor, counts | 1 each | 1,409 | 1,319 | 0 | 2,000 |
| whole design | | 64,888 | 41,835 | 112 | 52,000 |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit was padded or cut. The engines grew
by 41% with the registered crossbar, mostly for the store of issued
positions, the history of forwarded bytes and the ten-cycle forwarding window
(runs/ooc-engine-grade8.md).

## Place and route

`make -j4 release-pnr` placed seeds 1 to 4 in the floorplan and was still
routing all four, 1.7 hours into routing, when this record was written. The
clean clone's netlist is byte for byte that of runs A in
runs/pnr-grade8-crossbar.md, and the placement matched those runs at every
logged iteration, so the routing state of runs A, an hour ahead, stands for
these runs: 15,319 to 26,352 arcs left in router1's queue after 2.5 hours, still falling.
No routed timing, hold or crossing result exists for this commit.

## Full-rate runs

Each run offers 2,000 pages at seed 1 and checks every completion against the
model byte for byte. The engine cycles of a page run from its `page_start` to
its `page_end`, and every page must stay under the specification's
5,237-cycle cap.

| Run | Offered | Completed pages/s | Largest latency | Class | Mean engine cycles | Slowest page | Grant rate |
|---|---:|---:|---:|---|---:|---:|---:|
| `make fullrate` | 120,000 | 120,000 | 86.4 us | text | 4,356 | 4,559 | 96.8% |
| | | | | pointer | 4,244 | 4,452 | 96.9% |
| | | | | zero | 755 | 1,036 | 97.1% |
| | | | | random | 463 | 470 | 97.5% |
| `make hammer` | 120,000 | 120,007 | 66.9 us | text | 4,475 | 4,633 | 93.9% |
| | | | | pointer | 4,366 | 4,537 | 94.1% |
| `make saturate` | 140,000 | 133,561 | 151.3 us | text | 4,535 | 4,681 | 92.5% |
| | | | | pointer | 4,432 | 4,562 | 92.6% |

    t=15160.832 us check: largest latency 151.3 us is within 200 us
    t=15160.832 us check: 0 of 2000 pages over the 5237-cycle cap, the slowest page 69854 (text) at 4681 cycles
    t=15160.832 us check: text pages average 4535 engine cycles (0.903 bytes a cycle), within the 4995-cycle limit

`make fullrate-selftest` lowered the cap and the class mean limit to 3,000
cycles and the run failed as it must, with 136 of 200 pages over the cap.
Random pages stop at the threshold abort, so their engine cycles do not
measure a whole scan.

## Coverage

`make coverage` ran the twelve top-level scenarios and the seven Verilator
unit benches with line coverage. Every scenario and bench passed.

    coverage-summary: 2843 of 2966 RTL lines hit with nothing left out, 95.9%
    coverage-summary: 2839 of 2862 RTL lines hit, 99.2%
    coverage-summary: 2850 of 2966 RTL lines hit with nothing left out, 96.1%
    coverage-summary: 2846 of 2862 RTL lines hit, 99.4%

The first pair is the top-level bench alone and the second adds the unit
benches. The new hash unit files are covered in full by the top-level bench
(`lookup_queue.sv` 119 of 119 lines, `hash_unit.sv` 3 of 3), and so is
`page_engine.sv` (564 of 564). The unhit lines are listed in the coverage
report by file: the link supervisor's wait for claimed slots (lines 171 to 174
and 186 of `link_supervisor.sv`), reached only when the receive clock returns
while a slot is still claimed, the framer's guard for a framing loss after an
accepted header, which cannot be reached (runs/coverage.md), one
retry branch of the training and one line of the sweep in `hash_bank.sv`.

## Netlist and four-state runs

`make netlist-smoke` synthesized the design again, built the top-level bench
on the netlist and ran the smoke scenario: 10 passed, 0 failed, every page
checked against the model byte for byte. `make xcheck-top` ran the top level
in Icarus with four-state values through reset and found no unknown control
output (52 passed, 0 failed).

## Bitstream and flash image

Not made, because no seed finished routing. `make bitstream` and
`make flash-image` need a routed configuration and fail without one. The
flash image flow itself was shown on an empty configuration in CI
(`make flash-selftest`).
