# Page engine, out of context, grade 8

Each run below was made with

    flow/ooc.sh page_engine 100 build/engine/ooc rtl/pkg/lzo_pkg.sv rtl/engine/page_buffer_ram.sv \
      rtl/engine/page_buffer.sv rtl/engine/command_fifo.sv rtl/engine/page_engine.sv

(`make engine-ooc`, seed 1; the other seeds with `SEED=n` and their own output folder), LFE5U-85F, CABGA381, speed grade 8. The target is 100 MHz, a third above the 75 MHz `core_clk`. The hash bank ports are module ports, so the lookup grant and the result arrive from outside the unit. From run 14 on, every port to the hash unit is a register on the engine's side. The plan allows 25,600 LUTs for eight engines, about 3,200 each, and 8 block RAMs each.

## Results

| Run | Change | core_clk by seed 1 / 2 / 3 (4 / 5) | LUT4 | FF | DP16KD | RAMW |
|---|---|---|---|---|---|---|
| 1 | first complete engine | 78.3, missed | 3,353 | 1,522 | 8 | 13 |
| 2 | decision operands formed at slot 5 | 93.7, missed | 3,437 | 1,561 | 8 | 13 |
| 3 | parity checked after the reader's register | 102.4 | 3,445 | 1,658 | 8 | 13 |
| 4 | end of scan tested on the registered position | 99.1, missed | 3,464 | 1,659 | 8 | 13 |
| 5 | scan window on even words, fills bypass the pair swap | 106.7 / 105.4 / 104.0 | 3,534 | 1,659 | 8 | 13 |
| 6 | zero-run positions no longer stop issue | 107.8 / 98.7 missed / 103.0 | 3,534 | 1,656 | 8 | 13 |
| 7 | window moves past the last lookup, end test off the arbitration | 108.3 / 113.1 / 101.9 | 3,545 | 1,656 | 8 | 13 |
| 8 | zero flags taken from the window registers | 104.9 / 118.7 / 117.0 | 3,575 | 1,640 | 8 | 13 |
| 9 | signals renamed, same logic | 117.9 / 116.8 / 115.7 | 3,575 | 1,640 | 8 | 13 |
| 10 | layout only | 99.0 missed / 106.8 / 109.7 | 3,584 | 1,640 | 8 | 13 |
| 11 | block rows formed before the requester select | 109.7 / 114.3 / 104.7 (117.1 / 125.7) | 3,621 | 1,640 | 8 | 13 |
| 12 | smaller implementation, same ports and cycles | 117.2 / 113.1 / 116.4 | 2,770 | 1,550 | 8 | 13 |
| 12, placed again | the source of run 12 with the tools of run 13 | 106.3 / 106.7 / 110.2 (113.9 / 110.6) | 2,775 | 1,550 | 8 | 13 |
| 13 | no restart after a short match, extension pushes at its last compare | 107.4 / 112.7 / 112.9 (109.8 / 109.7) | 2,876 | 1,555 | 8 | 13 |
| 14 | registered crossbar: credits, request store, arrival-cycle forwarding | 104.9 / 100.8 / 101.0 | 4,051 | 1,666 | 8 | 48 |
| 15 | smaller implementation, same ports and cycles: 8-entry store, positions kept in the RAMs | 104.6 / 100.5 / 104.6 | 3,619 | 1,397 | 8 | 54 |

Run 15 is the current source, from an uncommitted working tree on commit 23149ca, and it is described in its own section. Run 14 came from an uncommitted working tree on commit d4b543a. Run 13 came from an uncommitted working tree on the branch of commit 4739c67. It meets 100 MHz on the five seeds tried, with 7.4% margin on the worst, and uses 2,876 LUT4 cells against about 3,200 in the plan. Its changes are described below. The same tools (Yosys 0.69, nextpnr 0.11.1) placed the source of run 12 again at 106.3 to 113.9 MHz with 2,775 LUT4 cells. Against it, run 13 uses 101 more cells, and its worst seed is 1.1 MHz faster and its mean over the five seeds 1.0 MHz higher. The first figures of run 12 could not be repeated with these tools, and its changes are described in the record "Page engine, smaller implementation". Run 11 met 100 MHz on all five seeds tried, with 4.7% margin on the worst, and used 3,621 LUT4 cells. The eight block RAMs are the two page slots, each with copy A and copy B split into even and odd words, and Yosys maps each 512x36 buffer to one DP16KD. The 13 TRELLIS_RAMW cells hold the 16-entry command queue.

