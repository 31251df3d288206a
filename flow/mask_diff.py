"""Masks that differ between two layouts of one level.

Reads two GDS files and compares them cell by cell, without flattening: each cell's own shapes on each layer
(XOR of the merged shapes), and the cells that it places with their positions. A layer changes where some
cell's own shapes on it differ, or where a placement differs of a cell that holds shapes on it. The mask
purposes of the kit's layer table (drawing, fill, mask) make masks. Other purposes (pins, labels, blockages)
are compared the same way and reported apart, since they make no mask. Labels are not compared. Every layer
and datatype found in either file must be in the table, or the script fails.

    python3 flow/mask_diff.py --layers LYP BEFORE.gds AFTER.gds [--report FILE]

Exit 0 when the comparison ran (whatever it found), 1 when it could not run.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter, defaultdict

import klayout.db as db

# Purposes of the kit's layer table whose shapes are made into masks: drawn shapes and fill
MASK_PURPOSES = {"drawing", "filler", "mask"}


def read_layer_table(path):
    """Layer name and whether it is a mask, by (layer, datatype), from the kit's layer properties file."""
    layers = {}
    try:
        tree = ET.parse(path)
    except (OSError, ET.ParseError) as error:
        raise SystemExit(f"mask_diff: cannot read {path}: {error}")
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not match or "." not in name:
            continue
        layer, purpose = name.split(" ")[0].rsplit(".", 1)
        layers[(int(match.group(1)), int(match.group(2)))] = (layer, purpose, purpose in MASK_PURPOSES)
    if not layers:
        raise SystemExit(f"mask_diff: no layer read from {path}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties file")
    parser.add_argument("--report", help="file to write the table into as well")
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()

    names = read_layer_table(options.layers)
    layouts = []
    for path in (options.before, options.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise SystemExit(f"mask_diff: cannot read {path}: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"mask_diff: {path} has {len(tops)} top cells, not 1")
        layouts.append((layout, tops[0]))

    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    unknown = sorted(key for key in keys if key not in names)
    if unknown:
        raise SystemExit(f"mask_diff: layers {unknown} are not in {options.layers}")

    # Compare cell by cell, without flattening: each cell's own shapes on every layer, and the cells that it
    # places with their positions. A layer changes where some cell's own shapes on it differ, or where a
    # placement differs of a cell that holds shapes on it (counted as changed, even if other shapes cover
    # the moved ones, so the list can only be too long).
    before_layout, after_layout = layouts[0][0], layouts[1][0]
    dbu = before_layout.dbu

    def own_region(layout, cell, key):
        index = layout.find_layer(*key)
        if index is None or cell is None:
            return db.Region()
        region = db.Region(cell.shapes(index))
        region.merged_semantics = True
        return region

    def placements(layout, cell):
        if cell is None:
            return Counter()
        found = Counter()
        for inst in cell.each_inst():
            array = (inst.na, inst.nb, str(inst.a), str(inst.b)) if inst.is_regular_array() else ()
            found[(layout.cell(inst.cell_index).name, str(inst.trans), array)] += 1
        return found

    def layers_below(layout, name):
        """Every (layer, datatype) with shapes in a cell or below it."""
        cell = layout.cell(name)
        if cell is None:
            return set()
        found = set()
        for index in layout.layer_indexes():
            if not cell.begin_shapes_rec(index).at_end():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        return found

    names_before = {cell.name for cell in before_layout.each_cell()}
    names_after = {cell.name for cell in after_layout.each_cell()}
    area = defaultdict(float)
    causes = defaultdict(set)
    for name in sorted(names_before | names_after):
        cell_before, cell_after = before_layout.cell(name), after_layout.cell(name)
        for key in sorted(keys):
            difference = own_region(before_layout, cell_before, key) ^ own_region(after_layout, cell_after, key)
            if not difference.is_empty():
                area[key] += difference.area() * dbu ** 2
                causes[key].add(f"shapes of {name}")
        old, new = placements(before_layout, cell_before), placements(after_layout, cell_after)
        for placed in set(old) | set(new):
            if old[placed] != new[placed]:
                child = placed[0]
                for key in layers_below(before_layout, child) | layers_below(after_layout, child):
                    causes[key].add(f"placements of {child} in {name}")

    # One row a layer and purpose: the mask purposes of a layer together
    groups = defaultdict(list)
    for key in sorted(keys):
        name, purpose, mask = names[key]
        groups[(name, True if mask else purpose)].append(key)
    rows = []
    changed_masks = []
    for (name, mask), members in sorted(groups.items(), key=lambda item: (item[0][1] is not True, item[1][0])):
        label = "mask" if mask is True else mask
        datatypes = " ".join(f"{number}/{datatype}" for number, datatype in members)
        why = sorted(set().union(*(causes[key] for key in members)))
        xor = sum(area[key] for key in members)
        state = "changed" if why else "same"
        shown = "; ".join(why[:3]) + (f"; and {len(why) - 3} more" if len(why) > 3 else "")
        rows.append(f"{name:<12} {label:<8} {datatypes:<14} {state:<8} {xor:>10.3f}  {shown}")
        if mask is True and why:
            changed_masks.append(name)

    lines = [f"mask_diff: {options.before} against {options.after}",
             f"{'layer':<12} {'purpose':<8} {'datatypes':<14} {'state':<8} {'xor_um2':>10}  cause"]
    lines += rows
    lines.append(f"masks changed: {len(changed_masks)} ({', '.join(changed_masks) or 'none'})")
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
