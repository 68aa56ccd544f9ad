# ============================================================================
# floorplan.py : nextpnr pre-place regions for the link groups
# ============================================================================

# Each link group's receive logic is kept beside its pins on the left or
# right edge. Unconstrained, the placer pulled the write-side reset
# synchronizer towards the core, and its fanout crossed the die to the
# receive logic at the pins (9 ns of routing against an 8.14 ns clock).
# Block RAMs stay free, because their rows may not cross a small region.

REGIONS = {
    "u_link.g_group[0].": ("link_l", 1, 38, 22, 86),
    "u_link.g_group[1].": ("link_r", 104, 38, 125, 86),
}

for prefix, (region, x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region, *_ in REGIONS.values()}
for name, cell in ctx.cells:
    if cell.type in ("DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "ECLKSYNCB", "CLKDIVF", "DCCA",
                     "DELAYF", "TRELLIS_ECLKBUF"):
        continue
    for prefix, (region, *_) in REGIONS.items():
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1

for region, count in counts.items():
    print(f"floorplan: {count} cells constrained to {region}")
