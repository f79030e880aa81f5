#!/usr/bin/env python3
# ==============================================================================
# delay_pin.py
# Buffer chain ahead of one flop pin in a netlist
# ==============================================================================

"""Copy of a Verilog netlist with a buffer chain ahead of one pin of the
first instance of a cell."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default=r"(?:SDF|DFF)H\w*_ASAP7_75t_[LRS]+")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--buffers", type=int, required=True)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Instance header, then its connection to the pin up to the closing ");"
    start = re.compile(r"^\s*(" + args.cell + r")\s+(\\\S+|\w+)\s*\(", re.M)
    match = start.search(text)
    if not match:
        sys.exit(f"no instance of {args.cell} in {args.netlist}")
    instance = match.group(2)
    end = text.index(");", match.end())
    body = text[match.end():end]
    connection = re.search(r"\." + re.escape(args.pin) + r"\s*\(\s*(\\\S+ |[^)\s]+)\s*\)", body)
    if not connection:
        sys.exit(f"{instance} has no connected pin {args.pin}")
    net = connection.group(1)

    nets = [f"fault_delay_{index}" for index in range(args.buffers)]
    chain = [f" wire {name};" for name in nets]
    source = net
    for index, name in enumerate(nets):
        chain.append(f" {args.buffer} fault_delay_buffer_{index} (.A({source}), .Y({name}));")
        source = name

    # The chain goes just ahead of the instance, after the net declarations
    changed = body[:connection.start(1)] + nets[-1] + body[connection.end(1):]
    line_start = text.rindex("\n", 0, match.start()) + 1 if "\n" in text[:match.start()] else 0
    output = (text[:line_start] + "\n".join(chain) + "\n" + text[line_start:match.end()] + changed + text[end:])
    with open(args.output, "w") as handle:
        handle.write(output)
    # The pin as the timer names it
    print(f"{instance.strip().lstrip(chr(92))}/{args.pin}")


if __name__ == "__main__":
    main()
