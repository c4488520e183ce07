# Lock-step references at the revision-3 timing

The lock-step checks run a unit's current RTL beside a renamed copy of its own
sources at a reference commit, drive both from the unit bench and compare every
output port in every cycle. The engine, hash and output references were taken
before the revision-3 ports and timing, so the wrappers no longer built. For
example, `make engine-lockstep ENGINE_REFERENCE_COMMIT=96fda14` stopped with

    %Error-PINNOTFOUND: tb/engine/page_engine_lockstep.sv:131:6: Pin not found: 'command_ready'

Commit 96fda14 is the first with the revision-3 RTL of every unit, and each
check now takes its reference from it.

## Changes

| Check | Reference | Wrapper and makefile |
|---|---|---|
| `make engine-lockstep` | f787027 to 96fda14 | `abort_slot` and `command_taken` in place of `command_ready`, commands counted on `command_valid`, page starts counted, the page start record compared only with `page_start` |
| `make hash-lockstep` | a86a8c9 to 96fda14 | `insert_second`, `insert_position` and `result_second` added, a run with no results fails, `HASH_LOCKSTEP_RTL` names the unit's sources |
| `make output-lockstep` | 921c21e to 96fda14 | `abort_slot`, `command_taken`, `completion_post` and `completion_taken` in place of the held valid and ready, 251 output bits |
| `make link-tx-lockstep` | d7f6ad3 to 96fda14 | `LINK_TX_LOCKSTEP_RTL` names the transmitter's sources, and the build folder can be overridden |

The engine on this commit differs from 96fda14 in two ways. The page start
record (`page_start_slot`, `page_start_id`, `page_start_crc`,
`page_start_threshold`, `page_start_status`) is loaded from the next slot in
every cycle, and a local copy `stored_position` feeds the pending store in
place of `request_position`. The record is defined only in the cycle
`page_start` is asserted, and the output unit samples it only then, so the
wrapper compares those five ports in the cycles in which either engine asserts
`page_start`. The other 176 output bits are compared in every cycle out of
reset.

The hash unit, output unit and transmitter RTL on this commit is the same as
at 96fda14, so those three checks now compare a unit with its own copy. They
pass by construction today and guard later changes. The hash check and the
transmitter's reference netlist read the current `lzo_pkg`, so a change to a
package constant would reach both sides and go unseen.

## Runs

All runs use Verilator 5.046 and Yosys 0.69 on the RTL of commit fe6f1f7 with
the wrappers and makefiles of this change. Times are wall clock, build
included.

| Command | Time | Compared | Result |
|---|---|---|---|
| `make engine-lockstep` | 5 min 52 s | seed 1: 3,371,890 cycles, 852 page starts; seed 2: 3,351,979 cycles, 852 starts; seed 7 long: 35,059,029 cycles, 8,212 starts | pass, no difference |
| `make hash-lockstep` | 4 min 57 s | 427,741 and 430,912 cycles with hand-back, 429,951 and 429,296 without (seeds 1 and 2) | pass, no difference |
| `make output-lockstep` | 34 s | seed 1: 629,517 `core_clk` and 1,049,149 `tx_clk` edges; seed 2: 640,116 and 1,066,814; seed 3 long: 1,532,911 and 2,554,754 | pass, no difference |
| `make link-tx-lockstep` | 52 s | 400,000 ns (about 66,700 `tx_clk` cycles), 4,800,000 output samples per seed, seeds 1 and 2 | pass, no difference |
| `make link-tx-lockstep LINK_TX_REFERENCE_COMMIT=d7f6ad3` | 49 s | as above | pass, no difference |

Excerpts:

    lockstep: 35059029 cycles compared, 20512102 requests, 1802392 commands, 8212 page starts, 0 cycles with a difference
    PASS: lockstep against the reference engine
    lockstep: 427741 cycles compared, 372860 results, 0 cycles with a difference
    hash-lockstep: hand-back 1, seed 1 matches the reference
    lockstep: 1532911 core and 2554754 tx cycles compared, 325449 commands, 1140 completions, 412904 reads, 0 core and 0 tx edges with a difference
    lockstep link_tx: 4800000 output samples, 0 differences
    link-tx-lockstep: seed 2 matches commit 96fda14

The run against d7f6ad3 was made before the transmitter's reference was moved.
It shows that the revision-3 changes to `link_tx` (the occupancy copy and the
flopped end-of-frame flag) keep every output on this bench.

