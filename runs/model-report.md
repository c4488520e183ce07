# Model report

This run record holds the compression ratio, raw fallback share and engine cycle estimate that the bit-exact model gives over generated corpora. The cycle estimate is described in the model's README, section Cycle estimate.

Revision: 64d2843ad4c25ba9ddd905fe1f7e668c7af1e9e7

The corpora and the tables were made with these commands, run from the repository root with the tools in `build/model/` (`make model-report` runs them all):

    corpus_gen --seed 1 --mix fullrate --count 10000 build/model/report/fullrate.bin
    corpus_gen --seed 1 --boundary build/model/report/boundary.bin
    lzo_model report --threshold 3584 --threshold 4096 --grant 1.00 --grant 0.91 --grant 0.86 --decision 6 --decision 8 --seed 1 build/model/report/fullrate.bin build/model/report/boundary.bin

## Compression

Stream ratio is input bytes over LZO1X stream bytes. Sent ratio is input bytes over payload bytes after the raw fallback, so it never falls below 1.

### Threshold 3,584

| Class | Pages | Stream bytes | Sent bytes | Stream ratio | Sent ratio | Raw pages | Raw share |
|---|---:|---:|---:|---:|---:|---:|---:|
| pointer | 2,487 | 5,257,264 | 5,257,264 | 1.938 | 1.938 | 0 | 0.0% |
| text | 4,022 | 10,950,833 | 10,950,833 | 1.504 | 1.504 | 0 | 0.0% |
| random | 2,006 | 8,256,696 | 8,216,576 | 0.995 | 1.000 | 2,006 | 100.0% |
| zero | 1,485 | 99,219 | 99,219 | 61.304 | 61.304 | 0 | 0.0% |
| boundary | 29 | 85,551 | 86,803 | 1.388 | 1.368 | 16 | 55.2% |
| all | 10,029 | 24,649,563 | 24,610,695 | 1.667 | 1.669 | 2,022 | 20.2% |

### Threshold 4,096

| Class | Pages | Stream bytes | Sent bytes | Stream ratio | Sent ratio | Raw pages | Raw share |
|---|---:|---:|---:|---:|---:|---:|---:|
| pointer | 2,487 | 5,257,264 | 5,257,264 | 1.938 | 1.938 | 0 | 0.0% |
| text | 4,022 | 10,950,833 | 10,950,833 | 1.504 | 1.504 | 0 | 0.0% |
| random | 2,006 | 8,256,696 | 8,216,576 | 0.995 | 1.000 | 2,006 | 100.0% |
| zero | 1,485 | 99,219 | 99,219 | 61.304 | 61.304 | 0 | 0.0% |
| boundary | 29 | 85,551 | 85,494 | 1.388 | 1.389 | 5 | 17.2% |
| all | 10,029 | 24,649,563 | 24,609,386 | 1.667 | 1.669 | 2,011 | 20.1% |

## Cycle estimate

Cycles are `core_clk` cycles of one engine per page at threshold 3,584, with grant probability g and decision latency D. The budget is 5,000 cycles a page and the per-page cap of the latency bound is 4,700. A raw page ends at its abort, and its 512-cycle raw copy is taken as overlapped with the next page.

