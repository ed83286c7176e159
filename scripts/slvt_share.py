#!/usr/bin/env python3
# SLVT share of the standard cells
import argparse
import collections
import re
import sys
import tempfile
from pathlib import Path

LIMIT_PERCENT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(", re.M)


def count(text):
    flavours = collections.Counter()
    for match in CELL.finditer(text):
        if not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1
    return flavours


def judge(path):
    flavours = count(Path(path).read_text())
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt share: no ASAP7 cell found in {path}")
        return False
    share = 100.0 * flavours["SL"] / total
    print(f"slvt share: {flavours['SL']} of {total} logic cells are SLVT ({share:.1f}%, limit {LIMIT_PERCENT:.0f}%);"
          f" LVT {flavours['L']}, RVT {flavours['R']}")
    return share <= LIMIT_PERCENT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="Verilog netlist of the block")
    parser.add_argument("--fault", action="store_true", help="judge a netlist made all SLVT, which must fail")
    arguments = parser.parse_args()

    # Check that a bad netlist fails
    if arguments.fault:
        text = Path(arguments.netlist).read_text() if arguments.netlist else ""
        bad = re.sub(r"_ASAP7_75t_(R|L)(\s)", r"_ASAP7_75t_SL\2", text) or "module m;\n  INVx1_ASAP7_75t_SL u (.A(a), .Y(y));\nendmodule\n"
        with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as stream:
            stream.write(bad)
        if judge(stream.name):
            sys.exit("slvt share: the all-SLVT netlist passed, so the check is broken")
        print("slvt share: the all-SLVT netlist failed, as it must")
        return

    if not arguments.netlist or not Path(arguments.netlist).exists():
        sys.exit(f"slvt share: netlist {arguments.netlist} not found")
    if not judge(arguments.netlist):
        sys.exit(1)


if __name__ == "__main__":
    main()