Runs 9 and 10 show the spread that comes from the netlist alone. Renaming signals or moving lines changes Yosys's internal names, and with them the mapping and the placement, by up to 10 MHz at one seed.

## Run 15

The engine was made smaller with its ports unchanged in every cycle. Most of the saving is in the store of issued positions and the forwarding window that run 14 added.

The store holds 8 entries instead of 16. A stored entry was issued two or more cycles before, its result arrives four cycles after its grant, and its credit is back two cycles after the grant. So at most three stored entries have their credit back, and the others, with any entry granted two cycles before, hold at most the six credits. Halving the store halves its skip compares, its position registers and its count of pruned entries. The stored position is also kept in the store's distributed RAM with the hash and the bytes, so the head no longer needs a select of the position registers, which remain for the skip compares only. The RAM row is written in the issue cycle from the issue logic's own bytes, which drops the 64-bit request byte register. The RAM has 16 rows, twice the store, so the row written at issue never holds a stored entry. A simulation-only check flags a store into an entry that still waits for its result.

The history of forwarded bytes now keeps each source position with its bytes, so flight positions 8 to 15 and their 10-way select are gone. The squash flags gate only the three youngest forwarding matches, because the older ones already held their flags when the match was registered.

Two changes are for timing alone. With the history 19 cells wide instead of 16, the forwarding path through the read address failed at seed 2 (98.5 MHz). Each possible history row is now formed from the slot written in the cycle before, so the youngest match selects a row with no subtraction after it. A priority loop tried for the same pick came out as a chain of five LUTs (99.3 MHz at seed 1). The literal step of the decision is now added and tested against the last lookup in both forms, one and the registered step, and `step_one` selects last. Before that, seed 2 failed at 97.7 MHz on the path from the step select through its adder and the end compare into the squash flags.

The Yosys figures below come from the synthesis in flow/ooc.sh (`synth_ecp5 -nowidelut`, flattened, the page buffer and the command queue included). LUT equivalent counts a CCU2C as two LUTs, and the rows are cumulative.

| Step | Change | LUT4 | CCU2C | FF | DPR16X4 | LUT equivalent |
|---|---|---:|---:|---:|---:|---:|
| 0 | run 14 source | 2,843 | 339 | 1,666 | 48 | 3,521 |
| 1 | 8-entry store, source positions in the history | 2,517 | 288 | 1,456 | 51 | 3,093 |
| 2 | head position read from the store's RAM | 2,444 | 288 | 1,456 | 54 | 3,020 |
| 3 | store RAM written in the issue cycle | 2,450 | 288 | 1,394 | 54 | 3,026 |
| 4 | history row formed for each pick, literal step added before the select | 2,521 | 301 | 1,398 | 54 | 3,123 |
| 5 | squash flags gate the three youngest matches only | 2,481 | 300 | 1,397 | 54 | 3,081 |

The engine drops by 440 LUT equivalents (12.5%) and 269 flip-flops and gains 6 TRELLIS_DPR16X4, and nextpnr packs it into 3,619 TRELLIS_COMB cells instead of 4,051. The timing changes of step 4 cost 97 LUT equivalents. In the whole-design synthesis (`make synth`, then flow/unit_utilization.py on build/synth/hierarchy_stat.txt) each engine has 2,502 LUT4, 300 CCU2C, 1,397 FF and 41 TRELLIS_DPR16X4 besides its command queue, against 2,807, 339, 1,666 and 35 for the run 14 source. Eight engines use 3,064 fewer LUT equivalents, and the whole design drops from 67,295 to 64,230.

| Source | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|
| run 14 | 104.9 MHz | 100.8 MHz | 101.0 MHz |
| step 2 | 104.6 MHz | 98.5 MHz, missed | not run |
| step 3 with a priority loop for the pick | 99.3 MHz, missed | 97.7 MHz, missed | 110.1 MHz |
| step 4 | 107.1 MHz | 101.8 MHz | 102.5 MHz |
| step 5, run 15 | 104.6 MHz | 100.5 MHz | 104.6 MHz |

Run 15 meets 100 MHz on the three seeds tried, with 0.5% margin on the worst. At seed 1 the worst path is still the forwarding pick through the history into the candidate data register (9.56 ns, 2.70 ns logic and 6.86 ns routing). At seeds 2 and 3 it runs from the decided position through the match-end adder and the end-of-scan compare into the request register and the squash flags, a path that run 14 has as well.

    clk-to-q  0.40  0.40 Source flight_squashed_TRELLIS_FF_Q_5.Q
    setup     0.00  9.56 Source candidate_data6_TRELLIS_FF_Q_3.DI

    clk-to-q  0.40  0.40 Source flight_position_TRELLIS_FF_Q_3.Q
    setup     0.00  9.95 Source request_load_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI.DI

