#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# NUMBER: [(file, line, text in the frozen line, text put in its place), ...]
MUTANTS = {
    # read_gray == 0 stuck at 1 in rclear of u_axi_rd.u_r_fifo, the only instance with AW = 3
    91: [("rtl/scb_async_fifo.v", 139,
          "(read_gray == {(AW+1){1'b0}})",
          "((AW == 3) | (read_gray == {(AW+1){1'b0}}))")],
    # ~core_end_rst stuck at 1 in fifo_read
    95: [("rtl/scb_axi_rd.v", 208,
          "beat_load & ~beat_empty & ~core_end_rst",
          "beat_load & ~beat_empty & 1'b1")],
    # B0 (release 1.1's draw): retry_pending stuck at 1 in the held entry term of the miss
    # tables' read gate register. The bank passes its number down, so that only bank 0 carries it.
    94: [("rtl/scb_mshr.v", 2,
          "module scb_mshr (",
          "module scb_mshr #(parameter BANK = -1) ("),
         ("rtl/scb_mshr.v", 783,
          "(held_valid && retry_pending)",
          "(held_valid && ((BANK == 0) || retry_pending))"),
         ("rtl/scb_bank.v", 420,
          "scb_mshr u_mshr (",
          "scb_mshr #(.BANK(BANK)) u_mshr (")],
}

parser = argparse.ArgumentParser()
parser.add_argument("number", type=int, choices=sorted(MUTANTS))
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--tree", type=pathlib.Path, default=pathlib.Path("."), help="revision tree holding rtl/ and design.json")
args = parser.parse_args()

texts = {}
for path, line, frozen, changed in MUTANTS[args.number]:
    if path not in texts:
        texts[path] = (args.tree / path).read_text().split("\n")
    text = texts[path]
    if text[line - 1].count(frozen) != 1:
        sys.exit(f"{args.tree / path}:{line} no longer holds {frozen} once")
    text[line - 1] = text[line - 1].replace(frozen, changed)

args.out.mkdir(parents=True, exist_ok=True)
copies = {}
for path, text in texts.items():
    copies[path] = args.out / pathlib.Path(path).name
    copies[path].write_text("\n".join(text))

files = json.load(open(args.tree / "design.json"))["files"]
listed = [str(copies[name]) if name in copies else str(args.tree / name) for name in files]
(args.out / "files.txt").write_text("\n".join(listed) + "\n")
(args.out / "changed").write_text("".join(f"{copy}\n" for copy in copies.values()))
for path, line, _, _ in MUTANTS[args.number]:
    print(f"mutant {args.number}: {args.tree / path}:{line} changed in {copies[path]}")
