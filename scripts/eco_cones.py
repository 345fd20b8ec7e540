#!/usr/bin/env python3
"""Plan a functional ECO on a routed netlist from a netlist of the patched RTL.

Every register, clock gate, macro and output pin of the patched netlist is
compared with the same pin of the routed one by random simulation. The fan-in
cones of the pins that differ, and of registers that the routed netlist lacks,
are copied from the patched netlist down to nets that the routed netlist
already has. Cells of the routed netlist that then drive nothing are swept.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
MACRO_OUTPUTS = {"rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SE", "SI"}


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction:
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]|\S", text)
    out = []
    for token in tokens:
        out.append({"!": "~", "*": "&", "+": "|", "1": "M", "0": "0"}.get(token, token))
        if token not in "!*+^()01":
            out[-1] = "p['%s']" % token
    return eval("lambda p, M: (" + " ".join(out) + ") & M")


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-F_xz]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path, top):
        self.modules = {}
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))
        self.ports, self.cells = self.flatten(top)
        self.index()

    def flatten(self, name):
        """The module's cells with every instance of a module of this file
        replaced by its own cells, named and wired through the instance."""
        ports, cells, order = self.modules[name]
        flat = {}
        for instance, (master, pins) in cells.items():
            if master not in self.modules:
                flat[instance] = (master, pins)
                continue
            inner_ports, inner_cells = self.flatten(master)
            inner_order = self.modules[master][2]
            binding = {}
            for port, bits in pins.items():
                widths = [bit for bit in inner_order if bit == port or bit.startswith(port + "[")]
                for bit_name, net in zip(sorted(widths, key=lambda text: -int(text[len(port) + 1:-1]) if "[" in text else 0), bits):
                    binding[bit_name] = net
            for inner, (inner_master, inner_pins) in inner_cells.items():
                flat["%s.%s" % (instance, inner)] = (inner_master, {
                    pin: [binding.get(net, net if net.startswith("1'b") else "%s.%s" % (instance, net)) for net in bits]
                    for pin, bits in inner_pins.items()})
        return ports, flat

    def parse(self, items):
        position = 0
        module = None

        def expression():
            nonlocal position
            kind, value = items[position]
            if (kind, value) == ("sym", "{"):
                position += 1
                bits = []
                while items[position] != ("sym", "}"):
                    if items[position] == ("sym", ","):
                        position += 1
                        continue
                    bits += expression()
                position += 1
                return bits
            if kind == "const":
                position += 1
                width, digits = value.split("'")
                bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0]]))[2:].zfill(int(width))
                return ["1'b" + bit for bit in bits]
            if (kind, value) == ("sym", ")"):
                return []
            position += 1
            if items[position] == ("sym", "["):
                index = items[position + 1][1]
                position += 3
                return ["%s[%s]" % (value, index)]
            return [value]

        while position < len(items):
            kind, value = items[position]
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if items[position] == ("sym", "["):
                    msb, lsb = int(items[position + 1][1]), int(items[position + 3][1])
                    position += 5
                while items[position] != ("sym", ";"):
                    if items[position][0] == "id" and value != "wire":
                        name = items[position][1]
                        if msb is None:
                            module[0][name] = value
                            module[2].append(name)
                        else:
                            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                                module[0]["%s[%d]" % (name, bit)] = value
                                module[2].append("%s[%d]" % (name, bit))
                    position += 1
                position += 1
            elif kind == "id" and value == "assign":
                raise SystemExit("eco_cones: assign statements are not handled")
            elif kind == "id" and value in ("module", "endmodule"):
                position += 1
                if value == "module":
                    module = ({}, {}, [])
                    self.modules[items[position][1]] = module
                    while items[position] != ("sym", ";"):
                        position += 1
                    position += 1
            elif kind == "id" and items[position + 1][0] == "id" and items[position + 2] == ("sym", "("):
                master, instance = value, items[position + 1][1]
                position += 3
                pins = {}
                while items[position] != ("sym", ")"):
                    if items[position] == ("sym", "."):
                        pin = items[position + 1][1]
                        position += 3
                        pins[pin] = expression()
                        position += 1
                    else:
                        position += 1
                position += 2
                module[1][instance] = (master, pins)
            else:
                position += 1

    def index(self):
        self.driver = {}
        self.loads = {}
        for instance, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    key = (instance, pin, len(bits) - 1 - offset) if len(bits) > 1 else (instance, pin, None)
                    self.loads.setdefault(net, []).append(key)
        for name, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(name, []).append(("port", name, None))


def pin_is_output(library, master, pin):
    if master in library:
        return pin in library[master]["outputs"]
    return pin in MACRO_OUTPUTS


def source(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Simulation:
    """Net values of a netlist over WIDTH random states of every register,
    macro output and input port, scan_en held at 0."""

    def __init__(self, netlist, library, held):
        self.netlist = netlist
        self.library = library
        self.functions = {}
        self.values = {}
        self.taint = {}
        self.drivers = {}
        for instance, (master, pins) in netlist.cells.items():
            for pin, bits in pins.items():
                if pin_is_output(library, master, pin):
                    for offset, net in enumerate(bits):
                        bit = len(bits) - 1 - offset if len(bits) > 1 else None
                        self.drivers[net] = (instance, pin, bit)
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.values[name] = held.get(name, source("port " + name))
                self.taint[name] = name in held or name in ("core_clk", "ring_clk", "tck")
        self.values["1'b0"], self.values["1'b1"] = 0, MASK
        self.taint["1'b0"] = self.taint["1'b1"] = True

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master]["outputs"][pin])
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current], self.taint[current] = source("undriven " + current), False
                stack.pop()
                continue
            instance, pin, bit = self.drivers[current]
            master, pins = self.netlist.cells[instance]
            cell = self.library.get(master)
            if cell is None or cell["sequential"] or cell["outputs"][pin] is None:
                name = "%s/%s" % (instance, pin) + ("" if bit is None else "[%d]" % bit)
                self.values[current], self.taint[current] = source("state " + name), False
                stack.pop()
                continue
            missing = [pins[input_pin][0] for input_pin in cell["inputs"]
                       if input_pin in pins and pins[input_pin] and pins[input_pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: self.values[pins[input_pin][0]] for input_pin in cell["inputs"]
                         if input_pin in pins and pins[input_pin]}
            self.values[current] = self.function(master, pin)(arguments, MASK)
            self.taint[current] = any(self.taint[pins[input_pin][0]] for input_pin in cell["inputs"]
                                      if input_pin in pins and pins[input_pin])
            stack.pop()
        return self.values[net]


def compared_pins(netlist, library):
    """Register, clock gate and macro inputs other than clocks and scan, and
    the output ports."""
    pins = {}
    for instance, (master, connections) in netlist.cells.items():
        cell = library.get(master)
        if cell is not None and not cell["sequential"]:
            continue
        for pin, bits in connections.items():
            if pin in CLOCK_PINS or pin in SCAN_PINS or pin_is_output(library, master, pin):
                continue
            for offset, net in enumerate(bits):
                bit = len(bits) - 1 - offset if len(bits) > 1 else None
                pins[(instance, pin, bit)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            pins[("port", name, None)] = name
    return pins


def pin_name(key):
    instance, pin, bit = key
    if instance == "port":
        return pin
    return "%s/%s" % (instance, pin) + ("" if bit is None else "[%d]" % bit)


def tcl(*words):
    return " ".join("{%s}" % word for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--removed-outputs", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--top", default="vsc_top")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, arguments.top)
    patched = Netlist(arguments.patched, arguments.top)
    held = {"scan_en": 0}
    routed_values = Simulation(routed, library, held)
    patched_values = Simulation(patched, library, held)

    # COMPARE
    routed_pins = compared_pins(routed, library)
    patched_pins = compared_pins(patched, library)
    registers = lambda netlist: {instance for instance, (master, _) in netlist.cells.items()
                                 if master in library and library[master]["sequential"]}
    added = sorted(registers(patched) - registers(routed))
    removed = sorted(instance for instance in registers(routed) - registers(patched)
                     if not instance.startswith("scan_lockup"))
    changed = []
    same = 0
    for key, net in sorted(patched_pins.items(), key=lambda item: pin_name(item[0])):
        if key[0] in added or (key[0] == "port" and key[1].split("[")[0] in arguments.removed_outputs):
            continue
        if key not in routed_pins:
            changed.append(key)
            continue
        if routed_values.value(routed_pins[key]) == patched_values.value(net):
            same += 1
        else:
            changed.append(key)
    for key in routed_pins:
        if key not in patched_pins and key[0] not in removed and not key[0].startswith("scan_lockup") \
                and not (key[0] == "port" and key[1].split("[")[0] in arguments.removed_outputs):
            changed.append(key)
            print("eco_cones: %s has no counterpart in the patched netlist" % pin_name(key))
    outputs_changed = [key for key in changed if key[0] == "port"]

    # REUSE MAP
    # Constant nets and nets that depend on scan_en or a clock are never
    # reused: they carry other signals in the test modes.
    reusable = {}
    for net in sorted(routed.loads.keys() | routed_values.drivers.keys()):
        value = routed_values.value(net)
        if value in (0, MASK) or routed_values.taint.get(net):
            continue
        reusable.setdefault(value, net)

    # COPY
    plan = []
    new_cells = []
    new_nets = {}
    reused = set()
    counter = {"cell": 0, "net": 0}

    def routed_net(net):
        """A routed net carrying the patched net's value, or a new one."""
        if net in new_nets:
            return new_nets[net]
        value = patched_values.value(net)
        if value in reusable:
            reused.add(reusable[value])
            return reusable[value]
        driver = patched_values.drivers.get(net)
        if driver is None:
            raise SystemExit("eco_cones: patched net %s has no driver and no routed counterpart" % net)
        instance, pin, _ = driver
        master, pins = patched.cells[instance]
        if instance in added:
            name = instance
        else:
            counter["cell"] += 1
            name = "%s_cell_%d" % (arguments.prefix, counter["cell"])
            plan.append(tcl("cell", name, master))
            new_cells.append((name, master))
        counter["net"] += 1
        new_name = "%s_net_%d" % (arguments.prefix, counter["net"])
        new_nets[net] = new_name
        plan.append(tcl("net", new_name))
        plan.append(tcl("connect", name, pin, "new", new_name))
        if instance not in added:
            for input_pin in library[master]["inputs"]:
                if input_pin in pins and pins[input_pin]:
                    plan.append(tcl("connect", name, input_pin, *connection(pins[input_pin][0])))
        return new_name

    def connection(net):
        target = routed_net(net)
        return ("new", target) if target in new_nets.values() else ("net", target)

    # Added registers first, so that cones can end on their outputs.
    clocks = {}
    for instance in added:
        master, pins = patched.cells[instance]
        plan.append(tcl("cell", instance, master))
        new_cells.append((instance, master))
        for pin, bits in pins.items():
            if pin_is_output(library, master, pin):
                counter["net"] += 1
                new_name = "%s_net_%d" % (arguments.prefix, counter["net"])
                new_nets[bits[0]] = new_name
                plan.append(tcl("net", new_name))
                plan.append(tcl("connect", instance, pin, "new", new_name))
    for instance in added:
        master, pins = patched.cells[instance]
        for pin, bits in pins.items():
            if pin_is_output(library, master, pin) or not bits:
                continue
            if pin in CLOCK_PINS:
                # The clock comes from a leaf of the routed tree that clocks
                # registers on the same patched clock net.
                partners = sorted(other for other, (other_master, other_pins) in patched.cells.items()
                                  if other in routed.cells and other_pins.get(pin) == bits
                                  and other_master in library and library[other_master]["sequential"])
                if not partners:
                    raise SystemExit("eco_cones: no routed register shares the clock of %s" % instance)
                plan.append(tcl("clock", instance, pin, *partners))
                clocks[instance] = bits[0]
            else:
                plan.append(tcl("connect", instance, pin, *connection(bits[0])))

    for key in changed:
        instance, pin, bit = key
        if instance == "port" or bit is not None:
            raise SystemExit("eco_cones: %s changed, which this stage does not handle" % pin_name(key))
        plan.append(tcl("disconnect", instance, pin))
        plan.append(tcl("connect", instance, pin, *connection(patched.cells[instance][1][pin][0])))

    # SWEEP
    loads = {net: {key for key in keys if key[0] in ("port", "eco")
                   or not pin_is_output(library, routed.cells[key[0]][0], key[1])}
             for net, keys in routed.loads.items()}
    for key in changed:
        net = routed.cells[key[0]][1][key[1]][0]
        loads[net].discard(key)
    for net in reused:
        loads.setdefault(net, set()).add(("eco", net, None))
    swept = []
    pending = [routed.cells[key[0]][1][key[1]][0] for key in changed]
    while pending:
        net = pending.pop(0)
        if loads.get(net) or net not in routed_values.drivers:
            continue
        instance = routed_values.drivers[net][0]
        master, pins = routed.cells[instance]
        if master not in library or library[master]["sequential"] or instance in swept:
            continue
        outputs = [bits[0] for pin, bits in pins.items() if pin_is_output(library, master, pin) and bits]
        if any(loads.get(output) for output in outputs):
            continue
        swept.append(instance)
        for pin, bits in pins.items():
            if not pin_is_output(library, master, pin) and bits:
                loads[bits[0]].discard((instance, pin, None))
                pending.append(bits[0])
    plan = [tcl("remove", instance, routed.cells[instance][0]) for instance in swept] + plan

    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")

    # REPORT
    changed_registers = [pin_name(key) for key in changed if key[0] != "port"]
    lines = [
        "registers added %d: %s" % (len(added), " ".join(added)),
        "registers removed %d: %s" % (len(removed), " ".join(removed)),
        "register pins changed %d: %s" % (len(changed_registers), " ".join(changed_registers)),
        "outputs changed %d: %s" % (len(outputs_changed), " ".join(pin_name(key) for key in outputs_changed)),
        "pins compared %d: same by %d random values %d" % (same + len(changed), WIDTH, same),
        "cells to add %d, of them registers %d; routed nets reused %d; cells swept %d" % (
            len(new_cells), len(added), len(reused), len(swept)),
    ]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if removed or outputs_changed:
        print("eco_cones: the stage handles added registers and changed register pins only")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
