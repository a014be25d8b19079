"""Reading of the DEF sections that the layout checks need."""

import gzip
import re


class DefError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def section(text, name):
    """The body of a DEF section (COMPONENTS, SPECIALNETS, ...), or None."""
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return found.group(1) if found else None


def statements(body):
    """The '- NAME ... ;' statements of a section, as token lists."""
    result = []
    for statement in re.split(r";\s*\n?(?=\s*-\s|\s*$)", body):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens:
            if tokens[0] != "-":
                raise DefError(f"unparsed statement: {' '.join(tokens[:12])}")
            result.append(tokens[1:])
    return result


class Def:
    def __init__(self, path):
        with open_text(path) as handle:
            self.text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not units:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
        self.dbu = int(units.group(1))
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        self.text, re.M)
        if not die:
            raise DefError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) for value in die.groups())

    def core(self):
        """Bounding box of the rows."""
        rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                          r"\s+STEP\s+(\d+)\s+(\d+)", self.text, re.M)
        if not rows:
            raise DefError("no ROW statements")
        ys = sorted({int(row[1]) for row in rows})
        height = min((b - a for a, b in zip(ys, ys[1:])), default=None)
        if not height:
            raise DefError("cannot tell the row height from a single row")
        x_low = min(int(row[0]) for row in rows)
        x_high = max(int(row[0]) + int(row[2]) * max(int(row[4]), 1) for row in rows)
        return x_low, ys[0], x_high, ys[-1] + height

    def tracks(self, layer, axis):
        """Track positions of a layer: axis X gives vertical tracks at x positions."""
        positions = []
        for start, count, step in re.findall(
                rf"^\s*TRACKS\s+{axis}\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{layer}\s*;",
                self.text, re.M):
            positions.extend(int(start) + index * int(step) for index in range(int(count)))
        return sorted(set(positions))

    def components(self):
        """(name, master) of every component."""
        body = section(self.text, "COMPONENTS")
        if body is None:
            raise DefError("no COMPONENTS section")
        return [(tokens[0], tokens[1]) for tokens in statements(body)]

    def special_shapes(self):
        """(net, layer, x1, y1, x2, y2) of every special wire segment and rectangle."""
        body = section(self.text, "SPECIALNETS")
        if body is None:
            raise DefError("no SPECIALNETS section")
        shapes = []
        for tokens in statements(body):
            shapes.extend(wire_shapes(tokens))
        return shapes


def wire_shapes(tokens):
    net = tokens[0]
    shapes = []
    index = 1
    layer = None
    width = 0
    points = []

    def close():
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            if x1 == x2:
                shapes.append((net, layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                shapes.append((net, layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                raise DefError(f"{net}: diagonal special wire on {layer}")
        points.clear()

    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") or (token == "SHIELD" and index + 2 < len(tokens)):
            close()
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            width = int(tokens[index + 2])
            index += 3
        elif token == "RECT":
            close()
            values = [value for value in tokens[index + 2:index + 10] if value not in "()"]
            x1, y1, x2, y2 = (int(value) for value in values[:4])
            shapes.append((net, tokens[index + 1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            layer = None
            index += 10
        elif token == "POLYGON":
            raise DefError(f"{net}: polygons are not read")
        elif token == "(" and layer is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise DefError(f"{net}: '*' with no point before it")
            points.append((x, y))
            index = end + 1
        elif token == "+":
            if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN",
                                       "ESTCAP", "PROPERTY", "FIXEDBUMP"):
                close()
                layer = None
                index += 2
            else:
                close()
                index += 1
        else:
            # a via name, a connection or an attribute value
            index += 1
    close()
    return shapes
