# Page engine size, revision 3

The whole design packed into 75,720 of 83,640 logic cells at commit f558445, and its routes no longer finish at that density. The page engine is instantiated eight times, so every cell it saves counts eight times. These steps cut the engine's logic with the same behaviour at its ports in every cycle. The start is commit f558445 and the result is commit 417b242. Its comments were brought up to date afterwards without a change of logic.

## How the size is counted

The count is nextpnr's packed TRELLIS_COMB figure for the engine alone, with its page buffer and command queue:

    yosys -q -p "read_verilog -sv rtl/pkg/lzo_pkg.sv rtl/engine/page_buffer_ram.sv rtl/engine/page_buffer.sv \
      rtl/engine/command_fifo.sv rtl/engine/page_engine.sv; synth_ecp5 -top page_engine -nowidelut -json OUT/unit.json; \
      tee -o OUT/stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA381 --json OUT/unit.json --out-of-context --pack-only --log OUT/pack.log --quiet

A TRELLIS_DPR16X4 takes six cells (four RAM LUTs and two write-port cells) and a CCU2C takes two. nextpnr also adds one CCU2C at each end of every carry chain, one to start the carry and one to end it, so each chain costs four cells on top of its own CCU2C. At f558445 those added cells and the two constant drivers were 252 of the engine's 3,946. A short adder or compare is therefore dearer than its width suggests, and one chain of several fields is cheaper than several short chains.

## Steps

Each row is a commit. The out-of-context figure is `make engine-ooc` or the same flow on a copy of the commit's source, grade 8, seed 1, 100 MHz target.

| Commit | Change | Logic cells | LUT4 | CCU2C | DPR16X4 | FF | MHz, seed 1 |
|---|---|---:|---:|---:|---:|---:|---:|
| f558445 | start | 3,946 | 2,664 | 353 | 54 | 1,645 | 115.7 |
| 3f39a59 | last-lookup tests in gates, order, ahead and end compares cut to the widths a step or length can reach | 3,864 | 2,684 | 314 | 54 | 1,645 | 111.0 |
| fd2df09 | step held less one with the one as carry, completing order flags from the distance past the extension end | 3,818 | 2,680 | 299 | 54 | 1,644 | 111.9 |
| f477d2b | one adder for the two held restart targets, one redirect adder, extension test against a registered bound | 3,765 | 2,681 | 281 | 54 | 1,656 | 112.4 |
| 121fd7c | copy B word selected before one increment, extension source from the current position, window base stepped by the fill adder | 3,692 | 2,652 | 265 | 54 | 1,631 | 116.3 |
| 417b242 | stored positions and the request compared with the skip in one chain, five-bit offset sums in gates | 3,657 | 2,679 | 262 | 54 | 1,631 | 115.2 |

The seed-1 figures move by several MHz with placement. At 3f39a59 and fd2df09 the worst path runs from the copy A arbitration into a copy A row, and at f477d2b from the forwarding history into `decide_length`, logic that those steps did not change.

The engine drops from 3,946 to 3,657 logic cells, 289 fewer or 7.3%, and 2,312 fewer for eight engines. The aim of at least 10% is not met. The mapping moves by a few tens of LUTs after changes that leave the logic as it was, so a single row is only as exact as that. In the whole design (`make pack-check`, which keeps the hierarchy) the count goes from 75,720 to 73,649 logic cells, 88% of the device, 2,071 fewer. There each engine maps to 2,646 LUT4, 259 CCU2C, 41 TRELLIS_DPR16X4 and 1,614 FF without its submodules, against 2,608, 350, 41 and 1,628 at f558445.

## Out-of-context timing

Grade 8, 100 MHz target, three seeds each. Seed 1 of both rows is `make engine-ooc`. Seeds 2 and 3 ran `SEED=n flow/ooc.sh page_engine 100 OUT` on a copy of the same source.

| Source | Seed 1 | Seed 2 | Seed 3 | Lowest |
|---|---:|---:|---:|---:|
| f558445 | 115.7 MHz | 112.2 MHz | 117.6 MHz | 112.2 MHz |
| 417b242 | 115.2 MHz | 117.7 MHz | 117.4 MHz | 115.2 MHz |

