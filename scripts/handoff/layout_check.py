# Read-back of a hand-off GDS and LEF

import os
import re
import sys

import pya

level = os.environ["HANDOFF_LEVEL"]
gds = os.environ["HANDOFF_GDS"]
lef = os.environ["HANDOFF_LEF"]
outline = os.environ["HANDOFF_OUTLINE"]
tech_lef = os.environ["HANDOFF_TECH_LEF"]
kit_gds = os.environ["HANDOFF_KIT_GDS"]
kit_lef_dir = os.path.dirname(tech_lef)
results = os.environ.get("STA_RESULTS", "")

rows = []
headers = []


def progress(text):
    print(f"layout_check: {text}", flush=True)


def row(item, value, limit, status, note=""):
    rows.append((item, str(value), limit, status, note))


def judge_equal(item, value, expected, note=""):
    row(item, value, f"= {expected}", "PASS" if value == expected else "FAIL", note)


def finish():
    judged = [entry for entry in rows if entry[3] in ("PASS", "FAIL")]
    if not judged:
        row("result", "-", "", "FAIL", "nothing was measured")
    failed = sum(1 for entry in rows if entry[3] == "FAIL")
    widths = [max(len(entry[i]) for entry in rows + [("item", "value", "limit", "status")]) for i in range(4)]
    print()
    for entry in [("item", "value", "limit", "status", "note")] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(entry[:4], widths)) + "  " + entry[4])
    if results:
        with open(results, "w") as handle:
            for line in headers:
                handle.write(f"header\t{line}\n")
            for entry in rows:
                handle.write("row\t" + "\t".join(entry) + "\n")
    print()
    print(f"layout_check: FAIL ({failed} failed)" if failed else "layout_check: PASS")
    sys.exit(1 if failed else 0)


def header(text):
    headers.append(text)
    progress(text)


def read_outline(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, *values = line.split()
            figures[key] = values
    return figures


def shape_counts(cell, layout):
    return tuple(cell.shapes(index).size() for index in layout.layer_indexes())


try:
    header(f"{level}: GDS {gds}, LEF {lef}")
    outline = read_outline(outline)
    die = [float(value) for value in outline["die_um"]]
    header(f"database: {outline['name'][0]}, die {die}, {outline['pins'][0]} pins")

    # open the GDS
    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    progress(f"{layout.cells()} cells, top cells {tops}")
    judge_equal("GDS top cells", len(tops), 1, " ".join(tops))
    judge_equal("GDS top cell name", tops[0] if tops else "-", level)
    top = layout.cell(level) if layout.has_cell(level) else None
    if top is not None:
        box = top.dbbox()
        bounds = [round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)]
        judge_equal("GDS outline (um)", " ".join(f"{value:g}" for value in bounds),
                    " ".join(f"{value:g}" for value in die), "bounding box of the top cell against the die area")

    # every referenced cell must be defined
    # The kit's SRAMs come as LEF abstracts alone, so the stream leaves them as references. Such a cell
    # passes when the kit has its LEF, and every other undefined cell fails.
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    abstracts = [name for name in ghosts if os.path.isfile(os.path.join(kit_lef_dir, f"{name}.lef"))]
    undefined = [name for name in ghosts if name not in abstracts]
    judge_equal("GDS cells referenced but not defined", len(undefined), 0, " ".join(undefined[:5]))
    row("GDS cells with a kit abstract alone", len(abstracts), "", "INFO", " ".join(abstracts))

    # compare the standard cells with the kit's layouts
    # Geometry is compared layer by layer after merging, because a cell read from two streams carries
    # its shapes twice.
    kit = pya.Layout()
    for path in kit_gds.split(":"):
        kit.read(path)
    kit_names = {cell.name for cell in kit.each_cell()}
    used = {cell.name for cell in layout.each_cell()} - {level}
    kit_used = sorted(used & kit_names)
    differing = []
    doubled = []
    for name in kit_used:
        ours = layout.cell(name)
        theirs = kit.cell(name)
        same = True
        for info in {layout.get_info(index) for index in layout.layer_indexes()} | \
                {kit.get_info(index) for index in kit.layer_indexes()}:
            ours_index = layout.find_layer(info)
            kit_index = kit.find_layer(info)
            ours_region = pya.Region(ours.begin_shapes_rec(ours_index)) if ours_index is not None else pya.Region()
            kit_region = pya.Region(theirs.begin_shapes_rec(kit_index)) if kit_index is not None else pya.Region()
            if not (ours_region ^ kit_region).is_empty():
                same = False
                break
        if not same:
            differing.append(name)
        elif sum(shape_counts(ours, layout)) != sum(shape_counts(theirs, kit)):
            doubled.append(name)
    row("GDS kit cells", len(kit_used), "", "INFO", "cells whose layout comes from the kit's GDS")
    judge_equal("GDS kit cells unlike the kit", len(differing), 0, " ".join(differing[:5]))
    row("GDS kit cells with repeated shapes", len(doubled), "", "INFO",
        "same geometry as the kit, shapes written more than once" if doubled else "")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not cell.is_ghost_cell() and cell.name != level)
    judge_equal("GDS empty cells", len(empty), 0, " ".join(empty[:5]))
    others = sorted(name for name in used - set(kit_used) - set(ghosts) if not name.startswith("VIA_"))
    row("GDS cells from other streams", len(others), "", "INFO", " ".join(others))

    # open the LEF against the kit's technology
    options = pya.LoadLayoutOptions()
    abstract = pya.Layout()
    abstract.read(tech_lef, options)
    abstract.read(lef, options)
    macros = [cell.name for cell in abstract.top_cells()]
    judge_equal("LEF macros", len(macros), 1, " ".join(macros))
    judge_equal("LEF macro name", macros[0] if macros else "-", level)
    with open(lef) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width = round(die[2] - die[0], 3)
    height = round(die[3] - die[1], 3)
    judge_equal("LEF size (um)", f"{float(size.group(1)):g} x {float(size.group(2)):g}" if size else "-",
                f"{width:g} x {height:g}")
    pins = len(re.findall(r"^\s*PIN\s+\S+", text, re.M))
    judge_equal("LEF pins", pins, int(outline["pins"][0]), "against the database's block pins")
    with open(tech_lef) as handle:
        tech_layers = set(re.findall(r"^\s*LAYER\s+(\S+)", handle.read(), re.M))
    lef_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))
    unknown = sorted(lef_layers - tech_layers)
    judge_equal("LEF layers not in the technology LEF", len(unknown), 0, " ".join(unknown))
    row("LEF layers", len(lef_layers), "", "INFO", " ".join(sorted(lef_layers)))
except Exception as error:
    row("error", "-", "", "FAIL", str(error).splitlines()[0] if str(error) else type(error).__name__)
finish()
