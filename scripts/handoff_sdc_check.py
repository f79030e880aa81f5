#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc_check.py
# Hand-off SDC timing against each level's sign-off run
# ==============================================================================

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys

TOLERANCE_PS = 1.0
SIDES = {"max": "setup", "min": "hold"}


class CannotCheck(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotCheck("cannot read %s (%s)" % (path, error.strerror))


# ------------------------------------------------------------------------------
# Sign-off's run
# ------------------------------------------------------------------------------

def session_libraries(run, mode, corner):
    """The Liberty files that sign-off's timer read at this mode and corner."""
    script = os.path.join(run, "timing", mode, corner, "sta.tcl")
    line = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(script), re.M)
    if not line:
        raise CannotCheck("%s sets no ::so::libs" % script)
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', line.group(1))
    return [re.sub(r"\\(.)", r"\1", word) for word in words]


def signoff_figures(run, mode, corner):
    """Sign-off's worst setup and hold slack of this mode and corner, in ps."""
    path = os.path.join(run, "report.json")
    try:
        figures = json.loads(read_text(path)).get("figures", {})
    except ValueError:
        raise CannotCheck("%s is not JSON" % path)
    found = {}
    for side, word in SIDES.items():
        key = "%s_slack_%s_%s_ns" % (word, mode, corner)
        if key not in figures:
            raise CannotCheck("%s has no figure %s" % (path, key))
        found[side] = 1000.0 * float(figures[key])
    return found


def signoff_endpoints(run, mode, corner):
    """{(side, endpoint): slack in ps} from sign-off's session facts."""
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    text = read_text(path)
    if not re.search(r"^end$", text, re.M):
        raise CannotCheck("%s is cut off" % path)
    slacks = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise CannotCheck("%s: cannot read %r" % (path, line))
        key = (fields[1], fields[5])
        slacks[key] = min(1000.0 * float(fields[4]), slacks.get(key, float("inf")))
    if not slacks:
        raise CannotCheck("%s holds no endpoint slack" % path)
    return slacks


# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

def handoff_libraries(libraries, handoff):
    """Sign-off's list, with each hardened block's view taken from the hand-off.

    The hand-off copy must be the file that sign-off read.
    """
    views = {}
    for level in sorted(os.listdir(handoff)):
        folder = os.path.join(handoff, level)
        if os.path.isdir(folder):
            views.update({name: os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".lib")})
    chosen = []
    for library in libraries:
        if library.startswith("/opt/signoff"):
            raise CannotCheck("sign-off read %s, which is part of the tool" % library)
        name = os.path.basename(library)
        if name in views:
            if not filecmp.cmp(views[name], library, shallow=False):
                raise CannotCheck("%s is not the view that sign-off read (%s)" % (views[name], library))
            library = views[name]
        chosen.append(library)
    return chosen


