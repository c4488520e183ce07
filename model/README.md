# reach-lzo model

The model is the bit-exact reference for the page engine, the output unit and the completion format. It parses a 4,096-byte page with the sequential algorithm of the specification, section Engine rules, encodes the commands as an LZO1X stream and wraps the result in a completion. The RTL must give the same command stream and the same bytes for every page. The library is plain C++17 with no dependencies, and liblzo2 is linked only into the unit tests.

## Building

Every product goes under `$(BUILD)/model/` (`build/model/` by default).

| Target | Result |
|---|---|
| `make model-lib` | the library `libreach_lzo_model.a` |
| `make model-tools` | the command-line tool `lzo_model` and the corpus generator `corpus_gen` |
| `make model-test` | regenerates the committed cases and compares them with `tests/cases/`, checks the command-line tool and runs `model_tests`, which ends with `N passed, N failed` |
| `make model-report` | regenerates `runs/model-report.md` over 10,000 fullrate pages and the boundary pages, in about 15 seconds (not run in CI) |
| `make model-crossbar-test` | runs `crossbar_tests`, the checks of the eight-stream crossbar model (also part of `make model-test`) |
| `make model-cycles-eight` | regenerates `runs/model-cycles-eight.md`, the eight-stream crossbar model over the hammer and fullrate corpora, in about 6 minutes (not run in CI) |
| `make model-cases` | rewrites `tests/cases/` from the generator, after a deliberate change to the generator |

Other makefiles use these variables.

| Variable | Value |
|---|---|
| `MODEL_LIB` | `$(BUILD)/model/libreach_lzo_model.a` |
| `MODEL_INCLUDE` | `model/include` |
| `MODEL_CLI` | `$(BUILD)/model/lzo_model` |
| `CORPUS_GEN` | `$(BUILD)/model/corpus_gen` |

A testbench links the model as follows:

    g++ -O2 -std=c++17 -I$(MODEL_INCLUDE) bench.cpp $(MODEL_LIB)

The unit tests need the Debian package `liblzo2-dev`.

## Library

The engine and completion functions are declared in `reach_lzo/model.hpp`, the cycle estimate in `reach_lzo/cycles.hpp` and the generator in `reach_lzo/corpus.hpp`, all in namespace `reach_lzo`.

| Function | Result |
|---|---|
| `crc32(data, size, crc)` | IEEE CRC-32, chained like zlib's `crc32` |
| `crc16_ccitt(data, size)` | CRC-16/CCITT-FALSE of a header |
| `crc8(data, size)` | CRC-8 (polynomial 0x07, initial value 0) of a control word |
| `page_hash(page, position)` | the 11-bit hash of the four bytes at the position |
| `parse_page(page, stats)` | the command stream from the engine to the output unit |
| `encode_commands(page, commands)` | the LZO1X stream of a command list |
| `compress_page(page, stats)` | `encode_commands(page, parse_page(page))` |
| `complete_page(id, page, threshold, engine, status)` | the completion header and payload |
| `request_header(id)`, `completion_header(...)` | 16-byte headers with their CRC-16 |
| `control_word(code, payload)`, `control_word_ok(word)` | 40-bit control words with their CRC-8 |
| `request_frame(id, page)`, `completion_frame(completion)` | frames as 40-bit link words |
| `estimate_cycles(page, params, seed, timings)` | the engine cycle estimate below, with the grant cycle of each parse step when `timings` is given |
| `run_crossbar(stream_pages, params)` | the eight-stream crossbar model below, in `reach_lzo/crossbar.hpp` |
| `run_crossbar_dispatched(pages, params, frame_cycles)` | the same model with the pages handed to the engines as the link receiver hands them out |

A `Command` holds one literal run and the match after it. The last command of a page has `last` set, and its run reaches the end of the page with the match fields at 0. A zero run is a match at distance 1, exactly as the engine hands it to the output unit. A first command always has literals, because position 0 cannot start a match.

`complete_page` sends the page compressed when the stream, end marker included, is at most the threshold, and raw otherwise. A threshold above 4,096 is taken as 4,096, as the register stores it. A nonzero receive status gives a completion with that status and no payload. The header's CRC-32 is always that of the page bytes passed in, which for a page cut by a link loss is whatever the receiver holds.

