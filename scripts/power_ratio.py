#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py
# Virus power against the sustained run's, by group
# ==============================================================================

import argparse
import glob
import json
import os
import re
import sys

# Groups of sign-off's power figures, which add up to its total. Leakage is
# a second split, across the groups.
GROUPS = (
    ("clock tree", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("logic", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("pads", "pad_power_mw"),
)

# Clock of the macros
CLOCK = "core_clk"

# Clock and enable pin of each macro port. An access takes an edge at the
# macro's clock pin with its enable high, at most one a cycle.
PORTS = {
    "fakeram_256x64":     (("read or write", "clk", "ce_in"),),
    "fakeram7_256x32":    (("read or write", "clk", "ce_in"),),
    "fakeregfile_64x64":  (("read", "rclk", "ren_in"), ("write", "wclk", "wen_in")),
    "fakeregfile_128x64": (("read", "rclk", "ren_in"), ("write", "wclk", "wen_in")),
}


def fail(message):
    sys.exit("power_ratio: %s" % message)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


# ------------------------------------------------------------------------------
# One sign-off run
# ------------------------------------------------------------------------------

class Run:
    def __init__(self, report_path):
        self.path = report_path
        self.folder = os.path.dirname(report_path)
        with open_text(report_path) as handle:
            try:
                report = json.load(handle)
            except ValueError:
                fail("%s is not JSON" % report_path)
        self.figures = report.get("figures", {})
        needed = ["power_mw", "leakage_power_mw", "workload_ns"] + [key for _, key in GROUPS]
        missing = [key for key in needed if key not in self.figures]
        if missing:
            fail("%s: no %s figure (verdict %s)" % (report_path, ", ".join(missing), report.get("verdict")))
        self.power = float(self.figures["power_mw"])
        grouped = sum(self.group(key) for _, key in GROUPS)
        if abs(grouped - self.power) > 0.001 * self.power:
            fail("%s: the groups add up to %.3f mW, the total is %.3f mW" % (report_path, grouped, self.power))
        self.instances = self.read_instances()
        self.pins = None

    def group(self, key):
        return float(self.figures[key])

    # Macro cells from the Liberty views that the power run read
    def macro_cells(self):
        cells = set()
        for path in sorted(glob.glob(os.path.join(self.folder, "power", "macro*.lib"))):
            with open_text(path) as handle:
                match = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', handle.read(), re.M)
            if not match:
                fail("%s: no cell" % path)
            cells.add(match.group(1))
        if not cells and self.group("macro_power_mw") > 0:
            fail("%s: macro power without a macro Liberty view in power/" % self.path)
        return cells

    # instance -> (cell, total mW)
    def read_instances(self):
        path = os.path.join(self.folder, "power", "instances.tsv")
        instances = {}
        with open_text(path) as handle:
            if handle.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail("%s: unexpected header" % path)
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    instances[fields[0]] = (fields[1], 1000.0 * float(fields[5]))
                except ValueError:
                    fail("%s line %d: unparsed: %s" % (path, number, line.rstrip()))
        if not instances:
            fail("%s: no instances" % path)
        return instances

    def macro_liberty_mw(self):
        cells = self.macro_cells()
        return sum(power for cell, power in self.instances.values() if cell in cells)

    # Cycles of the macros' clock in the window, from its own transitions
    def cycles(self):
        if CLOCK not in self.activity():
            fail("%s: no activity at the clock port %s" % (self.path, CLOCK))
        return self.activity()[CLOCK][0] * self.group("workload_ns") * 1e-9 / 2.0

    # pin -> (transitions a second, fraction of the window high)
    def activity(self):
        if self.pins is None:
            self.pins = self.read_activity()
        return self.pins

    def read_activity(self):
        path = os.path.join(self.folder, "activity", "activity.tcl")
        pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
        pins = {}
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("set "):
                    continue
                match = pattern.match(line.rstrip("\n"))
                if not match:
                    fail("%s line %d: unparsed: %s" % (path, number, line.rstrip()))
                pins[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        if not pins:
            fail("%s: no activity" % path)
        return pins


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------

# Sign-off adds power.macro_mw to each macro, and a hardened block's own run
ADDED = "  added by sign-off"


def ratio_text(virus, sustained):
    return "%.3f" % (virus / sustained) if sustained > 0 else "-"


def print_table(title, rows):
    print(title)
    print("  %-34s %12s %14s %8s" % ("group", "virus (mW)", "sustained (mW)", "ratio"))
    for label, virus, sustained in rows:
        print("  %-34s %12.3f %14.3f %8s" % (label, virus, sustained, ratio_text(virus, sustained)))
    print()


def breakdown(virus, sustained):
    rows = []
    for label, key in GROUPS:
        rows.append((label, virus.group(key), sustained.group(key)))
        if key == "macro_power_mw":
            liberty = (virus.macro_liberty_mw(), sustained.macro_liberty_mw())
            rows.append(("  from Liberty and activity", liberty[0], liberty[1]))
            rows.append((ADDED, virus.group(key) - liberty[0], sustained.group(key) - liberty[1]))
    rows.append(("total", virus.power, sustained.power))
    rows.append(("leakage, within the groups", virus.group("leakage_power_mw"), sustained.group("leakage_power_mw")))
    return rows


# The top counts each hardened block with that block's own run in both of
# its runs. The chip's figures put each block's own run of the same
# workload in its place, group by group.
def chip_rows(top_virus, top_sustained, name, block_virus, block_sustained):
    count = sum(1 for cell, _ in top_virus.instances.values() if cell == name)
    if count == 0:
        fail("%s: no instance of %s" % (top_virus.path, name))
    for run in (top_virus, top_sustained):
        others = run.group("macro_power_mw") - count * block_virus.power
        if abs(others) > 0.001 * run.group("macro_power_mw"):
            fail("%s: macros %.3f mW are not %d x %s's virus power %.3f mW"
                 % (run.path, run.group("macro_power_mw"), count, name, block_virus.power))
    own = [run.power - run.group("macro_power_mw") for run in (top_virus, top_sustained)]

    rows = []
    for label, key in GROUPS:
        if key == "macro_power_mw":
            liberty = (block_virus.macro_liberty_mw(), block_sustained.macro_liberty_mw())
            rows.append((label, count * block_virus.group(key), count * block_sustained.group(key)))
            rows.append(("  from Liberty and activity", count * liberty[0], count * liberty[1]))
            rows.append((ADDED, count * (block_virus.group(key) - liberty[0]),
                         count * (block_sustained.group(key) - liberty[1])))
        else:
            rows.append((label, top_virus.group(key) + count * block_virus.group(key),
                         top_sustained.group(key) + count * block_sustained.group(key)))
    total = (own[0] + count * block_virus.power, own[1] + count * block_sustained.power)
    rows.append(("total", total[0], total[1]))
    rows.append(("leakage, within the groups",
                 top_virus.group("leakage_power_mw") + count * block_virus.group("leakage_power_mw"),
                 top_sustained.group("leakage_power_mw") + count * block_sustained.group("leakage_power_mw")))
    rows.append(("top's own cells, within the groups", own[0], own[1]))
    return count, rows, total[0] / total[1]


# ------------------------------------------------------------------------------
# Macro accesses
# ------------------------------------------------------------------------------

def accesses(run, name, port):
    _, clock, enable = port
    pins = run.activity()
    for pin in (clock, enable):
        if "%s.%s" % (name, pin) not in pins:
            fail("%s: no activity at %s.%s" % (run.path, name, pin))
    cycles = run.cycles()
    seconds = run.group("workload_ns") * 1e-9
    edges = pins["%s.%s" % (name, clock)][0] * seconds / 2.0
    enabled = pins["%s.%s" % (name, enable)][1] * cycles
    return round(min(edges, enabled)), round(cycles)


def print_accesses(virus, sustained, blocks):
    cells = virus.macro_cells() - set(blocks)
    macros = sorted((name, cell) for name, (cell, _) in virus.instances.items() if cell in cells)
    if not macros:
        print("macro accesses: no macro at this level outside %s, whose own runs count them\n"
              % (", ".join(blocks) or "hardened blocks"))
        return
    print("macro accesses in each run's window (one a cycle a port at most)")
    print("  %-36s %-20s %-14s %16s %16s" % ("instance", "cell", "port", "virus", "sustained"))
    full = 0
    ports = 0
    for name, cell in macros:
        if cell not in PORTS:
            fail("no port table for %s (%s)" % (cell, name))
        for port in PORTS[cell]:
            counts = [accesses(run, name, port) for run in (virus, sustained)]
            texts = ["%d/%d %5.1f%%" % (count, cycles, 100.0 * count / cycles) for count, cycles in counts]
            print("  %-36s %-20s %-14s %16s %16s" % (name, cell, port[0], texts[0], texts[1]))
            ports += 1
            full += counts[0][0] == counts[0][1]
    print("  %d of %d macro ports ran at one access a cycle in the virus window\n" % (full, ports))


def main():
    parser = argparse.ArgumentParser(description="Virus power against the sustained run's, by group")
    parser.add_argument("level")
    parser.add_argument("virus_report")
    parser.add_argument("sustained_report")
    parser.add_argument("--block", nargs=3, metavar=("NAME", "VIRUS_REPORT", "SUSTAINED_REPORT"),
                        help="a hardened block of this level and its own runs")
    arguments = parser.parse_args()

    virus = Run(arguments.virus_report)
    sustained = Run(arguments.sustained_report)
    if sustained.power <= 0:
        fail("%s: sustained power %.3f mW is not positive" % (arguments.level, sustained.power))
    ratios = [virus.power / sustained.power]
    print("%-10s virus %9.3f mW   sustained %9.3f mW   ratio %.3f\n"
          % (arguments.level, virus.power, sustained.power, ratios[0]))
    print_table("%s, sign-off's groups" % arguments.level, breakdown(virus, sustained))

    if arguments.block:
        name, block_virus, block_sustained = arguments.block
        count, rows, ratio = chip_rows(virus, sustained, name, Run(block_virus), Run(block_sustained))
        ratios.append(ratio)
        print_table("%s with its %d %s at their own runs of each workload" % (arguments.level, count, name), rows)

    print_accesses(virus, sustained, [arguments.block[0]] if arguments.block else [])

    # A virus load that draws no more than normal traffic does not bound the
    # grid, so the check fails there
    if min(ratios) <= 1.0:
        fail("%s: virus power is not above the sustained run's" % arguments.level)


if __name__ == "__main__":
    main()
