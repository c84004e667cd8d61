# ==========================================================================
# path_excerpt.py  Worst paths of a sign-off run, by endpoint, for records
# ==========================================================================
# Run as: python3 scripts/path_excerpt.py SIGNOFF_DIR [COUNT]
import csv
import sys
from pathlib import Path

TABLES = [
    ("setup", "func", "SS", "max"),
    ("hold", "func", "FF", "min"),
    ("hold", "shift", "FF", "min"),
]


def unit(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else "top"


def endpoints(path, side):
    rows = []
    with open(path) as text:
        for fields in csv.reader(text, delimiter="\t"):
            if len(fields) >= 7 and fields[0] == "slack" and fields[1] == side:
                rows.append((float(fields[4]), fields[6], fields[5]))
    if not rows:
        raise SystemExit(f"path_excerpt: no {side} slack lines in {path}")
    return sorted(rows)


def main(argv):
    if len(argv) not in (2, 3):
        raise SystemExit("usage: path_excerpt.py SIGNOFF_DIR [COUNT]")
    root = Path(argv[1]) / "timing"
    count = int(argv[2]) if len(argv) == 3 else 10
    for check, mode, corner, side in TABLES:
        rows = endpoints(root / mode / corner / "sta.tsv", side)
        print(f"{check} {mode} {corner}, {count} worst endpoints")
        print(f"{'slack ps':>9}  {'unit':<9} {'start':<48} end")
        for slack, start, end in rows[:count]:
            print(f"{slack * 1000:9.1f}  {unit(end):<9} {start:<48} {end}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