With the record compared in every cycle (a copy of the wrapper in the build
folder, seed 1 short run), 3,370,526 of 3,371,890 cycles differ, and the run
with the record compared only at `page_start` has none. The record therefore
differs from 96fda14 only outside the cycles in which it is defined.

## Planted faults

Each check was run once on a copy of the current RTL with one compare moved by
one, made with `sed` in `build/planted/`:

| Check | Planted line | First difference | Result |
|---|---|---|---|
| engine | `stored_position < skip_position` becomes `<=` in `pending_store` | cycle 2,407,421 of seed 1, `literal_read_grant` | caught, 31 s |
| hash unit | `tail_position < bound` becomes `<=` in `lookup_queue` | bench cycle 526, stream 3 `credit_count` | caught, 1 min 58 s |
| output unit | `value[3:0] <= limit[3:0]` becomes `<` in `at_most` | `tx_clk` edge 5,104, `completion_length` 0ddd against 0ddb | caught, 20 s |
| transmitter | `fifo_count >= 5'd6` becomes `>= 5'd7` in the frame start | 1,265.8 ns, `tx_word` | caught, 50 s |

The commands:

    make engine-lockstep ENGINE_LOCKSTEP_RTL=build/planted/engine/page_engine.sv \
      ENGINE_LOCKSTEP_BUILD=build/engine/lockstep-planted ENGINE_LOCKSTEP_RUNS=1
    make hash-lockstep HASH_LOCKSTEP_RTL="build/planted/hash/hash_bank_ram.sv ... build/planted/hash/hash_unit.sv" \
      HASH_LOCKSTEP_BUILD=build/hash/lockstep-planted HASH_LOCKSTEP_HAND_BACK=1 HASH_LOCKSTEP_SEEDS=1
    make output-lockstep OUTPUT_LOCKSTEP_RTL="rtl/pkg/lzo_pkg.sv ... build/planted/output/output_unit.sv" \
      OUTPUT_LOCKSTEP_BUILD=build/output/lockstep-planted OUTPUT_LOCKSTEP_RUNS=1
    make link-tx-lockstep LINK_TX_LOCKSTEP_RTL="build/planted/link_tx/tx_gearbox.sv build/planted/link_tx/link_tx.sv" \
      LINK_TX_LOCKSTEP_BUILD=build/link-tx-lockstep/planted LINK_TX_LOCKSTEP_SEEDS=1

Excerpts:

    ERROR lockstep: cycle 2407421: ports differ from the reference: request 1/1 cfa/cfa ... grant 1/0 ...
    engine-lockstep: FAIL: seed 1 short run (see build/engine/lockstep-planted/run-1.log)
    ERROR lockstep: ports differ from the reference: credit 00001000/00000000 result_valid 00/00 ...
    hash-lockstep: FAIL: hand-back 1, seed 1 (see build/hash/lockstep-planted/hand-back-1-seed-1.log)
    lockstep: 637561 core and 1062556 tx cycles compared, 96766 commands, 580 completions, 219829 reads, 548537 core and 914214 tx edges with a difference
    output-lockstep: FAIL: seed 1 short run (see build/output/lockstep-planted/run-1.log)
    lockstep link_tx: FAIL: tx_word differs in 286038 samples
    link-tx-lockstep: FAIL: seed 1 against 96fda14

Once the outputs part, the bench answers the planted unit, and the reference
sees inputs that do not follow from its own outputs. In the engine and hash
runs an assertion of the reference then stops the simulation (an issue
overwrote a stored position, more than 8 entries in a queue), so no closing
line is printed, and the target fails on the missing pass line. The hash and
output faults were also caught by the benches' own checks, while the engine
fault passed the engine bench's checks up to the stop and was seen only by the
lock-step compare.

## Not checked

The checks compare one unit with one commit on its own bench's traffic and
are not equivalence proofs. The transmitter's reference is a netlist of the
96fda14 sources, so the check also relies on the synthesis flow. The planted
hash fault was run with hand-back on and seed 1 only, and each other planted
fault on one seed.

## References moved to commit 813bea6

After the 16 tags, the landed page signals and the registered slot flags
changed the hash unit, output unit and engine, the references of their
checks were moved to commit 813bea6, whose RTL of these units is the current
one, so the checks now compare each unit with its own copy and guard later
changes.

    make -j3 -k engine-lockstep hash-lockstep output-lockstep

