"""Reading of a flat gate-level Verilog netlist and of the cells' pin directions."""

import glob
import re


class NetlistError(Exception):
    pass


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"(?:{NAME}\s*(?:\[\d+\])?)"


def clean(name):
    """A net or instance name without its escape and surrounding blanks."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return re.sub(r"\s+\[", "[", name)


class Netlist:
    def __init__(self, path, top="fecd"):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        found = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
        if not found:
            raise NetlistError(f"no module {top} in {path}")
        body = found.group(1)
        header, _, body = body.partition(";")

        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, statement)
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                match = re.fullmatch(rf"assign\s+({NET})\s*=\s*({NET}|1'b[01])", statement, re.S)
                if not match:
                    raise NetlistError(f"unparsed assignment: {statement[:120]}")
                self.aliases[clean(match.group(1))] = clean(match.group(2))
            else:
                self.add_instance(statement)

    def declare_ports(self, direction, statement):
        match = re.fullmatch(rf"{direction}\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed port declaration: {statement[:120]}")
        for name in match.group(4).split(","):
            name = clean(name)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def add_instance(self, statement):
        match = re.fullmatch(rf"([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if net.strip():
                pins[pin] = clean(net)
        self.instances[clean(name)] = (master, pins)

    def resolve(self, net):
        """The net that an assignment makes this one equal to."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def pin_directions(lef_patterns):
    """{master: {pin: direction}} from the cells' LEF files."""
    directions = {}
    paths = [path for pattern in lef_patterns for path in sorted(glob.glob(pattern))]
    if not paths:
        raise NetlistError(f"no LEF files match {' '.join(lef_patterns)}")
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions
