# Page engine, out of context, grade 7 at 100 MHz

These runs bring the page engine of commit 9729aa5 to 100 MHz out of context on speed grade 7, a third above the 75 MHz `core_clk`. Each run was made with

    SPEED=7 SEED=n flow/ooc.sh page_engine 100 build/ooc7-sN rtl/pkg/lzo_pkg.sv rtl/engine/page_buffer_ram.sv \
      rtl/engine/page_buffer.sv rtl/engine/command_fifo.sv rtl/engine/page_engine.sv

(the sources of `make engine-ooc`, each seed in its own folder), LFE5U-85F, CABGA381, Yosys 0.69, nextpnr 0.11.1. LUT4 and CCU2C are counted from the synthesis in flow/ooc.sh, summed over the engine and its compare block, and the LUT equivalent is LUT4 plus two per CCU2C. The limit is 3,412 LUT equivalents. The logic cells are the TRELLIS_COMB of `nextpnr-ecp5 --pack-only` on the same netlist.

## Results

| Source | Grade 7, seeds 1 / 2 / 3 (4 / 5) | LUT4 | CCU2C | LUT equivalent | Logic cells |
|---|---|---:|---:|---:|---:|
| 9729aa5, start | 97.0 / 99.2 / 94.8 | 2,587 | 256 | 3,099 | 3,549 |
| a73ab27, match length in gates | 100.6 / 95.4 / 101.8 | 2,583 | 256 | 3,095 | 3,545 |
| 825eaaf, copy A addressed from the requests | 101.8 / 103.3 / 97.4 | 2,606 | 256 | 3,118 | 3,568 |
| 69cc48c, zero run tested before the offset select | 101.7 / 104.6 / 99.3 | 2,649 | 256 | 3,161 | 3,611 |
| f517fd2, candidate compare mapped on its own | 105.6 / 110.3 / 100.1 (104.5 / 103.1) | 2,683 | 256 | 3,195 | 3,645 |
| 8e3519b, restart fields without an enable | 101.4 / 104.5 / 105.3 (102.4 / 104.3) | 2,681 | 256 | 3,193 | 3,643 |
| 8de0ac0, zero-run test of 69cc48c taken back | 100.7 / 104.4 / 103.5 (102.9 / 104.0) | 2,623 | 256 | 3,135 | 3,585 |

The figures are in MHz, with seeds 4 and 5 in parentheses. The result is 8de0ac0. Every seed tried on grade 7 meets 100 MHz from f517fd2 on, and at 8de0ac0 the slowest of five seeds reaches 100.7 MHz. Grade 8 at seed 1 reaches 119.4 MHz at 8de0ac0 (116.6 at 8e3519b, 116.8 at f517fd2), against 114.7 MHz for 9729aa5. Against 9729aa5 the engine grows by 36 LUT equivalents and 36 logic cells (1.0%) and stays 277 LUT equivalents under the limit. No flip-flop or block RAM was added, and no wire leaves the engine that did not leave it before.

In the whole-design synthesis at 8de0ac0 (`make synth`, then flow/unit_utilization.py on build/synth/hierarchy_stat.txt) the eight engines take 25,096 LUT equivalents (3,137 each), 408 more than the 24,688 recorded for 9729aa5, and the whole design 63,193 against 62,861. The hash unit, whose source is unchanged, comes out at 19,107 against the 19,183 recorded before, so the whole-design difference is not the engines' alone. `make pack-check SPEED=7` packs the design into 69,242 logic cells, 332 more than the 68,910 of 9729aa5. The whole design does not route for congestion, so these cells count against it. At 8e3519b, with the zero-run test in, the figures were 25,464 engine LUT equivalents and 69,667 logic cells, which is why that test was taken back.

## Causes and fixes

At 9729aa5 all three seeds failed on one path, from the registered forwarding row through the history's distributed RAM and the byte compare into `decide_length`, with 8 to 9 LUTs after the RAM:

    clk-to-q  0.46  0.46 Source forward_row_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    setup     0.36 10.31 Source decide_length_TRELLIS_FF_Q_3.LSR
    2.90 ns logic, 7.42 ns routing

The priority count of equal bytes ends in a constant when lane 0 differs, and Yosys maps that to the synchronous reset of `decide_length`. The length is used only for a match, whose first four bytes are equal, so it is now counted from lanes 4 to 7 in plain gates. The flip-flop takes the count on its data input.

