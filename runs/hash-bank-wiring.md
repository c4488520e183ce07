# Hash bank wiring

Every hash bank hands each pair the result of the port that served it, and
the hash unit ORs these per-pair results across the sixteen banks into its
result registers. Synthesis flattened the per-bank AND-OR and the 16-way OR
into one block of about 2,500 LUTs. The placer put it beside one bank
(bank 5 of commit 9729aa5, x 29, y 53), and the read data, hit flags and
port selects of every bank crossed the bank area to reach it. The nets
named `port_hit` carried 9,561 tiles of placed wire on commit c8760d6 and
router2's largest overuse.

## Changes

| Commit | Change |
|---|---|
| 7a3c60d | Each group of four banks ORs its banks' per-pair results in a block of its own (`bank_group_results`, kept by `keep_hierarchy`). The hash unit ORs the four group results and picks the stream as before. |
| c3dacf2 | The request rows are registered once per group of four banks instead of in every bank (4 copies of 56 flip-flops, kept apart, instead of 16). Each bank keeps its own granted-row register, which drives the block RAM address. |
| 2deed69 | Each group picks its head and second insert positions from the one landing register, so the picked positions reach 4 banks instead of 16. Taken back in ae8d07a (see below). |

`flow/synth.sh` now reports the LUT and register totals of the whole
hierarchy (ed40168). It took the first LUT count in the statistics, which
was the top's alone and, once a kept block sorted ahead of the top, that
block's own.

The groups are banks 0 to 3, 4 to 7, 8 to 11 and 12 to 15. The bank block
RAMs are not held to sites, so the placer is free to put each group's four
block RAMs together. Every port of the unit stays cycle-identical: the
result gathering is the same OR in the same cycle, and the request rows and
positions are the same registers, copied per group.

Logic in front of the 104 result registers, traced back to the first
register or block RAM on the hash unit synthesized alone (`synth_ecp5
-nowidelut`, flattened afterwards) with a short script that is not in the
repository:

| | LUT4 in the cone | LUT levels (registers at that depth) |
|---|---:|---|
| c8760d6 | 2,517 | 4 (20), 5 (56), 6 (20), 8 (2), 9 (6) |
| 7a3c60d | 2,427 | 4 (96), 8 (8) |
| c3dacf2 | 2,429 | 4 (96), 8 (8) |

The 8-level paths are the 8 hit flags, which start at a bank register in
front of the hit compare. The candidate paths are one LUT in the bank, one in the group
and two at the result register.

## Results

Whole design, grade 8, seed 3. Placed wire is the half-perimeter sum of
`flow/wire_by_unit.py`. Overuse is router2's after iteration 5.

| Netlist | TRELLIS_COMB | TRELLIS_FF | Placed wire | Hash banks wire | Placed `core_clk` | Overuse | Hash banks overuse |
|---|---:|---:|---:|---:|---:|---:|---:|
| c8760d6 (main) | 69,331 | 48,049 | 584,903 | 125,854 | 76.29 MHz | 39,130 | 27,624 |
| 7a3c60d | 69,263 | 48,049 | 582,618 | 121,214 | 76.22 MHz | 36,901 | 21,905 |
| c3dacf2 | 69,251 | 47,377 | 573,711 | 113,597 | 71.24 MHz | 34,489 | 19,345 |
| 2deed69 | 69,482 | 47,521 | 577,037 | 118,715 | 78.17 MHz | 34,846 | 19,193 |

Hash unit out of context at 100 MHz (`make hash-ooc`), seed 1:

| Netlist | Grade 8 | Grade 7 | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---:|---:|---:|
| c8760d6 (main) | 91.3 MHz | 80.7 MHz | 20,537 | 15,129 |
| 7a3c60d | 96.1 MHz | 77.9 MHz | 20,454 | 15,129 |
| c3dacf2 | 100.7 MHz | 81.1 MHz | 20,470 | 14,457 |
| 2deed69 | 101.7 MHz | 86.1 MHz | 20,641 | 14,601 |

The grade-7 figure of c8760d6 is from "Checks of commit c8760d6", section
"Hash unit out of context on grade 7", and was not repeated here. The sources
of c3dacf2 reach 87.0 MHz on grade 7, seed 2, where that record gives
85.6 MHz for c8760d6. 7a3c60d alone lost 2.8 MHz on grade 7, seed 1, within
the 4 MHz that seeds vary by there, and the request rows of c3dacf2 won it back.

The placed `core_clk` of c3dacf2 falls to 71.24 MHz on a path inside
engine 4, from its completion register at (24, 88) through the command push
at (56, 87) and back, so the engine was spread wider by this placement. No
hash unit path is among the worst placed paths. Only seed 3 was placed, so
it is not known whether this is the seed or the netlist.

Largest router2 overuse groups after iteration 5:

| Net group | c8760d6 | 7a3c60d | c3dacf2 | 2deed69 |
|---|---:|---:|---:|---:|
| bank `port_hit` | 5,086 | 253 | 212 | 206 |
| result gathering, all nets (`port_hit`, bank and group results) | 5,317 | 3,497 | 2,907 | 2,771 |
| bank `write_position` | 3,693 | 3,030 | 2,405 | 1,922 |
| bank `ram_q` | 3,050 | 1,820 | 1,302 | 1,647 |
| bank `erase_phase` | 1,378 | 1,481 | 992 | 1,017 |
| request rows | 868 | 839 | 987 | 765 |

The per-group position pick of 2deed69 took overuse off `write_position`,
but added 231 logic cells and 144 registers, raised the placed wire by
3,326 tiles and the total overuse by 357 against c3dacf2, so it was taken
back. Its better placed `core_clk` comes from the engine 4 path above,
which this placement happened to keep short. The commit to use is ae8d07a,
whose hash unit sources are those of c3dacf2.

## Commands

    make hash-lockstep
    make hash-test
    make hash-pair-test
    make mutation-check
    SPEED=8 SEED=1 make hash-ooc
    SPEED=7 SEED=1 make hash-ooc
    make placed-paths SEED=3
    python3 flow/wire_by_unit.py build/placed-grade8-seed3/placed.json 60
    SEED=3 ROUTER=router2 flow/pnr.sh build/synth/reach_lzo.json constraints/reach_lzo.lpf build/heat \
      --threads 3 --router2-heatmap build/heat/heat

The router2 runs were stopped once iteration 6 was logged, and the heat maps
of iteration 5 were summed by unit and by net group. `hash-lockstep`
compared the unit with commit dfcd3fd at both hand-back settings and two
seeds with 0 cycles of difference after each commit.

## Not run or not met

- Target not met: the hash bank overuse is down from 27,624 to 19,345, not
  to the 15,200 of release 1.0, and the total from 39,130 to 34,489. The
  largest remaining hash groups are the insert position select, the block
  RAM pins and read data, the booking pipeline (`booked_row`, `row_1`) and
  the arbiters' `granted_select`.
- No route was finished. The placed `core_clk` estimates are nextpnr's.
- Out of context, seed 2 was run only for c3dacf2 on grade 7, and seed 3
  not at all.
- The c8760d6 placed wire is its seed-3 placement measured with the current
  `flow/wire_by_unit.py` (584,903 tiles, where 587,238 was recorded
  before).
- Not every check ran on every commit. `hash-lockstep` ran on all three
  hash changes and on ae8d07a, `hash-test` on 7a3c60d, 2deed69 and ae8d07a,
  `hash-pair-test` on c3dacf2, 2deed69 and ae8d07a, and `mutation-check` on
  7a3c60d, c3dacf2 and ae8d07a. All of them passed.
