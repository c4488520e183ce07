# Hash banks, out-of-context timing on grades 8 and 7

The hash bank unit is timed out of context at 100 MHz, about a third above the 75 MHz
`core_clk`, on the LFE5U-85F in CABGA381 at speed grade 8, seed 1. Each run
below uses `flow/ooc.sh` with its default placer and router.

Out of context, nextpnr times no path that starts or ends at a port, so the
unit alone would hide the grant path, which runs from the engines' request
registers to the banks and back. Most runs therefore time the unit inside
`hash_banks_timing` (tb/hash/hash_banks_timing.sv), a ring of registers on
every port that stands in for the engines' request and capture registers.
The ring adds 345 flip-flops to the counts below. `make hash-ooc` runs the
ring and `make hash-ooc-unit` runs the unit alone.

## Summary

| Run | RTL | Achieved | LUT4 | CCU2C | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|---|
| 1 | address to the RAM straight from the grant | 72.5 MHz | 17,923 | 101 | 7,045 | 16 | request, arbiter, row multiplexer, RAM address |
| 2 | every RAM input registered | not routed | 16,599 | 101 | 7,893 | 16 | stopped after 31 min of routing |
| 3 | arbiter selects registered, row multiplexer after the register | 75.4 MHz | 16,416 | 101 | 7,757 | 16 | pass done flags, tag state, `table_ready` |
| 4 | pass done flags registered | 89.7 MHz | 16,362 | 101 | 7,776 | 16 | request, arbiter, grant, `conflict` |
| 4u | run 4 RTL, unit alone | 89.6 MHz | 16,370 | 101 | 7,431 | 16 | RAM output, tag compare, result multiplexer |
| 5 | arbiter count with `$onehot`, refusals gathered per bank | 82.3 MHz | 16,341 | 357 | 7,776 | 16 | request, arbiter carry chain, round-robin pointer |
| 6 | as run 5, results pre-selected in each bank | 80.7 MHz | 16,319 | 357 | 7,776 | 16 | request, arbiter carry chain, round-robin pointer |
| 7 | as run 6, count back to plain logic | 89.2 MHz | 16,669 | 101 | 7,776 | 16 | request, arbiter, round-robin pointer |

The plan budgets 4,500 LUTs for this unit and expects about 6,000. The
measured unit needs 16,300 to 16,700 LUT4s. By count of multiplexer inputs, the crossbar accounts for about
7,000 of them: the 32 ports each select a 10-bit row and a 15-bit insert from
eight streams, and each stream selects a 13-bit result from 32 ports. Each
bank then adds about 150 LUTs of round-robin arbiter and about 300 of sweep
(two slots with their row watch, the erase compare and the staleness test).
The flow maps to LUT4 only (`-nowidelut`), and a trial synthesis with wide
LUTs gave 17,031 LUT4 plus 1,714 PFUMX and 586 L6MUX21, so wide LUTs do not
help.

## Run 1

Command:

    flow/ooc.sh hash_banks_timing 100 build/hash/ooc-timing rtl/pkg/lzo_pkg.sv \
      rtl/hash/hash_bank_ram.sv rtl/hash/hash_bank.sv rtl/hash/hash_banks.sv \
      tb/hash/hash_banks_timing.sv

The first version read the RAM at the end of the grant cycle, as the
specification describes it, so the row multiplexer fed the DP16KD address
pins directly. Routing took 28 minutes.

    ooc: core_clk: 72.5 MHz against 100.0 MHz MISSED
    ooc: DP16KD 16/208
    ooc: TRELLIS_COMB 18195/83640
    ooc: TRELLIS_FF 7045/83640

The worst path (13.80 ns) has 11 LUTs, 1.98 ns of logic and 11.22 ns of
routing:

    clk-to-q   0.40   0.40 hash_q_TRELLIS_FF_Q_3.Q
    routing    1.94   2.34 -> unit.banks[9].bank.select_LUT4_Z_6_...C
    routing    2.81   5.33 -> unit.banks[9].bank.select_LUT4_Z_6_...C
    ...        (six more arbiter LUTs in bank 10)
    routing    0.48  10.17 -> unit.banks[10].bank.booked_row_TRELLIS_FF_Q_37_DI_LUT4_Z.B
    routing    1.20  11.54 -> unit.banks[10].bank.ram.address_b_LUT4_Z_4_D_LUT4_Z.D
    routing    1.38  13.59 -> unit.banks[10].bank.ram.memory.0.0.ADA12
    setup      0.20  13.80

The request decode and the round-robin select take seven LUTs, and the row
multiplexer and the port's address choice take three more before the RAM's
address setup. Every RAM input was therefore moved behind a register.