| Check | Result |
|---|---|
| `make engine-lockstep` | passed: seed 1 compared 3,379,564 cycles with no difference, and seeds 2 and 7 (long) matched |
| `make output-lockstep` | passed: seeds 1, 2 and 3 (long), up to 1,531,069 `core_clk` and 2,551,685 `tx_clk` cycles with no difference |
| `make hash-lockstep` | failed: hand-back on, seed 1 matched; seed 2 compared 335,376 cycles with no difference, but the bench's own checks failed two tests, so the target stopped there |

The failure is the hash bench's, not the compare's. At seed 2 its test "core
reset in mid-traffic" (DR-09) sees stream 3 hold 10 credits for about 20
cycles after the reset, and the test of requests arriving at the end of the
clear fails with it. The plain bench (`Vhash_banks_tb --seed=2
+verilator+rand+reset+2`) fails the same way on commit 813bea6, passes all
21 tests on commit 344f867 with eight tags, and passes all 22 on commit
813bea6 at seeds 3 to 6. CI runs seed 1, which passes. The cause was not
found: the sweep's timing changes the traffic at the moment of the reset, so
the 16-tag change may only have exposed it. It is listed in the README's
known issues.

## Hash bench at seed 2

The failure at seed 2 was in the hash bench, not in the hash unit. The bench's
engine stand-in keeps the engine's arrival registers for `credit_count` and
`table_ready` as a two-entry pipe, and its reset routine did not clear it. The
test "core reset in mid-traffic" holds the reset for one to five cycles, and a
one-cycle reset empties only one entry. At seed 2 the first reset of that test
lasted one cycle, and the other entry still held the 2 credits that
`credit_count` had returned for stream 3 in the cycle before the reset, in
epoch 0 while the stream was in epoch 1. After the reset the stand-in was in
epoch 0 with 8 credits, counted the old credits as its own and held 10.

    reset 0 at cycle 319493
      ERROR at cycle 319494: stream 3 holds 10 credits

In the design a core reset clears the hash unit's `credit_count` and the
engine's `arrived_credit_count` and `arrived_credit_epoch`, as the
specification's section Reset requires, so no credit crosses a reset. The
bench now clears the stand-in's arrival registers when the reset is asserted
and checks that `credit_count` is 0 for every stream in each reset cycle.
`make hash-test` runs seeds 1 and 2 (`HASH_TEST_SEEDS`), each with and without
hand-back, and the coverage run keeps the first seed. No RTL changed.

The 16 tags did not cause the fault but made it likely. With eight tags
(commit 344f867) none of the 160 resets of seeds 1 to 10 met a credit in the
stand-in's arrival registers, while on commit f558445 12 of 170 did. The
bench of commit 344f867 has the same fault, but at seeds 1 to 40 no one-cycle
reset met such a credit.

| Bench | Seeds | Hand-back on | Hand-back off |
|---|---|---|---|
| commit f558445 | 1 to 8 | fails at 2 and 8 | fails at 6 |
| commit f558445 | 9 to 40 | fails at 9 | fails at 34 and 36 |
| commit 344f867 | 1 to 40 | passes | not run |
| this change | 1 to 40 | passes, 22 of 22 tests | passes, 22 of 22 tests |

Every failure on commit f558445 is the same test with a stream holding 9 to
12 credits. Two planted faults show the checks fail:

| Planted fault | Result |
|---|---|
| the bench before this change, built by `make hash-test` in its own build folder | seed 1 passes, seed 2 fails 2 tests and make stops with an error |
| `credit_count <= '0` in the reset branch of a copy of `lookup_queue` replaced by `credit_count <= credit_count` | "credit during reset" at seeds 1 and 2, 2 tests fail at each |

After the change, on the RTL of commit f558445:

| Command | Time | Result |
|---|---|---|
| `make hash-test` | 14 s | seeds 1 and 2, 22 of 22 with and without hand-back |
| `make hash-lockstep` | 3 min 41 s | 333,657 to 335,753 cycles compared per run, seeds 1 and 2, hand-back on and off, no difference |
| `make hash-mutant` | 7 min 22 s | 17 of 17 faults caught (seed 1) |
| `make hash-test-long` | 23 s | seed 7, 22 of 22 with hand-back |
| `make hash-pair-test` | in `make test` | 12 of 12 with and without hand-back |
| `make test` | 5 min 40 s | 25 stages finished, `mutation-test` 7 rows caught and M003 skipped as equivalent |

The mutants and the paired-lookup bench run at seed 1 only. Seeds 3 to 40
were run by hand, not by a make target.
