#!/usr/bin/env python3
# ==============================================================================
# combined_ir.py
# Worst drop per rail of each partition instance
# ==============================================================================

import argparse
import csv
import glob
import json
import os
import re
import sys
import textwrap

LIMIT_PCT = 3.0
VIRUS_SCALE = 1.25
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SWAPPED = ("E", "W", "FE", "FW")


def fail(message):
    sys.exit("combined_ir: %s" % message)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

def run_summary(folder):
    path = os.path.join(folder, "report.json")
    with open_text(path) as handle:
        try:
            report = json.load(handle)
        except ValueError:
            fail("%s is not JSON" % path)
    databases = ["%s %s" % (name, digest[:12]) for name, digest in sorted(report.get("inputs", {}).items())
                 if name.endswith(".odb")]
    if "verdict" not in report or "top" not in report or not databases:
        fail("%s holds no verdict, design name or database digest" % path)
    return report["top"], "verdict %s, %s" % (report["verdict"], ", ".join(databases))


def check_rails(folder):
    found = sorted(os.path.basename(path).split(".")[0]
                   for path in glob.glob(os.path.join(folder, "ir", "*.voltage.csv")))
    if found != sorted(RAILS):
        fail("%s: expected the voltage files of %s, found %s" % (folder, " and ".join(RAILS), found or "none"))


# The analysis log gives the supply and the worst drop, which the voltage
# file must repeat
def analysis_log(folder, rail):
    path = os.path.join(folder, "ir", rail + ".log")
    with open_text(path) as handle:
        text = handle.read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
    percent = re.search(r"^Percentage drop\s*:\s*(\S+) %$", text, re.M)
    if not supply or not percent:
        fail("%s: no supply voltage or percentage drop line" % path)
    return float(supply.group(1)), float(percent.group(1))


