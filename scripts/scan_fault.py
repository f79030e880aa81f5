#!/usr/bin/env python3
# =============================================================================
# scan_fault.py
# Netlist copy with two flops cut out of a chain
# =============================================================================

import re
import sys


def statement(text, instance):
    """Start and end of the instance statement of one cell"""
    match = re.search(r"\w+\s+\\?" + re.escape(instance) + r"\s*\(", text)
    if not match:
        sys.exit(f"instance {instance} not found")
    return match.start(), text.index(";", match.end())


def scan_input(text, instance):
    """Position and text of the SI connection of one flop"""
    start, end = statement(text, instance)
    match = re.compile(r"\.SI\s*\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"{instance} has no SI connection")
    return match.start(1), match.end(1), match.group(1)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_fault.py NETLIST ORDER CHAIN OUTPUT")
    netlist, order_path, chain, output = sys.argv[1:]

    flops = []
    with open(order_path) as order:
        for line in order:
            module, number, position, name = line.split()
            if module == "ceq_part" and number == chain:
                flops.append(name)
    if len(flops) < 8:
        sys.exit(f"chain {chain} has {len(flops)} flops")

    # The flop two places down the chain takes the scan input of the middle
    # one, so the middle flop and the next drop out of the shift path and the
    # chain is two flops shorter with its parity unchanged
    middle = len(flops) // 2
    skipped = flops[middle:middle + 2]
    target = flops[middle + 2]
    with open(netlist) as handle:
        text = handle.read()
    source = scan_input(text, flops[middle])[2]
    start, end, old = scan_input(text, target)
    text = text[:start] + source + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"chain {chain}: SI of {target} moved from {old.strip()} to {source.strip()}, "
          f"skipping {' and '.join(skipped)}")


if __name__ == "__main__":
    main()
