# ============================================================================
# floorplan.py : nextpnr pre-place regions for the link groups
# ============================================================================

# Each link group's receive logic is kept beside its pins on the left or
# right edge. Unconstrained, the placer pulled the write-side reset
# synchronizer towards the core, and its fanout crossed the die to the
# receive logic at the pins (9 ns of routing against an 8.14 ns clock).
# Only the receiver and the flip-flops on the group's link_clk are placed in
# the region. The FIFO's read side runs on core_clk, and its pop and
# head-valid loop with the bridge must stay next to the core.

REGIONS = {
    "u_link.g_group[0].": ("link_l", 1, 38, 22, 86),
    "u_link.g_group[1].": ("link_r", 104, 38, 125, 86),
}


def clock_net(cell):
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None:
            return port.net.name
    return None


for prefix, (region, x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region, *_ in REGIONS.values()}
for name, cell in ctx.cells:
    for prefix, (region, *_) in REGIONS.items():
        if not name.startswith(prefix):
            continue
        receiver = name.startswith(prefix + "u_rx.") and cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
        link_flop = cell.type == "TRELLIS_FF" and clock_net(cell) == prefix + "link_clk"
        if receiver or link_flop:
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1

for region, count in counts.items():
    print(f"floorplan: {count} cells constrained to {region}")
