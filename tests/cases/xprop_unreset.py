#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# The AR output register loses its reset branch, so axi_arvalid holds X once the reset pin rises
EDIT_FILE = "rtl/scb_axi_rd.v"
RESET_BRANCH = re.compile(r"if\s*\(\s*!fabric_rst_n\s*\)\s*ar_out_valid\s*<=\s*1'b0\s*;\s*else\s+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the copy")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    if EDIT_FILE not in files:
        sys.exit(f"{EDIT_FILE} is not in the design")
    os.makedirs(args.output, exist_ok=True)
    names = []
    for path in files:
        text = open(path).read()
        if path == EDIT_FILE:
            text, count = RESET_BRANCH.subn("", text)
            if count != 1:
                sys.exit(f"{count} reset branches of ar_out_valid found in {path}, one expected")
        name = os.path.join(os.path.abspath(args.output), os.path.basename(path))
        open(name, "w").write(text)
        names.append(name)
    open(os.path.join(args.output, "files.f"), "w").write("\n".join(names) + "\n")
    print(f"{len(names)} files in {args.output}, ar_out_valid without reset")


if __name__ == "__main__":
    main()
