# Hash unit timing out of context, grade 7

The hash unit runs recorded in "Hash banks, out-of-context timing on grades 8
and 7" were repeated on speed grade 7 with the same sources, the same 100 MHz
target and the same script. Run 8b is the unit before the grant loop was cut,
and run 9b is the unit with the queue update off the loop and the round-robin
order held as a matrix.

    make hash-ooc SPEED=7 SEED=1
    make hash-ooc SPEED=7 SEED=2

## Result

| Run | Seed | Placement estimate | Routed | Router time |
|---|---|---:|---:|---:|
| 8b | 1 | 41.78 MHz | 51.10 MHz | 41 min |
| 9b | 1 | 44.11 MHz | 57.82 MHz | 24 min |
| 9b | 2 | 48.16 MHz | 59.52 MHz | 33 min |

    ooc: core_clk: 57.8 MHz against 100.0 MHz MISSED
    ooc: DP16KD 16/208
    ooc: TRELLIS_COMB 21022/83640
    ooc: TRELLIS_FF 10983/83640
    ooc: TRELLIS_RAMW 48/10455

The netlist is the grade-8 netlist. On grade 7 the unit misses the 75 MHz
`core_clk` as well as the 100 MHz target, by 21% to 23% on run 9b. Seed 2
has the same worst path as seed 1 (16.80 ns, 13.16 ns of it routing), from
queue 1 through the arbiter LUTs of banks 5 and 6 into queue 5.

The worst path of run 8b (19.57 ns) ran from the arrival register of queue 7
through the skip compare, the arbiter and the grant into the queue's write
index. The worst path of run 9b, seed 1 (17.30 ns, 3.64 ns of logic and 13.65
ns of routing) runs from a front entry of queue 4 through its skip compare and
head select, the arbiter LUTs of banks 0 and 3 and the grant gathering into
the departure register of queue 0:

    clk-to-q   0.46   0.46 queues[4].queue.restart_..._TRELLIS_FF_Q.Q
    logic      0.40   1.82 ..._CCU2C_..._COMB0.FCO                    (skip compare)
    logic      0.21   4.03 queues[4].queue.restart_..._LUT4_.F        (head select)
    logic      0.21   5.47 banks.banks[1].bank.after_grant_..._LUT4_.F
    routing    3.25   8.72 -> banks.banks[0].bank....                   (request to the bank)
    ...        (two arbiter LUTs in bank 0 and four in bank 3)
    logic      0.21  13.41 refused_..._LUT4_.F                          (grant gathering)
    routing    1.92  15.34 -> refused_..._LUT4_.D
    logic      0.21  17.17 queues[0].queue.restart_..._LUT4_.F
    setup      0.00  17.30 queues[0].queue.restart_..._TRELLIS_FF_.DI

## Not checked

Run 9a (the queue change without the arbiter matrix) was not placed on grade
7, and run 8b was not run on seed 2.
