# Transmit clock paths on grade 7

The first grade-7 routes of commit cae9c42 missed `tx_clk` (125 MHz, 8.00 ns)
at 119.82 MHz on seed 2 and 120.11 MHz on seed 3. Commit 79db518 took the
seed-3 path (the synchronized link level through the gearbox's ready into the
FIFO count) off its carry chain. This record covers the seed-2 path, which
runs from the completion queue's read pointer through two distributed RAM
reads into the transmitter. The change touches only
`rtl/link/completion_queue.sv` (commit 99a9c5d). The runs used Yosys 0.69,
nextpnr-ecp5 0.11.1 and Verilator 5.046 on commit 6912a39 and a working tree
over it with the same head logic, and the checks below on the commit that
joins the change with the lock-step bench of runs/queue-lockstep-protocol.md.

## Cause

The queue presented its head record straight from its memories. The read
pointer addressed the 16-entry order memory, whose output addressed the 85-bit
record memory (22 TRELLIS_DPR16X4), and the record's length went on into the
transmitter's record latch. The path had two LUT-RAM reads and four LUT levels
after them, and 6.64 ns of its 8.35 ns was routing. Seed 2:

    clk-to-q  0.46  0.46 Source queue.read_pointer_TRELLIS_FF_Q_3.Q
    routing   1.83  2.29 Net queue.read_pointer[3] (118,57) -> (107,53)
    logic     0.21  2.50 Source queue.order.0.0$DPRAM_COMB1.F
    routing   1.05  3.55 Net queue_engine[0] (107,53) -> (108,53)
    logic     0.21  3.76 Source queue.records.0.10$DPRAM_COMB2.F
    routing   0.87  4.62 Net queue_length[2] (108,54) -> (108,54)
    ...
    setup     0.00  8.35 Source transmitter.host_xon_synced_LUT4_B_Z_LUT4_Z_1_A_TRELLIS_FF_Q.DI
    1.71 ns logic, 6.64 ns routing

The transmitter reads the record only in the cycle after it has seen the valid
flag high (`prepare`), and the queue pops only with the valid flag high.

## Fix

The queue now keeps the head's index and length in flops, updated a cycle
ahead, together with the index of the entry after the head. When the head
pops, the flops take the following index and its length. Otherwise they take
the entry at the read pointer and its length. The pop only selects between
single reads and flops, so no chain of two reads is left in the queue, and the
transmitter's length comes from a flop. The length has its own 13-bit memory,
because it is read at two indices, and the other 72 bits are read from the
registered index. The order memory is read at the read pointer and the two
entries after it.

The copies agree with the memories whenever the valid flag is high, as long
as no record is posted again before it is freed. An entry is written in
`core_clk` together with the write pointer, which passes three `tx_clk` flops
before the valid flag is registered from it, and a record stays put until its
slot is freed after its pop. While the valid flag is low the copies can lag
the memories by a cycle, and the transmitter reads no field then
(specification, table "`completion_queue` to `link_tx`"). An output unit
posts a slot again only after its free pulse, so no record is posted while
held (table "`output_unit` to `completion_queue`").

Two simulation checks in the queue hold these rules. One flags any cycle with
the valid flag high in which the registered index or length differs from the
memories, and the other flags a post into a record that is still held. Each
waits for the first reset of its side, because the top-level bench starts
every flop at a random value. Each was seen to fail:

| Planted fault or stimulus | Result |
|---|---|
| the length ignores the pop (copy of the queue, `make link-tx-test`) | `completion_queue: the registered head length differs from the record` |
| the index ignores the pop (copy of the queue, transmitter bench, seed 1) | `completion_queue: the registered head index differs from the order` |
| the transmitter bench's posts held until taken (`make link-tx-selftest`) | `completion_queue: record 10 posted again while still held` |

The index fault was run on the first form of the checks, which had flops of
their own for the reset seen. The checks now arm on each side's first reset
edge, and the length fault and the held post were run again on that form.
Neither check fired in the transmitter bench (16 passed), the 12 scenarios of
`make sim` or the other stages of `make test`.

## Results

The runs below are out of context on grade 7 at the settings of `make
link-tx-ooc`. The transmitter alone does not contain the path, and
`rtl/link/link_tx.sv` is unchanged. Its run still moved from 169.1 to 173.0
MHz on seed 1 (2,214 against 2,216 TRELLIS_COMB), because its synthesis also
reads the changed queue source, which shows how far one run moves with an
unrelated change. To time the path itself, a wrapper joined the queue and the
transmitter port to port as the top level does and was placed and routed with
both clocks at 166 MHz. The wrapper is not in the repository.

| Run (grade 7) | Seed | Commit 6912a39 | After |
|---|---:|---:|---:|
| `completion_queue` at 100 MHz, `tx_clk` | 1 | 183.7 MHz | 212.2 MHz |
| | 2 | 182.8 MHz | 205.7 MHz |
| | 3 | 187.3 MHz | 220.4 MHz |
| `completion_queue` at 100 MHz, `core_clk` | 1 | 111.0 MHz | 104.3 MHz |
| | 2 | 107.9 MHz | 105.4 MHz |
| | 3 | 112.8 MHz | 109.1 MHz |
| queue and transmitter at 166 MHz, `tx_clk` | 1 | 143.3 MHz | 145.9 MHz |
| | 2 | 123.1 MHz | 144.2 MHz |
| | 3 | 123.9 MHz | 133.2 MHz |
| queue packed, seed 1 (TRELLIS_COMB / FF / RAMW) | 1 | 930 / 881 / 23 | 953 / 902 / 24 |
| queue synthesized alone (LUT4 / FF / TRELLIS_DPR16X4) | | 748 / 827 / 23 | 769 / 848 / 24 |

