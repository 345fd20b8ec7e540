#!/usr/bin/env python3
import argparse
import re
import sys

ASYNC_PINS = ("RESETN", "SETN")
INVERTING = re.compile(r"^(INV|CKINV)")
PASSING = re.compile(r"^(BUF|HB\d|CKBUF|INV|CKINV|ICG)")
TIES = re.compile(r"^TIE(HI|LO)")
RISE, FALL = 0, 1
EDGE_NAMES = ("rise", "fall")


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# NETLIST
# Instances with their cell and pin nets, and the driver of every net.
def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1]
    cells = {}
    pins = {}
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for port in match.group(2).split(","):
            ports.add(port.strip())
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in instance.finditer(body):
        cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = unescape(name.lstrip("\\"))
        cells[name] = cell
        pins[name] = {pin: unescape(net.strip().lstrip("\\")) for pin, net in connection.findall(connections)}
    if not cells:
        raise LayoutError(f"no instances read from {path}")
    return cells, pins, ports


# SDF
# Delays are kept as (minimum, maximum) pairs of the file's triples.
def triple(text):
    text = text.strip("() ")
    if not text:
        return None
    values = [float(value) for value in text.split(":") if value != ""]
    return (min(values), max(values))


def widen(old, new):
    if new is None:
        return old
    if old is None:
        return new
    return (min(old[0], new[0]), max(old[1], new[1]))


INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) (\([^()]*\))\s*(\([^()]*\))?\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) (\([^()]*\))\s*(\([^()]*\))?\)")
CHECK = re.compile(r"\((REMOVAL|RECOVERY) (?:\(COND \w+ )?\(posedge (\w+)\)\)? (?:\(COND \w+ )?\(posedge (\w+)\)\)? (\([^()]*\))\)")


def split_pin(name):
    name = unescape(name)
    if "/" not in name:
        return None, name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def read_interconnects(path):
    wires = {}
    with open(path) as sdf:
        for line in sdf:
            if "(INSTANCE " in line and "(INSTANCE)" not in line:
                break
            match = INTERCONNECT.search(line)
            if match:
                source, target = split_pin(match.group(1)), split_pin(match.group(2))
                rise = triple(match.group(3))
                fall = triple(match.group(4)) if match.group(4) else rise
                wires[target] = (source, (rise, fall))
    if not wires:
        raise LayoutError(f"no INTERCONNECT entries in {path}")
    return wires


def read_cells(path, wanted):
    paths = {}
    checks = {}
    instance = None
    with open(path) as sdf:
        for line in sdf:
            if "(INSTANCE " in line:
                name = line.split("(INSTANCE ", 1)[1].rsplit(")", 1)[0].strip()
                instance = unescape(name) if unescape(name) in wanted else None
                continue
            if instance is None:
                continue
            match = IOPATH.search(line)
            if match:
                key = (instance, unescape(match.group(1)), unescape(match.group(2)))
                rise = triple(match.group(3))
                fall = triple(match.group(4)) if match.group(4) else rise
                old = paths.get(key, (None, None))
                paths[key] = (widen(old[0], rise), widen(old[1], fall))
                continue
            match = CHECK.search(line)
            if match:
                key = (instance, match.group(1), match.group(2), match.group(3))
                checks[key] = widen(checks.get(key), triple(match.group(4)))
    return paths, checks


# TRACING
# From a pin back through buffers, inverters and clock gates to a port.
def trace(pin, cells, pins, wires):
    chain = []
    target = pin
    while True:
        if target not in wires:
            raise LayoutError(f"no INTERCONNECT ends at {'/'.join(filter(None, target))}")
        source, _ = wires[target]
        chain.append(("wire", source, target))
        instance, output = source
        if instance is None:
            return source[1], chain
        cell = cells.get(instance)
        if cell is None:
            raise LayoutError(f"{instance} is in the SDF but not in the netlist")
        if TIES.match(cell):
            return None, chain
        if not PASSING.match(cell):
            raise LayoutError(f"{instance} ({cell}) on the path to {'/'.join(pin)} is not a buffer, inverter or clock gate")
        inputs = ["CLK"] if cell.startswith("ICG") else [p for p in pins[instance] if p != output]
        if len(inputs) != 1:
            raise LayoutError(f"{instance} ({cell}) has inputs {inputs}")
        chain.append(("cell", instance, inputs[0], output, bool(INVERTING.match(cell))))
        target = (instance, inputs[0])