## Run 2

Every RAM input was registered, so the RAM reads and writes a cycle after
the grant or booking. Both move together, so the order of reads and writes
at the ports is unchanged. The read data now leaves the RAM in the cycle
before the result, so the tag compare and the result multiplexer follow the
DP16KD's 4.1 ns clock-to-output directly. Placement estimated 68.5 MHz. The
route was stopped after 31 minutes with 18,000 arcs left, because run 3 had
by then moved the row multiplexer as well.

## Run 3

The arbiter's one-hot selects are registered, and the row and tag
multiplexers run in the next cycle from a registered copy of each stream's
row bits, straight into the RAM address. The grant cycle now ends at
flip-flops (the select registers, the booking pipeline and the engines'
capture registers). Routing took 21 minutes.

    ooc: core_clk: 75.4 MHz against 100.0 MHz MISSED
    ooc: DP16KD 16/208
    ooc: TRELLIS_COMB 16688/83640
    ooc: TRELLIS_FF 7757/83640

The worst path (13.26 ns, 11 LUTs, 10.89 ns of routing) starts at a bank's
RAM write register, runs through the sweep's pass-done logic of banks 3, 7
and 12, and ends at `table_ready` after the tag state update:

    clk-to-q   0.40   0.40 unit.banks[3].bank.ram.write_a_TRELLIS_FF_Q_...Q
    routing    2.55   3.62 -> unit.banks[3].bank....D
    routing    1.36   5.16 -> unit.banks[7].bank....A
    routing    2.40   8.57 -> unit.banks[12].bank....D
    routing    0.99   9.74 -> unit.tag_state_next_LUT4_Z_40_D_LUT4_Z.D
    ...        (four more LUTs of tag state)
    routing    0.12  13.26 -> unit.table_ready_TRELLIS_FF_Q_6.DI

The sixteen banks' pass-done flags were combined and used in the same cycle.
Each bank now registers its flag and the top registers their AND, and a
short guard ignores the flags for the first cycles of a pass, which a
two-cycle-late finish makes safe (a tag only becomes clean later).

## Run 4

    ooc: core_clk: 89.7 MHz against 100.0 MHz MISSED
    ooc: DP16KD 16/208
    ooc: TRELLIS_COMB 16634/83640
    ooc: TRELLIS_FF 7776/83640

Routing took 11 minutes. The worst path (11.14 ns, 12 LUTs, 8.59 ns of
routing) is the grant path itself, from the request register through the
arbiters of banks 3 and 11 and the grant gathering to the `conflict`
register:

    clk-to-q   0.40   0.40 valid_q_TRELLIS_FF_Q.Q
    routing    0.61   1.01 -> unit.banks[3].bank.last_granted_..._LUT4_Z.C
    routing    1.51   2.70 -> unit.banks[3].bank.select_LUT4_Z_15_..._LUT4_.D
    routing    0.74   3.62 -> unit.banks[11].bank.select_LUT4_Z_6_..._LUT.D
    ...        (five more arbiter LUTs in bank 11)
    routing    0.49   7.44 -> grant_LUT4_Z_6_D_LUT4_Z_1_D_LUT4_Z_2.D
    routing    1.43   9.05 -> grant_LUT4_Z_6_D_LUT4_Z_1.B
    routing    0.55   9.78 -> grant_LUT4_Z_6.D
    routing    0.88  10.85 -> conflict_out_LUT4_Z_7.D
    routing    0.12  11.14 -> conflict_TRELLIS_FF_Q_4.DI

Seven LUTs sit in the arbiter, three gather the grant from the sixteen banks
and one more forms `conflict` from the grant. The arbiter was rewritten so
that each "served before" term is one LUT of the request decode and two
mask bits, followed by a flat zero-or-one count, and each bank now reports
its refused requests so that `conflict` is gathered in parallel with the
grant instead of after it.

## Run 4, unit alone

    flow/ooc.sh hash_banks 100 build/hash/ooc-unit rtl/pkg/lzo_pkg.sv \
      rtl/hash/hash_bank_ram.sv rtl/hash/hash_bank.sv rtl/hash/hash_banks.sv

    ooc: core_clk: 89.6 MHz against 100.0 MHz MISSED
    ooc: DP16KD 16/208
    ooc: TRELLIS_COMB 16642/83640
    ooc: TRELLIS_FF 7431/83640