| Class | g | D | Mean | Worst | Bytes per cycle | Over 4,700 | Over 5,000 | Worst page |
|---|---:|---:|---:|---:|---:|---:|---:|---|
| pointer | 1.00 | 6 | 4,134 | 4,206 | 0.99 | 0 | 0 | fullrate.bin page 45 |
| text | 1.00 | 6 | 4,268 | 4,421 | 0.96 | 0 | 0 | fullrate.bin page 5587 |
| random | 1.00 | 6 | 456 | 467 | 8.99 | 0 | 0 | fullrate.bin page 826 |
| zero | 1.00 | 6 | 751 | 1,051 | 5.46 | 0 | 0 | fullrate.bin page 6452 |
| boundary | 1.00 | 6 | 1,055 | 3,393 | 3.88 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 1.00 | 8 | 5,601 | 6,650 | 0.73 | 2,027 | 2,009 | fullrate.bin page 4899 |
| text | 1.00 | 8 | 4,645 | 4,916 | 0.88 | 995 | 0 | fullrate.bin page 444 |
| random | 1.00 | 8 | 458 | 469 | 8.95 | 0 | 0 | fullrate.bin page 826 |
| zero | 1.00 | 8 | 755 | 1,074 | 5.42 | 0 | 0 | fullrate.bin page 6452 |
| boundary | 1.00 | 8 | 1,097 | 3,700 | 3.73 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 0.91 | 6 | 4,518 | 4,605 | 0.91 | 0 | 0 | fullrate.bin page 1037 |
| text | 0.91 | 6 | 4,625 | 4,783 | 0.89 | 229 | 0 | fullrate.bin page 5395 |
| random | 0.91 | 6 | 462 | 476 | 8.87 | 0 | 0 | fullrate.bin page 5699 |
| zero | 0.91 | 6 | 754 | 1,072 | 5.43 | 0 | 0 | fullrate.bin page 6452 |
| boundary | 0.91 | 6 | 1,104 | 3,712 | 3.71 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 0.91 | 8 | 5,563 | 6,527 | 0.74 | 2,323 | 2,010 | fullrate.bin page 7395 |
| text | 0.91 | 8 | 4,935 | 5,208 | 0.83 | 4,011 | 821 | fullrate.bin page 5981 |
| random | 0.91 | 8 | 464 | 478 | 8.84 | 0 | 0 | fullrate.bin page 5699 |
| zero | 0.91 | 8 | 759 | 1,099 | 5.40 | 0 | 0 | fullrate.bin page 6452 |
| boundary | 0.91 | 8 | 1,139 | 3,919 | 3.60 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 0.86 | 6 | 4,769 | 4,910 | 0.86 | 2,442 | 0 | fullrate.bin page 6013 |
| text | 0.86 | 6 | 4,852 | 5,027 | 0.84 | 3,996 | 3 | fullrate.bin page 182 |
| random | 0.86 | 6 | 466 | 482 | 8.80 | 0 | 0 | fullrate.bin page 8801 |
| zero | 0.86 | 6 | 756 | 1,087 | 5.42 | 0 | 0 | fullrate.bin page 6452 |
| boundary | 0.86 | 6 | 1,135 | 3,891 | 3.61 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 0.86 | 8 | 5,613 | 6,569 | 0.73 | 2,487 | 2,076 | fullrate.bin page 2079 |
| text | 0.86 | 8 | 5,129 | 5,394 | 0.80 | 4,022 | 3,823 | fullrate.bin page 3972 |
| random | 0.86 | 8 | 468 | 484 | 8.76 | 0 | 0 | fullrate.bin page 8801 |
| zero | 0.86 | 8 | 761 | 1,112 | 5.38 | 0 | 0 | fullrate.bin page 6452 |
| boundary | 0.86 | 8 | 1,161 | 4,005 | 3.53 | 0 | 0 | boundary.bin page 15 (zero-prefix) |

### Work per page

Mean counts per page at g = 1.00 and D = 6. Issued positions are kept or squashed. Extension reads count both page copies, and copy A reads are the scan, literal, zero-run and current-side extension reads.

| Class | Issued | Kept | Squashed | Inserts | Matches | Zero runs | Restarts | Literal bytes | Literal reads | Extension reads | Copy A reads |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| pointer | 4098 | 1585 | 2513 | 1562 | 485 | 22 | 5 | 1077 | 954 | 1022 | 1986 |
| text | 4037 | 2019 | 2019 | 2019 | 437 | 0 | 40 | 1609 | 647 | 440 | 1427 |
| random | 173 | 172 | 1 | 172 | 0 | 0 | 0 | 0 | 0 | 0 | 265 |
| zero | 61 | 35 | 26 | 33 | 1 | 2 | 1 | 37 | 8 | 1351 | 700 |
| boundary | 645 | 482 | 163 | 479 | 32 | 3 | 5 | 1154 | 187 | 343 | 643 |

## Findings

- pointer pages average 5,601 cycles at g = 1.00 and D = 8, above the 5,000-cycle budget.
- 995 of 4,022 text pages exceed the 4,700-cycle cap at g = 1.00 and D = 8 (worst 4,916).
- 229 of 4,022 text pages exceed the 4,700-cycle cap at g = 0.91 and D = 6 (worst 4,783).
- pointer pages average 5,563 cycles at g = 0.91 and D = 8, above the 5,000-cycle budget.
- 4,011 of 4,022 text pages exceed the 4,700-cycle cap at g = 0.91 and D = 8 (worst 5,208).
- 2,442 of 2,487 pointer pages exceed the 4,700-cycle cap at g = 0.86 and D = 6 (worst 4,910).
- 3,996 of 4,022 text pages exceed the 4,700-cycle cap at g = 0.86 and D = 6 (worst 5,027).
- pointer pages average 5,613 cycles at g = 0.86 and D = 8, above the 5,000-cycle budget.
- text pages average 5,129 cycles at g = 0.86 and D = 8, above the 5,000-cycle budget.
