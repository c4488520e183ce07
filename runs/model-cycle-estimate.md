# Model calibration runs

Three runs fixed rules of the model before `runs/model-report.md` was made. All three used the fullrate corpus of `make model-report` (seed 1, 10,000 pages) at threshold 3,584, from an uncommitted working tree.

## Forwarding squash in the cycle estimate

The first cycle estimate squashed every kept position whose hash equalled that of a squashed position, whatever the timing. On pointer pages allocated in order, the window two bytes into each pointer repeats every 8 bytes, so with D = 8 the position 8 bytes past a squashed one was still in flight when the match resolved and was squashed in turn. Issue then restarted at a position that the next match would cover anyway, 194 times a pointer page on average against 26 with the rule below (g = 1.00, D = 8).

The specification forwards from the youngest older kept position, and a lookup's result is formed 3 cycles after its grant (`RESULT_LATENCY`). A squash that is known before that cycle therefore keeps the squashed position out of the forwarding, and only a result formed before the squash can be wrong. The estimate now squashes a kept position for an equal hash only in that case. `lzo_model report --result-latency 0` gives the old rule.

| Class | g | D | Mean before | Worst before | Mean after | Worst after |
|---|---:|---:|---:|---:|---:|---:|
| pointer | 1.00 | 8 | 4,693 | 5,177 | 4,075 | 4,305 |
| pointer | 0.86 | 8 | 5,074 | 5,554 | 4,686 | 4,851 |
| text | 0.86 | 8 | 4,685 | 4,844 | 4,665 | 4,814 |
| pointer | 0.86 | 6 | 4,658 | 4,883 | 4,654 | 4,872 |

The RTL must follow the same timing for the estimate to hold at D = 8. If the engine forwards from positions whose fate is still open when the result is formed, the "before" columns apply.

## Squash rule

The estimate squashes the positions inside a match, and every younger position only from the first one that a restart at the match end would not issue. Squashing every position younger than the first squashed one is the rule that the design review rejected in finding DR-03, and `lzo_model report --squash-all` still gives it. These are its figures on the same corpus.

| Class | g | D | Mean, squash all | Worst, squash all | Mean, current rule |
|---|---:|---:|---:|---:|---:|
| pointer | 1.00 | 6 | 5,903 | 6,571 | 4,018 |
| text | 1.00 | 6 | 5,443 | 5,775 | 3,993 |
| pointer | 0.86 | 8 | 7,103 | 7,859 | 4,686 |

Every text and pointer page exceeds the 5,000-cycle budget under that rule, which agrees with the 10 to 11 cycles per 8 bytes of DR-03.

## Text generator

The first text generator drew one-letter and two-letter words most often. Its pages gave a stream ratio of 1.148 and 24.3% raw pages at threshold 3,584, and some pages found no match at all, because the literal run passed 32 bytes before any 4-byte window repeated and the skip step then grew. For comparison, the GPL-3 and Apache-2.0 license texts in Debian's `/usr/share/common-licenses` (11 pages) gave 1.606 and no raw page. Those texts were only measured and are not part of the repository.

The generator now builds words of two or more letters with suffixes, draws them with a Zipf exponent of 1.1 and repeats recent phrases of two to four words in 18% of draws.

| Text generator | Stream ratio | Raw share at 3,584 |
|---|---:|---:|
| first | 1.148 | 24.3% |
| current | 1.504 | 0.0% |

## Comparison with the engine RTL

The estimate described above gave 3,992 cycles for a generated text page at g = 1.00 and D = 6, and the engine RTL took 4,391 on the same pages. The estimate now steps the lookup pipeline of the specification, section Engine rules, one cycle at a time. It holds the engine's three-pair scan window, the forwarding and candidate read slots, the probe read and the streaming extension, and it comes within 0.2% of the RTL on every class once the two departures of the RTL listed below are added. The sections above describe the earlier estimate, and their figures cannot be made with the current one.

The RTL figures come from commit a838c39, whose engine RTL is unchanged since the engine was added. The engine unit testbench ran with seed 7 and `--long`, and its `--profile FILE` option wrote each page's cycles, issue stalls and restarts by cause, with every restart and its position in FILE.restarts. The option does not change the bench's default output or its pass and fail decisions. The bench makes its class pages with its seed plus 100, so `corpus_gen --seed 107` gives the same 600 pages of each class, 150 of them under each stall plan. `lzo_model cycles --no-abort` estimates every page, because the bench never aborts a page at the threshold. `make model-cycle-compare` runs all of it and fails when the estimate with `--rtl-deviations` is more than 2% from the RTL for a class. It ran these commands for each class (text shown):

    build/engine/obj/Vpage_engine --seed 7 --long --profile build/model/cycle-compare/engine.tsv
    corpus_gen --seed 107 --class text --count 600 build/model/cycle-compare/text.bin
    lzo_model cycles --no-abort --rtl-deviations [--grant 0.90] build/model/cycle-compare/text.bin
    lzo_model cycles --no-abort [--grant 0.90] build/model/cycle-compare/text.bin
    python3 model/tools/compare_cycles.py --limit 2 build/model/cycle-compare

