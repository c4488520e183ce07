# Routes and checks of commit 64d2843

Commit 64d2843 carries the receiver's sequence-only compare, the registered
link and free levels and the counters' own event flops
(runs/levels-and-counts.md), and the transmitter's link level formed in
flops of its own after the routes of commit 2cd1c2d (runs/routes-2cd1c2d.md).
The runs were made from clean clones of the commit into empty build folders
with the tools on this machine (Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator
5.046, Icarus Verilog 13.0 and the Trellis database on PATH). Nothing was
edited in the clones. The commands were:

    make synth
    make -j4 release-pnr SPEED=7 ; make -j4 release-pnr SPEED=8   (side by side)
    make -k -j4 model model-report model-cycles-eight fullrate hammer saturate fullrate-selftest \
      coverage netlist-smoke link-tx-lockstep completion-queue-lockstep xcheck-top
    make -k -j3 link-tx-ooc SPEED=7
    make bitstream SPEED=7 SEED=1 ; make flash-image SPEED=7 SEED=1 ; make pinout-check

Eight nextpnr runs shared the 15 cores with the simulations, so the router
times are wall-clock times under load. `make ooc` (grade 8) and the grade-7
runs of the receiver and register block were made on commit 3fa5abb, whose
sources of those units are the same (runs/routes-2cd1c2d.md).

## Synthesis

`flow/synth.sh` gave 57,719 LUT4, 3,162 CCU2C, 48,425 flip-flops and 112
DP16KD in the hierarchy (MD5 of the netlist
32c423824aba3bdd41ad08e0d790e8b4). The same netlist goes to both grades.
nextpnr packs it into 70,232 of 83,640 logic cells (84%), 48,076
flip-flops and 112 of 208 DP16KD.

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Release 1.0 | Change |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 25,168 | 13,640 | 64 | 24,816 | +1.4% |
| hash_unit | 1 | 19,809 | 14,513 | 16 | 19,499 | +1.6% |
| output_unit | 8 | 10,712 | 10,784 | 32 | 11,584 | -7.5% |
| link_rx and slot_sync | 1 and 8 | 3,158 | 4,379 | 0 | 3,174 | -0.5% |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,704 | 3,137 | 0 | 3,686 | +0.5% |
| control, link_supervisor, counts | 1 each | 1,428 | 1,337 | 0 | 1,409 | +1.3% |
| whole design | | 64,043 | 48,425 | 112 | 64,230 | -0.3% |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit grows by more than a tenth over
release 1.0 (commit 921c21e). The flip-flops are 18.7% above release 1.0
(40,811). The hash unit's sources are those of release 2.0, and its 36 more
LUT equivalents than there come from the mapping.

## Place and route

| Grade | Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 7 | 1 | 68.09 | 82.47 | 131.77 | 131.72 | 84.85 | 7,197 |
| 7 | 2 | 68.42 | 83.06 | 133.92 | 130.82 | 96.29 | 6,083 |
| 8 | 2 | 80.01 | 96.43 | 158.23 | 153.89 | 100.09 | 6,682 |
| 8 | 3 | 80.77 | 97.55 | 154.01 | 142.11 | 104.24 | 5,872 |

Figures in MHz. Every finished seed meets every clock with hold and passed
the pin, crossing and timing checks of `make pnr`:

    check_pins: pass
    check_crossings: all 11 crossings listed and within their bounds
    check_timing: tx_clk ($glbnet$tx_clk) 131.72 MHz against 125.00 MHz met
    check_timing: hold: no violation after routing (nextpnr lists hold paths only when they fail, so no slack is given)

On grade 7, seed 1, the committed seed, and seed 2 meet every clock with
hold, which passes the release condition for grade 7 once all four seeds are
reported, and two of them were not finished (below). Seed 1 now meets
`tx_clk` with 5.1% to spare, against 1.4% at release 2.0.