def time_views(level, mode, corner, libraries, handoff, out, threads):
    folder = os.path.join(handoff, level)
    name = "%s_%s_%s" % (level, mode, corner)
    slacks = os.path.join(out, name + ".tsv")
    environment = dict(os.environ, DESIGN=level, NETLIST=os.path.join(folder, level + ".v"),
                       SPEF=os.path.join(folder, "%s_%s.spef" % (level, corner)),
                       SDC=os.path.join(folder, name + ".sdc"), LIBERTY=" ".join(libraries), SLACKS=slacks)
    for key in ("NETLIST", "SPEF", "SDC"):
        if not os.path.isfile(environment[key]):
            raise CannotCheck("no %s" % environment[key])
    if os.path.exists(slacks):
        os.remove(slacks)
    log = os.path.join(out, name + ".log")
    command = ["sta", "-no_splash", "-no_init", "-exit", "-threads", str(threads), "scripts/handoff_sdc_timing.tcl"]
    with open(log, "w") as handle:
        code = subprocess.call(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = read_text(log)
    if code or re.search(r"^Error", text, re.M) or not os.path.isfile(slacks):
        raise CannotCheck("the timing session failed, see %s" % log)
    worst, ends = {}, {}
    body = read_text(slacks)
    if not re.search(r"^end$", body, re.M):
        raise CannotCheck("%s is cut off" % slacks)
    for line in body.splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            key = (fields[1], fields[2])
            ends[key] = min(float(fields[3]), ends.get(key, float("inf")))
    if set(worst) != set(SIDES):
        raise CannotCheck("%s lacks a worst slack" % slacks)
    return worst, ends


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(level, mode, corner, args):
    run = os.path.join(args.runs, level)
    row = {"level": level, "mode": mode, "corner": corner}
    try:
        figures = signoff_figures(run, mode, corner)
        expected = signoff_endpoints(run, mode, corner)
        libraries = handoff_libraries(session_libraries(run, mode, corner), args.handoff)
        worst, ends = time_views(level, mode, corner, libraries, args.handoff, args.out, args.threads)
    except CannotCheck as error:
        row.update(passed=False, note=str(error))
        return row

    row["signoff"] = figures
    row["handoff"] = worst
    row["difference"] = {side: worst[side] - figures[side] for side in SIDES}
    missing = sorted(set(expected) ^ set(ends))
    shared = [key for key in expected if key in ends]
    offsets = sorted(((abs(ends[key] - expected[key]), key) for key in shared), reverse=True)
    row["endpoints"] = len(shared)
    row["endpoint_difference"] = offsets[0][0] if offsets else 0.0
    notes = []
    if missing:
        side, pin = missing[0]
        notes.append("%d endpoints timed on one side only, such as %s %s" % (len(missing), SIDES[side], pin))
    if offsets and offsets[0][0] > TOLERANCE_PS:
        side, pin = offsets[0][1]
        over = sum(1 for offset, _ in offsets if offset > TOLERANCE_PS)
        notes.append("%d endpoints differ by over %.1f ps, worst %s at %s (%.2f against %.2f ps)"
                     % (over, TOLERANCE_PS, SIDES[side], pin, ends[(side, pin)], expected[(side, pin)]))
    for side in SIDES:
        if abs(row["difference"][side]) > TOLERANCE_PS:
            notes.append("worst %s differs by %.2f ps" % (SIDES[side], row["difference"][side]))
    row["passed"] = not notes and bool(shared)
    row["note"] = "; ".join(notes) if notes else ("" if shared else "no endpoint compared")
    return row


def signed(value, digits):
    # Rounding to zero must not print as -0.00
    return "%+.*f" % (digits, round(value, digits) or 0.0)


def table(rows):
    columns = ["Level", "Mode", "Corner", "Sign-off WNS", "Hand-off WNS", "Diff", "Sign-off WHS", "Hand-off WHS", "Diff",
               "Endpoints", "Worst endpoint diff", "Result"]
    cells = []
    for row in rows:
        if "signoff" in row:
            figures = []
            for side in SIDES:
                figures += [signed(row["signoff"][side], 1), signed(row["handoff"][side], 1), signed(row["difference"][side], 2)]
            cells.append([row["level"], row["mode"], row["corner"]] + figures
                         + ["{:,}".format(row["endpoints"]), "%.2f" % row["endpoint_difference"], "pass" if row["passed"] else "FAIL"])
        else:
            cells.append([row["level"], row["mode"], row["corner"]] + [""] * 8 + ["FAIL"])
    widths = [max(len(line[index]) for line in [columns] + cells) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(columns, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--runs", default="build/signoff")
    parser.add_argument("--out", default="build/checks/handoff_sdc")
    parser.add_argument("--levels", nargs="+", default=["ceq_part", "ceq_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", default="build/checks/handoff_sdc.txt")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rows = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                row = compare(level, mode, corner, args)
                rows.append(row)
                print("%s %s %s: %s%s" % (level, mode, corner, "pass" if row["passed"] else "FAIL",
                                          ", " + row["note"] if row["note"] else ""), flush=True)

    lines = ["Hand-off SDC timing against sign-off (slack in ps, differences within %.1f ps)" % TOLERANCE_PS,
             "Views in %s, sign-off runs in %s, sessions' logs in %s" % (args.handoff, args.runs, args.out), ""]
    lines += table(rows)
    notes = ["%s %s %s: %s" % (row["level"], row["mode"], row["corner"], row["note"]) for row in rows if row["note"]]
    if notes:
        lines += [""] + notes
    failed = sum(not row["passed"] for row in rows)
    lines += ["", "HANDOFF SDC %s: %d of %d cases within %.1f ps" % ("FAIL" if failed else "PASS", len(rows) - failed, len(rows), TOLERANCE_PS)]
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
