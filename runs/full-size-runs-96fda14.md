# Full-size runs of commit 96fda14

Commit 96fda14 is the first whole design on the revision-3 lookup timing: the
two-phase grant loop with registered requests and grants, the 12-cycle
booking with named insert decisions, the block RAM output register in the
hash banks, and the registered hops to the output units and the completion
queue. The runs below were made on that commit in a working copy with the
tools of this machine (Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13.0). The full-rate runs use the top-level bench of commit
f089fef, which adds the report of each over-cap page's idle cycles without
`table_ready`; the RTL is that of 96fda14.

    make fullrate hammer saturate fullrate-selftest
    make coverage netlist-smoke xcheck-top xcheck-top-rtl
    make synth
    make -j4 release-pnr
    make pnr SPEED=7 SEED=1 ; make pnr SPEED=7 SEED=2

## Synthesis

`flow/synth.sh` gave 59,225 LUT4, 4,244 CCU2C, 783 TRELLIS_DPR16X4, 48,027
flip-flops and 112 DP16KD. nextpnr packs it into 75,109 of 83,640 logic cells
(89%), against 69,815 (83%) at release 1.0. `flow/unit_utilization.py` gives:

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Release 1.0 | Growth |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 26,904 | 13,032 | 64 | 24,816 | 8.4% |
| hash_unit | 1 | 21,017 | 14,829 | 16 | 19,499 | 7.8% |
| output_unit | 8 | 11,696 | 11,136 | 32 | 11,584 | 1.0% |
| link_rx and slot_sync | 1 and 8 | 3,204 | 4,363 | 0 | 3,174 | 0.9% |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,723 | 3,063 | 0 | 3,686 | 1.0% |
| control, link_supervisor, counts | 1 each | 1,409 | 1,319 | 0 | 1,409 | 0.0% |
| whole design | | 68,017 | 48,371 | 112 | 64,230 | 5.9% |

No unit grows by more than a tenth, but the whole design grows by 5.9% in
LUT equivalents and by 7,560 flip-flops, against the rule that it must not
grow. The growth is the registers of the revision: the request and grant
registers and the arbiters' local copies in the hash unit (3,800 more
flip-flops than release 1.0), the engine's longer forwarding window and its
store of ten issued positions, and the receive queues of the command hops.
The LUT RAM (192 DPR16X4 in the hash unit's queue rings, 13 in each output
unit's receive queue) is not in the LUT-equivalent figures. Nothing was padded
or cut.

## Full-rate runs

2,000 pages each, seed 1, 75 MHz `core_clk`. A page's engine cycles run to
its `page_end` from the later of the previous `page_end` of its engine and the
cycle its slot became complete; "own" counts from its `page_start`.

| Run | Offered | Completed (pages/s) | Largest latency | Text mean | Pointer mean | Slowest page | Own slowest | Grant rate text / pointer | Result |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| `make fullrate` (mixed) | 120,000 | 119,991 | 155.6 us | 4,552 | 4,359 | 11,046 (pointer) | 4,829 | 94.3% / 94.7% | 1 page over the cap |
| `make hammer` | 120,000 | 120,008 | 72.9 us | 4,719 | 4,516 | 5,134 (pointer) | 5,133 | 90.4% / 91.0% | passed |
| `make saturate` (hammer) | 140,000 | 128,148 | 254.4 us | 4,781 | 4,582 | 14,970 (text) | 5,243 | 89.4% / 89.9% | latency over 200 us, 3 pages over the cap |

The one page over the cap on the mixed corpus, page 70403 on engine 4, took
4,323 cycles from its own start, but its engine sat 9,374 cycles without
`table_ready` before it: runs of short zero and random pages had spent the
stream's eight tags before the sweep freed them. The bench now prints this
split for every page over the cap:

    page 70403 (pointer) on engine 4 took 11046 engine cycles, over the 5234-cycle cap, 4323 from its page_start and 9374 idle without table_ready before it

The saturation run offers 140,000 pages a second, above the engines'
capacity, so its backlog and latency grow for as long as it runs. The engines
now complete 128,148 pages a second there against 133,561 on commit 2386688,
because a page takes more cycles, and the
largest latency reaches 254.4 us at the end of the run. Two of its three
pages over the cap waited 10,222 and 5,031 cycles without `table_ready`, and
one took 5,243 cycles of its own. At 120,000 pages a second both corpora hold
the rate and the 200 us limit.

`make fullrate-selftest` lowered the cap to 3,000 cycles and the mean limit
to 3,000, and both were reported.

## Checks

A `make test` of the merged design before its last hash unit commits failed
only `hash-test` with hand-back off and `xcheck-top`, and both were fixed: the
bench's never-refused test was restated to the specification (commit
b50ec62), and the four-state run was given the DP16KD model (commit
90746f3). `make xcheck-top-rtl`, the same run with every
unit but the hash unit as RTL, passes too after the engine's late signals
were declared ahead of their use. `make netlist-smoke` passed on the
synthesized netlist (37 s). `make coverage`: 3,250 of 3,273 RTL lines with
coverage points hit by the top-level bench (99.3%, 96.4% of all 3,377 lines),
and 3,256 (99.5%, 96.5%) with the unit benches.

