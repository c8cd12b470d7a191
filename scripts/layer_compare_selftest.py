# Self-test of scripts/layer_compare.py on small layouts that it writes into a scratch folder: a base, a respin that
# changes only Metal2 and Via1 (must pass and list them), and one that also moves an Activ box (must fail), and one
# that lacks a base layer (must fail). The last line is SELFTEST PASS or SELFTEST FAIL.
#
#   $PYTHON_EXE scripts/layer_compare_selftest.py LAYER_PROPERTIES.lyp SCRATCH_FOLDER
import os
import subprocess
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD": (7, 0), "pSD": (14, 0), "NWell": (31, 0),
          "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0)}


def write(path, moves, leave_out=()):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("leaf")
    for number, (name, key) in enumerate(sorted(LAYERS.items())):
        if name in leave_out:
            continue
        dx = moves.get(name, 0)
        cell.shapes(layout.layer(*key)).insert(db.Box(number * 1000 + dx, 0, number * 1000 + dx + 500, 500))
    top = layout.create_cell("top")
    for column in range(4):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(column * 20000, 0))))
    top.shapes(layout.layer(*LAYERS["Metal2"])).insert(db.Box(0, 2000, 80000 + moves.get("route", 0), 2200))
    layout.write(path)


def run(lyp, base, respin):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "layer_compare.py"),
                             base, respin, lyp], capture_output=True, text=True)
    print(result.stdout.strip())
    return result.returncode, result.stdout


def main():
    lyp, scratch = sys.argv[1:3]
    os.makedirs(scratch, exist_ok=True)
    base = os.path.join(scratch, "base.gds")
    metal = os.path.join(scratch, "metal_only.gds")
    active = os.path.join(scratch, "active_moved.gds")
    empty = os.path.join(scratch, "no_base_layers.gds")
    write(base, {})
    write(metal, {"Metal2": 100, "Via1": 100, "route": 500})
    write(active, {"Metal2": 100, "Activ": 100})
    write(empty, {}, leave_out=("pSD",))
    failures = []
    code, out = run(lyp, base, metal)
    if code != 0 or "Metal2" not in out or "Via1" not in out:
        failures.append("a metal-only change did not pass with Metal2 and Via1 listed")
    code, out = run(lyp, base, active)
    if code == 0 or "Activ" not in out:
        failures.append("a moved Activ box did not fail")
    code, out = run(lyp, empty, empty)
    if code == 0:
        failures.append("a base without its base layers did not fail")
    code, out = run(lyp, base, os.path.join(scratch, "missing.gds"))
    if code == 0:
        failures.append("a missing file did not fail")
    if failures:
        print("SELFTEST FAIL " + "; ".join(failures))
        sys.exit(1)
    print("SELFTEST PASS")


if __name__ == "__main__":
    main()
