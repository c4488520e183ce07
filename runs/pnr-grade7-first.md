# First place and route on grade 7

The whole design was placed and routed on speed grade 7 for the first time,
on seeds 1 and 2, to give the grade-7 step figures to start from. The RTL
was that of commit 136d242 without its slot handshake change: commit
79fd495 with the arbiter instances and the lookup region applied in a
working tree, so the held claim data's enable still came from the ready
logic. The netlist was the one of that tree's `make synth` (56,368 LUT4,
39,827 flip-flops), and the runs used the floorplan of doc/floorplan.rst
with the lookup region:

    make pnr SPEED=7 SEED=1    # and SEED=2

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 44.14 | 55.60 | 120.25 | 106.59 | 88.01 | 3,831 | 8.53, over |
| 2 | 46.78 | 56.76 | 123.99 | 103.02 | 81.57 | 4,471 | 8.22, over |

Figures in MHz. Only `osc_clk` is met. Both seeds passed the pin check. The
crossing check failed on the held claim data, which reached the
`core_clk` capture flops 0.2 to 0.5 ns after the bound, so `make pnr`
stopped there. `flow/check_timing.py` was then run by hand on both logs and
found no hold violation.

The worst paths are those of grade 8, each slower:

- `core_clk`: the hash unit's grant loop, from the arrival register of
  queue 4 through the arbiters back into queue 6, 17.99 ns with 13.51 ns of
  routing.
- `rx_clk`: the slot handshake's synchronized level through the claim
  decision into the enable of the held claim identifier beside engine 4,
  8.32 ns with 7.23 ns of routing. Commit 136d242 drives that enable from a
  flop.
- `tx_clk`: the resync snapshot's index through the transmitter's
  next-state logic, 9.38 ns with 7.67 ns of routing, one of the two paths
  that miss on grade 8 at commit 136d242 (runs/full-size-runs-136d242.md).

## Not done

- Commit 136d242 itself, with the registered claim decision, was not routed
  on grade 7, so its held-data crossing and `rx_clk` on grade 7 are not
  known.
- Seeds 3 and 4 were not run.
