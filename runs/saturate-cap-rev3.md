# Saturation run and the page cap

`make saturate` offers 140,000 hammer pages a second. On the RTL of commit
9729aa5 it completed 128,131 pages a second with a largest latency of
132.4 us, but pointer page 69943 took 5,271 engine cycles (5,261 from its
`page_start`) against the 5,234-cycle cap. The run was repeated unchanged on
commit 117ec11 and gave the same figures.

## Where the cycles went

The top-level bench now breaks each page's cycles down by what held issue
(`--breakdown`) and prints one page cycle by cycle (`--trace-page ID`). Its
taps read the engine's issue condition, the lookup queue's grant register
and every bank arbiter's requests, ports and bookings, and they change no
figure of the run. Each refused head is attributed to what held each port of
its bank in the grant cycle: another head, a second, a kept insert of the
stream itself or of another stream, a sweep erase or a reservation. The
refused heads counted this way equal the queues' `conflict` counts (373 and
143.7 below).

    class            cycles  start    own  issued credits    cmdq  extend restart flushed  window    tail   final   other restarts flushes   skips grants refused discards  alone
    pointer mean       4582   10.0   4572  4099.6   442.3     0.0    12.7     0.5     0.0     4.3    11.9     1.0     0.0      0.7     0.7   506.1   3936   143.7    127.0  165.7
    69943 pointer e5   5271   10.0   5261  4094.0  1128.0     0.0    21.0     0.0     0.0     3.0    14.0     1.0     0.0      1.0     1.0   504.0   3846   373.0    202.0  393.0

The page issued as many positions as any pointer page and had no restart,
window or command-queue wait. The command queue never stopped issue
(`cmdq` 0), so the output unit exerted no back-pressure, and the wait between
pages was the usual 10 cycles. The whole excess, 686 cycles, is waiting for
credits. The trace shows these waits spread evenly over the page, 31 to 75 in
every 250 cycles, and each one follows a refusal: the credit register runs
at 0 or 1 at one issue a cycle, so nothing absorbs a late entry. A queue
hands out at most two entries per presentation, the issue rate, so every
refused head costs 2 issue cycles and every head granted without its second
costs 1. On this page that rule gives 2 x 373 + 393 = 1,139 cycles against
1,128 measured, and 453 against 442 on the mean pointer page.

The page's lookups fall on bank 5 38% of the time. Pointer pages hold 512
eight-byte pointers with common high bytes, so the positions at the high
bytes of every pointer hash alike. Page 69942, a pointer page on engine 7 in
the same phase and started at the same time, puts 28% of its lookups on bank
5 as well (the bank is the hash nibble XOR twice the stream). The ports its
refused heads lacked:

| Ports held by | Page 69943 | Mean pointer page |
|---|---:|---:|
| another head on both | 35 | 8.8 |
| a second on at least one | 214 | 57.8 |
| kept inserts or an erase on the rest | 124 | 77.1 |
| total | 373 | 143.7 |

In 57% of its refusals another stream's second had taken a port that the
head needed. A head and its second took one turn together in each bank's
round-robin order, so a stream's second went ahead of the heads of every
stream after it.

## Cause

The cap's latency arithmetic is sound, but nothing in the specification
bounds the refusal term it relies on. The specification's cost table said
that "a refusal delays only its grant until the 8 credits are spent", and the
request queue section that "the spare entry absorbs a refusal". Neither
holds at one issue a cycle, as the figures above show. A page's own cycles
are about 4,100 issued positions, 10 between pages and a few dozen for
extensions and the tail, which leaves about 1,090 cycles of refusal cost
under the cap. Page 69943 needed 1,128.

The RTL also lost cycles it need not. A refused head costs twice what a
refused second costs, yet the arbiter let a stream's second take a port ahead
of another stream's head.

## Fix

Each bank arbiter now serves every head before any second, with the same
per-phase round-robin order among the heads and then among the seconds
(`rtl/hash/bank_arbiter.sv`, the requester counts in its first `always_comb`,
lines 91 to 129). A second counts every requesting head plus the seconds of
the pairs before it, from one head count shared by the four seconds. No
port, register or other unit changes. The cycle model has the rule in its
registered variant (`--pair-order` restores the old order), the pipeline
Murphi model grants heads first, and the hash unit bench's reference arbiter
checks the new order in every grant cycle.

The specification now gives the refusal cost in the cost table and the
request queue section, serves heads first in section Grants and results, and
states in section Throughput and latency that the conflict term is not
bounded, with the model figures below. The README lists it as a known issue.