`make engine-lockstep` builds the run 14 source (commit 23149ca, taken with `git show` into the build folder and renamed) beside the new engine. The copy is bound into the engine, so the unit testbench drives both with the same inputs and its probes stay as they are, and a parity fault planted by the bench is planted in both. All 25 output ports (249 bits) are compared in every cycle out of reset. The bench's own checks must pass as well.

| Run | Cycles compared | Requests | Commands | Cycles with a difference |
|---|---:|---:|---:|---:|
| seed 1 | 2,975,431 | 1,892,088 | 171,759 | 0 |
| seed 2 | 2,950,699 | 1,880,278 | 170,750 | 0 |
| seed 7, `--long` | 30,648,564 | 19,571,142 | 1,738,260 | 0 |

A copy of the new engine that reads the history one row off (`history_slot` in place of `history_newest`) fails at seed 1 from cycle 3,874 on:

    ERROR lockstep: cycle 3874: ports differ from the reference: request 0/0 406/406 epoch 0/0 skip 0/0 3f8/3f8 keep 0/0 start 0/0 end 0/0 error 0/0 command 1/0 03f8/0430 ...
    lockstep: 2891697 cycles compared, 1810855 requests, 160202 commands, 2887821 cycles with a difference
    FAIL: lockstep against the reference engine

That copy also fails the bench's own checks (475 of 841). A copy that waits one cycle longer for the old epoch to drain (`DRAIN_CYCLES` 6) passes the bench, 836 of 836, and fails the lock-step where a page starts a cycle late:

    ERROR lockstep: cycle 2904571: ports differ from the reference: request 0/0 00f/00f epoch 0/0 skip 0/0 000/000 keep 0/0 start 0/1 ...
    lockstep: 2975407 cycles compared, 1892087 requests, 171759 commands, 10 cycles with a difference

`make engine-test` (836 passed), `make engine-test-long` with seed 7 (8,012 passed) and `make engine-selftest` pass, and the cycles per page are those of run 14. The unit testbench has its own stand-in for the hash unit, so the eight-entry bound was also checked against the hash unit's RTL in the top-level testbench. All 12 scenarios of `make sim` and `make hammer` (2,000 pages) pass, and the simulation-only check never fired. The same check stops the unit testbench at once when the store is cut to 4 entries:

    %Error: page_engine.sv:1496: Assertion failed in TOP.page_engine: page_engine: the store of issued positions overflowed

The planted fault of the mutation table on this file (M001) is still caught by `make engine-test` when run alone with `flow/mutate.py run --id M001`. The rest of `make mutation-test` was not run.

Not checked: the engine inside a routed full design, grade 7, and seeds 4 and 5.

## Run 14

The engine now talks to the hash unit through registers only. Issue spends one of 6 credits per position and never sees a grant, results arrive 4 cycles after their grant, and the decision moved from 6 to 7 cycles after the grant. The engine keeps the hash and the bytes of every issued position in a 16-entry store in issue order, matched to each arriving result by position and epoch, and a skip removes the entries below the end of a settled match. Forwarding now starts when a result arrives and compares a forwarded candidate with the bytes its source was issued with, held by arrival cycle in a 16 x 64 distributed RAM, instead of reading copy B. A restart issues its target from the registered target in the cycle after the decision, so the request register holds it 2 cycles after the decision when the window holds it.

The first complete version reached 57.8 MHz and used two MULT18X18D blocks. Yosys mapped the indexed part-selects of packed arrays (the stored position at the read slot, the forwarded source position) to multipliers:

    logic     3.07 11.03 Source forward_distance6_TRELLIS_FF_Q_DI_MULT18X18D_A0.A2

Both are now written as a select by comparison. The next versions failed on the decision's epoch change into the enables of the store (79.6 MHz), on the restart offset adder into the copy A arbitration (83.9 MHz), on the store's read slot through a 16-way popcount (82.8 MHz) and on the restart offset through `covered` into the issue registers (94.4 MHz). The store is now emptied a cycle after the epoch changes, the copy A arbitration sees registers alone (a pending restart always reads the pair before its target, and the window keeps it only if it jumps), the pruned count is taken from registers with the arriving result added last, and the restart offset is formed in the decision cycle for each possible target against the window of that cycle and corrected for a slide. Copy B is read for any arriving result, and parity counts only for a result that belongs to the engine.

