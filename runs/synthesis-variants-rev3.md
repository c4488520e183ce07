# Synthesis variants against the routing density

The netlist of commit f558445 (the RTL of commit 813bea6) packs into 75,720
of 83,640 logic cells (90%), where router1 has not finished a route of any
revision-3 netlist (runs/full-size-runs-344f867.md). Routes finished in 70 to
90 minutes at 83% and on one seed of four at 87%. The runs below ask whether
synthesis settings alone can bring the design back to that density. Each
variant was synthesized from the sources of f558445 and packed with
`nextpnr-ecp5 --pack-only` on grade 8.

## Packed logic cells

| Variant | LUT4 | Carry positions | Logic cells | Share | Change |
|---|---:|---:|---:|---:|---:|
| flow of the commit (hash unit flattened, `-nowidelut`) | 59,447 | 8,488 | 75,720 | 90.5% | |
| same with wide LUTs | 63,581 | 8,504 | 79,870 | 95.5% | +4,150 |
| whole design flattened | 58,351 | 8,522 | 74,682 | 89.3% | -1,038 |
| flattened, wide LUTs | 58,700 | 8,528 | 75,037 | 89.7% | -683 |
| flattened, `-dff` | 58,333 | 8,510 | 74,652 | 89.3% | -1,068 |
| magnitude compares mapped to LUTs before synthesis | 62,320 | 5,700 | 74,841 | 89.5% | -879 |
| every adder and compare up to 14 bits mapped to LUTs | 68,747 | 192 | 73,720 | 88.1% | -2,000 |

Every netlist packs 783 distributed RAMs (4,698 logic cells) and each keeps
3,132 RAM and 1,566 write-port positions. Yosys 0.69 accepts
`-noabc9` but still maps with abc9, and gave the netlist of the flattened
run, so that row is left out. The logic cells exceed the LUT4 and
carry positions by about 3,085 in the flow of the commit. These are the cells
that nextpnr adds at the end of a carry chain whose carry-out feeds logic, one
CCU2C per chain, so about 1,540 chains end in a compare.

## Placement of the LUT-mapped arithmetic

The last variant was placed on seed 3 of grade 8 beside the flow of the
commit. It failed to legalize:

    floorplan: lookup takes 6531 loop logic cells
    floorplan: lookup holds 10332 cells
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

The floorplan holds every logic cell driven only from the lookup loop's
registers in the lookup region. Carry chains were not counted as such cells
before, and as LUTs they took the region from 7,778 to 10,332 cells. The
flow of the commit placed on the same seed with the placer's estimate of
81.67 MHz for `core_clk`, and `flow/placed_paths.py` put its worst path at
14.36 ns, from a lookup queue's front index through its ring and the
12-bit drop compare (3.36 ns of carry chain) to the next bank request.

## Outcome

No setting brings the design near 84%. Wide LUTs cost 4,150 cells. Full
flattening saves about 1,040 cells but loses the per-unit figures that the
size rules are measured on. Mapping arithmetic to LUTs saves at most 2,000
cells and raises the LUT equivalent that the size table counts, and it does
not fit the lookup region. The flow is left as it is, and the cells must
come from the RTL, at unchanged behaviour.