Without the register ring the grant path is not timed, and the worst path
(11.17 ns, 8 LUTs, 5.63 ns of routing) runs from a DP16KD output through the
tag compare and the result multiplexer to `result_hit`:

    clk-to-q   4.10   4.10 banks[9].bank.ram.memory.0.0.DOA15
    routing    0.82   4.92 -> banks[8].bank.lookup_tag_2_LUT4_D_1_..._LUT4_.A
    ...        (four more compare LUTs)
    routing    1.85   8.43 -> banks[8].bank.lookup_tag_2_LUT4_D_1_Z_LUT4_D_Z_LUT4_D.D
    routing    0.46   9.07 -> result_hit_TRELLIS_FF_Q_1_DI_..._LUT4_B.D
    routing    0.98  10.87 -> result_hit_TRELLIS_FF_Q_6_DI_LUT4_Z.C
    routing    0.12  11.17 -> result_hit_TRELLIS_FF_Q_6.DI

The DP16KD without its output register needs 4.1 ns from clock to data, so
only about five LUTs fit behind it. The compare came out as a chain of five
LUTs, and the result gathering was written as a running OR over the 32
ports, which Yosys builds as a chain.

## Runs 5 and 6

Both runs were worse than run 4 (82.3 and 80.7 MHz), and both worst paths
run from a request register through a carry chain in the arbiter to the
round-robin pointer's enable:

    clk-to-q   0.40   0.40 -> hash_q_TRELLIS_FF_Q_80.Q
    routing    1.63   3.37 -> unit.banks[13].bank.select_..._A_CCU2C_CIN_A1_.D
    routing    0.00   5.98 -> unit.banks[13].bank.select_..._A_CCU2C_CIN_A1_.FCI
    ...        (eleven more LUTs)
    routing    0.50  12.39 -> unit.banks[9].bank.last_granted_..._LUT4_Z.CE
    setup      0.00  12.39

Yosys builds `$onehot` as a population count, which maps to CCU2C carry
cells (357 instead of 101), so the "exactly one ahead" count became deeper
rather than flatter. Run 6 also moved the per-stream result selection into
the banks and replaced the running ORs over banks with reductions, but the
arbiter path hid any effect of that. The count was put back to the
saturating form of run 4, which keeps the one-LUT terms of run 5.

## Run 7

Run 7 times the current RTL. Routing took 15 minutes.

    ooc: core_clk: 89.2 MHz against 100.0 MHz MISSED
    ooc: DP16KD 16/208
    ooc: TRELLIS_COMB 16941/83640
    ooc: TRELLIS_FF 7776/83640

The carry cells are gone and the figure is back at run 4's level. The worst
path (11.21 ns, 13 LUTs, 8.48 ns of routing) now ends at the enable of the
round-robin pointer, after the arbiter and the choice of the last granted
stream:

    clk-to-q   0.40   0.40 -> hash_q_TRELLIS_FF_Q_2.Q
    routing    0.87   1.27 -> unit.banks[5].bank.select_..._LUT4_Z.D
    routing    1.45   2.89 -> unit.banks[9].bank.select_..._LUT4_Z.C
    ...        (nine more arbiter LUTs in banks 4 and 0)
    routing    0.34  10.42 -> unit.banks[4].bank.last_granted_TRELLIS_FF_DI_CE_LUT4_Z.D
    routing    0.61  11.21 -> unit.banks[4].bank.last_granted_TRELLIS_FF_DI.CE

The next step, not yet made or run, is to advance the pointer from the
registered selects a cycle later, which takes the pointer update off the
grant path at the cost of one cycle of lag in the round-robin order.

## Where the unit stands

The unit misses 100 MHz in every run. The best figures, 89.7 MHz in the
ring (run 4) and 89.2 MHz on the current RTL (run 7), clear the 75 MHz
`core_clk` by about 19%. Routing makes up 75%
to 80% of each worst path, because the crossbar spreads every request and
result across sixteen RAM columns, and each router1 run takes 10 to 28
minutes to resolve the congestion. Two paths limit the unit:

- The grant path from the engines' request registers through the decode and
  round-robin arbiter to the grant, about 10 LUTs. It is combinational by
  contract, and the engines add their own logic after the grant in the full
  design.
- The RAM read path, where the DP16KD's 4.1 ns clock-to-output leaves room
  for about five LUTs of tag compare and result selection before the result
  register.

A registered grant (granting a cycle after the request) or a fourth result
cycle would remove each of these, but both change the specification's
timing and were not made.

## Run 8: hash unit with request queues, grades 8 and 7

The registered lookup crossbar puts the banks inside `hash_unit`, behind one
`lookup_queue` a stream. Every port of the unit is registered, so the unit is
timed alone and the register ring is gone. `make hash-ooc` now times
`hash_unit` at 100 MHz, and `make hash-ooc SPEED=7` does the same on grade 7,
both on seed 1 and on the working tree of this change over commit d4b543a.

    make hash-ooc SPEED=8    # build/hash/ooc-grade8-seed1
    make hash-ooc SPEED=7    # build/hash/ooc-grade7-seed1