The earlier estimate's figures come from the model sources of commit a838c39, built outside the repository with a driver that prints each page's cycles and with its abort at the threshold disabled, since that estimate otherwise ends every random page at its abort.

### Results

"Specification" is the estimate as it now stands, and "as built" adds the two departures with `--rtl-deviations`. At g = 0.90 the bench refuses a lookup request on 10% of cycles and the estimate draws its own grants, so single pages differ by up to 3.6% while the means agree.

| Class | g | RTL mean | RTL worst | Earlier estimate | Difference | Specification | Difference | As built | Difference |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| text | 1.00 | 4,391 | 4,510 | 3,992 | -9.1% | 4,263 | -2.9% | 4,390 | -0.02% |
| pointer | 1.00 | 4,137 | 4,179 | 4,012 | -3.0% | 4,136 | -0.04% | 4,137 | -0.02% |
| zero | 1.00 | 751 | 1,031 | 612 | -18.6% | 751 | -0.10% | 751 | -0.09% |
| random | 1.00 | 473 | 489 | 698 | +47.6% | 472 | -0.09% | 473 | +0.08% |
| text | 0.90 | 4,858 | 5,012 | 4,394 | -9.5% | 4,668 | -3.9% | 4,854 | -0.09% |
| pointer | 0.90 | 4,572 | 4,669 | 4,448 | -2.7% | 4,563 | -0.20% | 4,567 | -0.11% |
| zero | 0.90 | 744 | 1,040 | 581 | -21.9% | 743 | -0.15% | 743 | -0.15% |
| random | 0.90 | 480 | 491 | 718 | +49.5% | 478 | -0.31% | 479 | -0.16% |

Without stalls the estimate as built gives the RTL's restart counts by cause on 566 of the 600 pages, and its total differs by one restart at most on the others.

| Class | Restart cause | RTL a page | As built a page | Specification a page |
|---|---|---:|---:|---:|
| text | decided position not next in the parse | 3.79 | 3.79 | 3.86 |
| text | forwarded position squashed | 5.06 | 5.06 | 5.39 |
| text | candidate read taken by an extension | 1.21 | 1.21 | 1.21 |
| text | short match decided as an extension completes | 5.40 | 5.40 | 0 |
| text | issue short of the end of a short match | 21.98 | 22.00 | 0.01 |
| text | issue short of the end of an extended match | 28.94 | 28.93 | 28.93 |
| pointer | forwarded position squashed | 2.21 | 2.21 | 2.23 |
| pointer | issue short of the end of a short match | 0.58 | 0.58 | 0 |
| pointer | issue short of the end of an extended match | 3.17 | 3.17 | 3.17 |
| zero | issue short of the end of an extended match | 1.51 | 1.51 | 1.51 |

The remaining page differences come from the bench's literal reads, which are drawn at random and take copy A from the window fill. With `--literal-load 0` on both the bench and the estimate, the estimate as built has the RTL's restarts by cause on all 600 pages and its `page_end` cycle exactly on 559. The other 41 pages are one cycle early, and on each of them the bench's stand-in output unit made one literal read, in the first cycle of the page, with the rate it uses between pages. The bench counts a page to the later of `page_end` and the last command taken, which adds 0.2 to 0.7 cycles a page on average.

### Where the earlier estimate differed

Each page's cycles were split into the intervals from the grant of one parse step to the grant of the next, and the intervals were summed by how the step was settled. An interval that ends in a restart of the next step is counted under that restart's cause. The engine's intervals are those of the estimate as built (`lzo_model cycles --steps --rtl-deviations`), which agrees with the RTL as shown above. For the earlier estimate a print of each kept position's issue cycle was added to the same outside build. The table gives the mean cycles a text page at g = 1.00.

| Step, or restart of the next step | Steps a page | Engine | Earlier estimate | Difference |
|---|---:|---:|---:|---:|
| Match streamed by the extension | 22.5 | 410 | 266 | +144 |
| Match settled by the candidate read | 314.7 | 1,440 | 1,374 | +66 |
| Restart of a short match decided as an extension completes | 5.4 | 90 | 27 | +63 |
| Restart after a squashed forwarded position | 5.1 | 78 | 21 | +58 |
| Restart of a position off the issue path | 3.8 | 53 | 20 | +33 |
| Match settled by the probe, then a restart | 7.1 | 102 | 76 | +26 |
| Restart after a candidate read taken by an extension | 1.2 | 25 | 13 | +12 |
| Match settled by the probe, no restart | 83.0 | 608 | 615 | -8 |
| Literal | 1,565.8 | 1,571 | 1,567 | +3 |
| Start of the page | 1 | 4 | 2 | +2 |
| Last step to `page_end` | 1 | 9 | 10 | -1 |
| Page | | 4,390 | 3,992 | +399 |

