#!/usr/bin/env python3
import os
import signal
import subprocess
import sys
import time

USAGE = "usage: measure_run.py LABEL LOG STATS -- COMMAND..."
INTERVAL = 3.0


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError, ValueError):
            continue
    return parents


def tree_kib(root):
    parents = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        stack.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/smaps_rollup") as rollup:
                for line in rollup:
                    if line.startswith("Pss:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


# Used memory of the whole machine, whatever runs beside the command
def machine_used_kib():
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def oom_kills():
    with open("/proc/vmstat") as vmstat:
        for line in vmstat:
            if line.startswith("oom_kill "):
                return int(line.split()[1])
    return 0


def main():
    if len(sys.argv) < 5 or sys.argv[4] != "--":
        sys.exit(USAGE)
    label, log_path, stats_path = sys.argv[1:4]
    command = sys.argv[5:]

    kills_before = oom_kills()
    start = time.time()
    peak_tree = peak_machine = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        while process.poll() is None:
            peak_tree = max(peak_tree, tree_kib(process.pid))
            peak_machine = max(peak_machine, machine_used_kib())
            time.sleep(INTERVAL)
    wall = time.time() - start
    status = process.returncode
    kills = oom_kills() - kills_before

    gib = 1024 * 1024
    with open(stats_path, "a") as stats:
        stats.write(f"{label}\t{status}\t{wall:.0f}\t{peak_tree / gib:.1f}\t"
                    f"{peak_machine / gib:.1f}\t{kills}\n")
    print(f"{label}: exit {status}, {wall / 60:.0f} min, peak {peak_tree / gib:.1f} GiB "
          f"(machine {peak_machine / gib:.1f} GiB)")
    if kills:
        print(f"NOTE: the kernel stopped {kills} process(es) for lack of memory during {label}")

    # The kernel's out-of-memory killer sends SIGKILL, and a shell reports
    # that as 137, so neither may pass for a missing verdict.
    if status < 0 or status == 128 + signal.SIGKILL:
        number = -status if status < 0 else status - 128
        name = signal.Signals(number).name
        reason = "the kernel's out-of-memory killer" if kills else "a kill from outside"
        print(f"FAIL: {label} was stopped by {name} ({reason}); its verdict is missing")
        sys.exit(1)
    sys.exit(status)


if __name__ == "__main__":
    main()