The first queue kept every entry in flip-flops and, on a skip, compared all
eight ring entries with the skip position and moved the head straight to the
first survivor. Synthesis gave 22,166 LUT4 and 797 CCU2C against 14,439 and
101 before, and placement estimated 46.62 MHz on grade 8. The path from the
compares through the drop count and an 8-way multiplexer into the head
registers was the obvious cause, so both runs were stopped during routing.

The queue now keeps the last skip position of its epoch and compares only the
head, the newest entry and the arriving request with it. A dropped newest entry
empties the queue in one cycle, and otherwise the head is dropped one a cycle.
Only the entry after the head is ever read, so the ring sits in 48
TRELLIS_DPR16X4.

    ooc: synthesizing hash_unit
       16039   LUT4
         517   CCU2C
        9855   TRELLIS_FF
          48   TRELLIS_DPR16X4
          16   DP16KD

After placement nextpnr estimated:

    grade 8: Info: Max frequency for clock 'core_clk': 51.18 MHz (FAIL at 100.00 MHz)
    grade 7: Info: Max frequency for clock 'core_clk': 41.78 MHz (FAIL at 100.00 MHz)

| Run | RTL | Grade | Achieved | LUT4 | CCU2C | FF | Worst path |
|---|---|---|---|---|---|---|---|
| slim | hash banks in the register ring | 8 | 97.5 MHz routed | 14,439 | 101 | 7,896 | RAM output, tag compare, result gathering |
| 8a | queue with full skip compare | 8 | 46.62 MHz placed, not routed | 22,166 | 797 | 11,231 | not reported |
| 8b | queue with held skip bound | 8 | 51.18 MHz placed, not routed | 16,039 | 517 | 9,855 | not reported |
| 8b | queue with held skip bound | 7 | 51.10 MHz routed | 16,039 | 517 | 9,855 | skip compare, arbiter, grant, queue write index |

The grade-7 run of 8b routed in 41 minutes and reached 51.10 MHz, above its
placement estimate. The grade-8 run was stopped after 39 minutes of routing
with 17,319 arcs still to route, so its figure is the placement estimate.
The worst path on grade 7 (19.57 ns, 4.06 ns of logic and 15.51 ns of
routing) is the loop that every grant closes:

    clk-to-q   0.46   0.46 queues[7].queue.arrival_position_TRELLIS_FF_Q_11.Q
    logic      0.40   1.87 ..._CCU2C_..._COMB0.FCO            (skip compare, 7 carry cells)
    logic      0.38   2.57 $nextpnr_CCU2C_43$CCU2_COMB0.F
    logic      0.21   4.51 queues[7].queue.lookup_position_LUT4_Z_6_B_....F
    logic      0.21   5.38 banks.banks[9].bank.select_LUT4_Z_12_....F
    routing    3.77   9.14 -> banks.banks[12].bank.select_...
    ...        (five more arbiter LUTs in banks 12, 7 and 2)
    logic      0.21  15.20 queues[7].queue.granted_LUT4_Z.F
    routing    2.92  18.12 -> queues[7].queue.arrival_store_LUT4_Z.D
    logic      0.21  19.45 queues[7].queue.write_index_TRELLIS_FF_Q_DI_LUT4_Z_1.F
    setup      0.00  19.57 queues[7].queue.write_index_TRELLIS_FF_Q_2.DI

The arriving request's skip compare and the head choice take 4.5 ns, the
arbiter and the grant gathering 10.7 ns, and the queue's reaction to its own
grant another 4.4 ns, mostly the 2.9 ns net that carries `granted` to every
head and index register of the queue.

## Run 9: grant taken off the queue update

Three changes shorten the grant loop of run 8b. None of them moves a grant,
result, credit or booking by a cycle, and the unit's ports behave as before in
every cycle.

1. Each queue keeps copies of its two oldest entries in registers, each with
   its bank already decoded to one-hot. The arrival register stays a plain hop
   register, so a request taken straight from it is still decoded on the way
   to the banks.
2. A granted or skip-dropped head leaves the queue storage one cycle late.
   Until then the queue presents its second entry as the head, so the only
   logic between the registered departure and the arbiter is a two-way select
   (three-way with the arrival register). A request granted straight from the
   arrival register is stored and leaves the same way. Credits, results and
   the conflict flags still come from the grant of the cycle itself.
3. Each bank holds its round-robin order as an 8-by-8 matrix of "comes before"
   bits instead of a priority mask, so the count of requesters ahead of each
   stream starts from request and register bits alone, and the count is a
   tree of pairs rather than a prefix chain. The matrix is loaded from the
   same last-granted stream as the mask was, so the same request wins.