The engine spends 18 cycles on a streamed match, against 12 in the earlier estimate. It settles the first 5 to 8 bytes with the candidate read, probes one more read in the cycle after the decision and knows 4 cycles later that the match goes on. Issue then stops, each read covers 8 bytes less the larger of the two word offsets, and the restart at p + L reaches its next grant 3 cycles after the last compare. The earlier estimate read 8 bytes a cycle from 2 cycles after the decision and issued again 2 cycles after the last read.

A restart costs the engine 3 cycles from the decision to the next grant, or 6 when the window must jump, where the earlier estimate granted 2 cycles after the decision. A restart of the decided position itself also repeats that position's 6-cycle wait for its decision, so each such restart costs 14 to 20 cycles against 4 to 11. The earlier estimate had no restart for a candidate read taken by an extension or for a position off the issue path. The latter arises when issue took a skip step from a literal start that a decision has since moved.

The earlier estimate also charged the engine with copying the final literal run, at 2 cycles plus 1 for each 8 bytes. The output unit makes that copy, and `page_end` follows the last decision by 2 cycles. Its page start issued in cycle 2, where the engine first fills two window pairs and grants in cycle 4.

On pointer pages (4,137 against 4,012) the main difference is the short zero runs between pointers, 21.5 a page. The earlier estimate took a zero run at issue in one cycle for each 8 bytes. The engine decides a zero-run position like a match with candidate p - 1, 6 cycles after it enters the pipeline, and its runs fill the candidate read, so each needs the probe. Those runs cost 8.0 cycles each instead of 1.0 (+151 a page). Matches settled by the probe cost 0.2 cycles less each in the engine (-95 a page).

On zero pages (751 against 612) the long runs stream at 6 bytes a cycle on average, because copy B trails copy A by one byte and the reads alternate between 5 and 7 bytes. The earlier estimate streamed 8 bytes a cycle and skipped the decision and the probe (+136 a page).

On random pages (473 against 698) the earlier figure was mostly the final literal copy, 515 of 698 cycles. The engine's skip steps outgrow its 24-byte scan window, which jumps 78 times a page and waits 3 to 4 cycles for each jump, so a literal step takes 2.6 cycles instead of 1 (+286 a page).

### Departures of the RTL from the specification

The estimate follows the specification. The RTL departs from it in two places, and `--rtl-deviations` (`CycleParams::rtl_deviations`) reproduces both for comparison.

The specification charges a match settled by the candidate read 1 cycle for each position issued inside it, with no restart. The RTL forms its issue distance a cycle before the decision from the youngest issued position, and it restarts whenever that older position is short of p + L. At D = 6 this restarts every such match of 6 bytes or more, 22 a text page, 17.5 of them for 6-byte matches whose end issue had already reached. This costs 66 cycles a text page (1.5%).

The specification keeps a decided position when it is the next of the parse, its forwarded position was kept and its candidate read was not taken by an extension. The RTL also squashes and restarts a short match that is decided in the cycle in which an extension completes, because that cycle's command push belongs to the extension. This happens 5.4 times a text page and costs 63 cycles (1.4%).

Together they cost 127 cycles a text page at g = 1.00 (2.9%) and 186 at g = 0.90 (3.9%), and less than 0.1% on the other classes. The specification's figure for text pages is therefore 2.9% below the RTL, above the 2% that the comparison accepts, and the estimate as built is within it. Either the RTL should issue on to p + L and take both commands, or the specification's cost table should list both restarts.

## Engine without the departures

The engine RTL now follows the specification in both places. These figures come from an uncommitted working tree on the branch of commit 4739c67, with the commands of the section above run by `make model-cycle-compare`.

A match settled by the candidate read takes its issue distances from the youngest issued position and the issue position as they stand in the decision cycle. Both are formed a cycle earlier, and a decision in between that moves issue also squashes the decided position. When issue has not reached p + L, it moves on to p + L in the cycle after the decision and the positions already issued inside the match are squashed. Only a match whose end issue has stepped past without issuing it is restarted. An extension now pushes its command at its last compare, a cycle before it completes, and so a short match decided in the completion cycle is kept and pushes its own command in that cycle.