def path_delay(chain, edge, wires, paths):
    total = (0.0, 0.0)
    for step in chain:
        if step[0] == "wire":
            delay = wires[step[2]][1][edge]
        else:
            _, instance, pin, output, inverting = step
            entry = paths.get((instance, pin, output))
            if entry is None or entry[edge] is None:
                raise LayoutError(f"no {EDGE_NAMES[edge]} IOPATH {pin} to {output} at {instance}")
            delay = entry[edge]
            if inverting:
                edge = 1 - edge
        if delay is None:
            raise LayoutError(f"no {EDGE_NAMES[edge]} delay on the wire to {'/'.join(filter(None, step[2]))}")
        total = (total[0] + delay[0], total[1] + delay[1])
    return total, edge


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=PS")
    parser.add_argument("--release", action="append", default=[], help="RESET=CLOCK:PS after the rising edge")
    arguments = parser.parse_args()

    periods = {clock: float(ps) for clock, ps in (item.split("=") for item in arguments.period)}
    releases = {}
    for item in arguments.release:
        reset, rest = item.split("=")
        clock, offset = rest.split(":")
        releases[reset] = (clock, float(offset))

    cells, pins, ports = read_netlist(arguments.netlist)
    flops = sorted(name for name, cell in cells.items() if any(pin in pins[name] for pin in ASYNC_PINS))
    print(f"netlist {arguments.netlist}: {len(cells)} instances, {len(flops)} with an asynchronous set or reset pin")

    failed = 0
    windows = {}
    for corner, path in (item.split("=", 1) for item in arguments.sdf):
        wires = read_interconnects(path)
        traced = []
        wanted = set()
        for flop in flops:
            for async_pin in ASYNC_PINS:
                if async_pin not in pins[flop]:
                    continue
                reset, reset_chain = trace((flop, async_pin), cells, pins, wires)
                if reset is None:
                    continue
                clock, clock_chain = trace((flop, "CLK"), cells, pins, wires)
                if reset not in ports or clock not in ports:
                    raise LayoutError(f"{flop} traces to {reset} and {clock}, which are not both ports")
                traced.append((flop, async_pin, reset, reset_chain, clock, clock_chain))
                wanted.add(flop)
                wanted.update(step[1] for step in reset_chain + clock_chain if step[0] == "cell")
        if not traced:
            raise LayoutError(f"no flop in {arguments.netlist} has a reset pin driven from a port")
        paths, checks = read_cells(path, wanted)

        for flop, async_pin, reset, reset_chain, clock, clock_chain in traced:
            reset_delay, reset_edge = path_delay(reset_chain, RISE, wires, paths)
            clock_delay, clock_edge = path_delay(clock_chain, RISE, wires, paths)
            if reset_edge != RISE:
                raise LayoutError(f"{reset} reaches {flop}/{async_pin} inverted")
            removal = checks.get((flop, "REMOVAL", async_pin, "CLK"))
            recovery = checks.get((flop, "RECOVERY", async_pin, "CLK"))
            if removal is None or recovery is None:
                raise LayoutError(f"no REMOVAL or RECOVERY of {async_pin} at {flop}")
            # Release times at the port, from the clock edge at the port, that
            # put the release inside the flop's recovery and removal window.
            early = clock_delay[0] - reset_delay[1] - recovery[1]
            late = clock_delay[1] - reset_delay[0] + removal[1]
            key = (reset, clock, clock_edge, corner)
            row = windows.setdefault(key, {"flops": 0, "reset": None, "clock": None, "removal": None,
                                           "recovery": None, "early": early, "late": late, "last": flop})
            row["flops"] += 1
            row["reset"] = widen(row["reset"], reset_delay)
            row["clock"] = widen(row["clock"], clock_delay)
            row["removal"] = widen(row["removal"], removal)
            row["recovery"] = widen(row["recovery"], recovery)
            row["early"] = min(row["early"], early)
            if late >= row["late"]:
                row["late"], row["last"] = late, flop

    print()
    print("Release of each reset at its port, against the clock edge at the clock's port (ps). The release")
    print("must not fall from 'early' to 'late' around that edge; 'latest' is the flop that sets 'late'.")
    print()
    header = f"{'reset':<11} {'clock':<9} {'edge':<5} {'corner':<6} {'flops':>5} {'reset delay':>15} {'clock delay':>15} " \
             f"{'removal':>8} {'recovery':>9} {'early':>8} {'late':>8}  latest"
    print(header)
    for key in sorted(windows):
        reset, clock, edge, corner = key
        row = windows[key]
        print(f"{reset:<11} {clock:<9} {EDGE_NAMES[edge]:<5} {corner:<6} {row['flops']:>5} "
              f"{row['reset'][0]:>7.1f}-{row['reset'][1]:<7.1f} {row['clock'][0]:>7.1f}-{row['clock'][1]:<7.1f} "
              f"{row['removal'][1]:>8.1f} {row['recovery'][1]:>9.1f} {row['early']:>8.1f} {row['late']:>8.1f}  {row['last']}")

    # STATED RELEASES
    # Each release is given after a rising edge of its clock. A window of a
    # falling edge is moved by half a period.
    if releases:
        print()
    for reset, (release_clock, offset) in sorted(releases.items()):
        rows = [(key, row) for key, row in windows.items() if key[0] == reset]
        if not rows:
            print(f"FAIL {reset} release stated, but no flop of the layout takes {reset}")
            failed += 1
            continue
        for (_, clock, edge, corner), row in sorted(rows):
            if clock != release_clock or clock not in periods:
                print(f"FAIL {reset} release is stated against {release_clock}, but its flops are clocked by {clock}"
                      f"{'' if clock in periods else ' (no period given)'}")
                failed += 1
                continue
            period = periods[clock]
            position = (offset - (period / 2.0 if edge == FALL else 0.0)) % period
            after = position - row["late"]
            before = period + row["early"] - position
            ok = after > 0 and before > 0
            failed += 0 if ok else 1
            print(f"{'PASS' if ok else 'FAIL'} {corner} {reset} released {offset:.0f} ps after {clock} rises: "
                  f"{after:.1f} ps after the window of the {EDGE_NAMES[edge]} edge, {before:.1f} ps before the next one")
    return failed


if __name__ == "__main__":
    try:
        sys.exit(1 if main() else 0)
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
