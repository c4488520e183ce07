# Page write register beside each engine

Each engine's page buffer is now written from a register of its own, placed
in the engine loop of `rtl/top/reach_lzo_top.sv`. Before, the framer's page
write register (`page_write_enable`, `page_write_slot`, `page_write_address`,
`page_write_data` in `rtl/link/rx_framer.sv`) drove the page buffers of all
eight engines, 32 block RAMs for each data bit, and the placer spreads the
engines over the whole device. In the routed runs of
runs/pnr-grade8-routed.md this is the worst `rx_clk` path on both seeds.
Seed 2 meets 125 MHz (130.65 MHz) with 0.93 ns of logic and 6.72 ns of routing. Seed 4
reaches 118.68 MHz, with 0.88 ns of logic (the two parity LUTs of the page
buffer) and 7.54 ns of routing from the framer to engine 2.

## Register

| Register | Bits per engine | Reset |
|---|---:|---|
| `buffer_write_enable` | 1 | `rx_reset`, asynchronous |
| `buffer_write_slot` | 1 | none |
| `buffer_write_address` | 9 | none |
| `buffer_write_data` | 64 | none |

The register loads in every `rx_clk` cycle. Each of its data bits drives the
4 block RAMs of one engine that store it, and the parity is still formed in
`page_buffer`, now from the registered data, so its two LUTs sit beside the
engine's blocks as well. The three registers without a reset sit in an
`always_ff` block with the `keep` attribute. Without it, Yosys merges the
eight identical copies into one register, which brings back the fan-out to
every engine. A small test module with four 8-bit copies synthesized to 8
flip-flops without the attribute and to 32 with it.

## Why the extra cycle is safe

Every page buffer write now lands one `rx_clk` cycle later, while the
framer's complete event keeps its timing. The engine reads a slot only after
the slot's complete request has crossed to `core_clk`, so every pair must be
in its block RAM before that request rises. The edges below count from the
`rx_clk` edge that loads the end word into the framer's word register. They
were measured in the receive link bench, with a monitor on the framer and
`slot_sync`, over 78 frames and are the same for every frame.

| Event | `rx_clk` edge |
|---|---:|
| framer's write register loads the last pair (address 511) | 4 |
| engine's write register loads it | 5 |
| block RAM stores it (before this change, edge 5) | 6 |
| framer's `complete` pulse loads, after `pending_delay` counts 3 to 0 | 8 |
| `slot_sync` raises the complete request | 9 |

The request therefore rises 3 edges (24 ns) after the last write, where it
was 4 before. A low `complete_ready` only delays it further. In `core_clk`
the request passes the two flops of `sync_bit` before the slot state turns
complete, so no read of the slot can start within 26.7 ns of the request
arriving, more than 50 ns after the last pair was stored.

A framing loss inside a frame clears the framer's write flag and loads the
pending complete at the same edge, which may also load one last pair into
the framer's write register. That pair reaches the block RAM two edges later,
and the complete request of the cut page rises five edges after the loss,
again 3 edges behind the write. The page completes with status 0x12 and has
no payload, so its buffer is not read in any case.

A receive reset, whether from a clock loss, a soft reset or the link enable,
comes from `receive_down` in `osc_clk`. `reset_sync` asserts `rx_reset` at
once, through its flops' asynchronous set and a global buffer, while the same
level changes the slot states only after the two `core_clk` flops of
`slot_sync`, at least 26.7 ns later. The reset clears the framer's write enables,
the engine registers' enables, the pending complete and the complete request
together, so a write still in a register is dropped. Its page cannot have a
complete request yet, because that request rises 3 edges after the page's
last write. The slot is therefore still claimed, and `receive_down` completes
it with status 0x12.

The asynchronous clear of the enable can fall inside the block RAM's setup
window at an `rx_clk` edge, so the one word addressed by the engine register
may be left half written. The slot
and address registers have no reset and do not change at that edge, so only
that word of the slot being filled is at risk. That slot completes with
status 0x12 and is never read, and the next page in it is claimed afresh and
writes all 512 pairs before it completes. The enable stays low through the
reset and until the first write of a new frame.

## Tests

`tb/link_rx/tb_link_rx.cpp` models the page buffers from the framer's write
port. Its writes now land two `rx_clk` edges after the port (`WRITE_EDGES`),
one for the engine register and one for the block RAM's write edge, and a
receive reset drops the writes in flight. Each completed page is still
checked for 512 pair writes and for its data. Built with `WRITE_EDGES` at 6
and 8 the bench passes, and at 9, 10 and 12 it fails, at 9 with:

    error at 175.735 us: page 00001008 had 511 pair writes, expected 512
    error at 182.336 us: page 00001009 had 511 pair writes, expected 512
    error at 182.336 us: page 00001009 pair 511 differs in engine 1 slot 1
    FAIL: all sixteen slots in 0,1 order (221.9 us)
    15 passed, 16 failed

In simulation the check therefore holds with 6 edges to spare beyond this
change.

| Target | Result |
|---|---|
| `make lint` | `lint: clean` |
| `make link-rx-test` | `3 passed, 0 failed` (four-state), `48 passed, 0 failed` (slot handshake), `31 passed, 0 failed` (receive link) |
| `make engine-test` | `708 passed, 0 failed` |
| `make sim` | `sim: all 7 scenarios passed` |
| `make xcheck-top` | `52 passed, 0 failed`, `xcheck-top: no unknown control signal after reset` |
| `make synth` | `synth: 50146 LUT4 in the flattened netlist`, `synth: 38263   TRELLIS_FF` |
| `make resets` | `check_resets: all 5 domain resets enable no flop` |

## Utilization

`python3 flow/unit_utilization.py build/synth/hierarchy_stat.txt` before
(commit 5bcbe1a, the same source order) and after the change:

| Unit | LUT4 before | LUT4 after | FF before | FF after |
|---|---:|---:|---:|---:|
| `link_rx` | 2,299 | 2,301 | 2,004 | 2,004 |
| whole design | 50,410 | 50,410 | 37,999 | 38,599 |

The 600 flip-flops are 75 per engine in the top level, whose own count goes
from 29 to 629. The flattened netlist keeps 50,146 LUT4. `link_rx` gains two
LUT4 and the top level's own logic loses two. `rx_reset` reaches
the set-reset input of 1,625 flops, 8 more than before, and no clock enable.

## Place and route

The netlist of this change was placed with `SEED=4 flow/pnr.sh` (router1),
the seed on which `rx_clk` failed. After placement nextpnr estimates `rx_clk`
at 109.67 MHz, where the routed seed 4 run of runs/pnr-grade8-routed.md had
84.33 MHz at the same point. That run used the netlist of commit 75f7034,
without the snapshot slices, so the figures compare more than this change.
Placement took 17 minutes. Routing was stopped after 1,557 seconds with
22,324 arcs still to route, so there is no routed figure for this change yet.

## Not run

The routed timing of this change is not known yet. Of the other stages of
`make test`, only `make link-rx-netlist-test` was run, and it passes
(`31 passed, 0 failed`).
