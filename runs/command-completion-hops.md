# Registered hops on the command and completion paths

Two paths between units still crossed the device in one `core_clk` cycle: an
engine's command queue read straight by its output unit, and an output unit's
held `completion_valid` into the completion queue's grant and post logic.
Both now leave a register in one unit and land in a register in the other
(specification, section Hops to the output unit and the completion queue).

- The engine sends its queue head from a command register against 8 credits.
  The output unit lands each command and keeps it in an 8-entry receive queue
  in distributed RAM, and each take returns a credit through `command_taken`.
  The loop is 6 cycles, so the unit can still take a command every cycle.
- A page starts only when the command queue is empty and every credit is
  back, so the unit has taken every command of the page before. `abort`
  carries `abort_slot`, lands in a register beside the engine, and is ignored
  for a slot the engine does not scan. The unit drops commands after a
  `page_error` as well as after an abort, because commands sent before the
  engine stopped are still on their way.
- The output unit posts with a one-cycle `completion_post` and holds its word
  until `completion_taken` has come back. The queue lands post and word, keeps
  a waiting bit per engine, grants from those bits and posts in the next
  cycle.

The first synthesis of the change gave an output unit of 1,096 LUT
equivalents, 350 fewer than before. Yosys 0.69 had read the receive queue,
an unpacked array of a packed struct, as one 51-bit register, and cut the
command pipeline behind it. Verilator read it correctly, so every simulation
passed. The queue now uses plain vectors, and `make netlist-unit-test` (RTL
against netlist, output unit and completion queue included) passes.

## Runs

Before is commit 8b2cc91 and after is commit 570df02, which holds the struct
fix, with Verilator 5.046, Yosys 0.69 and nextpnr-ecp5 0.11.1.
Passed after the change: `make lint`, `make output-test`, `make engine-test`,
`make sim` (12 scenarios), `make link-tx-test`, `make output-netlist-test`,
`make netlist-unit-test` (5 units), `make xcheck-top` (52 checks),
`make synth resets pack-check` (grade 8), `make model-cycle-compare`,
`make mutation-check`, and rows M001 and M004 of the planted-fault table.

### Command rate

| Figure | Before | After |
|---|---:|---:|
| output bench, rate group, text (cycles a page, 442 commands) | 1,696 | 1,697 |
| output bench, rate group, pointer (509 commands) | 1,558 | 1,557 |
| output bench, rate group, zero | 37 | 36 |
| output bench, rate group, random | 792 | 792 |
| output bench, longest run of takes in consecutive cycles | 1 | 10 |
| engine bench, output back-pressure group, mean cycles | 5,296 | 5,108 |

The rate group's pages are limited by the unit's own pipeline, one command
in three cycles while it compresses. The run of takes comes from dropping an
aborted page's commands. The old bench never offered a second command after
an abort, so it shows 1.

`make model-cycle-compare` (seed 7, long run, RTL means in cycles):

| Class, grant | Before | After |
|---|---:|---:|
| text, 1.00 | 4,229 | 4,232 |
| pointer, 1.00 | 4,126 | 4,129 |
| zero, 1.00 | 755 | 758 |
| random, 1.00 | 475 | 478 |
| text, 0.90 | 4,640 | 4,641 |
| pointer, 0.90 | 4,549 | 4,554 |

The bench counts a page until its last command is taken, and the command now
reaches the output unit 3 cycles later, which is the whole difference. The
top-level scenarios move by 0.1 to 0.2 us in mean latency (`classes`: text
64.68 to 64.77 us, pointer 63.63 to 63.82 us).

### Size (`flow/unit_utilization.py`, grade 8 synthesis)

| Unit | Before | After | Limit |
|---|---:|---:|---:|
| output_unit, LUT equivalents each | 1,443 | 1,462 | 1,593 |
| output_unit, flip-flops each | 1,239 | 1,392 | |
| output_unit, TRELLIS_DPR16X4 each | 0 | 13 | |
| completion queue group (link_tx, completion_queue, resync_snapshot, 8 snapshot_slice), LUT equivalents | 3,730 | 3,703 | 4,054 |
| completion_queue, flip-flops | 169 | 881 | |
| page_engine, LUT equivalents each | 3,102 | 3,082 | 3,412 |
| whole design, LUT equivalents | 64,313 | 64,301 | |

The LUT-equivalent count leaves distributed RAM out. The 13 DPR16X4 of each
receive queue take 13 RAM-mode slice pairs (`TRELLIS_RAMW 13` in the
unit's placement). The packed design uses 70,550 of 83,640 logic cells.

### Out of context (`make output-ooc`, `flow/ooc.sh completion_queue 100`)

| Run | Grade, seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---:|---:|---:|---:|
| output unit, bare | 7, 1 | 127.2 | 127.0 | 161.0 | 152.0 |
| output unit, read flops | 7, 1 | 126.8 | 124.3 | 162.2, missed | 155.7, missed |
| output unit, read flops | 7, 2 | 128.6 | 127.5 | 163.5, missed | 149.1, missed |
| output unit, bare | 8, 1 | 153.7 | 146.0 | 190.4 | 174.9 |
| output unit, read flops | 8, 1 | 144.3 | 147.0 | 185.8 | 172.0 |
| completion_queue | 7, 1 | 100.2 | 104.1 | 196.4 | 172.2 |
| completion_queue | 8, 1 | 108.0 | 119.0 | 226.0 | 199.8 |

Figures in MHz, `core_clk` against 100, the output unit's `tx_clk` against
165 with its read flops and 100 bare, the queue's `tx_clk` against 100.
`core_clk` meets 100 MHz everywhere. The output unit's `tx_clk` misses 165 MHz
on grade 7 before and after, and is 7 to 14 MHz lower after. Its worst paths
are the output buffer's read port into its copy flops (1.66 ns of routing on
seed 2 against 1.07 ns before) and the copy through the slot select, logic
that this change does not touch, so the loss comes from placement around the
larger unit. The required 125 MHz is met with 19% to spare. Out of context
the new hops cannot show their gain, because both ends of each hop are ports
there. That needs a full-size route, which was not run.

## Planted faults

Each new check was seen to fail once:

- `make engine-start-selftest` leaves `commands_home` out of the engine's
  page start. The new group `abort on the last command` fails on every page,
  with `page_start before the last page's commands were taken` and the next
  page taking the held last command as its first. The output back-pressure
  group fails too. With the slot check removed as well, the group also fails,
  and its pages reach 112 match extensions against 589, as aborts that reach
  the next page would cause. That was not traced further. Removing only the
  slot check passes the whole bench (852 checks), because with the credit
  rule no abort can reach another page, so the check is a second guard.
- `make link-tx-selftest` runs the transmit bench with an output unit that
  holds its post high until the taken pulse lands, the held valid of the old
  interface. Both new tests fail, `one engine posting back to back` and
  `eight engines posting in one cycle`, with taken pulses for posts never
  made and `free of slot that was not posted` (one page queued twice).
- The completion queue with its waiting bit never cleared (a copy under
  build/plant) fails `frame format, short payloads` with 43,343 errors and
  never drains; the run was stopped by its 300 s time-out.

## Not run

`make engine-ooc`, `make link-tx-ooc` for the transmitter, snapshot and slice,
coverage, the full planted-fault run (`make mutation-test`, only rows M001
and M004 were run), `make fullrate` and every full-size place and route.
`make output-lockstep` compares the unit against commit 921c21e port by port
and cannot pass across an interface change, so it was not run.
