# Page engine, out of context, two-cycle grant loop

These runs time the page engine of the two-cycle grant loop on both speed grades, with every insert booked 12 cycles after its grant (`INSERT_DELAY` 12). Each run was made with

    SPEED=7 SEED=n flow/ooc.sh page_engine 100 OUT rtl/pkg/lzo_pkg.sv rtl/engine/page_buffer_ram.sv \
      rtl/engine/page_buffer.sv rtl/engine/command_fifo.sv rtl/engine/page_engine.sv

(the command of `make engine-ooc`, each seed in its own output folder), LFE5U-85F, CABGA381, Yosys 0.69, nextpnr 0.11.1. The target is 100 MHz on grade 7. The size is counted as in run 15 of the record "Page engine, out of context, grade 8": LUT4 plus two per CCU2C from the synthesis in flow/ooc.sh. The limit is 3,412 LUT equivalents, a tenth over the 3,102 of release 1.0.

## Results

The start is commit f787027, the engine with the 12-cycle booking and its wider forwarding window. The result is commit a76f60a, whose ports are those of f787027 in every cycle (see "Cycle equality" below).

| Source | Grade 7, seeds 1 / 2 / 3 (4 / 5) | Grade 8, seeds 1 / 2 / 3 | LUT4 | CCU2C | LUT equivalent |
|---|---|---|---:|---:|---:|
| f787027, 12-cycle booking | 92.9 / 87.6 / 89.8 | 105.7 / 105.1 / 112.8 | 2,617 | 320 | 3,257 |
| d32b87f, ten-slot store | 90.4 / 88.4 / 84.9 | not run | 2,604 | 311 | 3,226 |
| 537d1fc, forwarding row registered | 93.6 / 96.6 / 92.1 | not run | 2,625 | 309 | 3,243 |
| d1fbbcd, decision from registered compares | 94.2 / 89.0 / 94.6 | not run | 2,680 | 328 | 3,336 |
| 3c69616, late selects after the adders | 96.4 / 94.9 / 94.3 | not run | 2,670 | 345 | 3,360 |
| 5c1a180, extension end by distance | 94.2 / 96.8 / 95.6 (98.8) | not run | 2,670 | 334 | 3,338 |
| a80c2c4, copy B turned as registered | 99.7 / 94.9 / 99.9 (92.4 / 100.9) | not run | 2,735 | 334 | 3,403 |
| 30bfca5 and a76f60a, decision by distance | 92.0 / 97.7 / 96.0 (99.6 / 96.2) | 114.3 / 115.9 / 111.6 | 2,652 | 347 | 3,346 |

The figures are in MHz. Commit a76f60a adds only a simulation check to 30bfca5, and its seed 1 on grade 7 placed again at 92.0 MHz. Grade 7 is not met. Of the 17 grade-7 routes of the last four sources, one reaches 100 MHz (a80c2c4, seed 5), and the same source spans 92.4 to 100.9 MHz over five seeds. Grade 8 meets 100 MHz on the three seeds tried, with 11.6% margin on the worst. The engine grows by 89 LUT equivalents over f787027 and stays 66 under the limit.

## Causes and fixes

At f787027 the worst grade-7 paths ran through the store of issued positions and the decision. Seed 1 went from the store's registers through the count of pruned entries and the modulo-nine step of the read slot (10.76 ns, 7.04 ns routing). Seeds 2 and 3 went from the decided position through its compare with the expected position into the command queue's count and the request registers (11.41 and 11.14 ns).

    setup  0.00  10.76 Source memory_write_..._TRELLIS_FF_Q.DI      (store read slot)
    3.72 ns logic, 7.04 ns routing
    setup  0.00  11.41 Source command_valid_..._TRELLIS_FF_Q.DI     (decision into the command queue)
    3.18 ns logic, 8.23 ns routing

The store is now a ring of ten slots for at most nine entries, and its slots are the rows of its memory, so the separate row pointers go. A skip moves the read slot to the first slot after the pruned run, which is found from registers, and no entries are counted. The forwarding pick puts the three youngest matches, which can still be squashed, in front of a pick of the older ones from registers. The picked history row is registered and read in the compare cycle, where the forwarded bytes have their own lane compare. The decision now starts from flags registered a cycle earlier, which compare the next decided position with each value that the expected position and the extension end can take, and which follow the registers' own updates. Where such a value is a base plus a step, the flag compares the distance past the base with the step. Late selects were moved after the adders and compares they used to feed (redirect offset, end of issue, issue test of a completing extension). The match and extend flags are AND reductions of the lane compares, and copy B is rotated by four lanes as it is registered.

