#!/usr/bin/env python3
# Run as: $PYTHON_EXE scripts/mask_list.py --base OLD.gds --new NEW.gds --top quenda_corr --out mask_list.txt
import argparse
import hashlib
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# metal masks, every datatype: these are the only layers that a metal-only change may touch
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

# Base layers, every datatype: the layers below Metal1 that make a device, the contact, and the
# markers by which DRC and LVS recognise devices. A difference on any of them fails the check.
BASE_LAYERS = {
    # substrate and wells
    "Substrate", "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "RedBuLay",
    # active and poly
    "Activ", "GatPoly", "PolyRes",
    # implants, gate oxide and silicide block
    "pSD", "nSD", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
    "ThickGateOx", "SalBlock",
    # bipolar
    "BasPoly", "EmPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "BiWind", "ColOpen", "ColWind", "DeepCo",
    # contact
    "Cont",
    # device recognition
    "Recog", "RES", "TRANS", "DigiSub", "Varicap", "SRAM", "MemCap", "SMOS", "HeatTrans", "HeatRes",
}

# markers that make neither a mask nor a device but belong to the placed cells, so they must not
# change either
CELL_MARKERS = {"prBoundary", "DigiBnd", "TEXT"}

# datatypes that annotate a metal layer without adding to its mask
ANNOTATIONS = {"pin", "text", "label", "net", "boundary", "res", "noqrc", "iprobe", "diffprb"}

TEXT_KEY = "text"

# the two layouts, set before the workers fork, and each worker's own shape store
sources = []
store = None


