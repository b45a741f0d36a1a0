#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def read_netlist(text):
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))
    return cells, loads


# The flop whose SI a net reaches, directly or through buffers and inverters
def next_scan_flop(cells, loads, start):
    found = []
    queue = [start]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins, _ = cells[name]
            if cell.startswith("SDF") and pin == "SI":
                found.append(name)
            elif re.match(r"(BUF|INV|CKINV|HB)", cell) and pin == "A":
                queue.append(pins["Y"])
    if len(found) != 1:
        sys.exit(f"net {start} reaches {len(found)} scan inputs, one expected")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--flop", type=int, default=400, help="position in the chain, from 0")
    parser.add_argument("--mode", choices=["tie", "bypass"], default="tie",
                        help="tie the flop's SI low, or feed it from the flop before the previous one")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells, loads = read_netlist(text)

    # WALK THE CHAIN
    net = f"scan_in[{args.chain}]"
    chain = []
    while len(chain) <= args.flop:
        flop = next_scan_flop(cells, loads, net)
        chain.append(flop)
        net = cells[flop][1]["QN"]
    target = chain[args.flop]
    cell, pins, (start, end) = cells[target]

    # EDIT ITS SCAN INPUT
    if args.mode == "tie":
        new_net = "1'b0"
    else:
        if args.flop < 1:
            sys.exit("bypass needs a flop after the first")
        new_net = cells[chain[args.flop - 1]][1]["SI"]
    body = text[start:end]
    old = re.search(r"\.SI\s*\(\s*(\\\S+|[^()\s]*)\s*\)", body)
    body = body[:old.start()] + f".SI({new_net} )" + body[old.end():]
    open(args.output, "w").write(text[:start] + body + text[end:])
    print(f"chain {args.chain}, flop {args.flop} ({target.strip()}): SI {pins['SI'].strip()} -> {new_net.strip()}")


if __name__ == "__main__":
    main()