## Place and route

`make -j4 release-pnr` placed seeds 1 to 4 on grade 8, and `make pnr
SPEED=7` seeds 1 and 2 on grade 7, all six side by side with router1 in the
floorplan of doc/floorplan.rst, whose lookup region took 2,841 registers, 960
ring cells and 3,987 logic cells. Placement took about 14 minutes. None of
the six routes had finished when the runs were stopped, after about 110
minutes of routing, so no routed figure, worst path, hold result or routed
crossing delay exists for this commit. The placer's estimates, which on
earlier commits ran about a quarter below the routed `core_clk`, are:

| Grade, seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Arcs left to route at the stop |
|---|---:|---:|---:|---:|---:|
| 8, 1 | 43.48 | 104.37 | 89.57 | 102.09 | about 18,000 |
| 8, 2 | 43.59 | 135.12 | 83.93 | 112.02 | about 18,000 |
| 8, 3 | 40.43 | 120.03 | 91.60 | 108.78 | about 22,000 |
| 8, 4 | 42.78 | 136.26 | 84.85 | 102.74 | about 30,000 |
| 7, 1 | 40.22 | 111.26 | 83.21 | 90.04 | about 27,500 |
| 7, 2 | 38.36 | 113.15 | 77.27 | 93.01 | about 18,500 |

Figures in MHz. The four grade-8 seeds of commit 2386688 placed `core_clk`
at 49.10 to 54.49 MHz and routed it at 68.53 to 69.27 MHz, and routed in 71
to 83 minutes (runs/full-size-runs-2386688.md). At 89% of the logic cells the
router gains far more slowly: after 110 minutes the seeds still had 18,000 to
30,000 arcs left, against none at about 75 minutes before. Two more grade-8
seeds placed with only the hash, receiver and transmitter regions, without
the lookup region, estimated `core_clk` at 43.71 and 44.56 MHz, so the lookup
region is not what lowers the estimate. They were stopped during routing. A
placement without routing (`--no-route`) on seed 1 gave the same estimate but
writes no path report, so the estimated worst paths are not known.

The same netlist was routed again on the same seeds, which place exactly as
before, and stopped at these points:

| Grade, seed | Routing time at the stop | Arcs left |
|---|---:|---:|
| 8, 1 | 6,228 s | 45,734 |
| 8, 2 | 10,144 s | 17,737 |
| 8, 3 | 10,223 s | 16,856 |
| 8, 4 | 6,176 s | 41,269 |
| 7, 1 | 6,251 s | 41,782 |

Seeds 2 and 3 cleared only about 1,000 arcs in their last 1,000 seconds, so
neither would have finished within hours. The placement of this netlist
splits every engine across the device (runs/placement-estimates-rev3.md).

![placement, grade 8, seed 4](pictures/placement-grade8-96fda14-seed4.png)

The picture (`flow/placement_png.py`) shows seed 4 after placement.

What was not run: routed timing on any seed, the pin, crossing, timing and
hold checks that follow routing, `make bitstream` and `make flash-image` on
this commit, and the release runs from a clean checkout.