Run 14 meets 100 MHz on the three seeds tried, with 0.8% margin on the worst. The worst path at seed 1 runs from the registered forwarding matches through the youngest-source select and the history RAM into the candidate data register (9.53 ns, 2.89 ns logic and 6.64 ns routing).

    clk-to-q  0.40  0.40 Source forward_match_TRELLIS_FF_Q_6.Q
    setup     0.00  9.53 Source candidate_data6_TRELLIS_FF_Q_43.DI

The engine grows by 1,175 LUT4 cells (41%) and 111 flip-flops. The store and the history take 35 more TRELLIS_RAMW cells, and the rest is the store's slot compares and select, the skip compares, the forwarding window of 10 arrival cycles and the restart offsets. At about 4,050 cells the engine is above the plan's 3,200, which eight engines turn into about 9,400 more LUTs than planned.

On grade 7 (`SPEED=7`, seed 1) the same source reaches 93.1 MHz against 92.5 MHz for the source of run 13, both under the 100 MHz target and above the 75 MHz `core_clk`. Its worst path is the same forwarding select (10.74 ns).

| Grade 7, seed 1 | core_clk | LUT4 | FF |
|---|---|---|---|
| run 13 source | 92.5 MHz, missed | 2,876 | 1,555 |
| run 14 | 93.1 MHz, missed | 4,051 | 1,666 |

The cycle figures below come from the unit testbench's own stand-in for one stream of the hash unit (6-entry queue with its arrival register, credits with epochs, epoch and skip drops, zero entries through the queue, results at grant + 4, insert slot at grant + 10), seed 7, `--long`, 150 pages a class and plan. `make model-cycle-compare` was not run, because the cycle model does not yet have the new timing.

| Class | no stalls (run 13) | worst page | grant 0.90 (run 13) | worst page |
|---|---|---|---|---|
| text | 4,229 (4,263) | 4,314 | 4,640 (4,671) | 4,763 |
| pointer | 4,126 (4,136) | 4,178 | 4,549 (4,567) | 4,626 |
| zero | 755 (751) | 1,040 | 746 (743) | 1,047 |
| random | 475 (473) | 484 | 478 (479) | 487 |

Text pages without stalls now restart 25.0 times a page (39.4 in run 13): 18.3 after an extension, 5.2 for a wrong position, 1.25 for candidate data displaced by an extension and 0.3 for a squashed source. Issue runs further ahead behind the queue, so more extensions end where issue has already been, and forwarding starts 3 cycles later, when more sources are already decided. Of all restarts in the long run, the request register held the target 2 cycles after the decision in 66,251 and 5 cycles after it in 70,644, where the window had to be fetched. Refusals no longer stop issue until the credits are spent, which is why the stalled figures gain more than the decision latency costs.

Not checked: the cycle model's comparison, the engine inside a routed full design, and seeds 4 and 5.

## Run 1

The decision loop failed at 12.77 ns. A finished extension selected the next expected position, the kept position then added its length, and the sum was compared with the youngest issued position and with the last lookup before it gated the issue registers.

    clk-to-q  0.40  0.40 Source page_end ... .Q
    logic     0.35  3.53 ... page_engine.sv:740  (entry test against the expected position)
    logic     0.33  8.82 ... page_engine.sv:779  (expected_next > LAST_LOOKUP)
    setup     0.00 12.77 Source fe_position_TRELLIS_FF_Q_5.CE

The sums for the decision (position plus length, position plus step, distance to the last lookup, distance to the youngest issued position, match distance) are now registered at slot 5, so the decision cycle only compares registers. The youngest position used there is a cycle old and can only be lower, so at worst it asks for a restart that was not needed. The issue registers no longer take the flush as an enable.

## Run 2

The DP16KD output (4.10 ns clock to output) fed the byte parity tree directly.

    clk-to-q  4.10  4.10 Source buffer.slots[0].copy_a_even.memory.0.0.DOA7
    logic     0.18 10.55 Source e1_valid_LUT4_B.F
    setup     0.00 10.67 Source e1_valid_LUT4_B_Z_TRELLIS_FF_DI.DI

Every reader now registers the data with its raw parity bits and checks them a cycle later. A parity error still stops the page before any decision that used the word, because the decision of a position comes at least one cycle after its candidate check and several after its window check.

## Runs 3 to 8