## Figures

Top-level runs, 2,000 pages, seed 1. Before is commit 117ec11 for
`make saturate` (rerun here) and runs/checks-9729aa5.md for the others,
whose RTL is the same.

| Run | Completed (pages/s) | Largest latency | Text mean | Pointer mean | Slowest page | Over the cap |
|---|---:|---:|---:|---:|---:|---:|
| `make saturate`, before | 128,131 | 132.4 us | 4,777 | 4,582 | 5,271 | 1 |
| `make saturate`, after | 129,557 | 134.5 us | 4,730 | 4,528 | 5,111 | 0 |
| `make hammer`, before | 120,006 | 72.0 us | 4,723 | 4,523 | 5,070 | 0 |
| `make hammer`, after | 120,008 | 70.2 us | 4,678 | 4,468 | 4,937 | 0 |
| `make fullrate`, before | 119,986 | 114.1 us | 4,557 | 4,347 | 4,814 | 0 |
| `make fullrate`, after | 119,989 | 113.5 us | 4,537 | 4,321 | 4,819 | 0 |

In the saturation run after the change page 69943 (now on engine 7) has 188
refused heads and 610 heads granted alone, and waits 969 cycles for credits.
The mean pointer page has 88.7 refused heads instead of 143.7 and waits 388
cycles instead of 442. Text pages of the hammer run now meet the 4,700-cycle
design aim. The saturation run's largest latency rises by 2.1 us because the
engines complete more pages a second against the same offered load.

Cycle model, `lzo_model eight --registered --hand-back --skip-drop` with the
options named, on commit 45fb64d's model. Before is `--pair-order`, or
runs/sweep-tags.md where marked. Each cell gives text mean, pointer mean and
slowest page.

| Feed | Before | After |
|---|---|---|
| hammer, 4,000 pages, `--interval 625` | 4,793, 4,543, 5,107 (sweep-tags) | 4,751, 4,487, 5,002 |
| mixed, 4,000 pages, `--interval 625` | 4,639, 4,377, 4,950 (sweep-tags) | 4,617, 4,348, 4,911 |
| mixed, 2,000 pages, `--interval 625 --dispatch` | 4,634, 4,371, 4,924 (sweep-tags) | 4,613, 4,342, 4,878 |
| hammer, 2,000 pages, `--interval 536 --dispatch` (140,000 pages/s) | 4,838, 4,595, 5,200 | 4,795, 4,541, 5,007 |
| hammer, 4,000 pages, back to back | 4,838, 4,594, 5,108 (sweep-tags) | 4,795, 4,540, 5,038 |
| mixed, 4,000 pages, back to back | 4,822, 4,578, 5,058 | 4,783, 4,527, 5,000 |
| hot pair: streams 5 and 7 on bank 5, `--interval 625` | 4,809, 5,009, 5,274, 8 pages over | 4,759, 4,798, 5,015, none over |
| hot four: streams 1, 3, 5 and 7 on bank 4, `--interval 625` | 4,826, 5,351, 5,487, 156 pages over | 4,778, 5,186, 5,258, 11 pages over |

The model's slowest page at 140,000 pages a second, page 800 on stream 2, is
the same case as the RTL's: it and page 802 on stream 0 put 28% of their
lookups on bank 3. Back to back on the mixed corpus one short page now waits
4,219 cycles for `table_ready` and still ends within the cap, where the old
order had no wait.

The hot feeds are built with `model/tools/hot_bank_feed.py` from
`corpus_gen --seed 1 --class pointer --count 1000` and
`corpus_gen --seed 1 --class text --count 400`, 40 rounds of eight pages:

    model/tools/hot_bank_feed.py pointer.bin text.bin 5 5,7 40 pair.bin
    model/tools/hot_bank_feed.py pointer.bin text.bin 4 1,3,5,7 40 four.bin

The hot pair uses pointer pages 268 and 440 (38.8% and 26.8% of their
lookups on bank 5), the hot four pages 344, 884, 347 and 973 (28% each on
bank 4). Four such pages of one phase on one bank still pass the cap and the
4,995-cycle mean, so the fix narrows the conflict term but does not bound it.
Bounding it would take a larger change, such as a deeper queue that lets a
skip drop the positions inside a match before they are presented, or a
mapping that spreads a page's repeated words over more banks.

## Size

The hash unit alone through `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --85k --package CABGA381 --out-of-context --pack-only`:

