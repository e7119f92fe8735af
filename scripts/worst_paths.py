# ============================================================================
# worst_paths.py - excerpt the worst setup and hold paths of a sign-off run
# ============================================================================
#
# Usage: python3 scripts/worst_paths.py SIGNOFF_OUT > runs/RUN/worst_paths.txt
# Reads SIGNOFF_OUT/timing/func/SS/setup.rpt and SIGNOFF_OUT/timing/func/FF/hold.rpt
# (written by 'signoff run'), and prints the path with the least slack of
# each, unchanged. Fails when a report is missing or holds no path.

import re
import sys


def worst(path):
    text = open(path).read()
    found = []
    for block in re.split(r"\n(?=Startpoint:)", text):
        if not block.startswith("Startpoint:"):
            continue
        match = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if match:
            found.append((float(match.group(1)), block.rstrip()))
    if not found:
        sys.exit(f"worst_paths: no path with a slack in {path}")
    return min(found, key=lambda item: item[0])[1]


root = sys.argv[1]
for title, report in (
    ("Worst setup path, mode func, corner SS (timing/func/SS/setup.rpt)", "timing/func/SS/setup.rpt"),
    ("Worst hold path, mode func, corner FF (timing/func/FF/hold.rpt)", "timing/func/FF/hold.rpt"),
):
    print("=" * len(title))
    print(title)
    print("=" * len(title))
    print()
    print(worst(f"{root}/{report}"))
    print()
    print()
