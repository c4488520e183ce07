# Grade-7 routes of commit 6912a39

The release 1.1 routes of commit cae9c42 meet every clock on grade 7 on
seed 1 only (runs/release-runs-cae9c42.md). Seeds 2 and 3 miss `core_clk`
on an engine's issue decision into its command queue count, seed 4 on the
output unit's literal read request and grant, which cross the device twice
in one cycle, and seeds 2 and 3 miss `tx_clk`. Commit 6912a39 changes the
RTL behind those paths without changing a cycle at any unit's port:

- the engine sends a ready bit per page buffer slot and the output unit forms
  its literal read grant from it, so the grant no longer goes to the engine
  and back (runs/literal-read-grant.md),
- the engine's command queue writes its free entry in every free cycle and
  selects its next count by the push last, the issue and expected-position
  registers take their start values through the idle time, and the store of
  issued positions is written a cycle later from registers
  (runs/engine-paths-grade7.md),
- the transmitter's payload FIFO and occupancy counts step from registers
  and select with the pop last, because the pop follows the synchronized
  link level late in the cycle.

Its tree is that of commit 79db518, and the tree of commit 2907840 is the
same without the transmitter change.

## Checks

On commit 2907840, `make test` finished all 26 stages, `make hammer` gave
the figures of commit cae9c42 to the last digit, and `make engine-lockstep`
and `make output-lockstep` found no cycle with a difference. On commit
79db518 the transmitter's bench passed (16 passed) and `make link-tx-lockstep`
found no difference on seeds 1 and 2.

A clean clone of commit b4092e8, whose RTL is that of commit 6912a39, then
ran the full-rate runs, the lock-step checks, the netlist smoke test and
coverage:

| Check | Result |
|---|---|
| `make fullrate` | 119,989 pages/s, largest latency 113.5 us, slowest page 4,819 cycles, as commit cae9c42 |
| `make hammer` | 120,008 pages/s, 70.2 us, 4,937 cycles, as commit cae9c42 |
| `make saturate` | 129,557 pages/s, 134.5 us, 5,111 cycles, as commit cae9c42 |
| `make engine-lockstep`, `make output-lockstep` | no difference (seeds 1 and 2, and a long run) |
| `make link-tx-lockstep`, `make completion-queue-lockstep` | no difference (seeds 1 and 2, and 1 to 3) |
| `make coverage` | 99.3% of the lines with points (96.6% of all), 99.5% with the unit benches |
| `make netlist-smoke` | failed, then passed with commit f8910b4 |

The netlist smoke test failed because the top-level bench fails a run in
which it cannot see both copies of the literal read grant, and the flattened
netlist keeps neither:

    FAIL t=0.000 us: no literal read grant visible
    netlist-smoke: FAILED (log build/netlist/smoke.log)

Commit f8910b4 leaves the comparison out of the netlist build, which says so
in its log, and the smoke scenario then passed (10 passed, 0 failed). The
grant comparison runs on the RTL bench only.

## Size

`flow/unit_utilization.py` on the netlist of commit 79db518 (57,471 LUT4,
48,033 flip-flops after `synth_ecp5`, 112 DP16KD):

| Unit | LUT equivalent | Commit cae9c42 | Release 1.0 | Change against release 1.0 |
|---|---:|---:|---:|---:|
| page_engine (8) | 25,168 | 25,096 | 24,816 | +1.4% |
| hash_unit | 19,772 | 19,776 | 19,499 | +1.4% |
| output_unit (8) | 10,712 | 10,632 | 11,584 | -7.5% |
| link_tx | 2,043 | 2,002 | | |
| whole design | 64,051 | 63,862 | 64,230 | -0.3% |

The flip-flops of the whole design are 48,377 in the hierarchy count, 600
more than commit cae9c42 and 18.5% above release 1.0.

## Out of context

The engine reaches 105.6, 104.9 and 104.3 MHz on grade 7 seeds 1 to 3,
against 100.7, 104.4 and 103.5 before (runs/engine-paths-grade7.md). The
output unit meets its targets (runs/literal-read-grant.md). The transmitter
alone reaches 169.1 MHz on grade 7 seed 1 against 170.7 MHz on commit
2907840, both above the 166 MHz target; out of context it is not spread
across the device, so the change shows only at full size.

## Placement on grade 7

The placer's `core_clk` estimates, with those of commit cae9c42 on the same
seeds:

| Seed | Commit cae9c42 | Commit 2907840 | Commit 79db518 |
|---:|---:|---:|---:|
| 1 | 62.62 | 64.00 | 67.44 |
| 2 | 59.45 | 65.80 | |
| 3 | 57.98 | 68.69 | 70.48 |
| 4 | 49.09 | 67.05 | |

