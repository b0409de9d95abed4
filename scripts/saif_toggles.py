#!/usr/bin/env python3
"""Toggle count of each net in the dut scope of a SAIF, one 'net count' line each.

Usage: saif_toggles.py SAIF OUT
"""
import re
import sys

NET = re.compile(r'^\s*\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)')


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: saif_toggles.py SAIF OUT")
    depth = 0
    dut_depth = None
    in_nets = False
    count = 0
    with open(sys.argv[1]) as saif, open(sys.argv[2], "w") as out:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                depth += 1
                if text.split()[1] == "dut":
                    dut_depth = depth
                continue
            if dut_depth is not None and depth == dut_depth and text.startswith("(NET"):
                in_nets = True
                continue
            if in_nets:
                match = NET.match(line)
                if match:
                    out.write(f"{match.group(1).replace(chr(92), '')} {match.group(2)}\n")
                    count += 1
                    continue
                if text == ")":
                    in_nets = False
                    continue
                sys.exit(f"saif_toggles: unparsed line in the dut's nets: {text[:80]}")
            if dut_depth is not None and depth > dut_depth and re.match(r"^\s{3}\)\s*$", line):
                depth -= 1
    if dut_depth is None or count == 0:
        sys.exit(f"saif_toggles: no nets found under instance dut in {sys.argv[1]}")
    print(f"saif_toggles: {count} nets")


if __name__ == "__main__":
    main()
