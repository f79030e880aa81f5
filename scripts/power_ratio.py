#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py
# Virus power as a ratio to the sustained run's
# ==============================================================================

import json
import sys


def power_mw(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit("%s: no power_mw figure (verdict %s)" % (path, report.get("verdict")))
    return float(figures["power_mw"])


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_ratio.py LEVEL VIRUS_REPORT SUSTAINED_REPORT")
    level, virus_path, sustained_path = sys.argv[1:]
    virus = power_mw(virus_path)
    sustained = power_mw(sustained_path)
    if sustained <= 0:
        sys.exit("%s: sustained power %.3f mW is not positive" % (level, sustained))
    ratio = virus / sustained
    print("%-10s virus %9.3f mW   sustained %9.3f mW   ratio %.3f" % (level, virus, sustained, ratio))

    # A virus load that draws no more than normal traffic does not bound the
    # grid, so the check fails there
    if ratio <= 1.0:
        sys.exit("%s: virus power is not above the sustained run's" % level)


if __name__ == "__main__":
    main()
