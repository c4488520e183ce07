# Full-size runs of commit 12664fa

Commit 12664fa changes the transmitter against commit 4132452
(runs/full-size-runs-4132452.md): the visit reads a `tx_clk` copy of the
snapshot's occupancy word, the end-of-frame strobe comes from a flop, and the
completion queue keeps its pop and compare nets (runs/tx-visit-copy.md). The
rest of the design is unchanged.

The runs were made from a clean clone into an empty folder with Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13.0, Trellis 1.4-12 and
rumur from Debian's packages, and nothing was edited in the clone:

    make -j4 release-pnr
    make -j4 -k model model-report model-cycles-eight fullrate hammer saturate \
      fullrate-selftest netlist-smoke
    make coverage
    make pnr SPEED=7 SEED=1    # and SEED=2, side by side with the others

`make test` was run on the same commit in a clean clone through `.ci/run`
and passed. Up to eleven nextpnr runs and simulations shared the 15 cores, so
router times are wall-clock times under load.

## Synthesis

`flow/synth.sh` gave 56,399 LUT4 in the flattened netlist, 39,937 flip-flops
and 112 DP16KD. `flow/unit_utilization.py` gives 64,295 LUT equivalents for
the whole design and 2,019 for `link_tx` (2,026 at commit 4132452); every
other unit has the figures of commit 4132452. nextpnr packs it into 69,920
of 83,640 logic cells (83%).

## Place and route on grade 8

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) | Largest `core_clk` to `tx_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 52.37 | 70.83 | 138.27 | 127.36 | 97.39 | 4,132 | 5.46 | 3.77 |
| 2 | 50.23 | 67.02 | 147.41 | 118.12, missed | 105.59 | 4,308 | 5.61 | 3.22 |
| 3 | 55.16 | 68.57 | 133.64 | 112.46, missed | 102.00 | 4,319 | 5.47 | 2.89 |
| 4 | 50.11 | 69.31 | 145.90 | 129.05 | 106.53 | 5,648 | 6.29 | 3.36 |

Figures in MHz. Every seed passed the pin check and the routed crossing
check (11 clock pairs, each within its bound), and nextpnr found no hold
violation on any of them. On seeds 1 and 4 every clock but `core_clk` is met
with hold; `core_clk` misses 75 MHz on every seed.

The `core_clk` to `tx_clk` crossing fell from 7.01 to 7.96 ns at commit
4132452 to 2.89 to 3.77 ns, because no transmitter logic now reads the far
occupancy flops except the copy.

### `tx_clk`

All four seeds have the same worst path, the one the copy was meant to
shorten: the visit index through the 32-way select of the copy into the
index's next value, 7.75 ns on seed 4 and 8.89 ns on seed 3. The copy's
flops were placed between the far occupancy word and the transmitter, and
the select's LUTs with them, 25 to 50 tiles from the index. Seed 3:

    clk-to-q   0.40   0.40 transmitter.visit_next_TRELLIS_FF_DI_1.Q
    routing    2.81   3.21 transmitter.visit_next_..._CCU2C_COUT_S1[1] (103,5) -> (103,56)
    routing    1.41   5.30 ... (103,56) -> (103,30)
    routing    1.62   7.10 ... (103,30) -> (101,4)
    routing    0.57   8.89 transmitter.visit_next[0] (101,4) -> (103,6)
    setup      0.00   8.89 transmitter.visit_next_..._TRELLIS_FF_Q_1.M
    1.48 ns logic, 7.42 ns routing

The end-of-frame path of seed 1 of commit 4132452 no longer appears. Commit
2386688 takes the select out of the index loop with a shift register
(runs/tx-visit-copy.md).

### `core_clk`

| Seed | From | To | Delay (ns) | Routing (ns) |
|---:|---|---|---:|---:|
| 1 | queue 7's held skip bound | queue 1's restart state | 14.12 | 11.07 |
| 2 | queue 1's ring entry | bank 8's booked flag enable | 14.92 | 11.94 |
| 3 | engine 1's issued position | engine 1's command queue count | 14.58 | 11.92 |
| 4 | queue 4's arrival position | bank 14's booked flag enable | 14.43 | 11.09 |

Seeds 1, 2 and 4 end in the grant loop or in the sweep decision that hangs on
it: a queue's entry through its skip compare (a carry chain), its request, a
bank's arbiter, its "any request" term and sweep read decision, and on into
a bank's booked flag or back into a queue, with the bank's own flops up to
30 tiles outside the lookup region. Seed 3 ends in engine 1's match decision
and command push, which runs to the command queue's write side beside output
unit 1, 75 tiles away, and back:

    clk-to-q   0.40   0.40 engines[1].engine.flight_position_TRELLIS_FF_Q_33.Q
    logic      0.18   5.87 engines[1].engine.decide_extend_LUT4_D_Z_LUT4_D.F
    routing    3.64   9.52 engines[1].engine.decide_extend_LUT4_D_Z_LUT4_D_Z[1] (9,88) -> (84,92)
    logic      0.18   9.70 engines[1].engine.commands_push_LUT4_Z.F
    routing    2.56  12.26 engines[1].engine.commands_push (84,92) -> (23,92)
    setup      0.00  14.58 engines[1].engine.commands.count_TRELLIS_FF_Q_3.DI
    2.66 ns logic, 11.92 ns routing

Seed 2 of commit 4132452 failed on the same path of engine 6. The command
queue's distributed RAM is read by the output unit without a register, so
the placer puts it beside the output unit, and nothing in the floorplan
keeps an engine beside its own output unit.

![Placement of seed 1](pictures/placement-grade8-12664fa-seed1.png)

## Place and route on grade 7, seeds 1 and 2

`make pnr SPEED=7` on the same netlist and floorplan, the first grade-7
routes of the RTL with the registered claim decision:

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) | Largest `core_clk` to `tx_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 46.00 | 59.69, missed | 107.55, missed | 112.45, missed | 90.23 | 4,118 | 6.72 | 4.21 |
| 2 | 46.94 | 59.62, missed | 129.37 | 95.30, missed | 97.54 | 4,972 | 6.44 | 3.32 |

