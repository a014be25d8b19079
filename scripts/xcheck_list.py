#!/usr/bin/env python3
"""Registers with a reset, for the four-state reset check.

usage: xcheck_list.py rtl OUT_DIR RTL_FILE...
       xcheck_list.py netlist OUT_DIR NETLIST RESET_BITS

The RTL step writes reset_bits.txt (a register bit a line, under the names that
synthesis gives its flop) and the bench's checks on the RTL; the netlist step
writes the bench's checks on the flops of a netlist.
"""

import json
import os
import re
import subprocess
import sys
import threading
import traceback
from collections import defaultdict

from netlist import Netlist, NetlistError

YOSYS_TIMEOUT_S = 900

# core and apb resets inside the top, active high
RESET_NETS = ("rst", "prst")
REGISTER_TYPES = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce")
FIXED_POINT_LIMIT = 64

# a synthesized netlist must carry most registers under their RTL names, or the
# check on its flops would be a sample; below this share it fails
MIN_MATCHED_SHARE = 0.9

# the bench checks at most this many bits in one call
CHECK_WIDTH = 1024

FLOP_MASTER = re.compile(r"^(DFF\w+|SDF\w+)_ASAP7_75t_\w+$")


def fail(message):
    print(f"xcheck_list: {message}", file=sys.stderr)
    sys.exit(1)


def run_yosys(out_dir, rtl_files):
    files = " ".join(rtl_files)
    blackboxes = "fakeram_256x128 fakeregfile_128x64"
    script = (
        f"read_slang --top fecd {files}; hierarchy -top fecd; blackbox {blackboxes}; "
        f"write_json {out_dir}/memories.json; design -reset; "
        f"read_slang --no-implicit-memories --top fecd {files}; hierarchy -top fecd; "
        f"blackbox {blackboxes}; proc; opt_clean; opt_dff; write_json {out_dir}/registers.json"
    )
    env = dict(os.environ, TMPDIR="/tmp")
    log_path = f"{out_dir}/yosys.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["yosys", "-q", "-p", script], stdout=log,
                                    stderr=subprocess.STDOUT, env=env, timeout=YOSYS_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"yosys timed out after {YOSYS_TIMEOUT_S} s (log {log_path})")
    if result.returncode != 0:
        fail(f"yosys exited {result.returncode} (log {log_path})")


def active(value, polarity):
    return None if value is None else int(value == polarity)


def next_state(cell, evaluate, state):
    """Register bits after one clock, from the values that evaluate gives."""
    kind = cell["type"]
    parameters = cell["parameters"]
    connections = cell["connections"]
    enable = 1
    if "EN" in connections:
        enable = active(evaluate(connections["EN"][0]), int(parameters["EN_POLARITY"], 2) & 1)
    reset = 0
    if "SRST" in connections:
        reset = active(evaluate(connections["SRST"][0]), int(parameters["SRST_POLARITY"], 2) & 1)
        reset_value = parameters["SRST_VALUE"][::-1]
    following = {}
    for index, bit in enumerate(connections["Q"]):
        if not isinstance(bit, int):
            continue
        data = evaluate(connections["D"][index])
        held = state.get(bit)
        reset_bit = int(reset_value[index]) if reset != 0 and reset_value[index] in "01" else None
        if kind == "$sdffce":
            # the reset acts only where the enable does
            loaded = reset_bit if reset == 1 else data if reset == 0 else (data if data == reset_bit else None)
            value = loaded if enable == 1 else held if enable == 0 else (held if held == loaded else None)
        else:
            value = data if enable == 1 else held if enable == 0 else (held if held == data else None)
            if reset == 1:
                value = reset_bit
            elif reset is None:
                value = value if value == reset_bit else None
        following[bit] = value
    return following