The estimate's rule for the first departure was simplified to the engine's. It used to restart a short match also when the position issued in the decision cycle had a skip step that crossed p + L, and it now moves issue to p + L then as well. Of the 4,800 page estimates compared, this changed one, a text page at g = 0.90 that lost a restart and one cycle. `--rtl-deviations` was removed from the model, because no engine has the departures any more, and the "as built" figures above were made with the model of commit 4739c67. `make model-cycle-compare` now compares the RTL with the estimate alone and still fails above 2% for a class.

| Class | g | RTL mean before | RTL worst before | RTL mean now | RTL worst now | Estimate mean | Difference |
|---|---:|---:|---:|---:|---:|---:|---:|
| text | 1.00 | 4,391 | 4,510 | 4,263 | 4,376 | 4,263 | -0.01% |
| pointer | 1.00 | 4,137 | 4,179 | 4,136 | 4,175 | 4,136 | -0.01% |
| zero | 1.00 | 751 | 1,031 | 751 | 1,029 | 751 | -0.06% |
| random | 1.00 | 473 | 489 | 473 | 481 | 472 | -0.08% |
| text | 0.90 | 4,858 | 5,012 | 4,671 | 4,797 | 4,668 | -0.06% |
| pointer | 0.90 | 4,572 | 4,669 | 4,567 | 4,645 | 4,563 | -0.10% |
| zero | 0.90 | 744 | 1,040 | 743 | 1,034 | 743 | -0.09% |
| random | 0.90 | 480 | 491 | 479 | 492 | 478 | -0.20% |

Text pages now average 4,671 cycles at g = 0.90, under the 4,700-cycle cap of the specification's latency derivation. Their restarts after a short match fell from 21.98 to 0.01 a page and the restarts of a short match decided as an extension completes from 5.40 to none. Restarts for a squashed forwarded position rose from 5.06 to 5.39 and those for a position off the issue path from 3.79 to 3.86, as the estimate predicted. Without stalls the estimate gives the RTL's restarts by cause on all 600 pages. With `--literal-load 0` on both, it also gives the RTL's `page_end` cycle exactly on 563 pages, and the other 37 are one cycle early for the reason given above.

## Not checked

Grant probability is drawn independently each cycle, so bursts of bank conflicts between streams are not modelled. The estimate takes the output unit's literal reads as a request for copy A on 15% of cycles, close to the bench's load, and without them random pages take 461 cycles instead of 472. Back-pressure from the output unit is not modelled, and issue in the bench never waited for the command queue.

The abort of a raw page at the threshold has not been compared with the RTL, because the bench never aborts at the threshold. The estimate ends a raw page 2 cycles after the decision that takes the stream's lower bound past the threshold. The output unit sees the bound move only when a command arrives, so on pages with long literal runs the engine may abort later.

For D = 8 the estimate moves only the decision and keeps the forwarding, candidate read and extension slots of the engine. A probe read then takes the candidate read of a position that can be the next of the parse, and pointer pages restart about 100 times a page and average 5,601 cycles in `runs/model-report.md`. A pipeline built for D = 8 would place its reads differently, so those rows are a bound and not a prediction.

## Comparison after the registered crossbar, commit fb2efa7

`make model-cycle-compare` was run again on commit fb2efa7, whose engine sits
behind the registered crossbar (result at grant + 4, decision at grant + 7,
restart request 2 cycles after the decision). The single-stream estimate was
not changed and still models the earlier timing, decision at grant + 6. It
passed within its 2% limit, 8 passed and 0 failed, with the engine bench's
long run at 8,012 checks passed.

| Class | g | RTL mean | RTL worst | Estimate mean | Estimate worst | Difference |
|---|---:|---:|---:|---:|---:|---:|
| text | 1.00 | 4,229 | 4,314 | 4,263 | 4,375 | +0.79% |
| pointer | 1.00 | 4,126 | 4,178 | 4,136 | 4,174 | +0.23% |
| zero | 1.00 | 755 | 1,040 | 751 | 1,030 | -0.53% |
| random | 1.00 | 475 | 484 | 472 | 482 | -0.42% |
| text | 0.90 | 4,640 | 4,763 | 4,668 | 4,799 | +0.60% |
| pointer | 0.90 | 4,549 | 4,626 | 4,563 | 4,659 | +0.32% |
| zero | 0.90 | 746 | 1,047 | 743 | 1,034 | -0.50% |
| random | 0.90 | 478 | 487 | 478 | 495 | +0.12% |

The close agreement is partly a coincidence. The RTL now restarts far less
often than the estimate (text pages 18.3 restarts a page for an issue short of
an extended match's end, against 28.9 in the estimate), because issue runs
further ahead of the grants behind the queue, while each restart costs one
cycle more. The eight-stream model (runs/model-cycle-eight-streams.md) runs
the new timing, but `model-cycle-compare` still checks the single-stream
estimate, and it has not been brought to the new timing.