def voltage_rows(folder, rail):
    path = os.path.join(folder, "ir", rail + ".voltage.csv")
    with open_text(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            fail("%s: header is not %s" % (path, ",".join(VOLTAGE_HEADER)))
        count = 0
        for row in reader:
            count += 1
            try:
                if len(row) != 6 or row[1] != rail:
                    raise ValueError
                yield row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail("%s line %d: unparsed: %s" % (path, reader.line_num, ",".join(row)))
    if count == 0:
        fail("%s: no rows" % path)


def drop_pct(rail, volts, supply):
    return 100.0 * (supply - volts if rail == "VDD" else volts) / supply


# ------------------------------------------------------------------------------
# Footprints from the DEF
# ------------------------------------------------------------------------------

def def_units(line, path):
    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
    if not match:
        fail("%s: unparsed units line: %s" % (path, line.strip()))
    return float(match.group(1))


def die_size(folder):
    path = os.path.join(folder, "layout", "final.def")
    units = None
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = def_units(line, path)
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    fail("%s: unparsed die area: %s" % (path, line.strip()))
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
            elif line.startswith("COMPONENTS"):
                break
    fail("%s: no die area" % path)


# Each instance's box in the die, in um. A DEF location is the lower left
# corner of the placed outline, whatever the orientation.
def footprints(folder, prefix, master, size):
    path = os.path.join(folder, "layout", "final.def")
    pattern = re.compile(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")
    units = None
    boxes = {}
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = def_units(line, path)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- " + prefix):
                match = pattern.match(line.strip())
                if not match or units is None:
                    fail("%s: unparsed component: %s" % (path, line.strip()))
                name, cell, x, y, orient = match.groups()
                if cell != master:
                    continue
                width, height = size[::-1] if orient in SWAPPED else size
                x0 = int(x) / units
                y0 = int(y) / units
                boxes[name] = (x0, y0, x0 + width, y0 + height)
    if not boxes:
        fail("%s: no placed instance named %s* of %s" % (path, prefix, master))
    return boxes


def box_of(boxes, x, y):
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return None


# ------------------------------------------------------------------------------
# Drops
# ------------------------------------------------------------------------------

def own_worst(folder, rail, supply):
    worst = None
    for name, x, y, volts in voltage_rows(folder, rail):
        pct = drop_pct(rail, volts, supply)
        if worst is None or pct > worst[0]:
            worst = (pct, name, x, y)
    return worst


# Worst point of the top's grid inside each footprint, and outside all of
# them for the top's own cells
def top_worst(folder, rail, supply, boxes):
    worst = {}
    points = dict.fromkeys(boxes, 0)
    for name, x, y, volts in voltage_rows(folder, rail):
        pct = drop_pct(rail, volts, supply)
        owner = box_of(boxes, x, y)
        if name in boxes and owner != name:
            fail("%s %s: its own point (%.3f, %.3f) lies outside its footprint" % (name, rail, x, y))
        key = owner if owner else "ceq_top"
        points[key] = points.get(key, 0) + 1
        if key not in worst or pct > worst[key][0]:
            worst[key] = (pct, x, y)
    for name in sorted(boxes):
        if points[name] == 0:
            fail("%s %s: no point of the top's voltage file inside its footprint" % (name, rail))
    return worst, points


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

COLUMNS = ("Instance", "Rail", "Points", "Top (%)", "Part (%)", "Sum (%)", "1.25 x (%)", "x (um)", "y (um)", "Result")


def rst_table(rows):
    cells = [COLUMNS] + rows
    widths = [max(len(row[index]) for row in cells) for index in range(len(COLUMNS))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(COLUMNS, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst drop per rail of each partition instance")
    parser.add_argument("top_run")
    parser.add_argument("part_run")
    parser.add_argument("prefix")
    parser.add_argument("--table", help="rst file for the table")
    # The fault run adds a drop at every partition pin, which must fail
    parser.add_argument("--add-drop", type=float, default=0.0)
    arguments = parser.parse_args()

    _, top_summary = run_summary(arguments.top_run)
    master, part_summary = run_summary(arguments.part_run)
    check_rails(arguments.top_run)
    check_rails(arguments.part_run)
    size = die_size(arguments.part_run)
    boxes = footprints(arguments.top_run, arguments.prefix, master, size)

    rows = []
    notes = []
    worst = 0.0
    failed = []
    supply, _ = analysis_log(arguments.top_run, "VDD")
    part_supply, _ = analysis_log(arguments.part_run, "VDD")
    for rail in RAILS:
        _, logged_pct = analysis_log(arguments.top_run, rail)
        _, part_logged_pct = analysis_log(arguments.part_run, rail)
        own_pct, own_name, own_x, own_y = own_worst(arguments.part_run, rail, part_supply)
        top, points = top_worst(arguments.top_run, rail, supply, boxes)

        # The log rounds to two decimals
        grid_pct, grid_x, grid_y = max(top.values())
        for level, found, logged in (("top", grid_pct, logged_pct), ("partition", own_pct, part_logged_pct)):
            if abs(found - logged) > 0.006:
                fail("%s %s: worst drop %.4f%% in the voltage file, %.2f%% in the log" % (level, rail, found, logged))
        notes.append("The top's worst %s point is %.3f%% at (%.3f, %.3f). The partition's own worst %s point "
                     "is %.3f%% at %s (%.3f, %.3f) in the partition's coordinates."
                     % (rail, grid_pct, grid_x, grid_y, rail, own_pct, own_name, own_x, own_y))

        for name in sorted(boxes) + ["ceq_top"]:
            if name not in top:
                fail("%s: no point of the top's own cells" % rail)
            top_pct, x, y = top[name]
            part_pct = own_pct
            count = str(points[name])
            if name in boxes:
                top_pct += arguments.add_drop
            else:
                part_pct = 0.0
            total = top_pct + part_pct
            scaled = VIRUS_SCALE * total
            worst = max(worst, scaled)
            result = "pass" if scaled <= LIMIT_PCT else "FAIL"
            if result == "FAIL":
                failed.append("%s %s" % (name, rail))
            rows.append([name, rail, count, "%.3f" % top_pct, "%.3f" % part_pct if name in boxes else "-",
                         "%.3f" % total, "%.3f" % scaled, "%.3f" % x, "%.3f" % y, result])

    # Text of the table
    paragraphs = [
        "The table gives the worst static drop per rail of each partition instance at the virus power, "
        "as a percentage of the %.3f V supply. The top's drop is its worst point inside the instance's "
        "footprint, from the top's voltage file and the instance's placement in the top's DEF. The "
        "partition's own drop comes from its own run, fed at its pins. The two add, and the 1.25 x column "
        "scales their sum linearly, because static drop is proportional to the current. The limit is "
        "%.1f%% at 1.25 times the virus power. The ceq_top rows give the top's own cells outside every "
        "footprint." % (supply, LIMIT_PCT),
        "Top run: %s (%s). Partition run: %s (%s)." % (arguments.top_run, top_summary,
                                                       arguments.part_run, part_summary),
    ]
    if arguments.add_drop:
        paragraphs.append("%.3f%% is added to the top's drop at every instance." % arguments.add_drop)
    lines = [".. Generated by scripts/combined_ir.py. Do not edit.", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78, break_long_words=False, break_on_hyphens=False) + [""]
    lines += rst_table(rows)
    for paragraph in notes:
        lines += [""] + textwrap.wrap(paragraph, 78, break_long_words=False, break_on_hyphens=False)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.table:
        os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write(text)

    print("\nworst at 1.25 x virus power: %.3f%% over %d instances and the top, limit %.1f%%"
          % (worst, len(boxes), LIMIT_PCT))
    if failed:
        fail("combined drop over the limit at %s" % ", ".join(failed))


if __name__ == "__main__":
    main()
