# Full-rate and hammer runs

## Runs on a working tree over commit ee44092 with the lookup crossbar

These runs were made on a working tree over commit ee44092, holding the
registered lookup crossbar (`hash_unit`, `lookup_queue` and the reworked
`page_engine`) as uncommitted changes. The settings are those of the runs on
commit 9f863a9 below: 2,000 pages, seed 1, the host clock 100 ppm fast and
drifting by 50 ppm over 200 us. Every completion matched the model, every
payload decoded, and no page failed.

```
make fullrate
make hammer
make saturate
make fullrate-selftest
```

The bench now also times each page inside its engine and counts the hash
unit's grants, reading RTL signals that tb/top/bench.vlt makes public. Engine
cycles run from the engine's `page_start` pulse to its `page_end` pulse in
`core_clk` cycles. The grant rate of a stream is its lookup grants over the
cycles in which its queue head holds a bank lookup (granted or refused), summed
over the class's pages. Zero-run heads need no bank port and are left out.

Every page must finish within 5,237 engine cycles. That cap is what 200 us
leaves for the page ahead in its engine and the page itself once eight
completion frames ahead and the page's own frame are taken off, at 838
`tx_clk` cycles (6.704 us) a frame: (200 - 9 x 6.704) / 2 = 69.83 us, or
5,237 cycles at 75 MHz. The mean of the text pages and that of the pointer
pages must stay within 4,995 cycles, which is 0.82 bytes a cycle. The design
aim of 4,700 cycles is printed beside the figures but does not fail a run.

| Run | Offered (pages/s) | Completed (pages/s) | Largest latency (us) | Bank conflict cycles | Result |
|---|---:|---:|---:|---:|---|
| fullrate | 120,000 | 120,000 | 86.4 | 149,679 | pass |
| hammer | 120,000 | 120,007 | 66.9 | 416,284 | pass |
| saturate | 140,000 | 133,561 | 151.3 | 490,155 | pass |

Link bytes a cycle is the older figure, counted between one engine's
completions. Engine bytes a cycle is 4,096 over the class's mean engine cycles.

| Run | Class | Pages | Stream ratio | Mean latency (us) | Largest latency (us) | Slowest to complete | Link bytes a cycle | Mean engine cycles | Largest engine cycles | Slowest in the engine | Engine bytes a cycle | Grants | Cycles with a lookup head | Grant rate |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| fullrate | pointer | 486 | 0.516 | 61.8 | 70.1 | 71323 | 0.885 | 4,244 | 4,452 | 71193 | 0.965 | 1,913,767 | 1,974,224 | 96.9% |
| fullrate | random | 413 | 1.000 | 20.5 | 26.8 | 71329 | 2.663 | 463 | 470 | 70149 | 8.838 | 72,688 | 74,527 | 97.5% |
| fullrate | text | 796 | 0.664 | 63.8 | 86.4 | 70257 | 0.856 | 4,356 | 4,559 | 70513 | 0.940 | 3,252,665 | 3,358,515 | 96.8% |
| fullrate | zero | 305 | 0.016 | 12.6 | 19.4 | 70954 | 4.365 | 755 | 1,036 | 71487 | 5.426 | 9,886 | 10,183 | 97.1% |
| hammer | pointer | 999 | 0.515 | 62.2 | 64.3 | 71001 | 0.878 | 4,366 | 4,537 | 70999 | 0.938 | 3,931,578 | 4,178,977 | 94.1% |
| hammer | text | 1,001 | 0.664 | 64.7 | 66.9 | 69854 | 0.845 | 4,475 | 4,633 | 69854 | 0.915 | 4,088,745 | 4,354,866 | 93.9% |
| saturate | pointer | 999 | 0.515 | 111.4 | 151.3 | 71193 | 0.930 | 4,432 | 4,562 | 70432 | 0.924 | 3,931,037 | 4,245,292 | 92.6% |
| saturate | text | 1,001 | 0.664 | 113.4 | 148.5 | 69851 | 0.894 | 4,535 | 4,681 | 69854 | 0.903 | 4,085,548 | 4,419,177 | 92.5% |

The cycle checks of the three runs printed these lines.

```
fullrate: check: 0 of 2000 pages over the 5237-cycle cap, the slowest page 70513 (text) at 4559 cycles
fullrate: check: text pages average 4356 engine cycles (0.940 bytes a cycle), within the 4995-cycle limit
fullrate: check: pointer pages average 4244 engine cycles (0.965 bytes a cycle), within the 4995-cycle limit
hammer:   check: 0 of 2000 pages over the 5237-cycle cap, the slowest page 69854 (text) at 4633 cycles
hammer:   check: text pages average 4475 engine cycles (0.915 bytes a cycle), within the 4995-cycle limit
hammer:   check: pointer pages average 4366 engine cycles (0.938 bytes a cycle), within the 4995-cycle limit
saturate: check: 0 of 2000 pages over the 5237-cycle cap, the slowest page 69854 (text) at 4681 cycles
saturate: check: text pages average 4535 engine cycles (0.903 bytes a cycle), within the 4995-cycle limit
saturate: check: pointer pages average 4432 engine cycles (0.924 bytes a cycle), within the 4995-cycle limit
```

Each run also checks that every page was timed exactly once, on the engine
named in its completion, and that every cycle with a bank lookup at a queue
head was either a grant or a refusal inside one page. Both held in all three
runs. Every class mean is also within the 4,700-cycle aim, and the slowest
page of all, 4,681 cycles in the saturation run, is 556 cycles inside the cap.

Random pages take only about 460 engine cycles, because the engine stops once
the output passes the threshold and the raw copy that follows is not counted.
In the saturation run the link figure is slightly above the engine figure for
pointer and text pages. A completion held back by the link shortens the gap
to the next completion of the same engine, so the link figure is only a guide.

`make fullrate-selftest` runs 200 fullrate pages with the page cap and the
class mean limit both lowered to 3,000 cycles (`--page-cycle-cap 3000
--mean-cycle-cap 3000`) and passes only if the run fails on both. It printed:

```
FAIL t=1843.376 us: 136 of 200 pages over the 3000-cycle cap, the slowest page 69651 (text) at 4486 cycles
FAIL t=1843.376 us: text pages average 4360 engine cycles (0.939 bytes a cycle), over the 3000-cycle limit
FAIL t=1843.376 us: pointer pages average 4239 engine cycles (0.966 bytes a cycle), over the 3000-cycle limit
fullrate-selftest: the lowered page cap and class mean limit were both reported
```

The last runs before these were made on commit b381d4c. Four later commits
also changed the RTL, so the difference is not the crossbar's alone. Bank
conflict cycles fell by 44% to 58%, the largest latency at the target load
fell by about 22 us, and the saturation run completes 11.3% above the target,
against 2.2% before.

| Run | Completed (pages/s), b381d4c | Completed (pages/s), crossbar | Largest latency (us), b381d4c | Largest latency (us), crossbar | Bank conflict cycles, b381d4c | Bank conflict cycles, crossbar |
|---|---:|---:|---:|---:|---:|---:|
| fullrate | 119,985 | 120,000 | 108.9 | 86.4 | 352,805 | 149,679 |
| hammer | 119,994 | 120,007 | 88.6 | 66.9 | 861,036 | 416,284 |
| saturate | 122,598 | 133,561 | 143.1 | 151.3 | 871,539 | 490,155 |

The largest latency of the saturation run rose by 8.2 us and stays within
200 us. Its cause was not studied. Engine cycles were not measured on earlier
commits, so no earlier figure is given for them. The runs assume `core_clk` at
75 MHz.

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
