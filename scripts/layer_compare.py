# Layer comparison of two revisions' GDS files (statement of work, section Metal-only respin).
# Every layer that is not a metal or via layer must be identical between the base and the respin (KLayout XOR of the
# top cells through their hierarchy); the metal and via layers that differ are listed. The layer names come from the
# kit's layer properties file. The last line is LAYERS PASS or LAYERS FAIL, and the exit status follows it.
#
#   $PYTHON_EXE scripts/layer_compare.py BASE.gds RESPIN.gds LAYER_PROPERTIES.lyp [THREADS]
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers a metal-only change may alter: the routing metals and the cuts between them, every purpose.
METAL_LAYERS = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])$")
# Layers that must be present in the base for the comparison to mean anything: active, poly, implants, well, contact.
# The kit's cells draw no nSD: n+ diffusion is active outside pSD.
REQUIRED = ["Activ", "GatPoly", "pSD", "NWell", "Cont"]


def fail(message):
    print("LAYERS FAIL " + message)
    sys.exit(1)


def layer_names(lyp):
    names = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"^(\d+)/(\d+)", source.strip())
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    return names


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return tops[0]


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: layer_compare.py BASE.gds RESPIN.gds LAYER_PROPERTIES.lyp [THREADS]")
    base_path, respin_path, lyp = sys.argv[1:4]
    threads = int(sys.argv[4]) if len(sys.argv) == 5 else 1
    names = layer_names(lyp)
    if not names:
        fail("no layers read from " + lyp)

    layouts = []
    for path in (base_path, respin_path):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail("cannot read %s: %s" % (path, error))
        layouts.append(layout)
    base, respin = layouts
    if base.dbu != respin.dbu:
        fail("database units differ: %g and %g" % (base.dbu, respin.dbu))
    base_top = top_cell(base, base_path)
    respin_top = top_cell(respin, respin_path)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    unnamed = sorted(key for key in keys if key not in names)
    if unnamed:
        fail("layers not in the kit's layer properties: " + " ".join("%d/%d" % key for key in unnamed))

    store = db.DeepShapeStore()
    store.threads = threads

    def region(layout, top, key):
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index), store)

    present = set()
    base_changed = []
    metal_changed = []
    compared = 0
    for key in sorted(keys):
        name = names[key]
        layer = name.split(".")[0]
        before = region(base, base_top, key)
        after = region(respin, respin_top, key)
        if not before.is_empty():
            present.add(layer)
        difference = before ^ after
        compared += 1
        if difference.is_empty():
            continue
        count = difference.count()
        if METAL_LAYERS.match(layer):
            metal_changed.append("%s (%d/%d, %d polygons)" % (name, key[0], key[1], count))
        else:
            base_changed.append("%s (%d/%d, %d polygons)" % (name, key[0], key[1], count))

    print("LAYERS compared %d layer/datatype pairs" % compared)
    print("LAYERS metal and via layers changed: " + (", ".join(metal_changed) if metal_changed else "none"))
    missing = [layer for layer in REQUIRED if layer not in present]
    if missing:
        fail("the base GDS has no shapes on " + " ".join(missing))
    if base_changed:
        fail("base layers differ: " + ", ".join(base_changed))
    print("LAYERS PASS no layer outside the metal and via layers differs")


if __name__ == "__main__":
    main()