## Command-line tools

    lzo_model compress [--page K] IN OUT
    lzo_model commands [--page K] IN
    lzo_model completion --id N --threshold N [--engine E] [--status S] [--page K] IN OUT
    lzo_model report [--threshold N]... [--grant G]... [--decision D]... [--result-latency R]
                     [--squash-all] [--literal-load L] [--seed S] CORPUS.bin...
    lzo_model cycles [--threshold N] [--no-abort] [--grant G] [--decision D] [--result-latency R]
                     [--insert-delay K] [--literal-load L] [--steps] [--seed S] CORPUS.bin
    lzo_model eight [--restart R] [--hand-back] [--skip-drop] [--no-sweep] [--pages N] [--paired] [--registered]
                    [--interval N] [--depth N] [--streams N] [--threshold N] [--seed S] [--dispatch] [--frame N]
                    [--tags N] [--sweep-hold] [--sweep-slots N] [--sweep-pairs] [--sweep-overlap] [--sweep-quick]
                    [--flush] [--pair-order] [--worst N] CORPUS.bin
    lzo_model eight-report [--pages N] [--threshold N] [--seed S] [--revision TEXT] CORPUS.bin...

`compress` writes the LZO1X stream of one page. IN is a 4,096-byte file, or a corpus with `--page` selecting a page. `commands` prints the command stream, one command a line (literal start, literal length, match length, distance). `completion` writes the 16-byte completion header followed by its payload. `report` prints a Markdown report of compression ratio, raw share and cycle estimate per class, with the first threshold used for the cycle estimate. `--result-latency` (3 by default) sets the cycle after the grant in which a position reads its candidate, and `--squash-all` restarts issue after every match, both for comparison only. `cycles` prints the estimate of every page of a corpus, one tab-separated line a page with its restarts by cause, and with `--steps` also the grant cycle of every parse step. `--no-abort` runs raw pages to their end, as the engine testbench does. `--literal-load` is the share of cycles in which the output unit asks for copy A (0.15 by default). `--insert-delay` sets the grant-to-insert delay and with it the forwarding window (the decision latency plus 2 by default). `eight` runs one corpus through the crossbar model below and prints each class's figures and the gate. `--paired` selects the two-cycle grant loop with paired requests (runs/model-two-cycle-grant.md), `--registered` adds the request register beside the arbiters (section Request register below, queues of 8 unless `--depth` is given), `--interval N` starts page i of the corpus no earlier than cycle N x i (625 is 120,000 pages a second at 75 MHz), `--depth` sets the queue depth and `--streams` the number of engines, `--dispatch` hands the pages out as the receiver does (section Dispatch below) with `--frame` cycles between claims, and `--worst N` lists the N slowest pages with their waits for `table_ready`. `--tags`, `--sweep-hold`, `--sweep-slots`, `--sweep-pairs`, `--sweep-overlap`, `--sweep-quick` and `--flush` change the sweep of the registered variant (section Sweep and tags below), `--pair-order` lets a stream's head and its second take one turn together in each bank's order, as the banks did before they served every head first, and `eight-report` runs every recovery step at restart latencies 3 and 4 over each corpus and prints the Markdown report of `make model-cycles-eight`.

## Corpus generator

    corpus_gen --seed S --class zero|text|pointer|random --count N OUT.bin
    corpus_gen --seed S --mix fullrate|hammer --count N OUT.bin
    corpus_gen --seed S --boundary [--threshold N]... OUT.bin

The pages are written back to back to `OUT.bin`, and `OUT.classes` lists one page a line: its class, then its name if it has one. A first line starting with `#` records the command. A page depends only on the seed, its class and its index, and the generator uses its own splitmix64 sequence, so the output is the same on every host.