## Routes on grade 7

Seeds 1 to 4 of commit 2907840 and seeds 1 and 3 of commit 79db518 were
placed and routed with `make pnr SPEED=7` in worktrees of the commits, beside
the release runs. The netlists were synthesized there (MD5
3f90da98b080c7914af4fa2ece9fa2a0 and 89a999d50058f11923fb7d69961dbffa).

| Commit | Seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Hold | Router time (s) |
|---|---:|---:|---:|---:|---:|---|---:|
| 2907840 | 1 | not finished | | | | | 16,837 arcs left after 10,940 |
| 2907840 | 2 | 86.15 | 135.15 | 129.94 | 93.22 | no violation | 10,916 |
| 2907840 | 3 | 78.08 | 128.72 | 121.67, missed | 88.23 | no violation | 6,509 |
| 2907840 | 4 | 79.59 | 132.56 | 130.17 | 97.29 | no violation | 9,170 |
| 79db518 | 1 | not finished | | | | | 25,402 arcs left after 7,226 |
| 79db518 | 3 | not finished | | | | | 27,368 arcs left after 7,262 |

On seed 3, `core_clk` rises from 73.83 MHz on commit cae9c42 to 78.08 MHz:
the command queue path is gone, and the worst path now runs from the
engine's restart decision through the ready bits into the output unit's
parity flag enable (12.81 ns, 10.06 ns of it routing). `tx_clk` still
misses, on the completion queue's read pointer through its order and record
memories into the transmitter's issue logic, the path of seed 2 of commit
cae9c42, which this commit does not change:

    Info:    routing  2.14  2.60 Net queue.read_pointer[1] (123,63) -> (113,53)
    Info:    routing  0.56  4.57 Net queue_length[1] (112,53) -> (112,53)
    Info:      setup  0.00  8.22 Source transmitter.issue_last_LUT4_Z_D_LUT4_Z_2_A_LUT4_B_1_Z_LUT4_Z_2_B_LUT4_B_Z_TRELLIS_FF_Q.DI

Seeds 2 and 4 meet every clock with hold, where commit cae9c42 missed
`core_clk` at 74.60 and 69.68 MHz on the command queue count and the literal
read round trip. The worst `core_clk` path of seed 2 (11.61 ns) now lies in
the hash unit, from a group's registered request row into a bank's block RAM
write enable. On seed 4 it is the one of seed 3 (12.56 ns), and the worst `tx_clk` path runs from the
completion queue's read pointer through its slot record into the free
toggles (7.68 ns). The largest crossings are 7.24 and 4.59 ns on seed 2,
6.96 and 4.36 ns on seed 3 and 7.51 and 4.53 ns on seed 4, from `rx_clk`
into `core_clk` and from `core_clk` into `tx_clk`, all within their 8 ns
bounds, and the pin check passed on each.

Seed 1, the committed seed, stalled near 16,800 arcs from about 10,000
seconds of routing, and the routes of commit 79db518, started an hour
later, had 25,000 to 27,000 arcs left; all three were stopped unfinished.
Grade 7 therefore has two finished seeds that meet every clock on this RTL
but not the committed one, and the transmitter's count change of commit
79db518, which targets the `tx_clk` miss of seed 3 of commit cae9c42, has no
routed figure. The `tx_clk` miss of seed 3 here is on the completion queue,
which it does not change.

## Tried and not adopted

A variant of the output unit that selects each reader's ready bit by its own
slot, instead of the bit of the slot on the port, was cycle-identical and 5
LUT4 smaller per unit, but its placements moved the output unit's families
by 1 to 3 ns either way (seed 3 69.06 MHz, seed 4 65.49 MHz against 69.05
and 67.42), so it was left out. The output unit's `page_error` to
`queue_id` path (17.4 to 19.4 ns placed) stays: a late write of `queue_id`
is read in the next cycle when the queue was empty, and an exact bypass cost
121 LUT4 per unit, which would take the whole design over its release 1.0
size.

A completion queue that keeps its head's index and length in flops a cycle
ahead took the two chained memory reads off that `tx_clk` path: joined
port to port with the transmitter out of context on grade 7 it reached
133.2 to 145.9 MHz against 123.1 to 143.3. It passed `make test`, the
transmitter's bench and its lock-step check, but `make
completion-queue-lockstep` found 3,535 to 3,628 differing cycles, because
that bench posts into records the queue still holds, which no output unit
does, and the registered head then differs at the ports. It was not adopted
and was not placed at full size.
