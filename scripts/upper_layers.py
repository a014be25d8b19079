#!/usr/bin/env python3
"""No shape on M8, M9, V7 or V8, in a routed DEF or in a GDS.

usage: upper_layers.py def DEF TECH_LEF [MACRO_LEF...]
       upper_layers.py gds GDS LAYER_MAP_LYT     (with KLayout's Python module)
"""

import re
import sys
from collections import Counter

LAYERS = ("M8", "M9", "V7", "V8")
SHAPE_SECTIONS = ("VIAS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS")


def fail(message):
    print(f"upper_layers: {message}", file=sys.stderr)
    sys.exit(1)


def lef_blocks(path, kind):
    """{name: body} of the VIA, VIARULE or MACRO blocks of a LEF file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    return {name: body for name, body in
            re.findall(rf"^\s*{kind}\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)}


def uses_layer(body):
    return sorted({layer for layer in re.findall(r"\bLAYER\s+(\S+)\s*;", body) if layer in LAYERS})


def check_def(path, tech_lef, macro_lefs):
    from def_reader import open_text, section

    try:
        with open_text(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        fail(f"{path} is not a DEF")
    found = Counter()

    # layer names in the geometry of every section
    sections = 0
    for name in SHAPE_SECTIONS:
        body = section(text, name)
        if body is None:
            continue
        sections += 1
        for token in re.findall(r"[^\s()]+", body):
            if token in LAYERS:
                found[f"{name} {token}"] += 1
    if section(text, "NETS") is None:
        fail(f"{path} has no NETS section")

    # vias of the technology that reach those layers, wherever they are placed
    bad_vias = {name: layers for name, body in lef_blocks(tech_lef, "VIA").items()
                if (layers := uses_layer(body))}
    if bad_vias:
        for name in ("SPECIALNETS", "NETS"):
            body = section(text, name) or ""
            for token in re.findall(r"[^\s()]+", body):
                if token in bad_vias:
                    found[f"{name} via {token}"] += 1

    # cells and macros drawn on those layers
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section(text, "COMPONENTS") or "", re.M))
    for lef in macro_lefs:
        for name, body in lef_blocks(lef, "MACRO").items():
            if name in masters and (layers := uses_layer(body)):
                found[f"COMPONENTS {name} on {' '.join(layers)}"] += masters[name]

    for key, count in sorted(found.items()):
        print(f"FAIL {key}: {count}")
    print(f"{'FAIL' if found else 'pass'} {path}: {sum(found.values())} references to "
          f"{', '.join(LAYERS)} in {sections} sections, {len(bad_vias)} technology vias reach them")
    return not found


def layer_numbers(lyt):
    try:
        with open(lyt) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    numbers = {}
    for entry in re.findall(r"'([^']+)'", text):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if match and match.group(1) in LAYERS:
            numbers[match.group(1)] = int(match.group(2))
    missing = [layer for layer in LAYERS if layer not in numbers]
    if missing:
        fail(f"no layer number for {' '.join(missing)} in {lyt}")
    return numbers


def check_gds(path, lyt):
    import klayout.db as db

    numbers = layer_numbers(lyt)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{path} has no top cell")
    by_number = {number: name for name, number in numbers.items()}
    total = 0
    for info in layout.layer_infos():
        if info.layer not in by_number:
            continue
        index = layout.layer(info)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        placed = sum(1 for top in tops for _ in top.begin_shapes_rec(index).each())
        if count:
            print(f"FAIL {by_number[info.layer]} ({info.layer}/{info.datatype}): {count} shapes in "
                  f"the cells, {placed} as placed under the top")
        total += count
    print(f"{'FAIL' if total else 'pass'} {path}: {total} shapes on "
          + ", ".join(f"{name} ({number})" for name, number in numbers.items())
          + f", {layout.cells()} cells read")
    return total == 0


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "def":
        passed = check_def(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 4 and sys.argv[1] == "gds":
        passed = check_gds(sys.argv[2], sys.argv[3])
    else:
        fail("usage: upper_layers.py def DEF TECH_LEF [MACRO_LEF...] | gds GDS LAYER_MAP_LYT")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
