#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# NUMBER: (file, line, text in the frozen line, text put in its place)
MUTANTS = {
    # read_gray == 0 stuck at 1 in rclear of u_axi_rd.u_r_fifo, the only instance with AW = 3
    91: ("rtl/scb_async_fifo.v", 139,
         "(read_gray == {(AW+1){1'b0}})",
         "((AW == 3) | (read_gray == {(AW+1){1'b0}}))"),
    # ~core_end_rst stuck at 1 in fifo_read
    95: ("rtl/scb_axi_rd.v", 208,
         "beat_load & ~beat_empty & ~core_end_rst",
         "beat_load & ~beat_empty & 1'b1"),
}

parser = argparse.ArgumentParser()
parser.add_argument("number", type=int, choices=sorted(MUTANTS))
parser.add_argument("out", type=pathlib.Path)
args = parser.parse_args()

path, line, frozen, changed = MUTANTS[args.number]
text = pathlib.Path(path).read_text().split("\n")
if text[line - 1].count(frozen) != 1:
    sys.exit(f"{path}:{line} no longer holds {frozen} once")
text[line - 1] = text[line - 1].replace(frozen, changed)

args.out.mkdir(parents=True, exist_ok=True)
copy = args.out / pathlib.Path(path).name
copy.write_text("\n".join(text))

files = json.load(open("design.json"))["files"]
listed = [str(copy) if name == path else name for name in files]
(args.out / "files.txt").write_text("\n".join(listed) + "\n")
(args.out / "changed").write_text(f"{copy}\n")
print(f"mutant {args.number}: {path}:{line} changed in {copy}")
