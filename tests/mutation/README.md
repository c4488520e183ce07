# Planted faults

CI plants one fault at a time in a copy of the design and fails unless the
fault's check catches it. The faults are listed in `faults.tsv`, which is
committed before any run. `flow/mutate.py draw` picks lines at random from the
files you name, with a fixed seed, and gives each line one fault from the
operator list below. A line qualifies only if an operator applies to it, so
comments, blank lines and declarations are never drawn. Each row names the
cheapest make target that must catch its fault.

`make mutation-test` first runs every check of the table on the unplanted
tree, because a check that already fails proves nothing. Each row is then
copied with the repository's files into `$(BUILD)/mutation/<id>/`, the fault is
planted, and the check runs there with its own build folder. Only the model
library is taken from the main build, and only when the fault lies outside the
model. A planted SystemVerilog file is linted first against the unplanted
tree. A fault that adds a lint error or warning does not build and is recorded
as `unbuilt`. The run fails if any row is missed, unbuilt or cannot be
applied, if fewer than three rows ran, or if no fault in the constraints or
flow settings was caught.

## Table

| Column | Meaning |
|---|---|
| `id` | `M` and a number, never reused |
| `file` | path in the repository |
| `line` | the line's text, stripped of leading and trailing blanks |
| `occurrence` | index among the file's lines with exactly this text, from 0 |
| `operator` | name from the operator list |
| `mutated` | the line's text with the fault planted |
| `check` | make target that must fail on the fault |
| `status` | `open`, `caught`, `missed`, `unbuilt`, `error` or `equivalent` |
| `note` | reason for an `equivalent` row, or what the last run saw |

## Operators

| Files | Operator | Fault |
|---|---|---|
| RTL | `compare-equal` | `==` becomes `!=`, and the reverse |
| RTL | `compare-less` | `<` becomes `>=`, `<=` in a comparison becomes `>` |
| RTL | `compare-greater` | `>` becomes `<=`, `>=` becomes `<` |
| RTL | `swap-and-or` | `&&` becomes `\|\|`, and the reverse |
| RTL | `change-constant` | `1'b0` and `1'b1` swap, another literal moves by one within its width |
| RTL | `drop-not` | `!x` becomes `x` |
| RTL | `swap-ternary` | the two arms of `?:` swap |
| RTL | `negate-assignment` | a single-bit non-blocking assignment takes `!(right side)` |
| LPF | `site-pair` | a port moves to the other pin of its pair |
| LPF | `site-bank` | a port moves to a free pin of the same kind in another bank |
| LPF | `io-type` | `IO_TYPE=LVDS` becomes `LVCMOS25` |
| LPF, flow | `frequency` | a clock figure drops by a tenth |
| flow | `speed-grade` | a literal or default grade 8 becomes 7, and the reverse |
| flow | `device-size` | `--85k` becomes `--45k` |
| flow | `package` | `CABGA381` becomes `CABGA256` on a nextpnr command |

Literals inside bit selects, `for` loop headers, system tasks and
instance port connections are left alone. The flow files are the Makefile,
`mk/*.mk`, `flow/*.sh` and the clock targets of `flow/check_timing.py`, which
are the settings that `make constraints-check` reads.

## Running and drawing

You run the whole table with:

    make mutation-test

A single row runs with `python3 flow/mutate.py run --id M004`. Such a partial
run does not apply the counts of a full run. `make mutation-check` lists the
rows and checks that the table is well formed.

Rows are only ever added. For example, one more line of the page engine is
drawn with:

    make mutation-draw MUTATION_SEED=3 MUTATION_COUNT=1 MUTATION_FILES=rtl/engine/page_engine.sv

A draw never picks a line that the table already holds.

## Keeping rows alive

The run finds a row's line by its text and occurrence, not by its number, so
a line that moves within its file is still found. When a line is renamed or
rewritten, the run marks that row `error` and fails. You then edit `line`,
`mutated` and, if needed, `occurrence` by hand so that the same fault follows
the new text. A row is removed only when its fault no longer builds or its
logic has been deleted.

A fault that is shown to be equivalent keeps its row, with status
`equivalent` and a note that gives the reason, and another line is drawn from
the same files in its place. M003 is such a row. The CRC mask of
`crc32_byte` covers only the first data byte, so the padding literal it
changes never reaches the result, and M008 was drawn in its place.
