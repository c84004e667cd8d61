# ==========================================================================
# break_database.py  Deliberate test bugs in a copy of the final database
# ==========================================================================
# Run as: openroad -python -no_splash -exit faults/break_database.py FAULT DB
import os
import re
import sys

import odb

SLVT_SHARE = 0.30
MOVED_PORT = "pix_in_tdata[0]"

# The plan's first cell estimate against the corrected one, in um2 a cell
FIRST_ESTIMATE = 0.12
CORRECTED_ESTIMATE = 0.15


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if re.match(r"^\w+_ASAP7_75t_(R|L|SL)$", inst.getMaster().getName())
            and not re.match(r"^(FILLER|DECAP|TAPCELL)", inst.getMaster().getName())]


# --------------------------------------------------------------------------
# Vt mix: RVT cells become SLVT until SLVT holds 30% of the cells
# --------------------------------------------------------------------------
def raise_slvt(database, block):
    cells = standard_cells(block)
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    wanted = round(SLVT_SHARE * len(cells)) - slvt
    swapped = 0
    for inst in sorted(cells, key=lambda inst: inst.getName()):
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        if not name.endswith("_R"):
            continue
        twin = database.findMaster(name[:-1] + "SL")
        if twin is None:
            continue
        inst.swapMaster(twin)
        swapped += 1
    if swapped < wanted:
        raise SystemExit(f"break_database: only {swapped} of {wanted} RVT cells have an SLVT twin")
    return f"{swapped} RVT cells swapped to SLVT"


# --------------------------------------------------------------------------
# Scan: the middle scan flop of the block loses its scan input
# --------------------------------------------------------------------------
def cut_chain(database, block):
    flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")),
                   key=lambda inst: inst.getName())
    if not flops:
        raise SystemExit("break_database: no scan flop in the database")
    flop = flops[len(flops) // 2]
    scan_input = flop.findITerm("SI")
    if scan_input is None or scan_input.getNet() is None:
        raise SystemExit(f"break_database: {flop.getName()} has no connected SI")
    scan_input.disconnect()
    return f"SI of {flop.getName()} disconnected"


# --------------------------------------------------------------------------
# Floorplan: a west port moved to the east edge
# --------------------------------------------------------------------------
def move_port(database, block):
    die = block.getDieArea()
    port = block.findBTerm(MOVED_PORT)
    if port is None or not port.getBPins():
        raise SystemExit(f"break_database: no pin for {MOVED_PORT}")
    pin = port.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer, width, height, bottom = shape.getTechLayer(), shape.getDX(), shape.getDY(), shape.yMin()
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin.create(port)
    odb.dbBox.create(moved, layer, die.xMax() - width, bottom, die.xMax(), bottom + height)
    moved.setPlacementStatus("PLACED")
    return f"{MOVED_PORT} moved to the east edge"


# --------------------------------------------------------------------------
# Outline: the placed block holds more cell area than the outline was sized for
# --------------------------------------------------------------------------
# The recorded scan netlist area is raised by the ratio of the corrected
# cell estimate to the first one, as if the outline had been sized from the
# first estimate (design review, R4).
def grow_cells(database, block):
    recorded = odb.dbDoubleProperty.find(block, "scan_netlist_area_um2")
    if recorded is None:
        raise SystemExit("break_database: the database has no scan netlist area")
    area = recorded.getValue()
    recorded.setValue(area * CORRECTED_ESTIMATE / FIRST_ESTIMATE)
    return f"scan netlist area {area:.1f} um2 recorded as {recorded.getValue():.1f} um2"


FAULTS = {"slvt": raise_slvt, "scan": cut_chain, "port": move_port, "area": grow_cells}


def main(argv):
    if len(argv) != 3 or argv[1] not in FAULTS:
        raise SystemExit(f"usage: break_database.py {'|'.join(FAULTS)} DB")
    fault, path = argv[1:]
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None:
        raise SystemExit(f"break_database: can not read {path}")
    note = FAULTS[fault](database, database.getChip().getBlock())

    # The copy is written beside the database and renamed over it, so that
    # a linked original is never written through.
    broken = f"{path}.broken"
    odb.write_db(database, broken)
    os.replace(broken, path)
    print(f"break_database: {note} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
