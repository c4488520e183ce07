# Transmitter: occupancy copy for the visit and a flopped end-of-frame flag

All four seeds of commit 4132452 missed `tx_clk` (102.39 to 122.53 MHz
against 125, runs/full-size-runs-4132452.md) on two paths:

- Seeds 2, 3 and 4: the visit index through the 32-way select of the
  snapshot's occupancy word into the index's next value. The select is placed
  beside the occupancy flops, which sit with the snapshot near the engines,
  40 to 50 tiles from the transmitter.
- Seed 1: the state flop through the `FRAME_END` decode, `queue_done`, the
  completion queue's pop and three more LUTs into the queue's entry valid
  flag, eight LUT levels.

The change:

- `link_tx` copies the occupancy word into `occupied_held` on every `tx_clk`
  edge and the visit reads only the copy. The snapshot holds the word from
  the acknowledge until the request drops (specification, table
  `resync_snapshot`), and the visit starts at least one cycle after the
  synchronized acknowledge, so the copy always holds the captured word when
  it is read. The clock and reset plan's row for the held snapshot data says
  so.
- `queue_done` comes from `at_frame_end`, a flop loaded with
  `state_next == FRAME_END` beside the state.
- The completion queue's `pop` and its two compares of the next valid flag
  are kept nets, so the strobe only selects between two flopped compares.
- Two simulation-only checks stop a run when the copy differs from the held
  word during the visit, or the flag from the state decode.

## Runs

All on the working tree over commit a643085 with Verilator 5.046 and Yosys
0.69.

The transmitter's netlist lock-step (`make netlist-unit-test`) first failed:
its bench changed `snapshot_occupied` at random, also during a visit, and
the occupancy check stopped it:

    [273900] %Error: link_tx.sv:754: Assertion failed in lockstep_link_tx.rtl: link_tx: snapshot occupancy changed during the visit

That input breaks the snapshot's contract, so `tb/netlist/lockstep.py` now
takes a guard per input, and the transmitter's bench changes the occupancy
word only while its request and the acknowledge are both low. With the guard:

    lockstep link_tx: 4800000 output samples, 0 differences
    lockstep link_tx: changes queue_done 144, snapshot_request 26, snapshot_index 415, ...
    1 passed, 0 failed

`make link-tx-lockstep` compares the new transmitter with the netlist of its
sources at commit d7f6ad3, which read the occupancy word directly, on the
guarded bench:

    lockstep link_tx: 4800000 output samples, 0 differences
    link-tx-lockstep: seed 1 matches commit d7f6ad3
    lockstep link_tx: 4800000 output samples, 0 differences
    link-tx-lockstep: seed 2 matches commit d7f6ad3

With the flag loaded from `state` in place of `state_next`, a planted lag of
one cycle, the transmitter's unit bench stops on the flag check:

    %Error: link_tx.sv:756: Assertion failed in TOP.tb_link_tx.transmitter: link_tx: end-state flag differs from the state

`make test` passed in full (all 21 stages).

## Second step: a shift register for the visit (commit 2386688)

The four seeds of commit 12664fa met `tx_clk` on seeds 1 and 4 and missed
on seeds 2 and 3 (118.12 and 112.46 MHz), each on the visit index through
the 32-way select of the copy (runs/full-size-runs-12664fa.md). The copy's
flops, pulled towards the far occupancy word, took the select's LUTs with
them. The select is now gone from the index loop: `occupied_left` is loaded
with the copy in every cycle of `SNAP_REQUEST`, the last load in the cycle
that moves to `SNAP_VISIT` with the index at 0, and shifts right by one
whenever the index steps up, so bit 0 always holds the occupancy of the
indexed entry. The visit reads only that bit. A third simulation check stops
a run in any visit cycle where bit 0 differs from the copy's indexed bit.

On the working tree over commit 12664fa:

    make lint                      lint: clean
    make link-tx-test              14 passed, 0 failed
    make netlist-unit-test         (link_tx) 4800000 output samples, 0 differences
    make link-tx-lockstep          seeds 1 and 2: 4800000 output samples, 0 differences,
                                   each matches commit d7f6ad3

With the shift planted two bits wide, the unit bench stops on the new check:

    %Error: link_tx.sv:768: Assertion failed in TOP.tb_link_tx.transmitter: link_tx: the shifted occupancy differs from the indexed entry

`.ci/run` passed on commit 2386688 in a clean clone with an empty HOME.

The grade-8 place and route of this step is in runs/full-size-runs-2386688.md:
`tx_clk` is met on all four seeds.

## Third step: the shift register's controls from flops (commit 256d9d1)

On seeds 3 and 4 of commit 2386688 `tx_clk` met by 0.6% and 0.9%, on the
path from the state flops through the visit's step decision into the clock
enable of `occupied_left`. The copy `occupied_held` has one wire to each
far occupancy bit and one to its shift register bit, so the placer pulls
both registers together to the edge of the transmitter region, and a
second copy in the chain would follow them. The step decision therefore no
longer drives the shift register: `visit_load` is a flop that mirrors
`snap_step == SNAP_REQUEST`, `visit_stepped` holds the last step, and the
register loads on `visit_load` and shifts on `visit_stepped`, a cycle after
the index steps. In the cycle after a step the indexed entry is in bit 1,
so the visit reads `visit_stepped ? occupied_left[1] : occupied_left[0]`.
The copy and the crossing are unchanged, so the clock and reset plan is too.
The shifted-occupancy check compares the selected bit, and a new
simulation check stops a run when `visit_load` differs from the step.

    make link-tx-test              14 passed, 0 failed
    make link-tx-lockstep          seeds 1 and 2: 4800000 output samples, 0 differences,
                                   each matches commit d7f6ad3
    make sim                       all 12 scenarios passed

Planted in copies of the tree, each fault stopped the unit bench on its check:

    (visit_load not cleared at the visit start)
    %Error: link_tx.sv:790: Assertion failed in TOP.tb_link_tx.transmitter: link_tx: the visit load flag differs from the step
    (the visit reads bit 0 after a step)
    %Error: link_tx.sv:789: Assertion failed in TOP.tb_link_tx.transmitter: link_tx: the shifted occupancy differs from the indexed entry

No full place and route was run. To see the pull out of context, a wrapper
outside the repository placed a 32-bit `core_clk` occupancy register in a
region at columns 95 to 104 and rows 84 to 90, registered `tx_word` in a
region at the right edge (columns 120 to 125, rows 4 to 12), and held the
transmitter's cells in the transmitter region of the floorplan, at 125 MHz
on grade 8. Before the change it reproduced the full-route path: the step
logic in the transmitter's lower rows, a LUT placed halfway, and the shift
register's enable at row 60 beside the copy. After it the worst path is
elsewhere.

| Seed | Before | After | Worst path before (ns, routing) | Worst path after |
|---:|---:|---:|---|---|
| 1 | 145.18 | 167.62 | visit index into the shift register's enable (6.89, 5.43) | from a shift register bit, five LUTs (5.97) |
| 3 | 143.97 | 174.19 | shift register into its own enable through the step (6.95, 6.01) | `crc_data` into the payload CRC (5.74) |

Figures in MHz. The wrapper is an analysis aid and is not part of the
flow, and the other loads of the transmitter (the output buffers, the
completion queue) were not modelled.
