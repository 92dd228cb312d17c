# ---------------------------------------------------------------------------
# wire_classes.py : routed wire length of a database by net class
# ---------------------------------------------------------------------------
# openroad -python scripts/wire_classes.py DATABASE KINDS CLOCK_NETS REPORT
#
# KINDS and CLOCK_NETS are the files that scripts/count_placed.tcl writes for
# the same database (BRX_KINDS, BRX_CLOCK_NETS): the kind of each instance,
# and the nets that its walk from the clock pins reached. The clock nets are
# split by the kind of the cell that drives them.

import sys

import odb


def plain(name):
    return name.replace("\\", "")


def read_kinds(path):
    kinds = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "kind"]:
            sys.exit("%s: the header is not that of count_placed.tcl's kinds" % path)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit("%s:%d: not an instance and a kind" % (path, number))
            kinds[fields[0]] = fields[1]
    return kinds


def read_clock_nets(path):
    with open(path) as names:
        nets = {line.strip() for line in names if line.strip()}
    if not nets:
        sys.exit("%s lists no clock net" % path)
    return nets


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def kind_of(inst, kinds):
    name = plain(inst.getName())
    if name not in kinds:
        sys.exit("instance %s has no kind in the kinds file" % name)
    return kinds[name]


def net_class(net, kinds, clocks):
    cell = driver(net)
    kind = kind_of(cell, kinds) if cell is not None else None
    if plain(net.getName()) in clocks:
        if kind in ("clock gates", "clock gate clones"):
            return "clock: gate outputs"
        if kind == "clock leaf and branch buffers":
            if "_clk_branch_" in cell.getName():
                return "clock: branch outputs"
            return "clock: leaf outputs"
        return "clock: trunk, tree and delay cells"
    if kind == "ties":
        return "ties"
    pins = [iterm.getMTerm().getName() for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if "scan_en" in net.getName() or "test_mode" in net.getName() or "SCE" in pins:
        return "scan enable and test mode"
    if "RESET_B" in pins:
        return "resets"
    if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
        return "SRAM pins"
    return "other signals"


def main(database_path, kinds_path, clock_nets_path, report_path):
    kinds = read_kinds(kinds_path)
    clocks = read_clock_nets(clock_nets_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    counts = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        kind = net_class(net, kinds, clocks)
        lengths[kind] = lengths.get(kind, 0.0) + wire.getLength() / dbu
        counts[kind] = counts.get(kind, 0) + 1
    total = sum(lengths.values())
    if total == 0.0:
        sys.exit("%s has no routed wire" % database_path)
    with open(report_path, "w") as report:
        report.write("Routed wire of %s by net class: %.0f um\n" % (database_path, total))
        for kind in sorted(lengths):
            report.write("  %-36s %8d nets %12.0f um %6.1f%%\n"
                         % (kind, counts[kind], lengths[kind], 100.0 * lengths[kind] / total))
    print(open(report_path).read())


if len(sys.argv) != 5:
    sys.exit("usage: wire_classes.py DATABASE KINDS CLOCK_NETS REPORT")
main(*sys.argv[1:])
