#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sync_cells.py : list synchronizer instances from the elaborated RTLIL
# ---------------------------------------------------------------------------
# The paths printed are the prefixes that flat synthesis gives register
# names, so the scan stages can find every synchronizer stage.

import re
import sys
from collections import defaultdict

SYNC_MODULES = ("brx_sync", "brx_reset_sync")


def read_hierarchy(path):
    children = defaultdict(list)
    module = None
    with open(path) as rtlil:
        for line in rtlil:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].lstrip("\\")
            elif words[0] == "end" and line.startswith("end"):
                module = None
            elif words[0] == "cell" and module is not None:
                cell_type = words[1]
                if cell_type.startswith("\\"):
                    children[module].append((cell_type.lstrip("\\"), words[2].lstrip("\\")))
    return children


def base_name(module):
    return re.sub(r"\$.*", "", module)


def walk(children, module, prefix, found):
    for cell_type, name in children.get(module, []):
        path = prefix + name
        if base_name(cell_type) in SYNC_MODULES:
            found.append((path, base_name(cell_type)))
        walk(children, cell_type, path + ".", found)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sync_cells.py RTLIL TOP")
    children = read_hierarchy(sys.argv[1])
    if sys.argv[2] not in children:
        sys.exit(f"sync_cells.py: top module {sys.argv[2]} not found in {sys.argv[1]}")
    found = []
    walk(children, sys.argv[2], "", found)
    if not found:
        sys.exit("sync_cells.py: no synchronizer instance found")
    for path, module in found:
        print(path, module)


if __name__ == "__main__":
    main()
