#!/usr/bin/env python3
import argparse
import fnmatch
import sys

# MASK GROUPS
# Flops that the zero-delay reference can leave unknown, by instance name. The
# first group with a matching pattern takes the flop. The reset synchronizers
# and the TAP are off the chains, and test mode bypasses the first and masks
# the SRAM read data, so only the TAP end of the MBIST handshake is expected,
# and only while trst_n is high.
GROUPS = [
    ("TAP handshake", ["u_mbist.u_core_link.*"],
     "synchronize the TAP end of the MBIST handshake, whose flops are off the chains and unknown unless trst_n holds them in reset"),
    ("other synchronizer stages", ["*.first_stage*", "*.later_stages*"],
     "sample flops of the ring or core domain, which are on the chains"),
    ("SRAM wrappers", ["*.u_sram.*", "u_arbiter.u_live.*", "u_arbiter.u_snapshot.*", "u_ckpt.g_stage*"],
     "take SRAM read data, which test mode forces to 0"),
    ("other", ["*"], "none expected, so any fails"),
]


def group_of(name):
    for label, patterns, _ in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return "other"


def read_flops(path):
    flops = []
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            index, chain, position, clock, name = line.split()
            flops.append((int(chain), int(position), clock, name))
    return flops


def read_dump(path):
    dump = {"path": path, "load": {}, "unload": {}, "loaded": {}, "state": {}, "pulses": {}, "complete": False}
    try:
        file = open(path)
    except OSError as error:
        dump["error"] = str(error)
        return dump
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "flops":
                dump["header"] = " ".join(words)
            elif kind in ("load", "unload"):
                dump[kind][(int(words[1]), int(words[2]))] = words[3]
            elif kind in ("loaded", "state"):
                dump[kind][int(words[1])] = words[2]
            elif kind == "pulses":
                dump["pulses"][int(words[1])] = (int(words[2]), words[3])
            elif kind == "end":
                dump["complete"] = True
    return dump


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, line, details=()):
        print(("PASS " if ok else "FAIL ") + line)
        for detail in details:
            print("  " + detail)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def contributors(flops_by_chain, lengths, port, strobe):
    """Flop indices that scan_out[port] shows at a strobe of the unload."""
    found = []
    for chain in range(8 * port, 8 * port + 8):
        position = lengths[chain] - strobe
        if position >= 0:
            found.append(flops_by_chain[chain][position])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--run", action="append", default=[], help="LABEL=DUMP")
    parser.add_argument("--listed", type=int, default=5)
    options = parser.parse_args()

    results = Results()
    flops = read_flops(options.flops)
    names = [flop[3] for flop in flops]
    groups = [group_of(name) for name in names]
    flops_by_chain = {}
    for index, (chain, position, _, _) in enumerate(flops):
        flops_by_chain.setdefault(chain, []).append(index)
    lengths = {chain: len(members) for chain, members in flops_by_chain.items()}

    # REFERENCE
    reference = read_dump(options.reference)
    patterns = sorted(reference["state"])
    complete = (reference["complete"] and len(lengths) == 32 and patterns
                and all(len(reference["state"][p]) == len(flops) for p in patterns)
                and all((p, port) in reference["unload"] for p in patterns for port in range(4)))
    results.check(complete, f"reference {options.reference}  {len(patterns)} patterns, {len(flops)} flops in {len(lengths)} chains"
                  + ("" if complete else f"  incomplete ({reference.get('error', 'missing lines')})"))
    if not complete:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    # Every unknown strobe of the reference must come from an unknown flop at
    # the position that the strobe shows, and every known strobe from known flops.
    unexplained = []
    masked_flops = {}
    masked_bits = {}
    masked_strobes = {}
    for p in patterns:
        state = reference["state"][p]
        for index, value in enumerate(state):
            if value not in "01":
                masked_flops.setdefault(groups[index], set()).add(index)
                masked_bits[groups[index]] = masked_bits.get(groups[index], 0) + 1
        for port in range(4):
            strobes = reference["unload"][(p, port)]
            for number, value in enumerate(strobes, start=1):
                unknown = [index for index in contributors(flops_by_chain, lengths, port, number) if state[index] not in "01"]
                if (value not in "01") != bool(unknown):
                    unexplained.append(f"pattern {p} scan_out[{port}] strobe {number} is {value}, unknown flops {len(unknown)}")
                for label in sorted({groups[index] for index in unknown}):
                    masked_strobes[label] = masked_strobes.get(label, 0) + 1
    results.check(not unexplained, f"reference masks  every unknown strobe comes from an unknown flop at its position, {len(unexplained)} not",
                  unexplained[:options.listed])

    total_strobes = sum(len(reference["unload"][(p, port)]) for p in patterns for port in range(4))
    total_masked = sum(1 for p in patterns for port in range(4) for value in reference["unload"][(p, port)] if value not in "01")
    print(f"NOTE reference masks  {total_masked} of {total_strobes} strobes, "
          f"{sum(masked_bits.values())} of {len(flops) * len(patterns)} flop states")
    for label, globs, reason in GROUPS:
        count = len(masked_flops.get(label, ()))
        print(f"NOTE mask group {label} ({', '.join(globs)})  {count} flops, {masked_bits.get(label, 0)} flop states, "
              f"{masked_strobes.get(label, 0)} strobes, {reason}")
        for index in sorted(masked_flops.get(label, ()))[:options.listed]:
            print(f"  chain {flops[index][0]} position {flops[index][1]} {flops[index][2]}  {names[index]}")

    others = sorted(masked_flops.get("other", ()))
    results.check(not others, f"reference unknowns  {len(others)} flops outside the expected groups",
                  [names[index] for index in others[:options.listed]])

    # Flops that the capture changed, so that the patterns are seen to test something
    changed = []
    for p in patterns:
        before, after = reference["loaded"].get(p, ""), reference["state"][p]
        changed.append(sum(1 for a, b in zip(before, after) if a in "01" and b in "01" and a != b))
    results.check(len(changed) == len(patterns) and min(changed) > 0,
                  f"reference capture changes {min(changed)} to {max(changed)} flops per pattern (of {len(flops)})")

    # TIMED RUNS
    for run in options.run:
        label, path = run.split("=", 1)
        dump = read_dump(path)
        ok = dump["complete"] and dump.get("header") == reference.get("header") and sorted(dump["state"]) == patterns
        results.check(ok, f"{label} response {path}  " + ("complete" if ok else
                      f"incomplete or other sequence ({dump.get('error', dump.get('header', 'no header'))})"))
        if not ok:
            continue
        streams = sum(1 for key in reference["load"] if dump["load"].get(key) != reference["load"][key])
        pulses = sum(1 for key in reference["pulses"] if dump["pulses"].get(key) != reference["pulses"][key])
        results.check(streams == 0 and pulses == 0 and len(dump["load"]) == len(reference["load"]),
                      f"{label} stimulus  {len(reference['load'])} scan_in streams, {streams} differ from the reference's, "
                      f"{len(reference['pulses'])} captures, {pulses} differ")

        differ = 0
        for p in patterns:
            expected, seen = reference["loaded"][p], dump["loaded"].get(p, "")
            differ += sum(1 for a, b in zip(expected, seen) if a in "01" and a != b) + abs(len(expected) - len(seen))
        results.check(differ == 0, f"{label} loads  {len(flops)} flops after each of {len(patterns)} loads, {differ} differ")

        for p in patterns:
            details = []
            expected, seen = reference["state"][p], dump["state"][p]
            flop_masked = sum(1 for a in expected if a not in "01")
            flop_differ = [index for index, (a, b) in enumerate(zip(expected, seen)) if a in "01" and a != b]
            strobes = 0
            strobe_masked = 0
            strobe_differ = []
            for port in range(4):
                reference_strobes, run_strobes = reference["unload"][(p, port)], dump["unload"].get((p, port), "")
                strobes += len(reference_strobes)
                for number, (a, b) in enumerate(zip(reference_strobes, run_strobes), start=1):
                    if a not in "01":
                        strobe_masked += 1
                    elif a != b:
                        strobe_differ.append((port, number, a, b))
                if len(run_strobes) != len(reference_strobes):
                    strobe_differ.append((port, 0, "length", len(run_strobes)))
            for index in flop_differ[:options.listed]:
                details.append(f"{names[index]}  chain {flops[index][0]} position {flops[index][1]}  {seen[index]}, {expected[index]} expected")
            for port, number, a, b in strobe_differ[:options.listed]:
                details.append(f"scan_out[{port}] strobe {number}  {b}, {a} expected")
            pulses, spacing = reference["pulses"][p]
            results.check(not flop_differ and not strobe_differ,
                          f"{label} pattern {p:2d}  {pulses} pulse{'s' if pulses > 1 else ''} {spacing} ps  "
                          f"scan_out {strobes} strobes, {strobe_masked} masked, {len(strobe_differ)} differ  "
                          f"flops {len(flops)}, {flop_masked} masked, {len(flop_differ)} differ", details)

    print(f"{results.passed} passed, {results.failed} failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
