#!/usr/bin/env python3
"""Make a broken copy of a routed DEF for the route check's bad-input case.

The first routed signal net whose wiring has a plain two-point segment on a
given layer lends that segment to the next routed signal net, so the copy has
two nets on one piece of metal: a short that any rule checker must mark.
Prints the two nets' names.
"""
import argparse
import re
import sys

SEGMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (M\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M3")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    in_nets = False
    net = None
    lent = None
    donor = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        start = re.match(r"^\s*- (\S+) ", line)
        if start:
            net = start.group(1)
            continue
        match = SEGMENT.match(line)
        if not match or match.group(1) != args.layer:
            continue
        if lent is None:
            lent = (net, match)
            continue
        if net != lent[0]:
            layer, x0, y0, x1, y1 = lent[1].groups()
            lines.insert(index + 1, f"      NEW {layer} ( {x0} {y0} ) ( {x1} {y1} )")
            donor = net
            break
    if lent is None or donor is None:
        sys.exit(f"def_short: no two nets with a plain {args.layer} segment in {args.def_file}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"def_short: {lent[0]}'s {args.layer} segment copied into {donor}")


if __name__ == "__main__":
    main()