At f558445 the worst paths ran from `decide_step` through the literal-ahead compare and the decision into `entering_squashed` (seed 1, 8.65 ns) and the request load (seed 2, 8.91 ns). The compares of the decision are now four to six CCU2C long instead of six to seven, and at 417b242 the worst paths run from the forwarding history through the byte compare into `decide_length` or from the window state into the copy A row, paths these steps leave as they were. Seed 1 is 0.5 MHz lower than at the start, within the spread of the seeds.

Grade 7 was run as well (`SPEED=7`, same flow), although it is not part of this comparison. The start reaches 95.4 and 97.0 MHz at seeds 1 and 2, the result 101.6 and 98.5 MHz.

## What was tried and dropped

- Recomputing the stored hash from the stored bytes saves three TRELLIS_DPR16X4, but the mapping grew by 57 to 67 LUT4, with or without a kept net between the hash and its compares.
- The row increments of the page buffer in gates save 9 cells, but the copy B row became a ripple of five LUT levels and the worst path at seed 1 (9.05 ns, 110.5 MHz).
- Writing each stored position in its issue cycle, so that the store compare could use the prune compare of the write slot, cost more LUT4 than the compare it removed.
- Pre-registered rows of the forwarding history and a single adder on the selected restart target gave no saving or put the adder on the worst path (115.1 MHz at seed 1).
- Six subtractions of the position decided next (distances to the decided position, the extension end, the youngest and the issue position, the step quotient and the candidate distance) in one chain gated by `flight_valid[6]` saved only 11 cells, which did not justify a further long chain in the decision's stage.

The eleven compares of the stored positions with the skip cannot be narrowed, because an extension can end a skip anywhere in the page. They now form one carry chain whose fields are topped by a bit that holds `skip_valid` in both operands, which saves the chain ends.

One further candidate was not taken in this round. Copy B could be one 1024-row memory per half with the slot as its top address bit, because only the scanned slot ever reads it. That removes the slot multiplexer of the candidate path (about 72 LUT4), but the blocks would no longer be the 512x36 blocks of the specification's section "Page slots", which the netlist RAM model also assumes. The second round below takes it.

## Checks

| Command | Result |
|---|---|
| `make engine-lockstep` (against 813bea6) | seeds 1 and 2: 852 pages, seed 7 long: 8,212 pages, `0 cycles with a difference` in each |
| `make engine-test` | `852 passed, 0 failed` |
| `make engine-selftest` | `the bench rejects an engine without forwarding` |
| `make engine-start-selftest` | `the bench rejects a page start with commands still on their way` |
| `make mutation-check` | `8 rows, 4 in the RTL, 3 in constraints and flow settings` |
| `make lint` | `lint: clean` |
| `make test` | `all 25 stages finished`, every planted fault caught |

The source of each commit passed the same lock-step runs before it was committed. For 417b242 that was its source before two changes that alter no logic (an unused register removed and a constant bit of the redirect base dropped, both found by `make lint`). The bench's trace now derives the decided candidate from the decided position and distance, because the register that held it had no other reader.

## Second round

The second round starts from commit 015f2d8, whose engine logic is that of 417b242, and is counted and checked in the same way. The two steps save 108 logic cells an engine, 864 for eight engines. The engine now stands at 3,549 logic cells, 397 or 10.1% fewer than at f558445.

| Commit | Change | Logic cells | LUT4 | CCU2C | DPR16X4 | FF | MHz, seeds 1 / 2 / 3 |
|---|---|---:|---:|---:|---:|---:|---:|
| 015f2d8 | start | 3,657 | 2,679 | 262 | 54 | 1,631 | 115.2 / 117.7 / 117.4 |
| 13dc19b | copy B of both slots in one 1024-row memory per half | 3,575 | 2,597 | 262 | 54 | 1,630 | 115.3 / 115.3 / 114.4 |
| aa353d5 | one adder for the kept match end and the literal step, one restart offset adder | 3,558 | 2,596 | 256 | 54 | 1,630 | 114.2 / 109.5 / 116.0 |
| 4ee8be4 | the same sum written without an unused low bit, which `make lint` reported | 3,549 | 2,587 | 256 | 54 | 1,630 | 114.7 / 116.6 / 114.6 |

The timing of each row comes from `SEED=n flow/ooc.sh page_engine 100 OUT` on a copy of the row's source, grade 8. The start row is the first round's result.

### Copy B in one memory per half

