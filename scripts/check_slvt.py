#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed netlist, against its limit."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"TAPCELL|FILLER|FILLCELL|DECAP", re.IGNORECASE)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(def_path):
    total = 0
    slvt = 0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if not master.endswith(("_R", "_L", "_SL")) or PHYSICAL.search(master):
                continue
            total += 1
            if master.endswith("_SL"):
                slvt += 1
    return total, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-percent", type=float, default=32.0)
    args = parser.parse_args()

    total, slvt = count(args.def_file)
    if total == 0:
        print(f"slvt: no standard cells found in {args.def_file}")
        return 1
    share = 100.0 * slvt / total
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"slvt: {slvt} of {total} cells, {share:.1f}% (limit {args.max_percent:.0f}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
