# Full-size runs of commit 136d242

Commit 136d242 changes two things against commit a86a8c9
(runs/full-size-runs-a86a8c9.md). The slot handshake records its claim
decision in a flop and loads the held claim data and raises the request a
cycle later (specification, section Page slots). Each bank's arbiter is its
own instance, and the floorplan places the eight lookup queues and the
sixteen arbiters in one region in the middle of the hash unit
(doc/floorplan.rst, runs/ooc-hash-grade8.md, run 11). The hash unit's ports
are unchanged cycle for cycle (`make hash-lockstep` against a86a8c9). The
runs were made from a clean clone into an empty folder with the tools on this
machine (Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog
13.0, Trellis 1.4-12), and nothing was edited in the clone:

    make -j4 release-pnr
    make -j2 -k test model model-report model-cycles-eight fullrate hammer saturate \
      fullrate-selftest netlist-smoke
    make coverage

The second and third commands passed. The out-of-context runs of `make ooc`
were not repeated in the clone. Placement and routing ran beside up to ten
other nextpnr and simulation processes on the 15 cores, so the router times
are longer than on an idle machine.

## Synthesis

`flow/synth.sh` gave 56,384 LUT4, 3,796 CCU2C, 39,835 flip-flops and 112
DP16KD. nextpnr packs it into 69,905 of 83,640 logic cells (83%), against
69,306 for commit a86a8c9. The arbiters as their own modules cost about 600
LUT4, because synthesis no longer merges their logic with the banks'.

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Plan LUTs |
|---|---:|---:|---:|---:|---:|
| page_engine | 8 | 24,816 | 11,176 | 64 | 25,600 |
| hash_unit | 1 | 19,644 | 10,591 | 16 | 4,500 (about 6,000 expected) |
| output_unit | 8 | 11,544 | 9,912 | 32 | 7,200 |
| link_rx and slot_sync | 1 and 8 | 3,190 | 4,361 | 0 | 5,300 |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,711 | 2,215 | 0 | 2,200 |
| control, link_supervisor, counts | 1 each | 1,409 | 1,319 | 0 | 2,000 |
| whole design | | 64,376 | 40,203 | 112 | 52,000 |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit was padded or cut. The floorplan
script put 8,407 cells in the lookup region (44 by 27 tiles).

## Place and route

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 52.64 | 63.91 | 141.86 | 123.89, missed | 101.66 | 2,880 | 5.90 |
| 2 | 52.28 | 64.34 | 156.13 | 120.31, missed | 100.15 | 4,046 | 6.22 |
| 3 | 52.03 | 62.83 | 136.39 | 139.80 | 99.02 | 3,437 | 5.75 |
| 4 | 52.68 | 64.63 | 139.63 | 122.07, missed | 104.30 | 3,666 | 6.07 |

Figures in MHz. On commit a86a8c9 the same seeds were placed at 44.12 to
47.18 MHz and routed at 52.48 to 56.81 MHz.

Every seed passed the pin check and the routed crossing check (11 clock
pairs, each within its bound), and nextpnr found no hold violation on any of
them. `core_clk` gains 6.3 to 11.4 MHz on each seed, 14% on the best seed, and
still misses 75 MHz. The worst path is still the grant loop, now inside the
lookup region. On seed 1 it runs from the arrival register of queue 3
through its compare with the held skip bound and its request, the arbiter of
bank 13 and the grant gathering into queue 1:

    Info:   clk-to-q  0.40  0.40 Source table_unit.queues[3].queue.arrival_position_TRELLIS_FF_Q.Q
    Info:    routing  1.32  6.70 Net table_unit.queues[3].queue.lookup_request_LUT4_Z_10_B[3] (64,40) -> (50,41)
    Info:      logic  0.18  7.88 Source table_unit.banks.banks[13].bank.arbiter.select_..._LUT4_Z.F
    Info:      logic  0.18 12.13 Source table_unit.banks.banks[13].bank.arbiter.grant_LUT4_Z_2.F
    Info:    routing  1.01 14.61 Net table_unit.lookup_grant[1] (59,40) -> (75,40)
    Info:      setup  0.00 15.65 Source table_unit.queues[1].queue.request_valid_..._TRELLIS_FF_DI.DI
    Info: 4.06 ns logic, 11.59 ns routing

