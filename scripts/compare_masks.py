"""Layer-by-layer comparison of two GDS files of one block, each layer flattened and XORed.

python3 compare_masks.py BEFORE.gds AFTER.gds TOP LAYER_PROPERTIES ALLOWED [ONLY]
ALLOWED names the drawn layers that may change, comma-separated (M2,V1), and ONLY, where given, the layers and
datatypes to compare (60/0). Prints one line a layer and datatype, and exits 1 if a layer outside ALLOWED
changed.
"""
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
        fields = name.split()
        if len(fields) >= 5 and fields[1] == "/":
            names[source.strip()] = f"{fields[3]} {' '.join(fields[4:])}"
    return names


def main():
    before_path, after_path, top, properties, allowed = sys.argv[1:6]
    allowed = {name for name in allowed.split(",") if name}
    only = set(sys.argv[6].split(",")) if len(sys.argv) > 6 else None
    names = layer_names(properties)
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(top) is None:
            sys.exit(f"compare_masks: no cell {top} in {path}")
        layouts.append(layout)
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    if only is not None:
        keys = [key for key in keys if f"{key[0]}/{key[1]}" in only]
        if len(keys) != len(only):
            sys.exit(f"compare_masks: not every layer of {sorted(only)} is in the files")
    faults = []
    changed = []
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            cell = layout.cell(top)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = names.get(f"{layer}/{datatype}", "unnamed")
        area = difference.area() * layouts[0].dbu ** 2
        print(f"{layer}/{datatype} {name}: {'changed' if count else 'same'}, {count} shapes, {area:.4f} um2")
        if count:
            changed.append(name)
            if name.split()[0] not in allowed or name.split()[1] not in ("drawing",):
                faults.append(name)
    print(f"compare_masks: {len(keys)} layers, {len(changed)} changed: {', '.join(changed) or 'none'}")
    if faults:
        print(f"FAIL masks: changed outside {','.join(sorted(allowed))}: {', '.join(faults)}")
        sys.exit(1)
    print(f"PASS masks: every change within {','.join(sorted(allowed))}")


main()