class Evaluator:
    """Three-valued value of a bit from its combinational fan-in; registers give None."""

    def __init__(self, module, known):
        self.known = dict(known)
        self.driver = {}
        for cell in module["cells"].values():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell, index)

    def __call__(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit not in self.known:
            self.known[bit] = None
            if bit in self.driver:
                self.known[bit] = self.output(*self.driver[bit])
        return self.known[bit]

    def port(self, cell, name):
        return [self(bit) for bit in cell["connections"][name]]

    @staticmethod
    def any_one(values):
        if 1 in values:
            return 1
        return None if None in values else 0

    @staticmethod
    def all_one(values):
        if 0 in values:
            return 0
        return None if None in values else 1

    def output(self, cell, index):
        kind = cell["type"]
        if kind in ("$not", "$and", "$or", "$xor", "$xnor", "$mux") and index >= len(cell["connections"]["Y"]):
            return None
        if kind == "$not":
            value = self.port(cell, "A")[index]
            return None if value is None else 1 - value
        if kind in ("$and", "$or"):
            a = self.port(cell, "A")
            b = self.port(cell, "B")
            if index >= len(a) or index >= len(b):
                return None
            pair = [a[index], b[index]]
            return self.all_one(pair) if kind == "$and" else self.any_one(pair)
        if kind in ("$logic_not", "$reduce_bool", "$reduce_or", "$reduce_and"):
            value = self.any_one(self.port(cell, "A"))
            if kind == "$reduce_and":
                value = self.all_one(self.port(cell, "A"))
            if index > 0:
                return 0
            if kind == "$logic_not":
                return None if value is None else 1 - value
            return value
        if kind in ("$logic_and", "$logic_or"):
            if index > 0:
                return 0
            pair = [self.any_one(self.port(cell, "A")), self.any_one(self.port(cell, "B"))]
            return self.all_one(pair) if kind == "$logic_and" else self.any_one(pair)
        if kind == "$mux":
            select = self(cell["connections"]["S"][0])
            a = self.port(cell, "A")[index]
            b = self.port(cell, "B")[index]
            if select is None:
                return a if a == b else None
            return b if select else a
        return None


def bit_name(name, index, net, memory):
    """The register bit's name as synthesis writes it: path.var[element][bit] or path.var[bit]."""
    # an unpacked array is flattened with its left element at the top, and its
    # declared range is taken as ascending, as every one in the RTL is
    if memory is not None:
        width = memory["width"]
        size = memory["size"]
        element = memory.get("start_offset", 0) + size - 1 - index // width
        if width == 1:
            return f"{name}[{element}]"
        return f"{name}[{element}][{index % width}]"
    width = len(net["bits"])
    if width == 1:
        return name
    offset = net.get("offset", 0)
    position = offset + (width - 1 - index if net.get("upto", 0) else index)
    return f"{name}[{position}]"


def list_rtl(out_dir, rtl_files):
    run_yosys(out_dir, rtl_files)
    with open(f"{out_dir}/memories.json") as handle:
        memories = json.load(handle)["modules"]["fecd"].get("memories", {})
    with open(f"{out_dir}/registers.json") as handle:
        module = json.load(handle)["modules"]["fecd"]

    # public names of every bit
    aliases = defaultdict(list)
    for name, net in module["netnames"].items():
        if net["hide_name"] or "$" in name:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append((name, index))

    # registers that a reset sets: a synchronous set or reset whose condition holds
    # once both resets have been active for long enough, whatever the inputs do.
    # Register values are followed to a fixed point, with every clock running.
    resets = [net["bits"][0] for name, net in module["netnames"].items() if name in RESET_NETS]
    if len(resets) != len(RESET_NETS):
        fail(f"reset nets {' '.join(RESET_NETS)} not all found in the top")
    state = {}
    for _ in range(FIXED_POINT_LIMIT):
        evaluate = Evaluator(module, {**state, **{bit: 1 for bit in resets}})
        following = {}
        for cell in module["cells"].values():
            if cell["type"] in REGISTER_TYPES:
                following.update(next_state(cell, evaluate, state))
        if following == state:
            break
        state = following
    else:
        fail(f"register values under reset did not settle in {FIXED_POINT_LIMIT} steps")
    evaluate = Evaluator(module, {**state, **{bit: 1 for bit in resets}})
    reset_bits = []
    other = 0
    for cell in module["cells"].values():
        if cell["type"] not in ("$sdff", "$sdffe", "$sdffce"):
            continue
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        polarity = int(cell["parameters"]["SRST_POLARITY"], 2) & 1
        if evaluate(cell["connections"]["SRST"][0]) == polarity:
            reset_bits.extend(bits)
        else:
            other += len(bits)
    if not reset_bits:
        fail("no register with a synchronous reset found")
    print(f"xcheck_list: {other} register bits set by other conditions than the resets left out")

    # netlist names, one line a bit
    unnamed = [bit for bit in reset_bits if not aliases[bit]]
    if unnamed:
        fail(f"{len(unnamed)} reset register bits have no public name")
    with open(f"{out_dir}/reset_bits.txt", "w") as handle:
        for bit in reset_bits:
            names = sorted({bit_name(name, index, module["netnames"][name], memories.get(name))
                            for name, index in aliases[bit]})
            handle.write(" ".join(names) + "\n")

    # one check a variable, on the bits that have a reset; the deepest name is
    # the register's own
    masks = defaultdict(set)
    for bit in reset_bits:
        name, index = max(aliases[bit], key=lambda alias: (alias[0].count("."), alias[0]))
        masks[name].add(index)
    with open(f"{out_dir}/rtl_checks.svh", "w") as handle:
        handle.write("task automatic check_flops(output int unknown_bits, output int checked_bits);\n")
        handle.write("  unknown_bits = 0;\n  checked_bits = 0;\n")
        for name in sorted(masks):
            width = len(module["netnames"][name]["bits"])
            mask = sum(1 << index for index in masks[name])
            handle.write(f"  begin\n    logic [{width - 1}:0] value;\n    value = {{>>{{dut.{name}}}}};\n")
            for low in range(0, width, CHECK_WIDTH):
                high = min(low + CHECK_WIDTH, width) - 1
                part = (mask >> low) & ((1 << (high - low + 1)) - 1)
                handle.write(f"    check_bits(\"{name}[{high}:{low}]\", value[{high}:{low}], "
                             f"{high - low + 1}'h{part:x}, {high - low + 1}, unknown_bits);\n")
            handle.write(f"  end\n  checked_bits += {len(masks[name])};\n")
        handle.write("endtask\n")
    print(f"xcheck_list: {len(reset_bits)} reset register bits in {len(masks)} variables")


def list_netlist(out_dir, netlist, bits_path):
    if not os.path.exists(bits_path):
        fail(f"{bits_path} is missing: run the RTL listing first")
    with open(bits_path) as handle:
        reset_bits = [line.split() for line in handle if line.strip()]

    try:
        instances = Netlist(netlist).instances
    except (OSError, NetlistError) as error:
        fail(str(error))

    # flops by register name: the instance name without the cell-type suffix
    # that synthesis appends
    flops = {}
    for instance, (master, _) in instances.items():
        if FLOP_MASTER.match(master):
            flops[re.sub(r"\$_\w+_$", "", instance)] = instance
    if not flops:
        fail(f"no flops found in {netlist}")

    matched = []
    missing = []
    for names in reset_bits:
        found = [flops[name] for name in names if name in flops]
        if found:
            matched.append((names[0], found[0]))
        else:
            missing.append(names[0])
    share = len(matched) / len(reset_bits)
    print(f"xcheck_list: {len(matched)} of {len(reset_bits)} reset register bits found "
          f"among {len(flops)} flops of the netlist")
    if missing:
        print(f"xcheck_list: not in the netlist: {' '.join(missing[:10])}"
              + (" ..." if len(missing) > 10 else ""))
    if share < MIN_MATCHED_SHARE:
        fail(f"only {100 * share:.1f}% of the reset register bits were found in the netlist")

    with open(f"{out_dir}/gate_checks.svh", "w") as handle:
        handle.write("task automatic check_flops(output int unknown_bits, output int checked_bits);\n")
        handle.write("  unknown_bits = 0;\n  checked_bits = 0;\n")
        for register, instance in matched:
            simple = re.fullmatch(r"[A-Za-z_]\w*", instance)
            reference = f"dut.{instance}.QN" if simple else f"dut.\\{instance} .QN"
            handle.write(f"  check_bits(\"{register}\", 1'({reference}), 1'b1, 1, unknown_bits);\n")
        handle.write(f"  checked_bits = {len(matched)};\nendtask\n")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("rtl", "netlist"):
        fail("usage: xcheck_list.py rtl OUT_DIR RTL_FILE... | netlist OUT_DIR NETLIST RESET_BITS")
    out_dir = sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    if sys.argv[1] == "rtl":
        list_rtl(out_dir, sys.argv[3:])
    else:
        if len(sys.argv) != 5:
            fail("usage: xcheck_list.py netlist OUT_DIR NETLIST RESET_BITS")
        list_netlist(out_dir, sys.argv[3], sys.argv[4])


def run_deep():
    """Runs main on a thread with a large stack, and returns its exit status.

    The evaluator follows reset cones recursively, and a 256-entry lookup written as
    compares makes a cone about 260 levels deep, past Python's default limit."""
    status = [1]

    def target():
        try:
            main()
            status[0] = 0
        except SystemExit as stop:
            status[0] = stop.code if isinstance(stop.code, int) else 1
        except BaseException:
            traceback.print_exc()
            status[0] = 1

    sys.setrecursionlimit(100000)
    threading.stack_size(1024 * 1024 * 1024)
    worker = threading.Thread(target=target)
    worker.start()
    worker.join()
    return status[0]


if __name__ == "__main__":
    sys.exit(run_deep())