The longest nets of the loop are now 0.8 to 1.3 ns, against 2.0 to 2.7 ns on
commit a86a8c9, but the loop still has 13 LUTs, a carry chain and about 16
routed nets.

`rx_clk` is met on every seed with 9% to 25% to spare, where seed 4 of
commit a86a8c9 missed it on the held claim data's enable. The claim flop
drives that enable directly now, and the path no longer appears among the
worst. The held data crossing into `core_clk` also shortened, from 6.62 to
7.28 ns to 5.75 to 6.22 ns.

`tx_clk` misses on seeds 1, 2 and 4 by 0.9% to 3.8% and is met on seed 3.
Seed 1's worst path runs from the transmitter's returned payload word to the
CRC word term, with 3.66 ns on the first net between two corners of the
transmitter region. Seeds 2 and 4 miss on the resync snapshot's index
through the transmitter's next-state logic back into the index's enable,
with the index flops pulled towards the snapshot slices:

    Info:   clk-to-q  0.40  0.40 Source transmitter.snapshot_index_TRELLIS_FF_Q_3.Q
    Info:    routing  2.43  2.83 Net snapshot_index[0] (105,14) -> (105,54)
    Info:    routing  1.47  6.79 Net transmitter.state_next_... (105,29) -> (106,14)
    Info:      setup  0.00  8.19 Source transmitter.snapshot_index_TRELLIS_FF_Q_4.CE
    Info: 1.48 ns logic, 6.72 ns routing

Commit a86a8c9 met `tx_clk` on all four seeds with these paths in the RTL,
so the miss comes from placement. Both paths start at a flop whose other
loads are far from the transmitter's own logic. Neither was changed here.

![Placement of seed 3](pictures/placement-grade8-136d242-seed3.png)

## Full-rate runs

The engine and hash unit keep their cycle timing, and the full-rate runs
gave the figures of commit a86a8c9 to the last digit: `make fullrate`
120,000 pages a second at 120,000 offered with the largest latency 86.4 us,
`make hammer` 120,007 with 66.9 us, and `make saturate` 133,561 at 140,000
offered with 151.3 us. No page exceeded the 5,237-cycle cap, and the slowest
took 4,559, 4,633 and 4,681 engine cycles. Text pages averaged 4,356, 4,475
and 4,535 engine cycles and pointer pages 4,244, 4,366 and 4,432.
`make fullrate-selftest` lowered the cap and the class mean limit to 3,000
cycles and failed as it must, with 136 of 200 pages over the cap.

## Models, netlist, four-state run and coverage

`make model` passed every Murphi run, the longest in 245 s. The protocol
model takes the claim request as one step after the header and was not
changed, because the recorded claim cycle is a state in which the request is
up and the core has not yet seen it, which the model already has.
`make model-cycles-eight` and `make model-report` ran to the end.
`make netlist-smoke` passed the smoke scenario on the synthesized netlist
(10 passed, 0 failed). `make coverage` passed every scenario and unit bench:

    coverage-summary: 2890 of 3013 RTL lines hit with nothing left out, 95.9%
    coverage-summary: 2886 of 2909 RTL lines hit, 99.2%
    coverage-summary: 2897 of 3013 RTL lines hit with nothing left out, 96.2%
    coverage-summary: 2893 of 2909 RTL lines hit, 99.4%

The first pair is the top-level bench alone and the second adds the unit
benches.

## Not done

- No bitstream or flash image was made for this commit. Those of release 1.0
  come from seed 4 of commit 921c21e.
- The `tx_clk` paths of seeds 1, 2 and 4 were read but not fixed, and no
  seed was routed again.
