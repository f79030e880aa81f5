#!/usr/bin/env python3
# ==============================================================================
# macro_access.py
# Macro access rates in the virus window against the load's ceilings
# ==============================================================================

import argparse
import re
import sys

# Lowest share of the window's core cycles that each port must reach. The
# ceilings are derived in the integration notes, section 8.2: a state bank
# serves 14.1% of cycles in 256-bin symbols on the densest pilots, the map
# buffer not in use takes two entries each fabric beat (91.4% with 128-entry
# maps back to back), the burst contexts one read and one write for each data
# subcarrier (75%), and the delay line and the map buffer in use every cycle.
BARS = (
    ("State banks",           ["state_bank%d" % c for c in range(8)], 14.0),
    ("Map buffer in use",     ["map_in_use_read"],                     99.9),
    ("Map buffer not in use", ["map_idle_write"],                      85.0),
    ("Delay line, write",     ["delay_line_write"],                    99.9),
    ("Delay line, read",      ["delay_line_read"],                     99.9),
    ("Burst contexts, write", ["burst_context_write"],                 74.0),
    ("Burst contexts, read",  ["burst_context_read"],                  74.0),
)


def read_counts(path):
    counts = {}
    for line in open(path):
        match = re.match(r"ACCESS (\w+) (\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of tb/access/run.sh")
    args = parser.parse_args()

    counts = read_counts(args.log)
    needed = ["window_cycles", "delay_line_write", "delay_line_read", "burst_context_write",
              "burst_context_read"] + ["state_bank%d" % c for c in range(8)] + \
             ["map_buffer%d_%s" % (b, k) for b in range(2) for k in ("write", "read", "in_use_cycles")]
    missing = [name for name in needed if name not in counts]
    if missing:
        print("%s: no count for %s" % (args.log, ", ".join(missing)))
        return 1
    window = counts["window_cycles"]
    if window <= 0:
        print("%s: empty window" % args.log)
        return 1

    # The buffer in use for the whole window
    in_use = [b for b in range(2) if counts["map_buffer%d_in_use_cycles" % b] == window]
    if len(in_use) != 1:
        print("%s: the map buffers swapped inside the window" % args.log)
        return 1
    counts["map_in_use_read"] = counts["map_buffer%d_read" % in_use[0]]
    counts["map_idle_write"] = counts["map_buffer%d_write" % (1 - in_use[0])]

    failed = 0
    print("%-24s %8s %8s %8s  %s" % ("macro port", "accesses", "share", "bar", "result"))
    for label, names, bar in BARS:
        lowest = min(counts[name] for name in names)
        share = 100.0 * lowest / window
        result = "pass" if share >= bar else "FAIL"
        failed += result == "FAIL"
        print("%-24s %8d %7.1f%% %7.1f%%  %s" % (label, lowest, share, bar, result))
    print("window %d cycles; %d of %d ports under their bar" % (window, failed, len(BARS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
