# Receiver timing out of context, grade 8

`link_rx` (lane alignment, eye search and training, framing, CRCs and dispatcher) was placed and routed alone on the LFE5U-85F, CABGA381, grade 8. The I/O cells of `rx_phy` are left out, so the unit is timed from its nibble inputs. The target is 166 MHz, a third above the 125 MHz of `rx_clk`, to leave room for the full design's placement.

    make link-rx-ooc
    SEED=2 flow/ooc.sh link_rx 166 build/link_rx/ooc-g8-s2 rtl/pkg/lzo_pkg.sv rtl/link/rx_lane.sv rtl/link/rx_training.sv rtl/link/rx_framer.sv rtl/link/link_rx.sv

`make link-rx-ooc` is the first line (seed 1). Seeds 2 and 3 used the second line with the seed changed.

## Result

| Seed | rx_clk achieved | Target | Result |
|---|---:|---:|---|
| 1 | 201.5 MHz | 166 MHz | met |
| 2 | 192.1 MHz | 166 MHz | met |
| 3 | 183.0 MHz | 166 MHz | met |

    Info: Max frequency for clock 'rx_clk': 201.49 MHz (PASS at 166.00 MHz)
    ooc: TRELLIS_COMB 3477/83640
    ooc: TRELLIS_FF 2044/83640

Yosys maps the unit to 2,755 LUT4, 242 CCU2C and 2,044 flip-flops, about 3,240 LUTs when a CCU2C is counted as two. The plan gives 5,300 LUTs to the receiver, deskew and dispatcher. The eight `slot_sync` instances add 78 LUT4 and 285 flip-flops each (624 LUT4 in all), so the receive side comes to about 3,860 LUTs. No block RAM is used. `link_supervisor` (157 LUT4, 53 CCU2C, 254 flip-flops) belongs to the register and supervisor budget.

The worst path after the changes below runs from the packed pair register through five LUTs of the payload CRC-32 data term.

## What changed

The first version reached 85.3 MHz. Each step below fixed the worst path of the run before it, and each was checked with `make link-rx-test` before the next run (seed 1, grade 8).

| Step | Worst path before the step | Change | rx_clk | LUT4 + CCU2C cells | Flip-flops |
|---|---|---|---:|---:|---:|
| 1 | none, first version | | 85.3 MHz | 3,667 | 1,819 |
| 2 | CRC-32 and CRC-16 written bit-serially, about 15 LUTs deep | Each CRC is built from XOR masks found at elaboration from the serial form, so every output bit is a balanced XOR tree | 127.4 MHz | 3,451 | 1,819 |
| 3 | training controller decode into the tap counters | Timer expiry from the timer's top bit, word check registered, lane skew minimum found by shifting | 123.2 MHz | 3,616 | 1,851 |
| 4 | run length plus one compared with the widest eye | Compare with `>=` and no adder | 139.9 MHz | 3,492 | 1,851 |
| 5 | rotating priority choice of the dispatcher | Rotate, find and unrotate in three registered steps | 158.0 MHz | 3,494 | 1,881 |
| 6 | control code decode into the framing-loss term | Codes, frame type and end codes decoded in the register stage that holds the word | 162.8 MHz | 3,466 | 1,876 |
| 7 | header CRC-16 compare and CRC-32 update, six LUTs | Header checked in two steps, CRC-32 data term one stage ahead of the state term, one more payload write stage | 167.8 MHz | 3,446 | 1,986 |
| 8 | eye window update in the training controller | Run-versus-widest compare registered | 168.6 MHz | 3,459 | 1,996 |
| 9 | training controller decode with long routes | Per-lane eye records and tap moves driven by ticks registered a cycle ahead of the controller | 178.5 MHz | 3,482 | 2,034 |
| 10 | framing-loss term into the claim strobes | Acceptance left without the loss term, which cannot be set in that cycle | 201.5 MHz | 3,477 | 2,044 |

Steps 2 and 7 add latency only inside a frame. The header is accepted eight cycles after the start word, the last payload pair reaches the write port four cycles after the end word, and the complete strobe follows four cycles later. Step 5 delays the dispatcher's view of the slot levels by three cycles, which is safe because claims are at least one frame (825 cycles) apart.

Step 9 was made after a grade-7 run of step 8 reached only 129.2 MHz (see `runs/ooc-rx-grade7.md`).

## Remeasured at commit 5df9872

The receiver was run again on commit 5df9872, after the link units were rebuilt for size, on seeds 1 and 2 side by side:

    make link-rx-ooc SPEED=8 SEED=1 BUILD=build/ooc-runs/g8-s1
    make link-rx-ooc SPEED=8 SEED=2 BUILD=build/ooc-runs/g8-s2

| Seed | rx_clk before | rx_clk after | Target | Result |
|---|---:|---:|---:|---|
| 1 | 201.5 MHz | 202.2 MHz | 166 MHz | met |
| 2 | 192.1 MHz | 198.5 MHz | 166 MHz | met |

    ooc: rx_clk: 202.2 MHz against 166.0 MHz met
    ooc: TRELLIS_COMB 2667/83640
    ooc: TRELLIS_FF 1999/83640

The unit now takes 2,667 TRELLIS_COMB and 1,999 TRELLIS_FF, against 3,477 and 2,044 before. Both worst paths start at the framer's packed pair register (`pair_data`) and pass five LUTs of a CRC XOR tree, with 1.30 ns of logic and 3.65 ns (seed 1) or 3.74 ns (seed 2) of routing, so routing takes 74%. On seed 1 the tree is the header CRC-16 and ends in the header check register, on seed 2 it is the payload CRC-32 data term and ends in `crc_term`.

## Not checked

These are out-of-context figures without I/O placement, so the routes from the bank 7 I/O cells to the lane registers are not timed here. The run uses the static placer of `flow/ooc.sh` with no I/O constraints, and the full-design runs must confirm the figure. The Yosys netlist was also simulated (`make link-rx-netlist-test`, 31 passed), but with Yosys's generic cells, not the ECP5 mapping.
