# ==========================================================================
# power_sources.py  Chip feed points on the M9 straps
# ==========================================================================
# Run as: openroad -python -no_splash -exit scripts/power_sources.py DB OUT [options]
import argparse
import os
import re
import sys

import odb

# --------------------------------------------------------------------------
# Feed lattice of the chip grid, from the flow settings, which also place
# the pair cluster by it
# --------------------------------------------------------------------------
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


def setting(name):
    match = re.search(rf"^set\s+{name}\s+(\S+)\s*$", open(SETTINGS).read(), re.M)
    if not match:
        raise SystemExit(f"power_sources: no {name} in {SETTINGS}")
    return float(match.group(1))


FEED_PITCH_UM = setting("feed_pitch")
FEED_LAYER = "M9"
# The VSS lattice passes through the die centre and the VDD lattice is
# offset from it in both directions.
VDD_OFFSET_UM = setting("feed_vdd_offset")
NET_OFFSETS = {"VDD": (VDD_OFFSET_UM, VDD_OFFSET_UM), "VSS": (0.0, 0.0)}
VOLTS = {"VDD": 0.70, "VSS": 0.0}


def arguments():
    parser = argparse.ArgumentParser(description="Feed points of the tnr supply nets")
    parser.add_argument("database")
    parser.add_argument("output", help="TOML file with the [power] sources of sign-off")
    parser.add_argument("--loc", metavar="PREFIX",
                        help="also write PREFIX_NET.loc source files for analyze_power_grid")
    parser.add_argument("--shift", nargs=2, type=float, default=(0.0, 0.0), metavar=("DX", "DY"),
                        help="move both lattices, in um, to try another phase of the chip grid")
    return parser.parse_args(sys.argv[1:])


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"power_sources: no net {net_name}")
    found = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != layer_name:
                continue
            if shape.getWireShapeType() != "STRIPE" or shape.getDY() <= shape.getDX():
                continue
            found.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if not found:
        raise SystemExit(f"power_sources: {net_name} has no {layer_name} strap")
    return found


def lattice(low, high, origin, pitch):
    first = origin - pitch * int((origin - low) // pitch)
    values = []
    value = first
    while value <= high:
        values.append(value)
        value += pitch
    return values


def snap(point, net_straps, limit):
    x, y = point
    best = None
    for x0, y0, x1, y1 in net_straps:
        half_width = (x1 - x0) // 2
        if not y0 + half_width <= y <= y1 - half_width:
            continue
        distance = abs((x0 + x1) // 2 - x)
        if best is None or distance < best[0]:
            best = (distance, (x0 + x1) // 2)
    if best is None or best[0] > limit:
        raise SystemExit(f"power_sources: no strap within reach of the feed point ({x}, {y})")
    return best[1], y


def main():
    args = arguments()
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None:
        raise SystemExit(f"power_sources: can not read {args.database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Lattice points inside the core, each moved onto its net's nearest strap
    pitch = round(FEED_PITCH_UM * dbu)
    centre_x = (die.xMin() + die.xMax()) // 2 + round(args.shift[0] * dbu)
    centre_y = (die.yMin() + die.yMax()) // 2 + round(args.shift[1] * dbu)
    points = {}
    for net_name, (offset_x, offset_y) in NET_OFFSETS.items():
        net_straps = straps(block, net_name, FEED_LAYER)
        xs = lattice(core.xMin(), core.xMax(), centre_x + round(offset_x * dbu), pitch)
        ys = lattice(core.yMin(), core.yMax(), centre_y + round(offset_y * dbu), pitch)
        points[net_name] = [snap((x, y), net_straps, pitch // 4) for y in ys for x in xs]
        if not points[net_name]:
            raise SystemExit(f"power_sources: no feed point of {net_name} lies in the core")

    # Sign-off sources
    width = (die.xMax() - die.xMin()) / dbu
    height = (die.yMax() - die.yMin()) / dbu
    lines = [
        "# " + "=" * 75,
        "# tnr_power_sources.toml  Chip feed points, written by power_sources.py",
        "# " + "=" * 75,
        f"# Die {width:.3f} x {height:.3f} um, feed pitch {FEED_PITCH_UM:g} um on {FEED_LAYER}",
        "",
        "[power]",
    ]
    for net_name, net_points in points.items():
        lines.append(f"sources.{net_name} = [")
        for x, y in net_points:
            lines.append(f'    ["{FEED_LAYER}", {x / dbu:.3f}, {y / dbu:.3f}],')
        lines.append("]")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    # Source files of analyze_power_grid: x, y, size and voltage a line
    if args.loc:
        for net_name, net_points in points.items():
            with open(f"{args.loc}_{net_name}.loc", "w") as output:
                for x, y in net_points:
                    output.write(f"{x / dbu:.3f}, {y / dbu:.3f}, 0.24, {VOLTS[net_name]:.2f}\n")

    for net_name, net_points in points.items():
        print(f"power_sources: {net_name} {len(net_points)} feed points")


main()