The result path from the DP16KD through the tag compare was not changed.

### Check against the previous unit

`make hash-lockstep` builds the bench with a second unit, a renamed copy of
the run 8b sources kept in the build folder (`HASH_REFERENCE`), on the same
inputs, and compares all of the unit's outputs in every cycle out of reset.
Both settings of `HAND_BACK` and seeds 1 and 2 ran on the final RTL:

    lockstep: 264572 cycles compared, 342983 results, 0 cycles with a difference
    hash-lockstep: hand-back 1, seed 1 matches the reference
    lockstep: 264654 cycles compared, 344398 results, 0 cycles with a difference
    hash-lockstep: hand-back 1, seed 2 matches the reference
    lockstep: 263833 cycles compared, 335443 results, 0 cycles with a difference
    hash-lockstep: hand-back 0, seed 1 matches the reference
    lockstep: 265652 cycles compared, 341034 results, 0 cycles with a difference
    hash-lockstep: hand-back 0, seed 2 matches the reference

The same figures came out after step 2 alone. With the reference's
round-robin pointer moved one stream on (the last granted stream keeps its
priority), the comparison fails:

    make hash-lockstep HASH_REFERENCE=build/hash-ref/rtl-planted HASH_LOCKSTEP_HAND_BACK=1 \
      HASH_LOCKSTEP_SEEDS=1 HASH_LOCKSTEP_BUILD=build/hash/lockstep-planted
    16 passed, 0 failed
    lockstep: 264572 cycles compared, 342983 results, 37422 cycles with a difference
    hash-lockstep: FAIL: hand-back 1, seed 1

The bench's own checks pass against that change, so the comparison is what
catches a different arbitration order.

`make hash-test` (both hand-back settings) and all nine `make hash-mutant`
faults pass and are caught on the final RTL, and `make hash-test` also passed
after step 2.

### Timing

Each step was synthesized and placed on grade 8, seeds 1 and 2. Routing takes
25 to 45 minutes on this unit, so only the final RTL was routed.

    make hash-ooc SPEED=8 SEED=1    # and SEED=2, SPEED=7

| Run | RTL | LUT4 | CCU2C | FF | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 |
|---|---|---|---|---|---|---|---|---|
| 8b | before | 16,039 | 517 | 9,855 | 51.18 placed | not run | 41.78 placed, 51.10 routed | not run |
| 9a | steps 1 and 2 | 16,857 | 613 | 10,199 | 54.43 placed | 58.82 placed | not run | not run |
| 9b | steps 1 to 3 | 19,054 | 613 | 10,983 | 56.02 placed, 68.83 routed | 55.19 placed, not routed | 44.11 placed, 57.82 routed | 48.16 placed, 59.52 routed |

All figures are in MHz against the 100 MHz target. The routing of run 9a was
stopped to free the machine for run 9b, so steps 1 and 2 have placement
estimates only, and the effect of step 3 alone is not measured after routing.
Its matrix adds 784 flip-flops and about 2,200 LUT4 to the sixteen banks, and
the placement estimates moved by less than the spread between seeds.

Routed, the final RTL gains 35% on grade 8 over the placement estimate of run
8b, and 13% and 16% on grade 7 (seeds 1 and 2) over the routed run 8b. It still misses 100 MHz by a
wide margin, and it clears the 75 MHz `core_clk` on neither grade. The worst
path on grade 8 (14.53 ns, 2.92 ns of logic and 11.61 ns of routing) runs from
a front entry of queue 7 through its skip compare, the arbiters of banks 4 and
10 and the grant gathering of stream 2 into that stream's credit register:

    clk-to-q   0.40   0.40 queues[7].queue.lookup_position_LUT4_Z_6_C_LUT4_Z_D_TRELLIS_FF_Q_1.Q
    logic      0.35   1.67 ..._CCU2C_..._COMB1.FCO                    (skip compare)
    logic      0.33   2.23 $nextpnr_CCU2C_..._COMB0.F
    logic      0.18   3.76 queues[7].queue.restart_..._LUT4_.F        (head select)
    logic      0.18   4.46 banks.banks[15].bank.after_grant_..._LUT4_.F
    routing    3.04   7.50 -> banks.banks[4].bank....                   (request to the bank)
    ...        (four more arbiter LUTs in banks 4 and 10)
    logic      0.18  12.06 queues[2].queue.zero_grant_LUT4_Z_D.F       (grant gathering)
    logic      0.18  13.25 queues[2].queue.zero_grant_LUT4_Z.F
    logic      0.18  14.41 credit_count_TRELLIS_FF_Q_12_DI_..._LUT4_.F
    setup      0.00  14.53 credit_count_TRELLIS_FF_Q_12_DI_..._TRELLIS_FF_Q.DI