def kit_layer_names(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL layer names: no layer properties file {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        try:
            layer, datatype = (int(part) for part in source.split("@")[0].split("/"))
        except ValueError:
            continue
        names[(layer, datatype)] = name
    if not names:
        sys.exit(f"FAIL layer names: no layers read from {path}")
    return names


def layer_class(name):
    if name is None:
        return "unnamed"
    layer = name.split(".")[0]
    if layer in METAL_LAYERS:
        return "metal"
    if layer in BASE_LAYERS:
        return "base"
    if layer in CELL_MARKERS:
        return "marker"
    return "unclassified"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        sys.exit(f"FAIL input: no file {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        sys.exit(f"FAIL input: no cell {top_name} in {path}")
    return layout


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def layer_contents(layout, top):
    """(layer, datatype) -> [has polygons, has texts, shapes in all cells] over the cells under the top."""
    cells = [top.cell_index()] + list(top.called_cells())
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = [False, False, 0]
        for cell_index in cells:
            shapes = layout.cell(cell_index).shapes(index)
            if shapes.is_empty():
                continue
            found[2] += shapes.size()
            for _ in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
                found[0] = True
                break
            for _ in shapes.each(db.Shapes.STexts):
                found[1] = True
                break
        if found[0] or found[1]:
            contents[(info.layer, info.datatype)] = found
    return contents


def device_masters(layout, fixed_keys):
    """Names of the cells that hold, themselves or below, a shape on a layer other than metal."""
    fixed = [index for index in layout.layer_indexes()
             if (layout.get_info(index).layer, layout.get_info(index).datatype) in fixed_keys]
    device = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in fixed) \
                or any(child in device for child in cell.each_child_cell()):
            device.add(cell_index)
    return {layout.cell(index).name for index in device}


def top_instances(layout, top, masters):
    """Placements of the given masters in the top: name, transformation and array, counted."""
    placed = Counter()
    others = 0
    names = {cell.cell_index(): cell.name for cell in layout.each_cell() if cell.name in masters}
    for instance in top.each_inst():
        master = names.get(instance.cell_index)
        if master is None:
            others += 1
            continue
        placed[master + " " + instance.cell_inst.to_s().split(" ", 1)[1]] += 1
    return placed, others


def instance_names(layout, top, keys):
    """Instance names (from the GDS properties) of the placements with the given keys."""
    names = {}
    for instance in top.each_inst():
        key = layout.cell(instance.cell_index).name + " " + instance.cell_inst.to_s().split(" ", 1)[1]
        if key in keys and instance.has_prop_id():
            values = [str(value) for _, value in layout.properties(instance.prop_id)]
            names.setdefault(key, []).append(" ".join(values))
    return names


def compare_layer(key):
    """Worker: the XOR of one layer over the whole top, and the texts found on one side only."""
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1
    regions, marks = [], []
    for layout, top, contents in sources:
        index = layout.find_layer(*key)
        found = contents.get(key, [False, False, 0])
        if index is None:
            regions.append(db.Region())
            marks.append(db.Region())
            continue
        regions.append(db.Region(layout.begin_shapes(top, index), store) if found[0] else db.Region())
        marks.append(db.Texts(layout.begin_shapes(top, index), store).polygons(1, TEXT_KEY)
                     if found[1] else db.Region())

    difference = regions[0] ^ regions[1]
    area = difference.area()
    box = difference.bbox()
    pieces = difference.count()
    texts = 0
    if not (marks[0].is_empty() and marks[1].is_empty()):
        same = db.Region.SamePropertiesConstraint
        texts = marks[0].not_(marks[1], same).count() + marks[1].not_(marks[0], same).count()
    return key, area, pieces, texts, box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the release that the change starts from")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", help="KLayout layer properties of the kit (default: the one under $PDK_ROOT)")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    args = parser.parse_args()
    start = time.time()

    layer_file = args.layers
    if not layer_file:
        if not os.environ.get("PDK_ROOT"):
            sys.exit("FAIL layer names: PDK_ROOT is not set")
        layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = kit_layer_names(layer_file)

    base = read_layout(args.base, args.top)
    new = read_layout(args.new, args.top)
    failures = []
    if abs(base.dbu - new.dbu) > 1e-12:
        sys.exit(f"FAIL input: database units differ ({base.dbu} and {new.dbu} um)")
    dbu = base.dbu
    tops = (base.cell(args.top), new.cell(args.top))
    contents = (layer_contents(base, tops[0]), layer_contents(new, tops[1]))

    # layers and their classes
    keys = sorted(set(contents[0]) | set(contents[1]))
    classes = {key: layer_class(names.get(key)) for key in keys}
    label = {key: names.get(key, f"{key[0]}/{key[1]}") for key in keys}
    for key in keys:
        if classes[key] == "unnamed":
            failures.append(f"FAIL layer {key[0]}/{key[1]}: not named by the kit's layer properties")
        elif classes[key] == "unclassified":
            failures.append(f"FAIL layer {label[key]} ({key[0]}/{key[1]}): neither a metal mask nor a base layer")

    # cell masters and the instances in the top
    fixed_keys = {key for key in keys if classes[key] != "metal"}
    masters = [{cell.name for cell in layout.each_cell()} for layout in (base, new)]
    device = device_masters(base, fixed_keys) | device_masters(new, fixed_keys)
    device_only = [sorted((masters[0] - masters[1]) & device), sorted((masters[1] - masters[0]) & device)]
    wiring_only = [sorted((masters[0] - masters[1]) - device), sorted((masters[1] - masters[0]) - device)]
    for side, cells in zip(("base", "new"), device_only):
        if cells:
            failures.append(f"FAIL cells: {len(cells)} device masters only in the {side} file ({', '.join(cells[:5])})")
    extra_tops = [sorted(cell.name for cell in layout.top_cells() if cell.name != args.top) for layout in (base, new)]
    for side, cells in zip(("base", "new"), extra_tops):
        if cells:
            failures.append(f"FAIL cells: other top cells in the {side} file ({', '.join(cells[:5])})")

    placed = [top_instances(layout, top, device) for layout, top in zip((base, new), tops)]
    removed = placed[0][0] - placed[1][0]
    added = placed[1][0] - placed[0][0]
    if removed or added:
        failures.append(f"FAIL cells: {sum(removed.values())} device instances of the base file missing "
                        f"or moved, {sum(added.values())} new or moved in the new file")

    # layer by layer XOR, several layers at once
    sources.extend([(base, tops[0], contents[0]), (new, tops[1], contents[1])])
    order = sorted(keys, key=lambda key: -sum(side.get(key, [0, 0, 0])[2] for side in contents))
    if args.jobs > 1:
        with ProcessPoolExecutor(args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            results = list(pool.map(compare_layer, order))
    else:
        results = [compare_layer(key) for key in order]
    results = {result[0]: result[1:] for result in results}

    differing = [key for key in keys if results[key][0] or results[key][2]]
    for key in differing:
        area, _, texts, _ = results[key]
        if classes[key] in ("base", "marker"):
            failures.append(f"FAIL layer {label[key]} ({key[0]}/{key[1]}): {classes[key]} layer differs, "
                            f"{area * dbu * dbu:.3f} um2 and {texts} texts")
    mask_changes = list(dict.fromkeys(label[key].split(".")[0] for key in differing if classes[key] == "metal"
                                      and label[key].split(".")[-1] not in ANNOTATIONS))
    annotation_changes = [label[key] for key in differing if classes[key] == "metal"
                          and label[key].split(".")[-1] in ANNOTATIONS]

    # mask list
    lines = ["# generated by scripts/mask_list.py, do not edit",
             "# command: " + " ".join([os.path.basename(sys.executable)] + sys.argv),
             f"# layer names from {layer_file}",
             "",
             f"base  {args.base}  sha256 {file_digest(args.base)}",
             f"new   {args.new}  sha256 {file_digest(args.new)}",
             f"top   {args.top}",
             f"result  {'FAIL' if failures else 'PASS'}",
             ""]
    if failures:
        lines += failures + [""]
    lines += ["Metal and via masks that change"]
    lines += [f"  {name}" for name in mask_changes] or ["  none"]
    if annotation_changes:
        lines += ["", "Pin and text datatypes that change (no mask)"] + [f"  {name}" for name in annotation_changes]

    lines += ["", "Layers that differ",
              f"  {'layer':<20} {'gds':<8} {'class':<12} {'xor um2':>14} {'polygons':>9} {'texts':>6}  box (um)"]
    for key in differing:
        area, pieces, texts, box = results[key]
        extent = "-" if box.empty() else box.to_dtype(dbu).to_s()
        lines.append(f"  {label[key]:<20} {f'{key[0]}/{key[1]}':<8} {classes[key]:<12} "
                     f"{area * dbu * dbu:>14.3f} {pieces:>9} {texts:>6}  {extent}")
    if not differing:
        lines.append("  none")

    lines += ["", "Cells",
              f"  masters                      base {len(masters[0]):>7}  new {len(masters[1]):>7}",
              f"  device masters               base {len(masters[0] & device):>7}  new {len(masters[1] & device):>7}",
              f"  device instances in the top  base {sum(placed[0][0].values()):>7}  new {sum(placed[1][0].values()):>7}",
              f"  wiring instances in the top  base {placed[0][1]:>7}  new {placed[1][1]:>7}",
              f"  device instances missing or moved    {sum(removed.values())}",
              f"  device instances added or moved      {sum(added.values())}"]
    for side, cells in zip(("base", "new"), device_only):
        if cells:
            lines.append(f"  device masters only in the {side} file: {' '.join(cells)}")
    for side, cells in zip(("base", "new"), wiring_only):
        if cells:
            lines.append(f"  wiring masters only in the {side} file: {' '.join(cells)}")
    for title, counter, layout, top in (("missing or moved", removed, base, tops[0]),
                                        ("added or moved", added, new, tops[1])):
        shown = sorted(counter)[:20]
        known = instance_names(layout, top, set(shown)) if shown else {}
        for key in shown:
            where = ", ".join(known.get(key, [])[:3])
            lines.append(f"  {title}: {key} {where}".rstrip())

    lines += ["", "Layers compared",
              f"  {'layer':<20} {'gds':<8} {'class':<12} {'base':<6} {'new':<6} result"]
    for key in keys:
        present = ["yes" if key in side else "-" for side in contents]
        lines.append(f"  {label[key]:<20} {f'{key[0]}/{key[1]}':<8} {classes[key]:<12} {present[0]:<6} "
                     f"{present[1]:<6} {'differs' if key in differing else 'same'}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for line in failures:
        print(line)
    print(f"mask_list: {len(keys)} layers compared, {len(differing)} differ, metal masks changing: "
          f"{' '.join(mask_changes) or 'none'}; {time.time() - start:.0f} s, list in {args.out}")
    if failures:
        print(f"FAIL mask list: {len(failures)} failures")
        return 1
    print("PASS mask list: only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
