# Full-rate and hammer runs

## Runs on commit b381d4c

The three targets ran again on commit b381d4c, whose RTL is that of commit
93b51b4 with the page write register beside each engine and the extra output
buffer read stage. Every completion matched the model, every payload decoded,
and no page failed.

| Run | Offered (pages/s) | Completed (pages/s) | Largest latency (us) | Bank conflict cycles | Result |
|---|---:|---:|---:|---:|---|
| fullrate | 120,000 | 119,985 | 108.9 | 352,805 | pass |
| hammer | 120,000 | 119,994 | 88.6 | 861,036 | pass |
| saturate | 140,000 | 122,598 | 143.1 | 871,539 | pass |

The read stage adds a cycle to every completion frame and the write
register moves each page's completion by a few cycles, so the figures differ
slightly from those below.

## Runs on commit 75f7034

The same three targets ran again on commit 75f7034, after the units were
rebuilt for size and the engine stopped restarting after short matches
(runs/ooc-engine-grade8.md). The settings are those of the runs below. Every
completion matched the model, every payload decoded, and no page failed.

| Run | Offered (pages/s) | Completed (pages/s) | Largest latency (us) | Bank conflict cycles | Result |
|---|---:|---:|---:|---:|---|
| fullrate | 120,000 | 119,986 | 109.4 | 353,000 | pass |
| hammer | 120,000 | 119,995 | 85.7 | 860,741 | pass |
| saturate | 140,000 | 122,478 | 141.6 | 874,133 | pass |

The saturation run now completes 2.1% above the target, against 0.3% on
commit 9f863a9, because text pages take about 190 cycles fewer.

| Run | Class | Pages | Raw | Stream ratio | Mean latency (us) | Largest latency (us) | Bytes per core cycle |
|---|---|---:|---:|---:|---:|---:|---:|
| fullrate | pointer | 486 | 0 | 0.516 | 65.5 | 98.9 | 0.840 |
| fullrate | random | 413 | 413 | 1.000 | 21.7 | 60.2 | 2.579 |
| fullrate | text | 796 | 0 | 0.664 | 66.4 | 109.4 | 0.830 |
| fullrate | zero | 305 | 0 | 0.016 | 13.0 | 60.6 | 4.515 |
| hammer | pointer | 999 | 0 | 0.515 | 69.5 | 85.7 | 0.821 |
| hammer | text | 1,001 | 0 | 0.664 | 69.8 | 85.7 | 0.818 |

The rebuilt units were first run on commit 8f87ae6, before the engine change,
and gave exactly the figures of commit 9f863a9 below, as expected of units
that keep their port timing.

## Runs on commit 9f863a9

These runs used the RTL of commit 9f863a9, with `make fullrate`, `make
hammer` and `make saturate` (the last added in commit bd9987f, whose RTL
differs only by the global buffers on the domain resets, which the cycle
simulator passes straight through). Each offered 2,000 pages, seed 1, with the
host clock 100 ppm fast and drifting by 50 ppm over 200 us. Every completion
matched the model byte for byte, every compressed payload decoded to its page,
and no page failed. The runs assume `core_clk` at 75 MHz, which the routed
design does not yet reach (runs/pnr-grade8.md).

| Run | Corpus | Offered (pages/s) | Completed (pages/s) | Largest latency (us) | Bank conflict cycles | Result |
|---|---|---:|---:|---:|---:|---|
| fullrate | 40% text, 25% pointer, 15% zero, 20% random | 120,000 | 119,967 | 117.0 | 357,367 | pass |
| hammer | text and pointer, every page different | 120,000 | 119,975 | 104.6 | not read | pass |
| saturate | as hammer | 140,000 | 120,338 | 139.9 | not read | pass |

At exactly the target load the measured rate can only fall short by the edges
of its window, so the fullrate and hammer checks allow 1%. The saturation run
offers more than the target and requires 120,000 pages a second outright. The
hammer corpus completes at 120,338 pages a second there, a margin of 0.3%, so
text and pointer pages alone leave the engines almost no headroom.

| Run | Class | Pages | Raw | Stream ratio | Mean latency (us) | Largest latency (us) | Bytes per core cycle |
|---|---|---:|---:|---:|---:|---:|---:|
| fullrate | pointer | 486 | 0 | 0.516 | 66.4 | 116.9 | 0.837 |
| fullrate | random | 413 | 413 | 1.000 | 22.3 | 70.6 | 2.573 |
| fullrate | text | 796 | 0 | 0.664 | 69.0 | 117.0 | 0.801 |
| fullrate | zero | 305 | 0 | 0.016 | 12.8 | 53.5 | 4.645 |
| hammer | pointer | 999 | 0 | 0.515 | 74.0 | 100.4 | 0.836 |
| hammer | text | 1,001 | 0 | 0.664 | 77.1 | 104.6 | 0.802 |

## Earlier preview

These runs used the working tree of `runs/sim-bringup.md`, with its posting fix to `output_unit` in a scratch copy. They are a preview and do not replace the release runs, which must be made from a clean checkout with `make fullrate` and `make hammer`.

Both runs offered 2,000 pages at 120,000 pages a second (one request frame started every 8.333 us, as credits allowed), seed 1, with the host clock 100 ppm fast and drifting by 50 ppm over 200 us. Every completion matched the model byte for byte, every compressed payload decoded to its page, and no page failed. Each run took about 80 seconds.

| Run | Corpus | Completion rate (pages/s) | Largest latency (us) | Bank conflict cycles | Result |
|---|---|---:|---:|---:|---|
| fullrate | 40% text, 25% pointer, 15% zero, 20% random | 119,970 | 113.6 | 356,784 | pass |
| hammer | text and pointer, every page different | 119,943 | 107.2 | 864,997 | pass |

The completion rate is counted from the first completion to the last and must be within 1% of the offered load. Latency runs from the last request byte to the completion's end word and must stay within 200 us. It leaves out time that a page waited in the host's queue for a credit, so the rate check is what shows an engine falling behind.

## Per class

| Run | Class | Pages | Raw | Stream ratio | Mean latency (us) | Largest latency (us) | Slowest page | Bytes per core cycle |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| fullrate | pointer | 486 | 0 | 0.516 | 66.4 | 113.6 | 70146 | 0.837 |
| fullrate | random | 413 | 413 | 1.000 | 22.1 | 68.8 | 71206 | 2.567 |
| fullrate | text | 796 | 0 | 0.664 | 68.7 | 101.8 | 71219 | 0.801 |
| fullrate | zero | 305 | 0 | 0.016 | 12.8 | 54.4 | 71233 | 4.638 |
| hammer | pointer | 999 | 0 | 0.515 | 74.6 | 103.6 | 71048 | 0.836 |
| hammer | text | 1,001 | 0 | 0.664 | 77.4 | 107.2 | 71152 | 0.803 |

Bytes per core cycle is 4,096 over the core cycles between one engine's completions, counted from the later page's last request byte. It includes waits for the transmit link, so it understates the engines' own rate. The per-page cycle count inside the engine is not visible at the pins and was not measured.

## Earlier hammer run

A hammer run on the working tree before the last engine and output unit changes completed 117,316 pages a second, 2.2% below the offered load. The host's queue grew to 176 pages at 15.6 ms while the largest latency stayed at 156.6 us. That run failed the rate check, which shows that the check catches engines that fall behind even when latency looks healthy.