The grade-7 path (17.30 ns, 3.64 ns of logic and 13.65 ns of routing) has the
same shape, from queue 4's front entry through the arbiters of banks 0 and 3
to the departure register of queue 0. The queue update is off both paths.
What is left is the skip compare and head select (about 4.5 ns), the request
net to the banks (3.0 to 3.3 ns), the arbiter (about 4 ns) and the grant
gathering (3 to 5 ns). Routing is 80% of each path, because every request
and every grant crosses the sixteen RAM columns.

### Not done

- The skip compare stays on the loop. The arriving skip position lands in a
  plain hop register and is compared with both front entries in the same
  cycle. The compares with the held skip bound could be registered with each
  front entry, which shortens the head select but not the carry chain of the
  new skip.
- The result path from the DP16KD through the tag compare was not
  touched and does not show on either worst path.
- The arrival register does not carry a decoded bank, because the hop to the
  arrival register must have no logic. The decode of an arriving request
  runs beside the head select.
- Run 9b on grade 8, seed 2, was stopped after 60 minutes of routing with
  1,787 arcs still to route, so its figure is the placement estimate.

## Run 10: held skip compares registered, half the order matrix

Two changes, neither of which moves a port event by a cycle:

1. Each front entry and the tail of a queue carry their compare with the held
   skip bound in a register (`front_below`, `tail_below`), computed from the
   next entry and the next bound in the cycle before. Most of those compares
   are already made for the drops of the cycle, so only the entry that comes
   up from the ring as the second front entry needs a compare of its own. On
   the grant loop only the compare with a newly arrived skip is left, and each
   queue has two compares fewer than before.
2. Each bank holds only the 28 bits of its round-robin order below the
   diagonal. Bit i of `ahead[s]` above the diagonal is the inverse of bit s of
   `ahead[i]`, so the inversion folds into the first LUT of each count and
   the grant order is the same.

A third variant, run 10m, puts the priority mask of run 8b back in place of
the matrix on top of change 1, to measure what the matrix buys after routing.

### Check against the previous unit

The lock-step reference is now commit 23149ca (the RTL of run 9b), the
default of `HASH_REFERENCE_COMMIT`. Both settings of `HAND_BACK` and seeds 1
and 2 ran on the final RTL:

    make hash-lockstep
    lockstep: 264572 cycles compared, 342983 results, 0 cycles with a difference
    hash-lockstep: hand-back 1, seed 1 matches the reference
    lockstep: 264654 cycles compared, 344398 results, 0 cycles with a difference
    hash-lockstep: hand-back 1, seed 2 matches the reference
    lockstep: 263833 cycles compared, 335443 results, 0 cycles with a difference
    hash-lockstep: hand-back 0, seed 1 matches the reference
    lockstep: 265652 cycles compared, 341034 results, 0 cycles with a difference
    hash-lockstep: hand-back 0, seed 2 matches the reference

With the held-bound compare of the reference's front entries planted one
position too high (`front_position[f] <= skip_bound`, in a copy of the
23149ca sources), the comparison fails while the bench's own checks pass:

    make hash-lockstep HASH_REFERENCE=build/hash-ref/planted HASH_LOCKSTEP_HAND_BACK=1 \
      HASH_LOCKSTEP_SEEDS=1 HASH_LOCKSTEP_BUILD=build/hash/lockstep-planted
    16 passed, 0 failed
    lockstep: 264572 cycles compared, 342983 results, 13629 cycles with a difference
    hash-lockstep: FAIL: hand-back 1, seed 1

`make hash-test` passes with both hand-back settings (16 passed, 0 failed
each), and `make hash-mutant` catches all nine faults on the final RTL. The
`keep-arriving-below-skip` fault now matches the realigned line with
`arrival_dropped *=`, and plants the same fault as before.

### Timing

    make hash-ooc SPEED=8 SEED=1    # and SEED=2

| Run | RTL | LUT4 | CCU2C | FF | Grade 8, seed 1 | Grade 8, seed 2 |
|---|---|---|---|---|---|---|
| 9b | before (23149ca) | 19,054 | 613 | 10,983 | 56.02 placed, 68.83 routed | 55.19 placed, not routed |
| 10 | changes 1 and 2 | 18,655 | 517 | 10,559 | 56.61 placed, 70.55 routed | 58.57 placed, 73.77 routed |
| 10m | change 1, priority mask | 16,974 | 517 | 10,223 | 59.47 placed, 69.27 routed | not run |