Only the scanned slot reads copy B, so the copy B halves of both slots now share one 1024x36 memory per half, with the slot as the top row bit. Yosys maps each of them to two DP16KD in 1024x18 mode, so the engine still has eight block RAMs. The 72-bit slot select in front of the candidate compare, the second swap register and the per-slot enables go, 82 cells in all. The write port takes `{write_slot, write_address}` and is enabled by every page write. The specification's section "Page slots" now describes the blocks of both copies. The bench's parity faults address copy B at the new row, and the netlist RAM check compares a 1024-row block with its synthesized netlist as well, with the slot bit of the rows drawn at random.

A read of copy B leaves its output register holding that read, whichever slot it came from, where before each slot held its own. The engine takes copy B data only in the cycle after a read, which the lock-step runs confirm.

### One adder for the next expected position

The kept match end (decided position plus length) and the next literal position (decided position plus quotient plus one) were two 13-bit adders, each followed by its own 12-bit restart offset adder. A kept match uses only the first and a kept literal step only the second, so one adder now takes `decide_match ? decide_length : step_quotient`, with the one of a literal step entering through an extra low bit. The operand select is one LUT on registers, the level that already selected the step. It saves two carry chains, six CCU2C and the selects of the expected position and the restart offset. At seed 2 the worst path (8.57 ns) now runs from the extension flags through this adder and the equal test into `expected_equal`. At seeds 1 and 3 it runs from the forwarding history into `decide_length` and from `flight_valid` to the window fill enables, logic that this round did not change, and at those seeds 6.4 and 6.9 ns of the path is routing.

The lowest of the three seeds drops from 115.2 to 114.6 MHz. At aa353d5 seed 2 reached only 109.5 MHz, on the unchanged path from the forwarding history into `decide_length`, and 4ee8be4, with the same logic, reaches 116.6 MHz there. Differences of this size follow the placement rather than the logic.

### Distributed RAMs

The engine's 54 TRELLIS_DPR16X4 hold the pending store (22), the forwarding history (19) and the command queue (13). No stored bit goes unread. The pending store's position feeds the arrival test, its hash the forwarding compares and its bytes the history. The history's position becomes the forwarded candidate and its bytes are compared. The five fields of a command all leave on the command port. Reading the pending position from the ring's position registers instead would take an 11-way select of 12 bits, and deriving a command's literal start from the command before it would take a three-operand adder at the queue head. Each costs more than the three TRELLIS_DPR16X4 it would save, so neither was tried.

### Tried and dropped

- Forming the ring's next read and write slots from the one-hot selects instead of the two after-slot registers and their wrap-around increments saved 8 FF but cost 6 LUT4 more, 6 logic cells in all (3,564 against 3,558).

The 32 carry chains left are the eleven-field skip compare (78 CCU2C), the subtractions from the position decided next, the issue step and quotient, the extension end and length, the command lengths and the row increments of copy A and copy B. The first round found no saving in merging the subtractions, and the row increments in gates cost timing.

### Checks

| Command | Result |
|---|---|
| `make engine-lockstep` (against 813bea6) | seeds 1 and 2: 852 pages, seed 7 long: 8,212 pages, `0 cycles with a difference` in each, for every row |
| `make engine-test` | `852 passed, 0 failed` |
| `make netlist-ram-test` | `5981 reads compared, 0 differ`, `2 passed, 0 failed` |
| `make netlist-ram-selftest` | both planted model faults caught |
| `make mutation-check` | `8 rows, 4 in the RTL, 3 in constraints and flow settings`, `table is well formed` |
| `make lint` | `lint: clean` |
| `make netlist-smoke` | flow synthesis 133 s, bench built in 491 s, `10 passed, 0 failed`, `the smoke scenario passed on the synthesized netlist` (112 DP16KD, 783 TRELLIS_DPR16X4 in the netlist) |
| `make test` | `all 25 stages finished`, every planted fault caught |

In the whole design (`make pack-check` within `make test`, on the source of 4ee8be4) the count is 72,542 of 83,640 logic cells, 86% of the device. That figure also holds whatever else main gained since the first round, so only the engine's own count above belongs to these steps.

`make netlist-unit-test` covers the output path units and not the engine, so it adds nothing here beyond its run within `make test`. The three seeds of the out-of-context flow ran on copies of each row's source, and `make engine-ooc` itself was not run again.

The new compare of the netlist RAM check was seen to fail once. A copy of its testbench that flips the slot bit of the netlist's read row reported `1 passed, 1 failed` and `block RAM model differs from the RTL`.