The next failing group was the copy A read address (seed 2, 10.48 ns), where the literal grant, which waits on the window's read request, selected the row of each block. The blocks of copy A are now enabled and addressed from the requests. Where the grants enable a read, the row is the granted one, and the window's request is the last select. The grants themselves and `literal_read_grant` are unchanged.

The zero-run test then failed (seed 3, 10.26 ns). It takes the forty bits from p - 1 after the three-step byte shift by the issue offset. Commit 69cc48c tested each of the window's twenty low bytes for zero and each offset's five bytes ahead of the select, so that only a 16-way select followed the issue state. It cost 43 LUT4 and 43 logic cells. Once the two steps below were in, the grade-7 runs met on all five seeds without it, so 8de0ac0 takes it back and saves 58 logic cells an engine. The zero test then ends the worst path only at seed 4.

With those two groups moved, the forwarded compare was again the worst path at seed 3 (10.07 ns into `decide_extend`). Within the engine the mapper placed the lane compares in chains of up to nine LUTs after the history RAM, most likely because it counts the RAM's read as free and so saw the path as shorter than the engine's longest, where it trades depth for area. This cause was inferred from the netlists and not confirmed in the mapper. The copy B rotation, the forwarded compare, the usable lanes and the three decision flags now form a block of their own (`candidate_compare`, kept apart in synthesis), which is mapped at its least depth. The whole-design synthesis already keeps the engine's hierarchy, so it maps the block the same way.

At f517fd2 the worst paths of seeds 1 and 3 ran from the flight valid flags through the decision into the enables of the issue registers (9.47 and 9.99 ns, 8 to 9 LUTs), so seed 3 met with 0.1% margin:

    clk-to-q  0.46  0.46 Source flight_valid_TRELLIS_FF_Q_3.Q
    setup     0.00  9.99 Source position_now_LUT4_Z_B_TRELLIS_FF_Q_1.CE
    2.33 ns logic, 7.66 ns routing

The restart fields (target, literal start, offset and the window's shift and jump flags) were written only on a restart. They are read only while `restart_pending` is set, which follows the restart by exactly one cycle, so they are now written in every cycle and the decision no longer drives their enables. At 8e3519b seed 1 still ends at an issue register's enable (9.87 ns), seed 2 runs from `decide_length` into `expected_equal` (9.57 ns) and seed 3 from an issue register through the byte shift into the write data of the store's distributed RAM (9.50 ns). At 8de0ac0 seeds 1 to 3 end at `expected_equal`, from the extension's compare registers or from `decide_length` through the decision (9.58 to 9.93 ns). Seed 4 ends at `request_zero` (9.72 ns) and seed 5 at the extension's current position (9.61 ns). Routing is 68 to 78% of each of these paths.

    clk-to-q  0.46  0.46 Source extend_data_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_D...
    setup     0.00  9.93 Source expected_equal_TRELLIS_FF_Q.DI
    3.10 ns logic, 6.83 ns routing

The margin on grade 7 is therefore 0.7% at the slowest seed, and the decision into `expected_equal`, the zero test and the extension's position remain within 0.4 ns of each other.

## Cycle equality and tests

`make engine-lockstep` compares all output ports against commit 813bea6 in every cycle. Each of the six commits passed at seeds 1 and 2 and on seed 7's long run (35,026,027 cycles, 1,802,171 commands) with no cycle that differs, and `make engine-test` passed at seed 1 (852 of 852) after each step. At 8de0ac0 `make engine-test` also passes at seeds 2 and 3, and `make engine-selftest`, `make engine-start-selftest`, `make lint` and `make mutation-check` pass.

Copies of f517fd2 with a planted fault were run through the lock-step at seed 1:

| Planted fault | Result |
|---|---|
| copy A row takes the literal address without its turn | ports differ from cycle 521 |
| zero run tested on four bytes instead of five | ports differ from cycle 1,045 |
| bit 0 of the match length wrong for seven and eight bytes | ports differ from cycle 2,341 |

## Not run

The engine was not placed inside a routed full design, and `make sim`, `make hammer`, `make coverage` and `make engine-test-long` were not run. The coverage build inlines the engine's modules by name, and `candidate_compare` was not added to that list. Grade 8 was routed only at seed 1, for the start and the last three sources. Grade 7 seeds 4 and 5 were routed only for the last three sources. No fault was planted for the restart fields, whose change the lock-step covers. The zero-run fault was planted in f517fd2, whose zero test 8de0ac0 no longer has.