The remaining worst path at seeds 1 and 2 starts at the registered forwarding row and runs through the history's distributed RAM, the byte compare of the forwarded candidate and the leading count into `decide_length`, whose flip-flop Yosys drives through its LSR input (0.36 ns setup). At seed 3 it runs from `decide_length` through the redirect test and the epoch advance into the clock enable of the issue registers.

    clk-to-q  0.46  0.46 Source forward_row_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
    setup     0.36 10.87 Source decide_length_TRELLIS_FF_Q_3.LSR
    2.90 ns logic, 7.98 ns routing

Routing is 70 to 78% of every worst path. The detailed timing reports of 3c69616 and 5c1a180 (nextpnr `--detailed-timing-report`) put the failing endpoints in about six groups within 0.5 ns of each other (the forwarded compare, the copy A read address, the window's zero test into `request_zero`, the extension compare, the decision into the command queue, the redirect into the issue registers), so a fix of one group moves the worst path to the next at about 10.3 ns. A fix of the forwarded compare would need the history bytes of the three youngest sources in registers and a wider select, an estimated 130 LUT equivalents, which the size limit does not leave. The command queue's count is one of the endpoints, and its logic was not changed here.

## Cycle equality

`make engine-lockstep` builds commit f787027 beside the engine and compares all 262 output bits in every cycle. Commits d32b87f, d1fbbcd and 3c69616 were compared at seeds 1 and 2, and 30bfca5 at seeds 1 and 2 and on seed 7's long run, all with no difference. Commits 537d1fc, 5c1a180 and a80c2c4 were run through `make engine-test` at seed 1 only.

| Run, source 30bfca5 | Cycles compared | Requests | Commands | Cycles with a difference |
|---|---:|---:|---:|---:|
| seed 1 | 3,273,289 | 1,913,708 | 171,757 | 0 |
| seed 2 | 3,244,269 | 1,901,877 | 170,749 | 0 |
| seed 7, `--long` | 33,814,297 | 19,809,246 | 1,738,295 | 0 |

A copy that waits one cycle longer for the old epoch to drain passes the bench and fails the lock-step at seed 1 (10 cycles with a difference). At a76f60a `make engine-test` passes at seeds 1 to 3 (836 of 836 each) with the cycles per page of f787027 in every class, and so do `make engine-test-long` at seed 7, `make engine-selftest` and `make mutation-check`.

## Forwarding window and the hash unit stand-in

The bench's stand-in books every lookup 12 cycles after its grant and takes the head's keep from a register that held it two cycles and the second's from one that held it one cycle. Copies of the engine planted with a fault fail `make engine-test` at seed 1:

| Fault | Result |
|---|---|
| head window 11 cycles instead of 12 | 294 of 842 fail, commands differ from the model |
| second window 12 cycles instead of 13 | 127 of 836 fail |
| `insert_second` always 0 | keep for a head with no head booked |
| `insert_position` one slot young | keep names the booking of another position |
| keep for a zero-run position | keep for a head with no head booked |

Seed 7's long run at f787027 first failed once on a command outside a page. An abort raised after the scan had ended left the page's last command in the engine's queue. The output unit drops every command from its abort to the next page start, and the stand-in now does the same.

## Store checks and the full-store prune

In the nine-slot store of commits d89dd80 and f787027 the prune mask left out the slot being written. This matters only in a cycle in which a position is stored into a full store as its head leaves, under a skip above that head. A count of those cycles in f787027 found none at seeds 1 to 3 (about 1,000 cycles each with nine entries) or in seed 7's long run (11,598 cycles with nine entries), so a copy without that term could not change any port in these runs. Whether the state can be reached at all was not proven. In the ten-slot store the slot being stored is never valid, because at most nine entries are held, so the term is gone and the fault has no counterpart. Three simulation checks guard what the store now rests on, and each was seen to fail on a planted copy at seed 1:

| Check | Planted copy |
|---|---|
| more than nine entries | bound cut to eight |
| an issue writes the row of a position that still waits | a copy that never prunes, and a copy that writes the head's row |
| a prune that does not run from the read slot | prune taken without the valid flags |

A nine-slot ring with the same row alignment passes the bench at seed 1 without firing the row check, so the bench never holds nine entries in a cycle with an issue. The tenth slot is sized from the credit argument and not from a bench case.

## Not run

Grade 8 was routed only for the first and the last source. Grade 7 seeds 4 and 5 were routed only for the last three sources. The engine was not placed inside a routed full design, and `make sim` and `make hammer` were not run, because the hash unit and the top level on this branch do not yet have the ports of the two-cycle grant loop (`result_second`, `insert_second`, `insert_position`). The lock-step of a76f60a itself was not run, because it differs from 30bfca5 only in a simulation check.
