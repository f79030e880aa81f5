#!/usr/bin/env python3
# ==============================================================================
# combined_ir.py
# Worst drop per rail of each partition instance
# ==============================================================================

import csv
import glob
import os
import sys

LIMIT_PCT = 3.0
VIRUS_SCALE = 1.25


def read_voltages(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit("%s: unreadable row %s" % (path, row))
            rows.append((row.get("Instance", "").replace("\\", ""), volts))
    if not rows:
        sys.exit("%s: no rows" % path)
    return rows


def rail_files(folder):
    files = {}
    for path in sorted(glob.glob(os.path.join(folder, "ir", "*.voltage.csv"))):
        files[os.path.basename(path).split(".")[0]] = path
    if sorted(files) != ["VDD", "VSS"]:
        sys.exit("%s: expected the VDD and VSS voltage files, found %s" % (folder, sorted(files)))
    return files


def drop(rail, volts, supply):
    return supply - volts if rail == "VDD" else volts


def main():
    arguments = sys.argv[1:]

    # The fault run adds a drop at every partition pin, which must fail
    added_pct = 0.0
    if len(arguments) == 5 and arguments[0] == "--add-drop":
        added_pct = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit("usage: combined_ir.py [--add-drop PCT] TOP_RUN PARTITION_RUN INSTANCE_PREFIX")
    top_run, part_run, prefix = arguments
    top_files = rail_files(top_run)
    part_files = rail_files(part_run)

    # Each level's supply is the voltage at its VDD sources, the highest in
    # its file
    top_vdd = read_voltages(top_files["VDD"])
    supply = max(volts for _, volts in top_vdd)
    part_vdd = read_voltages(part_files["VDD"])
    part_supply = max(volts for _, volts in part_vdd)

    own = {}
    for rail, path in part_files.items():
        rows = part_vdd if rail == "VDD" else read_voltages(path)
        own[rail] = 100.0 * max(drop(rail, volts, part_supply) for _, volts in rows) / part_supply

    worst = 0.0
    instances = 0
    print("%-24s %-4s %9s %9s %9s %11s" % ("instance", "rail", "top %", "own %", "sum %", "x 1.25 %"))
    for rail, path in sorted(top_files.items()):
        rows = top_vdd if rail == "VDD" else read_voltages(path)
        at_pins = {}
        for name, volts in rows:
            if name.startswith(prefix):
                at_pins[name] = max(at_pins.get(name, 0.0), drop(rail, volts, supply))
        if not at_pins:
            sys.exit("%s: no pin of an instance named %s*" % (path, prefix))
        instances = max(instances, len(at_pins))
        for name in sorted(at_pins):
            top_pct = 100.0 * at_pins[name] / supply + added_pct
            total = top_pct + own[rail]
            scaled = VIRUS_SCALE * total
            worst = max(worst, scaled)
            print("%-24s %-4s %9.3f %9.3f %9.3f %11.3f" % (name, rail, top_pct, own[rail], total, scaled))

    print("worst at 1.25 x virus power: %.3f%% of %d instances, limit %.1f%%" % (worst, instances, LIMIT_PCT))
    if worst > LIMIT_PCT:
        sys.exit("combined drop over the limit")


if __name__ == "__main__":
    main()