All figures are in MHz against the 100 MHz target. Change 1 removes 96 carry
cells and change 2 removes 424 flip-flops and about 400 LUT4. Routing run 10
on seed 1 took 40 minutes:

    ooc: core_clk: 70.6 MHz against 100.0 MHz MISSED
    ooc: DP16KD 16/208
    ooc: TRELLIS_COMB 20367/83640
    ooc: TRELLIS_FF 10559/83640
    ooc: TRELLIS_RAMW 48/10455

The worst path (14.17 ns, 3.10 ns of logic and 11.07 ns of routing) has the
shape of run 9b. It runs from a front entry of queue 4 through the compare
with the arrived skip, one LUT of head select, the arbiters of banks 0 and 9
and the grant gathering of stream 1 into a register of that queue that
synthesis named after `restart`:

    clk-to-q   0.40   0.40 queues[4].queue.ring.0.3_DO_2_LUT4_D_C_TRELLIS_FF_Q_1.Q
    logic      0.35   1.71 queues[4].queue.front_below_next_..._CCU2C_..._COMB1.FCO   (skip compare)
    logic      0.33   2.26 $nextpnr_CCU2C_161$CCU2_COMB0.F
    logic      0.18   3.41 queues[4].queue.front_below_next_..._LUT4_C.F             (head select)
    logic      0.18   3.78 banks.banks[0].bank.select_..._LUT4_...F
    routing    3.01   6.80 -> banks.banks[0].bank.select_...                          (request to the bank)
    ...        (three more arbiter LUTs in banks 0 and 9)
    logic      0.18   9.95 queues[1].queue.zero_grant_..._LUT4_Z_1.F                (grant gathering)
    routing    1.54  11.49 -> queues[1].queue.zero_grant_..._LUT4_Z.D
    logic      0.18  12.84 credit_count_TRELLIS_FF_Q_6_DI_..._LUT4_Z.F
    routing    1.03  13.88 -> queues[1].queue.restart_LUT4_Z_C_LUT4_C_Z_LUT4_A.D
    setup      0.00  14.17 queues[1].queue.restart_..._TRELLIS_FF_DI.DI

The request leaves the queue at 3.78 ns against 4.46 ns in run 9b, and the
request net (3.0 ns), the arbiter and the grant gathering are unchanged. The
1.7 MHz gain on seed 1 is smaller than the spread between seeds, so it is not
shown to be more than placement noise.

Seed 2 routed in 86 minutes to 73.77 MHz, where run 9b had not finished
routing after 60 minutes. Its worst path (13.56 ns, 3.34 ns of logic and
10.22 ns of routing) starts at the arrived skip of queue 4 and runs through
the compare with the arriving request, which is not registered, two LUTs of
request, the arbiters of banks 0 and 4 and the grant into the result line of
queue 0:

    clk-to-q   0.40   0.40 queues[4].queue.bound_next_LUT4_Z_D_TRELLIS_FF_Q_1.Q
    logic      0.33   2.17 $nextpnr_CCU2C_...$CCU2_COMB0.F                       (skip compare)
    logic      0.18   3.99 queues[4].queue.arrival_store_LUT4_Z.F                 (request)
    routing    2.33   6.32 -> banks.banks[0].bank.select_...                      (request to the bank)
    ...        (six more arbiter LUTs in banks 0 and 4)
    logic      0.18  13.44 queues[0].queue.granted_LUT4_Z.F
    setup      0.00  13.56 queues[0].queue.valid_line_TRELLIS_FF_Q_1.DI

Run 10m, with the priority mask of run 8b in place of the matrix, routed in
54 minutes on seed 1 to 69.27 MHz, 1.28 MHz below run 10 on the same seed,
with 1,681 fewer LUT4 and 336 fewer flip-flops. Its worst path (14.44 ns,
3.46 ns of logic and 10.98 ns of routing) runs from the arrival register of
queue 2 through its compare with the held skip bound, the arbiters of banks
0 and 14 and the grant gathering back into queue 2:

    clk-to-q   0.40   0.40 queues[2].queue.arrival_position_TRELLIS_FF_Q_7.Q
    logic      0.33   2.15 $nextpnr_CCU2C_33$CCU2_COMB0.F                          (bound compare)
    logic      0.18   4.41 queues[2].queue.arrival_store_LUT4_Z.F                  (request)
    logic      0.18   5.27 banks.banks[0].bank.last_granted_..._LUT4_...F          (arbiter)
    ...        (six more arbiter LUTs in banks 0 and 14)
    logic      0.18  13.55 queues[2].queue.zero_grant_..._LUT4_Z.F                 (grant gathering)
    setup      0.00  14.44 queues[2].queue.zero_grant_..._TRELLIS_FF_DI.DI