Figures in MHz. Both seeds passed the pin check and the routed crossing
check, and nextpnr found no hold violation. The held claim data crossing,
which exceeded its 8 ns bound by 0.2 to 0.5 ns on grade 7 before the claim
decision was registered (runs/pnr-grade7-first.md), is now 6.44 to 6.72 ns.
`core_clk` gains about 3 to 4 MHz on the earlier grade-7 routes (55.60 and
56.76 MHz). Its worst paths run from output unit 6's packer, its raw start
and its output slot's free flag, across the device into the completion
queue's engine grant, 16.75 and 16.77 ns with 13.4 ns of routing. `tx_clk`
misses on the visit select as on grade 8, 10.49 ns on seed 2. `rx_clk` misses on seed 1
on the framer's header acceptance into the enable of the held completion
CRC, 9.30 ns of which 8.01 ns is routing, with one LUT placed 20 tiles away:

    clk-to-q   0.46   0.46 receiver.framer.any_found_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    logic      0.21   3.48 receiver.framer.loss_now_LUT4_Z.F
    routing    2.57   6.06 receiver.framer.host_xon_TRELLIS_FF_Q_CE_LUT4_Z_B[3] (6,41) -> (23,19)
    logic      0.21   6.26 receiver.framer.accepted_LUT4_C_Z_LUT4_C.F
    routing    3.03   9.30 receiver.framer.accepted_LUT4_C_Z_LUT4_C_Z[3] (23,19) -> (7,47)
    setup      0.00   9.30 receiver.framer.complete_crc_TRELLIS_FF_Q_23.CE
    1.29 ns logic, 8.01 ns routing

## Full-rate runs, models, netlist and coverage

`make model` passed every Murphi run (the slot protocol in 30 s, the
pipeline model in 119 s, its longest variant in 135 s). The full-rate runs
gave the figures of commit 4132452 to the last digit:

| Run | Offered (pages/s) | Completed (pages/s) | Largest latency (us) | Slowest page (cycles) | Text mean (cycles) | Pointer mean (cycles) | Grant rate, text and pointer |
|---|---:|---:|---:|---:|---:|---:|---:|
| `make fullrate` | 120,000 | 120,000 | 86.4 | 4,559 | 4,356 | 4,244 | 96.8%, 96.9% |
| `make hammer` | 120,000 | 120,007 | 66.9 | 4,633 | 4,475 | 4,366 | 93.9%, 94.1% |
| `make saturate` | 140,000 | 133,561 | 151.3 | 4,681 | 4,535 | 4,432 | 92.5%, 92.6% |

No page exceeded the 5,237-cycle cap, and both class means stay under the
4,700-cycle aim and the 4,995-cycle limit. `make fullrate-selftest` lowered
the cap and the class mean limit to 3,000 cycles and failed as it must, with
136 of 200 pages over the cap. `make netlist-smoke` passed on the
synthesized netlist. `make coverage` gave 2,914 of 2,936 RTL lines with
coverage points (99.3%) under the top-level bench and 2,920 (99.5%) with the
unit benches; counted over all 3,040 lines, nothing left out, the figures are
96.0% and 96.2%. `make model-report` and
`make model-cycles-eight` rewrote their records with the same figures and
the new revision line.
