# Grade 8 place and route of commit 5cad05c: the hash unit synthesized flat

Commit 5cad05c makes `flow/synth.sh` flatten `hash_unit` before mapping, so
that ABC can merge the lookup queues' requests, the arbiters and the grant
gathering across their module boundaries. Out of context the unit gained 8
MHz that way (runs/ooc-hash-grade8.md, runs 11b and 11c). The RTL is that of
commit 136d242, whose four seeds routed `core_clk` at 62.83 to 64.63 MHz
(runs/full-size-runs-136d242.md).

The run was `make -j4 release-pnr` in a clean clone of commit 5cad05c, in an
empty build folder, with Yosys 0.69, nextpnr-ecp5 0.11.1 and Trellis 1.4-12.
Seeds 1 and 3 routed to the end. The machine was replaced while seeds 2 and 4
were still in the router, so they have no figures, and the logs and the
placement picture of seeds 1 and 3 were lost with it. The figures below were
copied from the logs before that and are all that is kept of the run.

## Synthesis

The hash unit takes 19,562 LUT equivalents (19,644 synthesized module by
module at commit 136d242), and the whole design 64,294.

## Place and route

| Seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | 70.42, missed | 155.86 | 126.07 | 91.89 | 5,420 | 6.79 |
| 3 | 71.81, missed | 151.35 | 117.83, missed | 108.01 | 6,661 | 5.89 |

Figures in MHz. Neither seed had a hold violation, and both passed the
routed crossing check. `core_clk` gains 6.5 and 9.0 MHz on the same seeds of
commit 136d242, about what the unit gained out of context, and still misses
75 MHz by 6% and 4%.

The worst `core_clk` paths are no longer inside the hash unit's grant loop:

- Seed 1: engine 5's match decision into its command queue's push, 14.20 ns
  with 11.45 ns of routing, on cells that span x = 5 to 106.
- Seed 3: engine 1's output packer's raw start through its completion valid
  into the completion queue's grant of the engine, 13.93 ns.

Both are paths between an engine and logic outside its own corner of the
device, at 83% of the logic cells. The worst `tx_clk` path of seed 3 was not
copied before the logs were lost; commit 4132452 changed the transmitter
after this run (runs/full-size-runs-4132452.md).