On this one seed the matrix is worth 1.28 MHz, less than 2% of the clock.
The final RTL keeps it, because a difference that small on one seed decides
nothing, and dropping it waits for seed 2 of both variants.

### Not done

- Grade 7 was placed on seed 1 (49.86 MHz estimated, against 44.11 for run
  9b), but its routing had not finished after 45 minutes, with 3,140 arcs
  left in the router's queue, so it has no routed figure here.
- Run 10m was routed on seed 1 only, so the matrix stays until seed 2 of both
  variants is routed. A rerun of run 9a on seed 1, which would time step 3 of
  run 9 on the older queue, was stopped after 14 minutes of routing to make
  room for run 10m.
- The compares of the arrival register with the arrived skip and the held
  bound stay on the loop, because the hop to the arrival register carries no
  logic. Both run 10m and seed 2 of run 10 start their worst paths there.
- The banks' row, insert and result multiplexers and the sweep were not
  changed.
- The whole design was not synthesized or routed with this unit.

## Run 11: arbiters as instances, a lookup region and the synthesis style

Each bank's arbiter (the request counts, port selects, grants, refusals and
round-robin order) moved into its own module, `bank_arbiter`, with its own
hand-back test computed from the bank's booking flops. The bank keeps its
RAM, bookings and sweep. The floorplan gained a region of 44 by 27 tiles
(x 44 to 87, y 33 to 59) for the eight queues and sixteen arbiters, so that
the grant loop no longer spans the row of bank RAMs. Ports are unchanged
cycle for cycle:

    make hash-lockstep     # reference commit a86a8c9, both hand-back settings, seeds 1 and 2
    lockstep: 264572 cycles compared, 342983 results, 0 cycles with a difference
    hash-lockstep: hand-back 1, seed 1 matches the reference
    ...
    hash-lockstep: hand-back 0, seed 2 matches the reference

`make hash-test` passes with both hand-back settings and `make hash-mutant`
catches all ten faults, among them a new one that drops the insert keep from
the arbiter's own hand-back test. The lock-step target now takes the file
list of the reference commit, because the new file is not in it.

The whole design maps each module on its own before it flattens the netlist,
while `flow/ooc.sh` had always synthesized a unit flat. The two differ
sharply on this unit, so run 11 was timed both ways on seed 1 of grade 8:

| Run | Synthesis | Lookup region | Placed | Routed | Routing time |
|---|---|---|---:|---:|---:|
| 10 (commit 760c00c) | flat | no | 56.61 | 70.55 | 40 min |
| 11a | module by module | no | 43.18 | 53.47 | 4.5 min |
| 11b | module by module | yes | 51.75 | 61.14 (61.18 on seed 2) | 5.5 and 7 min |
| 11c | flat | yes | 55.61 | 69.26 | 18 min |

Figures in MHz against the 100 MHz target. Synthesized module by module, the
unit is 17 MHz slower than flat, because ABC cannot merge the LUTs of the
queue's request, the arbiter and the grant gathering across module
boundaries. That is how the whole design has always been synthesized, and
it explains why the whole design reached only about the module-by-module
figure (52.48 to 56.81 MHz on commit a86a8c9). The lookup region gains 14%
over no region in that style, but nothing in the flat style. `flow/synth.sh`
now flattens `hash_unit` before mapping.

The worst path of run 11c is no longer the grant loop. It runs from a
queue's arrival register through the request, the arbiter's "any request"
term and the bank's sweep read decision into the bank's write port flops,
with the bank at x = 13 far outside the lookup region:

    clk-to-q   0.40   0.40 queues[4].queue.arrival_position_TRELLIS_FF_Q_2.Q
    routing    1.61   5.96 queues[4].queue.arrival_store (73,41) -> (61,50)
    logic      0.18   9.14 banks.banks[3].bank.arbiter.granted_any_..._LUT4_Z.F
    logic      0.18   9.83 banks.banks[3].bank.sweep_read_LUT4_Z.F
    routing    1.94  12.81 banks.banks[3].bank.sweep_read_LUT4_D_Z[1] (40,55) -> (13,59)
    routing    1.45  14.44 -> (43,55)
    setup      0.00  14.44 banks.banks[3].bank.ram.write_a_..._TRELLIS_FF_DI...
    2.98 ns logic, 11.46 ns routing

The sweep reads only in a cycle without a lookup request at its bank, so its
decision hangs on the queues' requests of the same cycle, like the grant.
Both paths are near 14 ns, so neither the region nor the synthesis style
brings the unit to its 100 MHz aim.
