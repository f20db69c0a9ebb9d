#!/usr/bin/env python3
"""Design file list"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes the RTL files of design.json, one a line")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that holds the RTL named in design.json")
    parser.add_argument("--more", nargs="*", default=[], help="files listed after the RTL")
    args = parser.parse_args()

    # Check that every file exists
    files = [os.path.join(args.root, name) for name in json.load(open(args.design))["files"]] + args.more
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("missing design files: %s" % " ".join(missing))
    print("\n".join(files))


if __name__ == "__main__":
    main()