| Hash unit | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---:|---:|---:|
| commit 117ec11 | 18,701 | 240 | 20,495 | 15,129 |
| heads first, one mask per requester (commit e9a2a2c) | 19,092 | 240 | 20,886 | 15,129 |
| heads first, shared head count (committed) | 18,780 | 240 | 20,574 | 15,129 |

The change adds 79 logic cells, about 5 in each of the sixteen arbiters, and
no wire between units.

## Checks

    make saturate ; make hammer ; make fullrate
    build/sim/obj/bench --scenario hammer --seed 1 --pages 2000 --offered-rate 140000 --breakdown [--trace-page 69943]
    make hash-test hash-pair-test model-test
    make hash-mutant-pair-order ; make hash-pair-mutant
    make -j2 test
    make model
    make mutation-check
    make hash-lockstep engine-lockstep output-lockstep

`make hash-test` passed 22 tests with and without hand-back, `make
hash-pair-test` all 12 tests at both settings (longest wait of any stream 18
to 20 cycles against the bound of 96), `make model-test` 58 tests, and
`make -j2 test` finished all 25 stages. The new planted fault pair-order of
`make hash-mutant` puts back the order in which a stream's head and its
second took one turn together, and the bench's reference arbiter rejects it:

    ERROR at cycle 599: bank 12 grants 0x02, expected 0x04 (requests 0x06, ports 0x2)
    hash-mutant: mutant pair-order caught

The paired-lookup bench passed with the old order and checks no grant order,
so `make hash-pair-mutant` leaves this fault out, with its reason in
mk/hash_pair.mk. `make -k -j3 hash-pair-mutant` then fails on two of its 14
faults:

    hash-pair-mutant: FAIL: the bench passed with no-lookup-cancel
    hash-pair-mutant: FAIL: arbiter-hand-back-kept stopped the run before a check of the bench failed

The bench caught no-lookup-cancel at seed 1 only by chance hits in its random
traffic, which the new grant order no longer makes. Seeds 2 and 3 still catch
it (`expected a miss, got a hit`), and on commit 117ec11 seed 1 catches it.
The seed was left at 1 and the miss is listed in the README. The second miss
is older: on commit 117ec11 the fault also stops the run on the bank's
assertion that a port is read and written in one cycle.

`make mutation-check` passes; no row of tests/mutation/faults.tsv names a
line of the arbiter.

`make hash-lockstep` now fails against commit 813bea6, as it must. Its first
test with hand-back at seed 1 reports different `credit_count`,
`result_valid`, `result_position` and `conflict` within a few cycles of
random traffic, whenever a second and another stream's head ask one bank
with one port free. The bench's traffic then follows the new unit's credits,
and the reference queue overflows its 8 entries and stops the run:

    ERROR lockstep: ports differ from the reference: credit 02000200/02000000 result_valid df/df ...
    %Error: lookup_queue.sv:351: Assertion failed in TOP.hash_banks_tb.lockstep.reference.queues[5].queue: lookup_queue_reference 5: more than 8 entries

The page engine and the output unit, whose sources did not change, still
match commit 813bea6 in every cycle (`make engine-lockstep`,
`make output-lockstep`):

    lockstep: 3379564 cycles compared, 1972025 requests, 176907 commands, 852 page starts, 0 cycles with a difference
    lockstep: 35026027 cycles compared, 20512570 requests, 1802171 commands, 8212 page starts, 0 cycles with a difference
    lockstep: 1531069 core and 2551685 tx cycles compared, 325501 commands, 1140 completions, 412359 reads, 0 core and 0 tx edges with a difference

`make model` passed every run with heads granted first:

    model: slot_protocol: pass, 1566985 states in 34 s
    model: lookup_pipeline: pass, 3742005 states in 197 s
    model: lookup_pipeline_long_epoch: pass, 4098959 states in 233 s
    model: lookup_pipeline_no_hand_back: pass, 3743021 states in 189 s
    model: lookup_pipeline_slow_sweep: pass, 4065343 states in 201 s
    model: lookup_pipeline_short: pass, 2298623 states in 113 s

## Not run

The change was not reviewed the way the design review covers changes to the
architecture. Place and route and out-of-context timing of the hash unit were
not run, and the arbiter's grant path now has a head count in front of each
second's count. The transmitter and completion queue lock-step checks were
not run, because their units did not change. `make model-cycles-eight`
(runs/model-cycles-eight.md keeps the old order's figures), `make model-bad`,
`make coverage` and `make netlist-smoke` were not run. The runs above were
made on one seed.
