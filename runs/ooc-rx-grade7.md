# Receiver timing out of context, grade 7

The grade-8 run of `runs/ooc-rx-grade8.md` was repeated on speed grade 7 with the same sources, target and script.

    SPEED=7 SEED=1 flow/ooc.sh link_rx 166 build/link_rx/ooc-g7-s1 rtl/pkg/lzo_pkg.sv rtl/link/rx_lane.sv rtl/link/rx_training.sv rtl/link/rx_framer.sv rtl/link/link_rx.sv

## Result

| Seed | rx_clk achieved | Target | Result |
|---|---:|---:|---|
| 1 | 170.2 MHz | 166 MHz | met |
| 2 | 167.9 MHz | 166 MHz | met |
| 3 | 167.3 MHz | 166 MHz | met |

    Info: Max frequency for clock 'rx_clk': 170.18 MHz (PASS at 166.00 MHz)
    ooc: TRELLIS_COMB 3477/83640
    ooc: TRELLIS_FF 2044/83640

The netlist is the grade-8 netlist, so the unit's size is unchanged. The worst path is the same five-LUT CRC-32 data term as on grade 8. The margin over 166 MHz is small (1% to 3%), while the margin over the 125 MHz of `rx_clk` is 34% to 36%.

## Remeasured at commit 5df9872

The run was repeated on commit 5df9872, after the link units were rebuilt for size, on seeds 1 and 2 side by side:

    make link-rx-ooc SPEED=7 SEED=1 BUILD=build/ooc-runs/g7-s1
    make link-rx-ooc SPEED=7 SEED=2 BUILD=build/ooc-runs/g7-s2

| Seed | rx_clk before | rx_clk after | Target | Result |
|---|---:|---:|---:|---|
| 1 | 170.2 MHz | 175.8 MHz | 166 MHz | met |
| 2 | 167.9 MHz | 171.9 MHz | 166 MHz | met |

    ooc: rx_clk: 175.8 MHz against 166.0 MHz met
    ooc: TRELLIS_COMB 2667/83640

The margin over 166 MHz is now 5.9% and 3.6%, and over the 125 MHz of `rx_clk` 41% and 38%. On both seeds the worst path runs from the packed pair register (`pair_data`) through five LUTs of the payload CRC-32 data term into `crc_term`, with 1.50 ns of logic and 4.19 ns (seed 1) or 4.32 ns (seed 2) of routing, 74% of the path. The netlist is the grade 8 netlist, 2,667 TRELLIS_COMB and 1,999 TRELLIS_FF, so grade 7 adds no logic to the unit.

## Failed run

The sources of grade-8 step 8 gave 129.2 MHz on grade 7 (seed 1), against 168.6 MHz on grade 8. A run at a 125 MHz target gave the same 129.2 MHz, 3% over the real clock. The worst path ran from the training controller's state register through five LUTs into the enables of the per-lane tap counters, with nets of 1.1 to 1.5 ns between the controller and the lanes. Alone, the same training controller reached 153.6 MHz on grade 7.

The per-lane work was then moved out of the controller's case statement. Ticks registered one cycle ahead of each controller step now start the eye records, tap counters and move strobes, and lane summaries (eye too narrow, slip choice, moves pending) are registered. After that change grade 7 reached 173.6 MHz, and after grade-8 step 10 it reached the figures above.

## Not checked

As on grade 8, the I/O cells and their routes into the fabric are not part of this run.

## Completion word from recorded decisions (commit b120ef1)

On the first grade-7 full routes (runs/full-size-runs-12664fa.md, seed 1)
`rx_clk` missed on the framer's header acceptance and framing-loss logic
into the clock enable of `complete_crc`, whose flops sit beside the engines'
slot handshakes. The framer now records the end-word and lost-frame
decisions in two flops (`end_recorded`, `loss_recorded`) and loads
`complete_slot`, `complete_crc` and `complete_status` from them a cycle
later. The `complete` pulse and `complete_owed` keep their cycles, and the
word is still valid with `complete`, so the port table of the
specification is unchanged. `slot_sync`'s held completion data loads from
`complete` and its ready flops through one LUT and was not changed.

`flow/ooc.sh link_rx 166` as run by `make link-rx-ooc`, before on commit
8b2cc91:

| Seed | Grade 7 before | Grade 7 after | Grade 8 before | Grade 8 after |
|---:|---:|---:|---:|---:|
| 1 | 174.7 | 169.3 | 201.2 | 201.8 |
| 2 | 176.2 | 173.1 | not run | not run |

Figures in MHz, all met against 166 MHz. The unit grows from 2,717 to
2,752 TRELLIS_COMB. Out of context the completion word's loads are ports,
so the path that failed in the full route does not appear here. The worst
paths before and after are the payload CRC-32 data term from `pair_data`
into `crc_term` and the header CRC-16 into the header check, five LUTs with
4.2 to 4.4 ns of routing; before, seed 1 ran from the link state through
`start_frame` into the pack buffer's reset (5.73 ns).

    ooc: rx_clk: 169.3 MHz against 166.0 MHz met

`make link-rx-test` (74 passed), `make link-rx-netlist-test` (74 passed)
and `make sim` (12 scenarios) pass on this commit. No full route was run,
so whether `rx_clk` now closes on grade 7 in the full design is not known.
