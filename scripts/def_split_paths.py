#!/usr/bin/env python3
"""Split routed DEF paths where a point with no extension follows a corner.

Writes a copy of a DEF for streaming to GDS. In a routed path
``( A ) ( P ) ( B 0 )``, DEF gives each segment its own box: A to P with
half a width past P, then P to B with none past B. KLayout's DEF reader
(def2stream) draws the points as one path whose end B has no extension,
so where B stops short of P's extension the GDS lacks that piece of metal.
On T25 two such ends on M2 (at 467.976, 175.995 and 372.216, 169.137 um)
failed sign-off's check that the GDS holds every wire of the database.

Each such point P that is not a path's first point ends its path, and a
new path of the same net on the same layer starts at P, with P's
coordinates written out, so every segment after it keeps its ends. The
boxes that DEF gives are the same; only the grouping into paths changes.
Only the NETS section is read; every other line is copied as it is.

Usage: def_split_paths.py IN.def OUT.def
"""

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|;|[^\s()]+")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")
PATH_START = {"ROUTED", "FIXED", "COVER", "NEW"}
NOT_VIAS = {"+", "-", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK", "USE", "SOURCE", "WEIGHT", "PROPERTY",
            "NONDEFAULTRULE", "VIRTUAL"}


def layer_after(via, layer):
    """The layer that a path goes on after a via."""
    match = VIA_LAYERS.match(via)
    if not match:
        raise ValueError(f"via {via} names no layers")
    low, high = f"M{match.group(1)}", f"M{match.group(2)}"
    if layer == low:
        return high
    if layer == high:
        return low
    raise ValueError(f"via {via} does not touch {layer}")


def split_net(text):
    """One net's statement with its paths split; returns (text, splits)."""
    tokens = TOKEN.findall(text)
    out = []
    splits = 0
    layer = None
    last = None          # (x, y) of the path's last point
    previous = None      # kind of the item before: "point", "via" or None
    pending = None       # index in out of the last point, and its coordinates
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in PATH_START and i + 1 < len(tokens):
            layer = tokens[i + 1]
            out += [token, layer]
            last = None
            previous = None
            pending = None
            i += 2
            continue
        if token == "RECT" and layer is not None and i + 1 < len(tokens):
            # A patch: a box about the point before it, not a point
            out += [token, tokens[i + 1]]
            previous = "rect"
            pending = None
            i += 2
            continue
        if token.startswith("(") and layer is not None:
            match = POINT.fullmatch(token)
            if not match:
                raise ValueError(f"unparsed point {token}")
            x, y, extension = match.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if extension == "0" and previous == "point" and pending is not None and pending[1] is not None:
                # The point before this one is a corner after which the
                # path may not keep its extension: a new path starts there
                px, py = pending[2]
                own = f" {pending[3]}" if pending[3] is not None else ""
                out.append(f"\n      NEW {layer} ( {px} {py}{own} )")
                splits += 1
            out.append(token)
            pending = (len(out) - 1, previous, (x, y), extension)
            last = (x, y)
            previous = "point"
            i += 1
            continue
        if token == ";":
            out.append(token)
            layer = None
            i += 1
            continue
        if layer is not None and token not in NOT_VIAS and not token.startswith("+") and last is not None:
            layer = layer_after(token, layer)
            previous = "via"
            out.append(token)
            i += 1
            continue
        if token in NOT_VIAS or token.startswith("+"):
            if token in ("+",) and i + 1 < len(tokens) and tokens[i + 1] not in PATH_START:
                layer = None
        out.append(token)
        i += 1
    return " ".join(out), splits


def main():
    source, target = sys.argv[1], sys.argv[2]
    splits = 0
    nets = 0
    with open(source) as reader, open(target, "w") as writer:
        inside = False
        statement = []
        for line in reader:
            if not inside:
                writer.write(line)
                if re.match(r"^NETS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                if statement:
                    raise ValueError("a net statement runs into END NETS")
                writer.write(line)
                inside = False
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                if "ROUTED" in text or "FIXED" in text or "COVER" in text:
                    lead = text[:len(text) - len(text.lstrip())]
                    rewritten, count = split_net(text)
                    if count:
                        writer.write(lead + rewritten + "\n")
                        splits += count
                    else:
                        writer.write(text)
                else:
                    writer.write(text)
                nets += 1
                statement = []
        if inside or statement:
            raise ValueError("the NETS section does not end")
    print(f"def_split_paths: {nets} nets read, {splits} paths split at a corner before a point without extension")


if __name__ == "__main__":
    main()
