# Output unit wiring on grade 8

Each output unit writes its two slots into four DP16KD (two 36-bit halves per
slot) and the transmitter reads them back through the block RAMs' output
registers, a slot select and a parity check. The floorplan held the engines'
page buffers but left these 32 block RAMs to the placer, which spread one
unit's four over two or three block RAM rows. On the placement of commit
c8760d6 (grade 8, seed 3) unit 4 had its block RAMs at (64, 70), (71, 70),
(78, 46) and (87, 82), unit 1 at (87, 46) and three sites on row 22, and
unit 6 on rows 46 and 70. The slot write data, whose raw-copy and packer
sources feed both slots, and the block RAM outputs, which meet in the slot
select and the parity check, therefore ran 24 to 36 rows.

Synthesis did not merge the units. Every output unit of the synthesized
netlist has the same 1,221 LUT4, 1,330 flip-flops, 44 CCU2C and 4 DP16KD, and
no cell from `rtl/engine/output_*.sv` is named outside its own unit.

## Change

`flow/floorplan.py` now holds each output unit's four block RAMs on four
neighbouring sites of one row, units 0 to 3 on the row at y = 46 and units 4
to 7 on the row at y = 82, in columns 87 to 120 beside the transmitter. The
RTL and the netlist are unchanged (the synthesized netlist has the same MD5,
c278ad43214bee3d9d48f9bc53ad9126, as that of commit c8760d6), so no unit test,
lock-step check or out-of-context run was needed.

Three other placements of the output buffers were tried on the same netlist
and seed with scratch copies of the floorplan script:

| Placement of the output buffers | Placed wire, whole design | Placed wire, output units | Placed `core_clk` (MHz) |
|---|---:|---:|---:|
| free (floorplan of commit c8760d6) | 584,903 | 130,033 | 76.29 |
| y = 46 and 82, x 87 to 120 (this change) | 568,813 | 107,854 | 71.81 |
| engine rows, each beside its engine's page buffers in the engine's stretch | 599,872 | 130,342 | 50.26 |
| engine rows, units 0 and 1 and units 4 and 5 inside the stretches of engines 2, 3, 6 and 7, units 2, 3, 6 and 7 on y = 46 | 574,491 | 112,105 | 58.99 |
| engine rows, each unit's stretch between the engines' stretches | not placed | | |

The last placement still had 10% of its logic cells overlapping after 36
minutes and was stopped.

## Results

The netlist packs into 69,331 TRELLIS_COMB and 48,049 TRELLIS_FF before and
after. The groups of `flow/wire_by_unit.py` that carry the output units
(tiles of half-perimeter wire):

| Net group | Before | After |
|---|---:|---:|
| `packer.buffer_write_data` (1,536 nets) | 16,292 | 10,341 |
| block RAM outputs (`buffer.gen_slot[i].gen_half[i].block`, 1,152 nets) | 12,902 | 3,793 |
| `packer.buffer.read_data` (512 nets, to the transmitter) | 7,964 | 9,233 |
| `packer.output_slot_page_id` (512 nets) | 9,567 | 8,609 |
| `engine.literal_read_data` (512 nets, page buffers to the units) | 13,842 | 18,935 |
| output units | 130,033 | 107,854 |
| whole design | 584,903 | 568,813 |

Router2's overuse after iteration 5, summed by net with the heat-map
summary, for the whole design and for the nets that the output units drive:

| | Before | After | Release 1.0 |
|---|---:|---:|---:|
| total overuse in the router log (`iter=5`) | 39,130 | 34,932 | 25,140 |
| output units (`engines[i].packer`) | 18,370 | 14,916 | 10,568 |
| `packer.buffer_write_data`, both groups | 3,984 | 3,688 | |
| `packer.buffer.held_even` and `held_odd` | 3,054 | 2,028 | |
| `engine_literal_read_data` | 1,258 | 830 | |
| `output_read_data` | 913 | 461 | |
| `packer.packer.rotated` and `write_data` | 2,304 | 1,493 | |

    Info:     iter=5 wires=1444556 overused=33901 overuse=34932 archfail=NA
    Info:     iter=6 wires=1456691 overused=31082 overuse=31914 archfail=NA
    Info:     iter=7 wires=1466606 overused=30529 overuse=31350 archfail=NA

The block RAM outputs, the read data and the packer's own nets lost most of
their overuse. The slot write data kept nearly all of it: its wires are now
short, but 144 data pins of each unit enter four neighbouring block RAM
sites, and 16 such sites sit side by side on each row. Narrowing or
registering that crossing is the next step for the output units.

The placed `core_clk` estimate fell from 76.29 to 71.81 MHz. The worst
estimated path (15.62 ns, against 14.33 ns before) is the literal read
handshake of output unit 0, which runs from the unit at (69, 26) to the
engine's grant logic at (28, 16) and back in one cycle. The units now sit
further right, away from engines 0, 1, 4 and 5. Routing was not run to the
end, so the routed clock is unknown.

## Commands

    make placed-paths SEED=3
    python3 flow/wire_by_unit.py build/placed-grade8-seed3/placed.json 60
    SEED=3 ROUTER=router2 flow/pnr.sh build/synth/reach_lzo.json constraints/reach_lzo.lpf build/heat \
      --threads 3 --router2-heatmap build/heat/heat

The router2 run was stopped after iteration 7. Its placement used a scratch
copy of the floorplan script with the same regions, and its placed wire and
clock estimates equal those of `make placed-paths` with the committed script.
The before figures come from the same commands on commit c8760d6's netlist
with the floorplan of that commit. The output buffer count check in
`flow/floorplan.py` was seen to fail on a copy whose cell pattern no longer
matched the buffers (`floorplan: 0 output buffer block RAMs found, 32
expected`, nextpnr exit code 125).

## Not run

Only seed 3 of grade 8 was placed, and nothing was routed to completion or
timed after routing. Grade 7 was not placed. No RTL changed, so the output
unit tests, the lock-step checks, `make mutation-check` and the output unit
out-of-context runs were not repeated.
