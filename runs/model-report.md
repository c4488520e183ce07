# Model report

This run record holds the compression ratio, raw fallback share and engine cycle estimate that the bit-exact model gives over generated corpora. The cycle estimate is described in the model's README, section Cycle estimate.

Revision: 92ccdd088565c6cc03f9886abe0229587379c2f4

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
| pointer | 1.00 | 6 | 4,018 | 4,117 | 1.02 | 0 | 0 | fullrate.bin page 4789 |
| text | 1.00 | 6 | 3,993 | 4,097 | 1.03 | 0 | 0 | fullrate.bin page 2068 |
| random | 1.00 | 6 | 179 | 179 | 22.88 | 0 | 0 | fullrate.bin page 4 |
| zero | 1.00 | 6 | 608 | 1,047 | 6.74 | 0 | 0 | fullrate.bin page 3521 |
| boundary | 1.00 | 6 | 849 | 3,167 | 4.83 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 1.00 | 8 | 4,075 | 4,305 | 1.01 | 0 | 0 | fullrate.bin page 3551 |
| text | 1.00 | 8 | 4,082 | 4,187 | 1.00 | 0 | 0 | fullrate.bin page 2313 |
| random | 1.00 | 8 | 181 | 181 | 22.63 | 0 | 0 | fullrate.bin page 4 |
| zero | 1.00 | 8 | 608 | 1,412 | 6.73 | 0 | 0 | fullrate.bin page 3421 |
| boundary | 1.00 | 8 | 856 | 3,207 | 4.79 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 0.91 | 6 | 4,402 | 4,581 | 0.93 | 0 | 0 | fullrate.bin page 4572 |
| text | 0.91 | 6 | 4,349 | 4,486 | 0.94 | 0 | 0 | fullrate.bin page 1813 |
| random | 0.91 | 6 | 196 | 213 | 20.90 | 0 | 0 | fullrate.bin page 363 |
| zero | 0.91 | 6 | 609 | 1,047 | 6.73 | 0 | 0 | fullrate.bin page 3521 |
| boundary | 0.91 | 6 | 907 | 3,452 | 4.51 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 0.91 | 8 | 4,445 | 4,596 | 0.92 | 0 | 0 | fullrate.bin page 3261 |
| text | 0.91 | 8 | 4,437 | 4,570 | 0.92 | 0 | 0 | fullrate.bin page 9813 |
| random | 0.91 | 8 | 198 | 215 | 20.69 | 0 | 0 | fullrate.bin page 363 |
| zero | 0.91 | 8 | 609 | 1,412 | 6.73 | 0 | 0 | fullrate.bin page 3421 |
| boundary | 0.91 | 8 | 916 | 3,514 | 4.47 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 0.86 | 6 | 4,654 | 4,872 | 0.88 | 876 | 0 | fullrate.bin page 7182 |
| text | 0.86 | 6 | 4,579 | 4,753 | 0.89 | 40 | 0 | fullrate.bin page 9956 |
| random | 0.86 | 6 | 207 | 226 | 19.79 | 0 | 0 | fullrate.bin page 1317 |
| zero | 0.86 | 6 | 609 | 1,047 | 6.73 | 0 | 0 | fullrate.bin page 3521 |
| boundary | 0.86 | 6 | 947 | 3,649 | 4.33 | 0 | 0 | boundary.bin page 15 (zero-prefix) |
| pointer | 0.86 | 8 | 4,686 | 4,851 | 0.87 | 1,157 | 0 | fullrate.bin page 4572 |
| text | 0.86 | 8 | 4,665 | 4,814 | 0.88 | 1,053 | 0 | fullrate.bin page 9640 |
| random | 0.86 | 8 | 209 | 228 | 19.60 | 0 | 0 | fullrate.bin page 1317 |
| zero | 0.86 | 8 | 609 | 1,412 | 6.72 | 0 | 0 | fullrate.bin page 3421 |
| boundary | 0.86 | 8 | 954 | 3,713 | 4.29 | 0 | 0 | boundary.bin page 15 (zero-prefix) |

### Work per page

Mean counts per page at g = 1.00 and D = 6. Issued positions are kept or squashed. Extension reads count both page copies, and copy A reads are the scan, literal, zero-run and current-side extension reads.

| Class | Issued | Kept | Squashed | Inserts | Matches | Zero runs | Restarts | Literal bytes | Literal reads | Extension reads | Copy A reads |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| pointer | 3937 | 1585 | 2352 | 1562 | 485 | 22 | 24 | 1077 | 954 | 1225 | 2151 |
| text | 3888 | 2019 | 1870 | 2019 | 437 | 0 | 49 | 1609 | 647 | 521 | 1454 |
| random | 176 | 172 | 0 | 172 | 0 | 0 | 0 | 0 | 0 | 0 | 127 |
| zero | 35 | 35 | 1 | 33 | 1 | 2 | 0 | 37 | 8 | 83 | 605 |
| boundary | 663 | 482 | 180 | 479 | 32 | 3 | 4 | 1154 | 187 | 236 | 552 |

## Findings

- 876 of 2,487 pointer pages exceed the 4,700-cycle cap at g = 0.86 and D = 6 (worst 4,872).
- 40 of 4,022 text pages exceed the 4,700-cycle cap at g = 0.86 and D = 6 (worst 4,753).
- 1,157 of 2,487 pointer pages exceed the 4,700-cycle cap at g = 0.86 and D = 8 (worst 4,851).
- 1,053 of 4,022 text pages exceed the 4,700-cycle cap at g = 0.86 and D = 8 (worst 4,814).
