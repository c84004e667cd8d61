# ==========================================================================
# check_floorplan_negative.py  The floorplan check must fail bad inputs
# ==========================================================================
# Run as: openroad -python -no_splash -exit scripts/check_floorplan_negative.py [--final] DB SETTINGS OUTDIR
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import UTILIZATION_TARGET, Checker, read_settings  # noqa: E402

PORT = "pix_in_tdata[0]"

# A bad input for the utilization: cell area two points over the target,
# in the scan netlist of a placed database or as extra cells in a routed
# one
EXCESS = 0.02
EXTRA_MASTER = "BUFx12f_ASAP7_75t_L"


def moved_port(db_path, out_dir):
    db = odb.read_db(odb.dbDatabase.create(), db_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    bterm = block.findBTerm(PORT)
    pin = bterm.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer, width, height, y = shape.getTechLayer(), shape.getDX(), shape.getDY(), shape.yMin()
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin.create(bterm)
    odb.dbBox.create(moved, layer, die.xMax() - width, y, die.xMax(), y + height)
    moved.setPlacementStatus("PLACED")
    bad_db = os.path.join(out_dir, "port_moved.odb")
    odb.write_db(db, bad_db)
    return bad_db


def grown_cells(db_path, settings, out_dir, final):
    db = odb.read_db(odb.dbDatabase.create(), db_path)
    block = db.getChip().getBlock()
    checker = Checker(db_path, settings, final)
    free = checker.free_area()
    values = read_settings(settings)
    bad_util = UTILIZATION_TARGET + EXCESS
    if final:
        master = db.findMaster(EXTRA_MASTER)
        dbu = block.getDbUnitsPerMicron()
        extra = max(0.0, bad_util * free - checker.cell_area())
        count = int(extra * dbu ** 2 / (master.getWidth() * master.getHeight())) + 1
        for index in range(count):
            odb.dbInst.create(block, master, f"negative_extra_{index}")
    else:
        area = odb.dbDoubleProperty.find(block, "scan_netlist_area_um2")
        area.setValue(bad_util * free / float(values["cell_growth"]))
    bad_db = os.path.join(out_dir, "cells_grown.odb")
    odb.write_db(db, bad_db)
    return bad_db


def changed_settings(settings, out_dir):
    """A copy of the flow settings with a utilization target off the specification's."""
    bad = os.path.join(out_dir, "settings_changed.tcl")
    with open(settings) as source, open(bad, "w") as copy:
        for line in source:
            copy.write("set target_util      0.51\n" if line.startswith("set target_util") else line)
    return bad


def caught(bad_db, settings, final, check, needle):
    checker = Checker(bad_db, settings, final)
    failed = checker.run()
    found = [failures for name, failures, _ in checker.results if name == check]
    return bool(failed and found and any(needle in failure for failure in found[0]))


def main(argv):
    final = "--final" in argv
    args = [arg for arg in argv[1:] if arg != "--final"]
    if len(args) != 3:
        raise SystemExit("usage: check_floorplan_negative.py [--final] DB SETTINGS OUTDIR")
    db_path, settings, out_dir = args
    os.makedirs(out_dir, exist_ok=True)

    port = caught(moved_port(db_path, out_dir), settings, final, "pin edges", PORT)
    print(f"negative test: {PORT} on the east edge {'caught' if port else 'NOT caught'}")
    cells = caught(grown_cells(db_path, settings, out_dir, final), settings, final, "utilization",
                   "off the target")
    print(f"negative test: cell area {EXCESS:.0%} of the free area over the target "
          f"{'caught' if cells else 'NOT caught'}")
    target = caught(db_path, changed_settings(settings, out_dir), final, "outline", "target_util")
    print(f"negative test: utilization target 51% in the settings {'caught' if target else 'NOT caught'}")
    return 0 if port and cells and target else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
