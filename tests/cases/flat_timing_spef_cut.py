#!/usr/bin/env python3
"""Slice parasitics with some nets left out"""

# The flat timing check must fail on this file: the nets left out have loads,
# so their drivers are unannotated.
#   python3 tests/cases/flat_timing_spef_cut.py --spef build/phe_slice/final/phe_slice.spef \
#     --out build/checks/flat_timing/cases/phe_slice_cut.spef
#   make flat-timing FLAT_SLICE_SPEF=build/checks/flat_timing/cases/phe_slice_cut.spef \
#     FLAT_OUT=build/checks/flat_timing/cases/spef_cut

import argparse
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=int, default=1000, help="leave out every Nth net")
    args = parser.parse_args()

    # Copy every net but each Nth
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    nets = 0
    left_out = 0
    keep = True
    with open(args.spef) as source, open(out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
                keep = nets % args.every != 0
                left_out += not keep
            if keep:
                target.write(line)
            if line.startswith("*END"):
                keep = True
    print(f"{left_out} of {nets} nets left out")


if __name__ == "__main__":
    main()
