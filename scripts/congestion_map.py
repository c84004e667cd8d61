# ==========================================================================
# congestion_map.py  Congestion map from stored route guides
# ==========================================================================
# Run as: openroad -python -no_splash -exit scripts/congestion_map.py DB SETTINGS_ROUTE REPORT PNG
#
# Demand is counted from guides that cross a cell edge in the layer's
# preferred direction, and capacity from the tracks less the router's layer
# adjustment and the obstructed share. A guide counts in its end cells too,
# so the map reads high; the router's own overflow still decides a run.
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import odb  # noqa: E402
from layout_picture import Canvas  # noqa: E402

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
TILE = 8
# Colour scale of the PNG: the highest ratio over the layers of each cell
SCALE = ((0.0, (16, 16, 40)), (0.5, (40, 90, 200)), (0.7, (60, 190, 90)),
         (0.85, (240, 210, 60)), (1.0, (230, 50, 40)))


def adjustments(path):
    text = open(path).read()
    match = re.search(r"set layer_adjustments \{([^}]*)\}", text)
    if not match:
        raise SystemExit(f"congestion_map: no layer_adjustments in {path}")
    fields = match.group(1).split()
    return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}


def colour(ratio):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            t = max(0.0, (ratio - low) / (high - low))
            return tuple(int(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def cells_of(lines, low, high):
    """Indices of the grid cells between lines that the range [low, high) meets."""
    return [i for i in range(len(lines) - 1) if lines[i] < high and lines[i + 1] > low]


def main(argv):
    if len(argv) != 5:
        raise SystemExit("usage: congestion_map.py DB SETTINGS_ROUTE REPORT PNG")
    db = odb.read_db(odb.dbDatabase.create(), argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    adjust = adjustments(argv[2])
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit("congestion_map: the database has no global-route grid")
    xs, ys = list(grid.getGridX()), list(grid.getGridY())
    die = block.getDieArea()
    xs = xs + [die.xMax()] if xs[-1] < die.xMax() else xs
    ys = ys + [die.yMax()] if ys[-1] < die.yMax() else ys
    nx, ny = len(xs) - 1, len(ys) - 1

    # Capacity from the tracks of each layer's preferred direction
    capacity = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        track = block.findTrackGrid(layer)
        if track is None:
            raise SystemExit(f"congestion_map: no tracks on {name}")
        horizontal = layer.getDirection() == "HORIZONTAL"
        lines = list(track.getGridY()) if horizontal else list(track.getGridX())
        edges = ys if horizontal else xs
        per_band = [sum(1 for v in lines if edges[k] <= v < edges[k + 1]) for k in range(len(edges) - 1)]
        keep = 1.0 - adjust.get(name, 0.0)
        capacity[name] = [[keep * (per_band[j] if horizontal else per_band[i]) for j in range(ny)]
                          for i in range(nx)]

    def centre(ti, tj):
        i0, i1 = ti * TILE, min(nx, (ti + 1) * TILE)
        j0, j1 = tj * TILE, min(ny, (tj + 1) * TILE)
        dbu = block.getDbUnitsPerMicron()
        return f"({(xs[i0] + xs[i1]) / 2 / dbu:.1f}, {(ys[j0] + ys[j1]) / 2 / dbu:.1f})"

    # Obstructed share of each cell
    blocked = {name: [[0.0] * ny for _ in range(nx)] for name in LAYERS}

    def block_box(name, x0, y0, x1, y1):
        for i in cells_of(xs, x0, x1):
            for j in cells_of(ys, y0, y1):
                area = (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
                cover = (min(x1, xs[i + 1]) - max(x0, xs[i])) * (min(y1, ys[j + 1]) - max(y0, ys[j]))
                blocked[name][i][j] = min(1.0, blocked[name][i][j] + cover / area)

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        name = box.getTechLayer().getName() if box.getTechLayer() else None
        if name in blocked:
            block_box(name, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    # A macro blocks every layer on which its master has an obstruction, over
    # its whole outline (the kit's fakeram obstructions cover the whole macro
    # on M1 to M4).
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        for name in sorted({obs.getTechLayer().getName() for obs in master.getObstructions()
                            if obs.getTechLayer() is not None} & set(blocked)):
            block_box(name, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() not in blocked:
                    continue
                block_box(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    # Demand from the stored guides
    demand = {name: [[0] * ny for _ in range(nx)] for name in LAYERS}
    horizontal_layer = {name: tech.findLayer(name).getDirection() == "HORIZONTAL" for name in LAYERS}
    guides = wires = 0
    for net in block.getNets():
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in demand:
                continue
            box = guide.getBox()
            guides += 1
            columns = cells_of(xs, box.xMin(), box.xMax())
            rows = cells_of(ys, box.yMin(), box.yMax())
            # A guide that stays in one cell along the preferred direction
            # lands a via or reaches a pin, and takes no track across a cell
            # edge.
            along = columns if horizontal_layer[name] else rows
            if len(along) < 2:
                continue
            wires += 1
            for i in columns:
                for j in rows:
                    demand[name][i][j] += 1
    if guides == 0:
        raise SystemExit("congestion_map: the database holds no route guides")

    # Ratios on tiles of TILE x TILE cells (the cells are about a row high,
    # so a single cell's ratio turns on one widened guide), by layer and
    # worst over the layers
    dbu = block.getDbUnitsPerMicron()
    tx, ty = (nx + TILE - 1) // TILE, (ny + TILE - 1) // TILE
    worst = [[0.0] * ty for _ in range(tx)]
    lines = [f"congestion map of {argv[1]}",
             f"grid {nx} x {ny} cells, {guides} guides on {', '.join(LAYERS)}, "
             f"{wires} of them wires across a cell edge; tiles of {TILE} x {TILE} cells",
             "",
             f"{'layer':6} {'adjust':>6} {'demand':>8} {'capacity':>9} {'use':>6} "
             f"{'>=70%':>6} {'>=85%':>6} {'>=100%':>7} {'pins':>5} {'worst':>6}  at (um)"]
    for name in LAYERS:
        total_demand = total_capacity = 0.0
        over70 = over85 = over100 = in_blocked = 0
        top = (0.0, 0, 0)
        for ti in range(tx):
            for tj in range(ty):
                use = cap = 0.0
                for i in range(ti * TILE, min(nx, (ti + 1) * TILE)):
                    for j in range(tj * TILE, min(ny, (tj + 1) * TILE)):
                        free = capacity[name][i][j] * (1.0 - blocked[name][i][j])
                        if free < 1.0:
                            # Under an obstruction: guides that reach a macro pin
                            in_blocked += demand[name][i][j]
                            continue
                        use += demand[name][i][j]
                        cap += free
                total_demand += use
                total_capacity += cap
                ratio = use / cap if cap >= 1.0 else 0.0
                worst[ti][tj] = max(worst[ti][tj], ratio)
                over70 += ratio >= 0.70
                over85 += ratio >= 0.85
                over100 += ratio >= 1.0
                if ratio > top[0]:
                    top = (ratio, ti, tj)
        lines.append(f"{name:6} {adjust.get(name, 0.0):6.2f} {total_demand:8.0f} {total_capacity:9.0f} "
                     f"{total_demand / max(total_capacity, 1.0):6.1%} {over70:6d} {over85:6d} {over100:7d} "
                     f"{in_blocked:5d} {top[0]:6.2f}  {centre(top[1], top[2])}")
    lines += ["(use: demand over capacity; >=70%, >=85%, >=100%: tiles at that ratio; pins: guides",
              " in cells with under one free track, which reach macro pins; worst: highest tile)"]
    flat = sorted(((worst[i][j], i, j) for i in range(tx) for j in range(ty)), reverse=True)
    lines += ["", f"ten worst of {tx * ty} tiles over the layers (ratio, centre in um)"]
    for ratio, i, j in flat[:10]:
        lines.append(f"  {ratio:5.2f}  {centre(i, j)}")
    with open(argv[3], "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Picture: one block of pixels per tile, north up
    size = 12
    canvas = Canvas(tx * size, ty * size)
    for i in range(tx):
        for j in range(ty):
            canvas.fill(i * size, j * size, i * size + size - 1, j * size + size - 1, colour(worst[i][j]))
    canvas.write(argv[4])

if __name__ == "__main__":
    main(sys.argv)
