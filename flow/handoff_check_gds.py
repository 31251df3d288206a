# Hand-off layouts in the layout viewer

import hashlib
import os
import re
import sys

import pya

folder = os.environ["HANDOFF"]
failures = []


def fail(message):
    print(f"check: FAIL, {message}")
    failures.append(message)


# Return the path of a hand-off file once its size and SHA-256 sum match its manifest row
def handoff_file(name):
    with open(os.path.join(folder, "manifest.tsv")) as manifest:
        rows = [line.rstrip("\n").split("\t") for line in manifest][1:]
    for row in rows:
        if row[0] != name:
            continue
        path = os.path.join(folder, name)
        size = os.path.getsize(path)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if size != int(row[1]):
            raise SystemExit(f"check: FAIL, {name} has {size} bytes, the manifest lists {row[1]}")
        if digest.hexdigest() != row[2]:
            raise SystemExit(f"check: FAIL, {name} has SHA-256 {digest.hexdigest()}, the manifest lists {row[2]}")
        print(f"check: {name} matches the manifest ({size} bytes)")
        return path
    raise SystemExit(f"check: FAIL, {name} is not listed in the manifest")


# Read the outline of a block from its abstract
def lef_size(name):
    with open(handoff_file(f"{name}.lef")) as lef:
        text = lef.read()
    match = re.search(r"^MACRO\s+" + name + r"\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check: FAIL, {name}.lef gives no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


# Standard cells at the row ends reach up to 0.24 um past their outline on NWell and pSD, so the
# layouts extend that far beyond the abstract. Any other layer, or a larger step, fails.
overhang_allowed = {(31, 0): 0.24, (14, 0): 0.24}


# Compare the extent of a cell on every layer with the outline of its abstract
def check_outline(cell, width, height, layout):
    box = cell.dbbox()
    print(f"check: {cell.name} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"the abstract 0 0 to {width:.3f} {height:.3f} um")
    tolerance = layout.dbu / 2
    for index in layout.layer_indexes():
        extent = cell.dbbox_per_layer(index)
        if extent.empty():
            continue
        info = layout.get_info(index)
        step = max(-extent.left, -extent.bottom, extent.right - width, extent.top - height)
        allowed = overhang_allowed.get((info.layer, info.datatype), 0.0)
        if step > allowed + tolerance:
            fail(f"{cell.name} reaches {step:.3f} um past its abstract on layer {info}")
        elif step > tolerance:
            print(f"check: {cell.name} reaches {step:.3f} um past its abstract on layer {info}, as the cells do")
    if box.left > tolerance or box.bottom > tolerance \
            or box.right < width - tolerance or box.top < height - tolerance:
        fail(f"{cell.name} does not fill the outline of its abstract")


# Cells that are empty in the kit's own SRAM layouts
kit_empty = set()
for master in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
    kit = pya.Layout()
    kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", master + ".gds"))
    kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())


# Check one hand-off layout
def check_layout(name, blocks):
    width, height = lef_size(name)
    path = handoff_file(f"{name}.gds")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{name}.gds does not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    print(f"check: {name}.gds has {layout.cells()} cells, top cells {tops}, database unit {layout.dbu} um")
    if tops != [name]:
        fail(f"{name}.gds has top cells {tops}, expected only {name}")
        return
    top = layout.top_cell()
    check_outline(top, width, height, layout)

    # Count the layers that hold shapes under the top cell
    used = [layout.get_info(index) for index in layout.layer_indexes() if not top.dbbox_per_layer(index).empty()]
    print(f"check: {name}.gds uses {len(used)} layers: {' '.join(str(info) for info in sorted(used, key=lambda info: (info.layer, info.datatype)))}")
    if len(used) < 10:
        fail(f"{name}.gds uses only {len(used)} layers")

    # Every cell must hold shapes or instances, unless the kit's SRAM layout has it empty too
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    unexpected = [cell for cell in empty if cell not in kit_empty]
    if unexpected:
        fail(f"{name}.gds has {len(unexpected)} empty cells: {' '.join(unexpected[:10])}")
    else:
        print(f"check: {name}.gds has no empty cell but {len(empty)} that are empty in the kit's SRAM layout")

    # Every block placed in the layout must be its own full layout
    for block, (block_width, block_height, block_content) in blocks.items():
        cell = layout.cell(block)
        if cell is None:
            fail(f"{name}.gds has no cell {block}")
            continue
        instances = sum(1 for _ in top.each_inst() if _.cell.name == block)
        content = cell_content(layout, cell)
        print(f"check: {name}.gds places {instances} of {block}, whose cell holds {content[0]} shapes and {content[1]} instances")
        check_outline(cell, block_width, block_height, layout)
        if content != block_content:
            fail(f"{block} in {name}.gds holds {content[0]} shapes and {content[1]} instances, "
                 f"{block}.gds {block_content[0]} and {block_content[1]}")

    return cell_content(layout, top)


# Count the shapes and instances of a cell itself
def cell_content(layout, cell):
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    return shapes, cell.child_instances()


part_content = check_layout("bf_part", {})
part_width, part_height = lef_size("bf_part")
check_layout("bf_top", {"bf_part": (part_width, part_height, part_content)})

if failures:
    print(f"check: FAIL, {len(failures)} problems in the layouts")
    sys.exit(1)
print("check: PASS, bf_part.gds and bf_top.gds")
