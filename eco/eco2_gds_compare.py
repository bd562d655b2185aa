# ---------------------------------------------------------------------------
# eco2_gds_compare.py  Layer-by-layer difference of two GDS files
# ---------------------------------------------------------------------------
# $PYTHON_EXE eco/eco2_gds_compare.py START.gds FINAL.gds --tech STREAM.lyt [--may-differ NAMES] [--threads N]

import argparse
import collections
import re
import sys
import time

import klayout.db as db

# Layers that new wires on met1 to met3 draw: li1 and mcon of the cell
# contacts, met1 to met3 and the cuts between them
ECO_LAYERS = "li1.drawing,mcon.drawing,met1.drawing,via.drawing,met2.drawing,via2.drawing,met3.drawing"


def layer_names(tech_file):
    """Layer and datatype to name, from the stream technology's DEF layer map."""
    with open(tech_file) as channel:
        text = channel.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def instance_key(layout, instance):
    array = instance.cell_inst
    key = (layout.cell(instance.cell_index).name, str(instance.trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--may-differ", default=ECO_LAYERS, help="layer names that the ECO may change")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    began = time.time()

    names = layer_names(arguments.tech)
    allowed = {name.strip() for name in arguments.may_differ.split(",") if name.strip()}
    unknown = allowed - set(names.values())
    if unknown:
        print(f"eco2_gds_compare: not in the layer map: {', '.join(sorted(unknown))}", file=sys.stderr)
        return 2

    layouts = []
    for path in (arguments.start, arguments.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, final = layouts
    if start.dbu != final.dbu:
        print(f"eco2_gds_compare: database units differ ({start.dbu} and {final.dbu})", file=sys.stderr)
        return 2
    top_start, top_final = start.top_cell(), final.top_cell()
    if top_start.name != top_final.name:
        print(f"eco2_gds_compare: top cells differ ({top_start.name} and {top_final.name})", file=sys.stderr)
        return 2

    def layer_index(layout, key):
        found = layout.find_layer(db.LayerInfo(*key))
        return found

    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # -----------------------------------------------------------------------
    # Child cells
    # -----------------------------------------------------------------------
    # Cells of the same name must hold the same shapes. The kit's cells and
    # the via and fill cells come from the same sources in both files.
    differences = collections.defaultdict(float)
    notes = []
    uses = collections.Counter(start.cell(instance.cell_index).name for instance in top_start.each_inst())
    start_cells = {start.cell(index).name for index in range(start.cells()) if index != top_start.cell_index()}
    final_cells = {final.cell(index).name for index in range(final.cells()) if index != top_final.cell_index()}
    for name in sorted(start_cells ^ final_cells):
        notes.append(f"cell {name} is only in {'the start' if name in start_cells else 'the result'}")
    # Each cell is compared on its own shapes and its own instances, so that
    # the SRAM's hierarchy is never flattened.
    for name in sorted(start_cells & final_cells):
        cell_start, cell_final = start.cell(name), final.cell(name)
        inner_start = collections.Counter(instance_key(start, instance) for instance in cell_start.each_inst())
        inner_final = collections.Counter(instance_key(final, instance) for instance in cell_final.each_inst())
        if inner_start != inner_final:
            notes.append(f"cell {name} places other cells in the result")
        for key in keys:
            index_start, index_final = layer_index(start, key), layer_index(final, key)
            region_start = db.Region(cell_start.shapes(index_start)) if index_start is not None else db.Region()
            region_final = db.Region(cell_final.shapes(index_final)) if index_final is not None else db.Region()
            if region_start.is_empty() and region_final.is_empty():
                continue
            area = (region_start ^ region_final).area() * start.dbu ** 2
            if area:
                differences[key] += area * max(1, uses[name])
                notes.append(f"cell {name} differs on {names.get(key, key)} by {area:.4f} um2")

    # -----------------------------------------------------------------------
    # Top cell: instances that differ, and its own shapes
    # -----------------------------------------------------------------------
    placed = []
    for layout, top in ((start, top_start), (final, top_final)):
        placed.append(collections.Counter(instance_key(layout, instance) for instance in top.each_inst()))
    only_start = placed[0] - placed[1]
    only_final = placed[1] - placed[0]
    instances_differ = sum(only_start.values()) + sum(only_final.values())

    def odd_instances(layout, top, odd):
        wanted = dict(odd)
        picked = []
        for instance in top.each_inst():
            key = instance_key(layout, instance)
            if wanted.get(key, 0) > 0:
                wanted[key] -= 1
                picked.append(instance)
        return picked

    odd_start = odd_instances(start, top_start, only_start)
    odd_final = odd_instances(final, top_final, only_final)

    def top_region(layout, top, key, odd):
        index = layer_index(layout, key)
        region = db.Region()
        if index is None:
            return region
        region.insert(top.shapes(index))
        for instance in odd:
            cell = layout.cell(instance.cell_index)
            shapes = db.Region(cell.begin_shapes_rec(index))
            region.insert(shapes.transformed(instance.cplx_trans))
        return region

    def top_texts(layout, top, key):
        index = layer_index(layout, key)
        if index is None:
            return collections.Counter()
        return collections.Counter(str(shape.text) for shape in top.shapes(index).each() if shape.is_text())

    texts_differ = {}
    for key in keys:
        region_start = top_region(start, top_start, key, odd_start)
        region_final = top_region(final, top_final, key, odd_final)
        region_start.threads = arguments.threads
        if not (region_start.is_empty() and region_final.is_empty()):
            differences[key] += (region_start ^ region_final).area() * start.dbu ** 2
        text_start, text_final = top_texts(start, top_start, key), top_texts(final, top_final, key)
        if text_start != text_final:
            texts_differ[key] = sum(((text_start - text_final) + (text_final - text_start)).values())

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------
    print(f"eco2_gds_compare: {arguments.start} against {arguments.final}, {len(keys)} layers, "
          f"{instances_differ} top-level instances differ, {time.time() - began:.0f} s")
    print(f"{'Layer':22s} {'GDS':>7s} {'XOR area, um2':>14s} {'Labels':>7s}  Verdict")
    failed = []
    for key in keys:
        name = names.get(key, "?")
        area = differences.get(key, 0.0)
        labels = texts_differ.get(key, 0)
        if not area and not labels:
            continue
        verdict = "may differ" if name in allowed else "MUST NOT DIFFER"
        if name not in allowed:
            failed.append(name if name != "?" else f"{key[0]}/{key[1]}")
        print(f"{name:22s} {key[0]:>3d}/{key[1]:<3d} {area:14.4f} {labels:7d}  {verdict}")
    for note in notes[:40]:
        print(f"  {note}")
    held = [names.get(key, f"{key[0]}/{key[1]}") for key in keys if names.get(key) not in allowed
            and not differences.get(key) and not texts_differ.get(key)]
    print(f"eco2_gds_compare: {len(held)} layers that must not differ are equal, "
          f"met4 {'equal' if 'met4.drawing' in held else 'DIFFERS'}, via4 {'equal' if 'via4.drawing' in held else 'DIFFERS'}, "
          f"met5 {'equal' if 'met5.drawing' in held else 'DIFFERS'}")
    if failed or [note for note in notes if "only in" in note or "places other" in note]:
        print(f"eco2_gds_compare: FAIL, changed: {', '.join(failed) or 'cells only'}")
        return 1
    print("eco2_gds_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