Grade-7 seeds 3 and 4 and grade-8 seeds 1 and 4 had not finished routing at
the last reading before the runs were ended, so they give no timing:

| Grade | Seed | Placed `core_clk` | Arcs left | After router time (s) |
|---:|---:|---:|---:|---:|
| 7 | 3 | 72.58 | 5,742 | 9,104 |
| 7 | 4 | 69.36 | 16,451 | 8,986 |
| 8 | 1 | 77.62 | 10,117 | 8,980 |
| 8 | 4 | 79.22 | 15,991 | 9,046 |

These four seeds were routed again later (next section). Grade-8 seed 1
meets every clock with hold there.

### Second route of the unfinished seeds

Grade-8 seeds 1 and 4 and grade-7 seeds 3 and 4 were placed and routed again
from a fresh clean clone of the commit into an empty build folder, with
`make synth` and then `make pnr SPEED=g SEED=s` for the four side by side
and no other run on the 15 cores (an Intel Xeon at 2.0 GHz, slower per
router iteration than the first run's machine). The netlist had the same MD5,
and each seed had the same placed `core_clk` as in the first run. The router
retraced the first run's iterations: grade-8 seed 1 had 9,266 arcs left at
iteration 1,030,000 in both runs. A run in between
was ended at about 8,850 seconds of routing with 18,261 to 26,884 arcs left
and gave nothing else.

| Grade | Seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router iterations | Router time (s) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 8 | 1 | 93.93 | 147.41 | 156.13 | 93.03 | 1,072,282 | 15,627 |
| 7 | 3 | 79.26 | **121.67** | 132.98 | 83.65 | 1,096,539 | 16,855 |

Grade-8 seed 1, the committed seed, meets every clock with hold and passed
the pin, crossing and timing checks of `make pnr`:

    check_pins: pass
    check_crossings: ok: rx_clk -> core_clk 6.42 ns at engines[5].slots.slot_page_id_TRELLIS_FF_Q_33 (...), bound 8.00 ns
    check_crossings: ok: core_clk -> tx_clk 4.03 ns at engines[1].snapshot_ids.tx_page_id_TRELLIS_FF_Q_3 (...), bound 8.00 ns
    check_crossings: all 11 crossings listed and within their bounds
    check_timing: core_clk ($glbnet$core_clk) 93.93 MHz against 75.00 MHz met
    check_timing: hold: no violation after routing (nextpnr lists hold paths only when they fail, so no slack is given)

Its worst `core_clk` path runs from a lookup queue's grant register into a
bank's erase phase, as on grade-7 seeds 1 and 2, and the worst `rx_clk` and
`tx_clk` paths end in the framer's word rotation and the transmitted word:

    clk-to-q  0.40  0.40 Source table_unit.queues[6].queue.grant_head_TRELLIS_FF_DI.Q
    setup     0.00 10.65 Source table_unit.banks.banks[4].bank.erase_phase_..._TRELLIS_FF_Q_2.M
    2.02 ns logic, 8.63 ns routing
    rx_clk: 6.78 ns, engines[3].slots.claim_request -> receiver.framer.rotation_..., 1.48 ns logic, 5.31 ns routing
    tx_clk: 6.41 ns, transmitter.gearbox.out_enable_... -> transmitter.tx_word_TRELLIS_FF_Q_1, 1.48 ns logic, 4.93 ns routing

Grade-7 seed 3 misses `rx_clk` by 0.22 ns (8.22 ns against 8.00) and meets
the other clocks with hold, with all 11 crossings within their bounds
(largest 7.11 ns from `rx_clk` into `core_clk`). Its worst path starts at
the synchronized completion request of engine 6's slot handshake, placed
beside the engine, passes two LUTs to the handshake's `rx_complete_ready`,
crosses 2.07 ns of routing to the framer and passes four more LUTs into the
clock enable of the framer's acceptance register:

    clk-to-q  0.46  0.46 Source engines[6].slots.complete_request_TRELLIS_FF_Q.Q
    routing   2.07  4.31 Net complete_ready[6] (58,36) -> (39,32)
    setup     0.00  8.22 Source receiver.framer.accepted_..._TRELLIS_FF_Q_1.CE
    1.71 ns logic, 6.51 ns routing

On the routes of commit 2cd1c2d, whose handshake and framer are the same,
grade-7 seed 3 met `rx_clk`, so this is a placement of seed 3 that puts
engine 6 far from the framer. A ready level formed in `rx_clk` flops
next to the framer would take the distance out of the path, but that changes
the RTL and needs a new layout of both grades, so it was not made.

Grade-8 seed 4 and grade-7 seed 4 had not finished routing at the last
reading before the runs were ended:

| Grade | Seed | Router iterations | Arcs left | After router time (s) |
|---:|---:|---:|---:|---:|
| 8 | 4 | 1,172,000 | 677 | 18,547 |
| 7 | 4 | 1,249,000 | 7,256 | 18,424 |

### Third route of grade-8 seed 4 and grade-7 seed 4

The two seeds were placed and routed once more, in the folder of the second
route's clone (netlist MD5 32c423824aba3bdd41ad08e0d790e8b4), with `make pnr
SPEED=g SEED=4` for the two side by side and no other nextpnr run on the
machine. Placement gave the same placed `core_clk` as before (79.22 MHz on
grade 8, 69.36 MHz on grade 7), and the router retraced the second run
iteration by iteration (grade-8 seed 4: 15,902 arcs left at iteration
1,066,000 in both runs; grade-7 seed 4: 15,711 at 1,166,000 in both), 2% to
7% slower per iteration than the second run. Routing started about 17
minutes after `make pnr`. The runs were ended before either finished:

| Grade | Seed | Router iterations | Arcs left | After router time (s) |
|---:|---:|---:|---:|---:|
| 8 | 4 | 1,162,000 | 1,629 | 19,412 |
| 7 | 4 | 1,227,000 | 9,690 | 19,454 |

In the second run, grade-8 seed 4 was still between 613 and 1,016 arcs
from iteration 1,172,000 to 1,177,000 (19,125 s), and grade-7 seed 4 fell
from 7,089 arcs at iteration 1,250,000 to 4,402 at 1,261,000 (19,086 s).
Grade-8 seed 1, which finished, went from 869 arcs to none in the last 4,300
iterations. So the two seeds need at least about 20,000 and 22,000 seconds
of routing on this machine, which with placement is longer than any of the
four runs of these seeds was given before it was ended. Neither is reported.

So grade 8 meets every clock with hold on its committed seed and on seeds 2
and 3 of this commit, and grade 7 on its committed seed and seed 2, which is
the release condition of each grade except that not all four seeds are
reported. Grade-7 seed 3 misses `rx_clk`, and grade-8 seed 4 and grade-7
seed 4 have no finished route. Seed 1 of commit 2cd1c2d, whose
netlist differs only in the transmitter's link-level flops, also met every
clock on grade 8 (runs/routes-2cd1c2d.md).

The placement of grade-8 seed 1, made with `python3 flow/placement_png.py
build/pnr-grade8-seed1/placed.svg runs/pictures/placement-grade8-64d2843-seed1.png 2`:

![Placement density, commit 64d2843, grade 8, seed 1](pictures/placement-grade8-64d2843-seed1.png)

| Grade | Seed | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) | Largest `core_clk` to `tx_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|
| 7 | 1 | 6.91 | 4.59 |
| 7 | 2 | 7.51 | 4.57 |
| 8 | 2 | 6.52 | 3.89 |
| 8 | 3 | 6.32 | 3.91 |
| 8 | 1 | 6.42 | 4.03 |
| 7 | 3 | 7.11 | 4.15 |

No worst `tx_clk` path leaves the transmitter's receive synchronizer any
more. On grade-7 seed 1 it is the gearbox's output data into the transmitted
word (7.59 ns), and on grade-7 seed 2 and grade-8 seeds 2 and 3 the credit
count's synchronized Gray code into the next word (7.64, 6.50 and 7.04 ns).
The worst `core_clk` paths of grade-7 seeds 1 and 2 run from a lookup
queue's registers into a bank (12.13 and 12.04 ns), four fifths of each
routing:

    clk-to-q  0.46  0.46 Source table_unit.queues[3].queue.arrival_epoch_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    setup     0.00 12.13 Source table_unit.banks.banks[4].bank.erase_phase_..._TRELLIS_FF_Q.M
    2.33 ns logic, 9.79 ns routing

The placement of grade-7 seed 1, made with `python3 flow/placement_png.py
build/pnr-grade7-seed1/placed.svg runs/pictures/placement-grade7-64d2843-seed1.png 2`:

![Placement density, commit 64d2843, grade 7, seed 1](pictures/placement-grade7-64d2843-seed1.png)

## Full-rate runs

| Run | Offered | Completed (pages/s) | Largest latency | Slowest page (cycles, cap 5,234) |
|---|---:|---:|---:|---:|
| `make fullrate` | 120,000 | 119,989 | 113.5 us | 4,819 (pointer) |
| `make hammer` | 120,000 | 120,008 | 70.2 us | 4,937 (pointer) |
| `make saturate` | 140,000 | 129,614 | 131.9 us | 5,111 (pointer) |

Every page stayed under the cap, and the text and pointer means are within
the 4,995-cycle limit in every run (text 4,537 on the mixed corpus). The
fullrate and hammer figures are those of release 2.0, and the saturation
figures those of commit 3fa5abb (runs/routes-2cd1c2d.md), since the
link-level change keeps every cycle at the transmitter's ports.
`make fullrate-selftest` lowered the cap and the class mean limit to 3,000
cycles and failed as it must, with 136 of 200 pages over the cap.

## Models, lock step, netlist, four-state run and coverage

`make model` passed every Murphi run, the longest in 240 s:

    model: lookup_pipeline_long_epoch: pass, 4098959 states in 240 s
    model: all runs passed

`make model-report` and `make model-cycles-eight` regenerated their records
with the same figures, only the revision line changing, and the regenerated
records are committed. `make link-tx-lockstep` matched commit 96fda14 on
seeds 1 and 2 (4,800,000 output samples each, 0 differences) and
`make completion-queue-lockstep` matched commit 813bea6 on seeds 1 to 3.
`make netlist-smoke` passed the smoke scenario on the synthesized netlist.
The four-state run of `make xcheck-top` found no unknown control signal after
reset. `make pinout-check` found the LPF's 29 ports with the sites and I/O
settings of release 1.0. `make link-tx-ooc SPEED=7` gave the transmitter
170.7 MHz against 166. `make coverage` passed every scenario and unit bench,
the top-level bench alone first:

    coverage-summary: 3506 of 3629 RTL lines hit with nothing left out, 96.6%
    coverage-summary: 3502 of 3525 RTL lines hit, 99.3%
    coverage-summary: 3512 of 3629 RTL lines hit with nothing left out, 96.8%
    coverage-summary: 3508 of 3525 RTL lines hit, 99.5%

`.ci/run` passed on a clean clone of commit a838f5d, whose sources are those
of this commit.

## Bitstream and flash image

`make bitstream SPEED=7 SEED=1` packed the routed grade-7 configuration of
seed 1 and `make flash-image SPEED=7 SEED=1` assembled and read back the
primary and golden images. No file is committed.

    check_flash: primary at 0x000000, 2187337 bytes, same configuration as the primary input, boot address 0x400000
    check_flash: golden at 0x400000, 2187337 bytes, same configuration as the golden input, boot address 0x800000
    check_flash: layout and every image read back as packed