| Class | Content |
|---|---|
| `zero` | 70% entirely zero, the rest zero with one to six short fields of random bytes |
| `text` | generated text: a 3,000-word vocabulary made of syllables, drawn with Zipf frequencies (exponent 1.1), with suffixes, repeated phrases, numbers, punctuation, capitals, lines of 60 to 80 characters and paragraphs |
| `pointer` | 512 little-endian 8-byte pointers with common high bytes and up to 10% null pointers. A page scatters them over a 1 to 8 MB region (45% of pages, a 5-byte match every 8 bytes) or a 32 to 512 MB region (35%, a 4-byte match or none), or allocates them in order with strides of 8 to 128 bytes (20%) |
| `random` | uniform random bytes |

| Mix | Content |
|---|---|
| `fullrate` | each page drawn as text (40%), pointer (25%), zero (15%) or random (20%) |
| `hammer` | text and pointer pages, half each, every page different from every other |

The boundary set holds the pages below, each checked against the model when it is made. The generator retries with new random bytes when a hash collision spoils a page, and stops with an error if none of 1,000 tries gives the intended commands.

| Page | Content |
|---|---|
| `long-literal` | one literal run of 4,096 bytes |
| `long-match` | a 2,032-byte match at distance 2,048, whose length code holds several zero bytes |
| `period-16` | 16 random bytes repeated, a 4,080-byte match at distance 16 |
| `distance-1` | a 299-byte match at distance 1 over a nonzero byte, found by the table rather than the zero-run path |
| `distance-max` | a 4-byte match at distance 4,092 |
| `distance-2048-2049` | 8-byte matches at distances 2,048 (M2) and 2,049 (M3), and a 9-byte match at 2,049 |
| `match-lengths` | matches of 289, 288, 34, 33, 9, 8, 5 and 4 bytes |
| `literal-runs` | runs after a match of 1 to 5, 17 to 20, 32, 64, 201, 270, 279 and 603 bytes, and a final run of 273 |
| `final-run-N` | a final run of 1, 2, 3 or 274 bytes after one long match |
| `first-run-N` | a first run of 1, 237 or 245 bytes |
| `zero-prefix` | 1,000 zero bytes followed by text |
| `stream-N` | a text, pointer or zero head and a random tail, with a stream of N bytes for N one below, at and one above each threshold (2,048, 3,584, 4,077, 4,095 and 4,096 unless `--threshold` gives others), or within 3 bytes of it where no page hits it exactly |

Some encodings cannot come out of the parse. The longest distance is 4,092, because a match starts at 4,092 at the latest. After a miss the scan looks up only certain offsets from the literal start (0 to 32, then 34, 36 and so on, with 237, 245, 270 and 279 among them), so a first run of exactly 238 or 239 and a run of exactly 273 or 274 before a match never occur. The unit tests cover these values with hand-built command lists through `encode_commands`.

## Hot-bank feeds

    model/tools/hot_bank_feed.py POINTER.bin TEXT.bin BANK STREAMS ROUNDS OUT.bin

The script writes a corpus for `lzo_model eight` without `--dispatch`, in which stream s takes pages 8k + s. Each stream named in STREAMS (for example `5,7`) gets the pointer page of POINTER.bin that puts the largest share of its lookups on bank BANK, and the other streams get the pages of TEXT.bin in turn. Such pages come from the pointer class's common high bytes, and the feed shows what the bank conflicts between streams of one phase cost (specification, section Throughput and latency).

## Cycle estimate

`estimate_cycles` replays the sequential parse through the lookup pipeline of the specification, section Engine rules, one `core_clk` cycle at a time, and counts the cycles of one engine from `page_start` to `page_end`. Grants are drawn with probability g each cycle from the seed.

| Event | Cost in the estimate |
|---|---|
| Start of a page | two window reads, so the first position is granted in cycle 4 |
| Issued position, kept or squashed | 1 cycle, plus one for each refused grant |
| Literal | the next position by the skip step, with no restart while issue has passed it |
| Match settled by the candidate read (up to `8 - c mod 4` bytes) | 1 cycle for each position issued inside it, no restart |
| Match or zero run filling its candidate read | a probe read 1 cycle after the decision, settled 11 cycles after the grant of p, and a restart only if issue has not reached p + L |
| Longer match or zero run | issue stops 4 cycles after the probe, the extension reads 5 to 8 bytes a cycle, and issue restarts at p + L when the last compare is known |
| Restart | 3 cycles from the decision to the next grant, 6 when the scan window must jump |
| End of the page | `page_end` 2 cycles after the last decision |