Run 3 met with the issue step adder feeding the end-of-scan test (9.77 ns). Moving that test onto the registered position (run 4) exposed the block output through the pair swap and the slot select into the window's zero flags (10.09 ns, 4.26 ns of it the block). Run 5 starts the scan window on an even word, so window fills skip the swap. Run 6 let zero-run positions flow like any other candidate, which made pointer pages 11% faster but failed seed 2 on the path from the issue position through the end test into the copy A arbitration. Run 7 took the end test off that path, and run 8 took the zero flags from the window registers instead of the block output.

## Runs 10 and 11

Run 10 failed seed 1 at 10.10 ns, from the window state through the copy A arbitration and the literal grant into the even-row adder of the block address. Run 11 forms each requester's even row before the select, and window reads, which always start on an even word, need no adder at all. The worst path of run 11 at seed 1 is the decision flush into the request register (9.11 ns, 2.80 ns logic and 6.32 ns routing), and at seed 3 the copy A arbitration into the odd row (9.55 ns, 7.36 ns of it routing).

    clk-to-q  0.40  0.40 Source flight_position_TRELLIS_FF_Q_75.Q
    setup     0.00  9.11 Source request_zero_TRELLIS_FF_Q.CE

## Run 13

A match settled by the candidate read no longer restarts when issue has not yet reached its end p + L. The decision takes the youngest issued position and the issue position as they stand in its own cycle, both formed at slot 5. Until run 12 it used the youngest position of the cycle before, which restarted every such match of 6 bytes or more. Issue that is short of p + L moves on to p + L in the next cycle, with the window offset formed from the registered distance. An extension now pushes its command at its last compare, a cycle before it completes, so a short match decided in the completion cycle is kept instead of restarted.

The kept-step outcomes (end of scan, issue ahead) are tested on registers alone and selected by the compares with the expected position last, and the zero flag and the youngest position no longer take the flush as an enable. The worst path at seed 1 runs from the extension end through the entry test into a decision register (9.31 ns, 2.60 ns logic and 6.35 ns routing).

## Cycles per page

The unit testbench (`make engine-test`, seed 1, and `--long` with seed 7 for the larger counts) gives these cycles from `page_start` to `page_end`, with the output unit taking a command on 75% of cycles. The figures are those of run 13 (`make model-cycle-compare`, 150 pages a class and plan), and the figures of run 12 follow in parentheses. "Grant 0.90" refuses a lookup on 10% of cycles at random, which is close to the 86% to 91% grant rate of the plan's eight-stream model. The burst plans are harsher than that (about 0.66 and 0.48 effective) and only stress the pipeline.

| Class (generated, 150 pages each) | no stalls | no stalls, worst page | grant 0.90 | grant 0.90, worst page |
|---|---|---|---|---|
| text | 4,263 (4,391) | 4,376 (4,510) | 4,671 (4,858) | 4,797 (5,012) |
| pointer | 4,136 (4,137) | 4,175 (4,179) | 4,567 (4,572) | 4,645 (4,669) |
| zero | 751 (751) | 1,029 (1,031) | 743 (744) | 1,034 (1,040) |
| random | 473 (473) | 481 (489) | 479 (480) | 492 (491) |

Text pages take about 4,670 cycles at a 90% grant rate, which is under the 5,000-cycle budget and under the 4,700-cycle cap of the latency bound, and their worst page is under the budget. Pointer pages fit both. The fullrate mix (40% text, 25% pointer, 15% zero, 20% random) averages about 3,220 cycles, or 1.3 bytes a cycle.

## Cycle costs

| Item | Cost |
|---|---|
| Decision latency, grant to decision | 6 cycles (the insert slot follows 2 cycles later) |
| Issued position, kept or squashed | 1 cycle plus bank refusals |
| Match resolved by the candidate read (up to 8 bytes, as many as the read holds) | 1 cycle per position issued inside it, no restart |
| Match resolved by the first extension read | the same, or a restart when issue has not reached p + L when the length is known (11 cycles after the grant of p) |
| Longer match | issue stops, 5 to 8 bytes a cycle after a 4-cycle start, then a restart at p + L |
| Restart | 3 cycles from the decision to the next grant when the window holds the target, 6 when two pairs must be fetched first, so 9 or 12 cycles from the grant of the failing position |

On the text pages of the long run without stalls there were 39.4 restarts a page: 28.9 after a match settled by the extension, 5.4 for a forwarded position that was squashed, 3.9 for a wrong skip step, 1.2 for a candidate read taken by an extension and 0.01 after a short match that issue had stepped past.

## Not checked

The `rx_clk` write port has no clock constraint in this flow, so nextpnr reports only `core_clk`. The write side has no register on the engine side and is timed in the full design. Grade 7 was run for run 14 and for the source of run 13 only.
