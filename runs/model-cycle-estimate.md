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

## Not checked

The cycle estimate has not been compared with the RTL, because no engine cycle counts exist yet. Grant probability is drawn independently each cycle, so bursts of bank conflicts between streams are not modelled.