Decisions come D cycles after the grant. A position takes its candidate from the youngest older position granted up to D + 2 cycles before it that is not squashed 2 cycles after its grant, and from the bank otherwise. It is restarted when that position is squashed later, when the decided position is not the next one of the parse, and when an extension read took its candidate read 3 cycles after its grant. The scan window holds three 8-byte pairs of copy A, and its fills give way to extension reads and take turns with the output unit's literal reads. For D other than 6 only the decision moves, and the forwarding, candidate read and extension timing stay as they are.

A match settled by the candidate read costs no restart when issue has reached its end p + L or is still short of it. In the second case issue moves on to p + L in the cycle after the decision, and the positions already issued inside the match are squashed. Only when issue has stepped past p + L without issuing it is the match restarted. A short match decided in the cycle in which an extension completes is kept like any other.

A raw page is aborted at the first decision after which the stream's lower bound passes the threshold, and `page_end` follows 2 cycles later. The bound is the stream bytes of the decided commands, plus the pending literal run up to the decided position with its length code, plus the end marker. The unit tests check that this early decision always agrees with the finished stream. The estimate does not model bank conflicts beyond g, back-pressure from the output unit or the completion queue.

## Crossbar model

`run_crossbar` runs eight engines, each on its own list of pages, against the sixteen shared banks behind the registered lookup crossbar. Every engine is the cycle estimate above, stepped one cycle at a time, so the parse rules, the scan window, forwarding, squashes, the extension and the zero-run path are exactly those of the single-stream estimate. Only the grant changes. The engine's request goes through its request register and the hash unit's arrival register, and the bank grant comes from the hash unit.

| Part | Model |
|---|---|
| Request queue | 6 entries a stream with 6 credits. A credit spent on an issue in cycle i comes back for an issue in i + 4 at the earliest. The head is the oldest entry of the queue and the arrival register |
| Grant | a zero-run head in the cycle it is the head, a lookup head when its bank (`hash[3:0] ^ 2 * stream`) has a port that is neither booked nor reserved, round-robin from the stream after the one granted last, two ports a bank |
| Result and decision | the candidate at the engine 4 cycles and the decision 7 cycles after the grant. The forwarding window covers the grants of the 10 cycles before |
| Insert | a port of the bank booked 10 cycles after the grant. A squashed position or a grant of an old epoch leaves it idle, or hands it to the lookups of that cycle with `hand_back` |
| Restart | the engine's epoch changes in the decision cycle and drops the queue when it arrives, `restart_latency` (3 or 4) cycles later, together with the restart request. Credits start again at 6 |
| Skip | with `skip_drop`, a kept match at p of length L drops the queued entries below p + L 2 cycles after the decision and returns their credits |
| Page boundary | a page starts 3 cycles after the previous `page_end`, 6 cycles after the last epoch change and only with `table_ready` |
| Sweep | two rows in progress a bank, each watched for 10 cycles without a lookup of the row, read on a port left idle in a cycle without a lookup request, with a port reserved after 16 waiting cycles. A stale row books its erase 10 cycles after the read. Tags become free after a pass that starts 11 cycles after the page's end |

### Request register

With `CrossbarParams::registered` (`--registered`) the model follows the two-cycle grant loop with a register between the queues and the bank arbiters. Even streams present in even cycles and odd streams in odd cycles, each its head and the entry behind it (the second). Every other rule of the table above holds unless the table below replaces it.

