#!/usr/bin/env python3
"""Break a placed DEF of scb_slice in known ways and confirm that the floorplan check fails on each."""
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_floorplan")


def first_macro(text, master):
    return re.search(r"^\s+- (\S+) %s .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;" % master, text, re.M)


def macro_off_grid(text):
    match = first_macro(text, "fakeram7_128x64")
    old = match.group(0)
    new = old.replace("( %s %s )" % (match.group(2), match.group(3)),
                      "( %s %d )" % (match.group(2), int(match.group(3)) + 10))
    return text.replace(old, new, 1)


def macro_turned(text):
    match = first_macro(text, "fakeram7_256x256")
    old = match.group(0)
    turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[match.group(4)]
    return text.replace(old, old[: -len(match.group(4)) - 2] + turned + " ;", 1)


def pins_swapped(text):
    def place(name):
        return re.search(r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(name), text, re.S)
    first, second = place("req_addr[0]"), place("resp_data[0]")
    text = text[: first.start(2)] + second.group(2) + text[first.end(2):]
    second = place("resp_data[0]")
    return text[: second.start(2)] + first.group(2) + text[second.end(2):]


def sliver_row(text):
    match = re.search(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    sliver = "ROW ROW_SLIVER %s %s %s %s DO 185 BY 1 STEP %s 0 ;\n" % (
        match.group(2), match.group(3), match.group(4), match.group(5), match.group(7))
    return text[: match.start()] + sliver + text[match.start():]


def chain_cut(text):
    match = re.search(r" \( (\S+) SI \)", text)
    return text[: match.start()] + text[match.end():]


def die_doubled(text):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    wider = "DIEAREA ( %s %s ) ( %d %s )" % (match.group(1), match.group(2), 2 * int(match.group(3)), match.group(4))
    return text.replace(match.group(0), wider, 1)


def signal_on_m9(text):
    return re.sub(r"(- scan_en \+ NET scan_en .*?\+ LAYER )M\d", r"\1M9", text, count=1, flags=re.S)


def bump_strap_lost(text):
    # The VDD strap under the first bump column, at x = 25 um of the die
    start = text.index("- VDD ")
    match = re.compile(r"\n\s+NEW M9 \d+ \+ SHAPE STRIPE \( 25000 -?\d+ \) \( 25000 -?\d+ \)").search(text, start)
    return text[: match.start()] + text[match.end():]


FAULTS = [
    ("die twice as wide", die_doubled, "utilization"),
    ("macro off its grid", macro_off_grid, "macros"),
    ("data SRAM turned away from its channel", macro_turned, "macros"),
    ("two north pins swapped", pins_swapped, "pins"),
    ("row of 10 um", sliver_row, "keep-outs"),
    ("scan input of one flop cut", chain_cut, "scan chains"),
    ("signal pin on M9", signal_on_m9, "routing layers"),
    ("VDD strap under a bump removed", bump_strap_lost, "routing layers"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--work", default="build/tests/floorplan")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    text = open(args.def_file).read()
    base = subprocess.run([sys.executable, CHECK, args.def_file], capture_output=True, text=True).stdout
    passed = failed = 0
    for name, fault, group in FAULTS:
        if not re.search(r"^PASS %s\b" % re.escape(group), base, re.M):
            print("MISSED  %-40s the unbroken DEF does not pass %s" % (name, group))
            failed += 1
            continue
        path = os.path.join(args.work, re.sub(r"\W+", "_", name) + ".def")
        open(path, "w").write(fault(text))
        result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
        caught = result.returncode == 1 and re.search(r"^FAIL %s\b" % re.escape(group), result.stdout, re.M)
        print("%s  %-40s expected FAIL %s" % ("caught" if caught else "MISSED", name, group))
        if caught:
            passed += 1
        else:
            failed += 1
            print(result.stdout + result.stderr)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