The queue's worst `tx_clk` path before was the order read into the slot-free
toggles, 5.44 ns. It is now the read pointer's step into the valid flag, 4.71
ns, with no memory read. The `core_clk` side lost 2.5 to 6.7 MHz on every seed
and still meets 100 MHz. Its worst path is the grant logic into `grant_engine`
on both sides of the change. The extra write ports of the order and length
copies hang on the same post, which may explain the loss, but this was not
checked.

Worst `tx_clk` path of the queue and transmitter wrapper:

| Seed | Commit 6912a39 | After |
|---:|---|---|
| 1 | `queue.read_pointer`, 2 LUT-RAM reads, 6 LUTs, 6.98 ns (4.85 ns routing) | `queue.head_length`, 7 LUTs, 6.86 ns (4.73 ns routing) |
| 2 | `queue.read_pointer`, 2 LUT-RAM reads, 6 LUTs, 8.13 ns | the transmitter's state through 7 LUTs into `tx_word`, 6.94 ns |
| 3 | `queue.read_pointer`, 2 LUT-RAM reads, 6 LUTs, 8.07 ns | `queue.head_length`, 8 LUTs, 7.51 ns |

Each path from the queue ends at a flop of the transmitter's record latch
(`rtl/link/link_tx.sv`, the block that takes the head record on `prepare`). A
seed-3 excerpt after the change:

    clk-to-q 0.46 0.46 queue.head_length_TRELLIS_FF_Q_2.Q
    logic    0.21 2.02 transmitter.issue_last_LUT4_Z_D_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_2_D_...
    ...
    logic    0.21 7.39 transmitter.payload_fifo.0.1_DO_LUT4_Z_1_D_TRELLIS_FF_Q_DI_LUT4_Z.D
    setup    0.00 7.51 transmitter.payload_fifo.0.1_DO_LUT4_Z_1_D_TRELLIS_FF_Q.DI

Out of context the pointer, both reads and the transmitter sit close together.
On seed 1 the pointer's route and the route between the reads take 1.94 ns,
against 2.88 ns in the seed-2 route, and the gain there is small. The path
left is the transmitter's own logic from the length into its record latch,
seven or eight LUT levels out of context and four in the seed-2 route. In the
seed-2 route the part before the record's output took 3.76 ns, which the
change replaces with a flop's clock to output and one route. That is
arithmetic on the old report, not a route.

## Lock-step checks

`make completion-queue-lockstep` compared every output in every cycle against
the queue of commit 813bea6 and posted at random, also into records still
held. A registered head cannot follow a memory written in the same cycle, and
on that stimulus the check failed.

| Seed | Differences | First post into a held record | First difference with the valid flag high | Differences with the valid flag low before that post |
|---:|---:|---:|---:|---:|
| 1 | 3,535 | 195 ns | 246 ns | 4 |
| 2 | 3,622 | 175 ns | 176 ns | 2 |
| 3 | 3,628 | 145 ns | 156 ns | 2 |

On every seed the first difference with the valid flag high follows the
bench's first post into a held record. Before it the only differences are in
cycles with the valid flag low. The break-down came from a copy of the
generated bench with extra counters, which is not in the repository. The
bench now follows the output units' port rules and compares the entry fields
only with the valid flag high (runs/queue-lockstep-protocol.md), and the
queue passes it against commit 813bea6 on seeds 1 to 3 with no difference.

## Checks

| Target | Result |
|---|---|
| `make link-tx-test` | `16 passed, 0 failed` |
| `make link-tx-lockstep` | seeds 1 and 2 match commit 96fda14, 4,800,000 samples each, no difference (working tree) |
| `make netlist-unit-test` | `netlist-unit-test: 5 units match their netlists` |
| `make netlist-unit-selftest` | the lost engine number and the three broken port rules were caught |
| `make sim` | `sim: all 12 scenarios passed` |
| `make completion-queue-lockstep` | seeds 1 to 3 match commit 813bea6, 2,684,322 to 2,689,632 samples, no difference |
| `make test` | `make test: all 26 stages finished`, `lint: clean` |

## Not done

The whole-design routes of the change are in the release record of the
commit that carries it. The pop now also selects the 21 flops of the
head copies, so the late end strobe from the transmitter reaches more loads in
the queue. No report here shows that path, and the whole design was not placed
to look for it.

A form of `words_last` with each bit flipped by its own borrow was tried out
of context and not kept (transmitter alone 162.7 MHz against 169.1, seed 1).
The placer's estimate of the wrapper on commit 6912a39 (`flow/placed_paths.py`
on the routed seed-1 netlist) ranks the synchronized link level through
`queue_done` into flop enables of the transmitter's read logic at 8.06 to 8.35
ns, next to the family above. That path has no memory read and was not
changed. On seed 2 after
the change the worst path is the transmitter's state into `tx_word`, which
holds no memory read or synchronized level either.

## Routes

The grade-7 routes of the change (runs/grade7-routes-99a9c5d.md) took the
record read off `tx_clk`, but the pop then reached the order memory's read
address, because Yosys merged the two reads that the pop selects into one read
with a multiplexed address. Seeds 1 and 2 missed `tx_clk` at 111.42 and 112.66
MHz on that path. Commit 7a60de1 keeps each read on its own port.