| Part | Model |
|---|---|
| Request queue | 8 entries a stream with 8 credits. A pair presented in cycle P is arbitrated in P + 1 (the grant cycle g), and the queue takes the granted entries out in g + 1, its next presentation. The credit of every entry that leaves, granted or dropped by a skip, is at the engine 2 cycles after it leaves, so 3 cycles after its grant |
| Grant | the registered requests of the four streams of one phase, round-robin from the stream after the one of that phase granted last (one order a phase in each bank), head before second. A zero-run head is always taken, and a zero-run second exactly when its head is taken. A second granted with its head refused is discarded, stays queued and returns no result |
| Result and decision | the head's result at the engine 4 cycles and its decision 7 cycles after the grant, the second's one cycle later. A head forwards from the positions whose results arrived in the 12 cycles before its own, and a second from the 13 cycles before, its own head included |
| Insert | every granted lookup, discarded seconds included, books a port 12 cycles after the grant, in a cycle in which its own phase is arbitrated. The engine's keep carries its position and whether it was a second, reaches the hash unit 3 cycles after the decision, and is held until the booked cycle, 2 cycles for a head and 1 for a second. A booking is written only with a keep of its own kind in its own cycle, and is otherwise idle or handed back. When a head and its second are booked on one row, only the second's insert is written if it is kept |
| Store of issued positions | an issued position stays in the engine's store until its result arrives, a skip removes it or the epoch moves. The store holds at most the credits plus 2 (10), and the engine stops the run if it would hold more |
| Restart | arrival 3 cycles after the decision, granted 4 cycles after a second's decision and 5 after a head's, because the head's restart arrives in the other phase |
| Page boundary | a page starts 8 cycles after the last epoch change (the second's result of a grant in the cycle the epoch arrives) |
| Sweep | as the hash bank runs it, section Sweep and tags below |

`crossbar_tests` checks these rules with one stream (no credit wait with 8 credits, one position issued and granted a cycle, grants one cycle after their last presentation, the store bound), with streams 0, 2, 4, 6 and 7 sharing one bank (every stream granted and no entry waiting more than 64 cycles), and with eight streams on hammer pages (no keep on another position's booking, none lost, one write for a head and its second on one row). The figures are in runs/model-rev3-grant-loop.md.

The output unit's back-pressure and the command queue are not modelled, as in the single-stream estimate.

### Sweep and tags

With the request register the sweep follows the hash bank cycle by cycle. Each bank has two slots. An idle slot takes the next row of the pass, watches it for `INSERT_DELAY` cycles and reads it on a port that neither a registered request nor a booking due in the cycle needs, or on a port reserved after 16 cycles of waiting. A slot sees each grant to its row 2 cycles late, a discarded second included. The read books its erase `INSERT_DELAY` cycles later. The entry is judged 4 cycles after the read, and a row with nothing stale hands its booking back and frees its slot a cycle later. The erase is cancelled by a grant to the row seen during the flight and by a registered request for the row in the erase cycle, and a cancelled stale row is watched again. A bank's pass ends when every row is handed out and both slots are idle, and the next pass starts 3 cycles after the last bank ends, through the registers of `hash_banks`. Each stream keeps the counts of `hash_banks`: its dirty tags, and the waiting ones among them, which join a pass only when it starts at least `INSERT_DELAY + 1` cycles after the stream's last page end arrived. `table_ready` reaches the engine 2 cycles after the counts change. A stream has 16 tags.

The report prints the passes, from one start to the next and each bank's part, and the flushes. These options change the sweep for comparison, and runs/sweep-tags.md gives their figures.

| Option | Sweep |
|---|---|
| `--tags N` | N tags a stream (8 before the entry lost its stream field) |
| `--sweep-hold` | a slot keeps a clean row until its erase cycle, as before |
| `--sweep-slots N` | N slots a bank |
| `--sweep-pairs` | a slot takes two adjacent rows and reads them on both ports in one cycle, and a reservation takes both ports |
| `--sweep-overlap` | a slot watches its next row while the last is in flight |
| `--sweep-quick` | a slot watches 11 cycles and takes its next row in its erase cycle |
| `--flush` | a stream with no clean tag left is cleared: every bank grants nothing for 12 cycles, then clears the stream's 128 rows on both ports in 64 cycles |

### Dispatch

`run_crossbar_dispatched` hands the pages to the engines as the link receiver does. Page i is claimed no earlier than cycle i x `page_interval` and `frame_cycles` (500 by default, one request frame) after the claim before it. The claim goes to an engine with both slots free, the first in turn after the last one chosen, or else to one with a free slot, and the page is ready to start `frame_cycles` after its claim. An engine holds at most two pages, the one it compresses and the next. A page is counted from the later of its ready cycle and the end of the page before it in its engine, as the top-level bench counts it.
