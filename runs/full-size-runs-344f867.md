# Full-size runs of commit 344f867

Commit 344f867 holds each engine's page buffer block RAMs on one stretch of a
block RAM row, loads the page start record every cycle, keeps a copy of the
request position for the engine's store, and registers each sent frame beside
the register block's counters (runs/placement-estimates-rev3.md). It is the
second full-size attempt on the revision-3 RTL. The runs were made in a
working copy of the commit with the tools of runs/full-size-runs-96fda14.md.

    make synth
    make fullrate hammer saturate
    make -j4 release-pnr
    make pnr SPEED=7 SEED=1 ; make pnr SPEED=7 SEED=2

## Synthesis

`flow/synth.sh` gave 59,477 LUT4, 4,244 CCU2C, 783 TRELLIS_DPR16X4 and 48,043
flip-flops, which nextpnr packs into 75,128 of 83,640 logic cells (90%).

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Release 1.0 | Growth |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 27,232 | 13,032 | 64 | 24,816 | 9.7% |
| hash_unit | 1 | 20,922 | 14,829 | 16 | 19,499 | 7.3% |
| output_unit | 8 | 11,696 | 11,136 | 32 | 11,584 | 1.0% |
| whole design | | 68,269 | 48,387 | 112 | 64,230 | 6.3% |

The engine's 328 LUT equivalents over commit 96fda14 do not come from its
changed lines alone: the engine synthesized by itself has 2,653 LUT4 against
2,671 before the change, so most of the difference is the mapper's choice in
the whole-design run. Synthesis also merged the request position register
into its kept copy, so the copy had no effect on this commit (see the last
section).

## Full-rate runs

2,000 pages each, seed 1, 75 MHz `core_clk`. Every figure equals that of
commit 96fda14 to the last digit: the hammer corpus holds 120,008 pages a
second with 72.9 us and every page within the cap, the mixed corpus 119,991
pages a second with 155.6 us and page 70403 over the cap after 9,374 cycles
without `table_ready`, and the saturation run 128,148 pages a second with
254.4 us and three pages over the cap. The counters now count a sent frame a
`tx_clk` cycle later, which no full-rate figure sees.

## Place and route

Four seeds on grade 8 and two on grade 7 were placed and routed side by side
with router1 in the floorplan of doc/floorplan.rst. Placement took about 14
minutes. No route finished. The figures are the placer's estimates in MHz and
the router's arcs left when the runs were stopped.

| Grade, seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Routing time at the stop | Arcs left |
|---|---:|---:|---:|---:|---:|---:|
| 8, 1 | 67.01 | 107.26 | 101.60 | 131.25 | 11,135 s | 36,990 |
| 8, 2 | 68.72 | 114.09 | 112.98 | 116.18 | 11,128 s | 60,755 |
| 8, 3 | 66.73 | 112.50 | 115.81 | 124.18 | 11,281 s | 27,884 |
| 8, 4 | 77.29 | 104.48 | 100.19 | 125.14 | 11,340 s | 58,476 |
| 7, 1 | 66.40 | 98.21 | 89.67 | 103.30 | 11,211 s | 47,582 |
| 7, 2 | 55.45 | 103.96 | 89.68 | 114.18 | 11,309 s | 47,227 |

The placed `core_clk` estimates rose from 40.43 to 43.59 MHz on commit
96fda14 to 66.73 to 77.29 MHz. Routing did not get faster: each seed started
with about 315,500 arcs, as before, and after 100 minutes still had 57,000 to
79,000 left, against 37,000 to 46,000 for commit 96fda14 at the same point.
At 90% of the logic cells router1 spends most of its iterations ripping up
arcs in congested tiles, and the remaining count fell by only a few hundred
arcs a minute towards the end. After about 3.1 hours of routing the best
seed, 8-3, still had 27,884 arcs left and was clearing about 5,000 in 15
minutes, so none would have finished for hours.

Seed 3 was placed again and routed with router2 (`ROUTER=router2`, two
threads). Its overuse rose from 39,092 wires at iteration 8 to 49,323 at
iteration 12, as router2 did on earlier commits, and it was stopped.

With no route finished there is no routed figure, worst path, hold result,
crossing delay or configuration for this commit, and `make bitstream` and
`make flash-image` could not run on it.

## The copy of the request position

Yosys merged the request position register into the copy kept for the store,
because only the copy carried the keep attribute, so the placed netlist has
one set of those flops and the estimated path through the skip compare was
not shortened. Commit 8b4ad08 keeps both registers.
