#!/usr/bin/env python3
"""Share of the routing tracks that the power straps take on M5, M6 and M7.

usage: strap_tracks.py DEF TECH_LEF [LIMIT_PCT]

A track counts as taken where a wire of the layer's minimum width on it would come
closer to a special wire than the spacing table allows for that wire's width. The
share is the taken track length over all track length inside the rows' outline.
"""

import re
import sys

from def_reader import Def, DefError

LAYERS = ("M5", "M6", "M7")
LIMIT_PCT = 20.0


def fail(message):
    print(f"strap_tracks: {message}", file=sys.stderr)
    sys.exit(1)


def layer_rules(path, layer):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    found = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.S | re.M)
    if not found:
        fail(f"no layer {layer} in {path}")
    body = found.group(1)
    direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body, re.S)
    if not (direction and width and table):
        fail(f"{layer}: direction, width or spacing table not found in {path}")
    words = table.group(1).split()
    lengths = []
    while words and words[0] != "WIDTH":
        lengths.append(float(words.pop(0)))
    rows = []
    while words:
        if words.pop(0) != "WIDTH":
            fail(f"{layer}: unparsed spacing table")
        rows.append((float(words[0]), [float(value) for value in words[1:1 + len(lengths)]]))
        words = words[1 + len(lengths):]
    return direction.group(1), float(width.group(1)), lengths, rows


def spacing(rules, wire_width, run_length):
    _, _, lengths, rows = rules
    column = max(index for index, length in enumerate(lengths) if run_length >= length)
    value = None
    for width, spacings in rows:
        if wire_width > width or width == 0.0:
            value = spacings[column]
    return value if value is not None else rows[0][1][column]


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: strap_tracks.py DEF TECH_LEF [LIMIT_PCT]")
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else LIMIT_PCT
    try:
        layout = Def(sys.argv[1])
        core = layout.core()
        shapes = layout.special_shapes()
    except (OSError, DefError) as error:
        fail(str(error))
    dbu = layout.dbu

    failed = False
    for layer in LAYERS:
        rules = layer_rules(sys.argv[2], layer)
        direction, min_width, _, _ = rules
        # vertical layers have tracks at x positions and run along y
        vertical = direction == "VERTICAL"
        across_low, across_high = (core[0], core[2]) if vertical else (core[1], core[3])
        along_low, along_high = (core[1], core[3]) if vertical else (core[0], core[2])
        tracks = [track for track in layout.tracks(layer, "X" if vertical else "Y")
                  if across_low <= track <= across_high]
        if not tracks:
            fail(f"{layer}: no {direction.lower()} tracks inside the rows")

        taken = {}
        straps = 0
        for _, shape_layer, x1, y1, x2, y2 in shapes:
            if shape_layer != layer:
                continue
            low, high = (x1, x2) if vertical else (y1, y2)
            start, end = (y1, y2) if vertical else (x1, x2)
            width = (high - low) / dbu
            run = (end - start) / dbu
            if width <= 0 or run <= 0:
                continue
            if run >= width:
                straps += 1
                halo = spacing(rules, width, run) * dbu
            else:
                halo = spacing(rules, run, width) * dbu
            reach = halo + min_width * dbu / 2
            start = max(start - halo, along_low)
            end = min(end + halo, along_high)
            if end <= start:
                continue
            for track in tracks:
                if low - reach < track < high + reach:
                    taken.setdefault(track, []).append((start, end))

        used = 0
        for intervals in taken.values():
            intervals.sort()
            reach_end = None
            for start, end in intervals:
                if reach_end is None or start > reach_end:
                    used += end - start
                    reach_end = end
                elif end > reach_end:
                    used += end - reach_end
                    reach_end = end
        share = 100.0 * used / (len(tracks) * (along_high - along_low))
        verdict = "pass" if share <= limit else "FAIL"
        failed |= share > limit
        print(f"{verdict} {layer}: straps take {share:.2f}% of the track length "
              f"({straps} straps, {len(taken)} of {len(tracks)} tracks touched, limit {limit:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
