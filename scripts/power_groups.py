#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_groups.py : sign-off power per instance, by group and unit
# ---------------------------------------------------------------------------
import collections
import re
import sys

REPAIR_PREFIXES = ("place", "fanout", "wire", "load_slew", "max_cap", "rebuffer",
                   "split", "hold", "limits", "port")


def group_of(name, cell):
    base = name.rsplit(".", 1)[-1]
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates and clones"
    if re.match(r"sg13g2_s?dfr", cell) or cell.startswith(("sg13g2_sdfbbp", "sg13g2_dllrq")):
        return "registers"
    if name.startswith(("clkbuf", "core_clk_trunk", "core_clk_upper")):
        return "clock tree buffers"
    if "_clk_leaf_" in name:
        return "leaf buffers"
    if "_clk_branch_" in name:
        return "branch buffers"
    if re.search(r"_leaf_\d+$", name) or "_balance_" in name or name.endswith("_test"):
        return "clock delay cells"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    prefix = re.sub(r"\d+$", "", base)
    if name == base and prefix in REPAIR_PREFIXES:
        return "repair buffers (%s)" % prefix
    return "other logic"


def unit_of(name, group):
    if not group.endswith(("registers", "gates and clones", "other logic", "ties")):
        return "(%s)" % group
    if "." not in name and "/" not in name:
        return "(top level and flat)"
    return re.split(r"[./]", name, 1)[0]


def main(path):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("unexpected header in %s: %s" % (path, header))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("unparsed line: %r" % line)
            name, cell = fields[0], fields[1]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            group = group_of(name, cell)
            for table, key in ((groups, group), (units, unit_of(name, group))):
                row = table[key]
                row[0] += 1
                row[1] += internal
                row[2] += switching
                row[3] += leakage
    for title, table in (("Group", groups), ("Unit", units)):
        print("%-36s %8s %10s %10s %10s %10s" % (title, "cells", "internal", "switching", "leakage", "total"))
        total = [0, 0.0, 0.0, 0.0]
        for key, row in sorted(table.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3])):
            print("%-36s %8d %10.3f %10.3f %10.4f %10.3f" % (key, row[0], row[1], row[2], row[3], sum(row[1:])))
            total = [a + b for a, b in zip(total, row)]
        print("%-36s %8d %10.3f %10.3f %10.4f %10.3f\n" % ("all", total[0], total[1], total[2], total[3], sum(total[1:])))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py build/signoff/brx_top/power/instances.tsv")
    main(sys.argv[1])
