#!/usr/bin/env python3
"""Copy of a netlist with the SCD connections of two flops of one chain swapped."""

import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan-flush: FAIL {message}")
    sys.exit(1)


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def main():
    if len(sys.argv) != 7:
        fail("usage: scan_flush_swap.py NETLIST CHAINS CHAIN FIRST SECOND OUT")
    netlist, chains_file, chain, first, second, out = sys.argv[1:]
    members = []
    for line in Path(chains_file).read_text().splitlines():
        fields = line.split(" ", 3)
        if fields[0] == "flop" and fields[1] == chain:
            members.append(fields[3])
    positions = (int(first), int(second))
    if not members or max(positions) >= len(members):
        fail(f"chain {chain} has {len(members)} flops, too few to swap positions {first} and {second}")

    text = Path(netlist).read_text()
    spans = []
    for position in positions:
        name = verilog_name(members[position])
        instance = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not instance:
            fail(f"no instance {name.strip()} in {netlist}")
        pin = re.compile(r"\.SCD\((.*?)\)").search(text, instance.start(1), instance.end(1))
        if not pin:
            fail(f"instance {name.strip()} has no SCD connection")
        spans.append((pin.start(1), pin.end(1), pin[1]))

    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    Path(out).write_text(text)
    print(f"scan-flush: case netlist {out}: SCD of chain {chain} flops {first} and {second} swapped "
          f"({net_a.strip()} and {net_b.strip()})")


if __name__ == "__main__":
    main()
