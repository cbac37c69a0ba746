#!/usr/bin/env python3
"""Cell counts of a synthesized netlist."""

import re
import sys
from collections import Counter


def main():
    instance = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(")
    masters = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                masters[match.group(1)] += 1

    total = sum(masters.values())
    buffers = sum(count for name, count in masters.items() if name.startswith("sg13g2_buf_"))
    ties = masters["sg13g2_tiehi"] + masters["sg13g2_tielo"]
    flops = sum(count for name, count in masters.items() if re.match(r"sg13g2_s?df", name))
    macros = sum(count for name, count in masters.items() if name.startswith("RM_IHPSG13"))
    print(f"cells {total}")
    print(f"buffers {buffers}")
    print(f"ties {ties}")
    print(f"cells_without_buffers_and_ties {total - buffers - ties}")
    print(f"flops {flops}")
    print(f"macros {macros}")


if __name__ == "__main__":
    main()
