# ==============================================================
# diode_nets.py  where the macro-pin diodes of a database sit
# ==============================================================
# A report, not a check: it gives no verdict. The route stages place
# one sg13g2_antennanp beside each input pin of a hardened block and
# beside each gate that a hardened block drives (macro_diodes.tcl),
# before global routing; the repairs after it may split such a net and
# leave a diode on a buffer's net away from its pin. This report counts,
# in one database, the diodes of one name prefix by the net they sit on,
# and the block input pins whose net holds no diode of that prefix.
#
#   openroad -python -no_init -exit -threads 1 diode_nets.py DATABASE PREFIX
import collections
import sys

import odb


def is_tie(iterm):
    return iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_tie")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: diode_nets.py DATABASE PREFIX")
    database, prefix = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None:
        sys.exit("diode_nets: no design in " + database)
    block = chip.getBlock()

    def is_diode(iterm):
        return iterm.getInst().getName().startswith(prefix + "_")

    places = collections.Counter()
    apart = []
    diodes = 0
    for inst in block.getInsts():
        if not inst.getName().startswith(prefix + "_"):
            continue
        diodes += 1
        net = inst.findITerm("A").getNet()
        if net is None:
            places["unconnected"] += 1
            apart.append("%s unconnected" % inst.getName())
            continue
        terms = net.getITerms()
        if any(t.getInst().getMaster().isBlock() and t.isInputSignal() for t in terms):
            places["on a block input's net"] += 1
        elif any(t.getInst().getMaster().isBlock() and t.isOutputSignal() for t in terms):
            places["on a block output's net"] += 1
        else:
            places["on a net without a block pin"] += 1
            drivers = [t.getInst().getMaster().getName() for t in terms if t.isOutputSignal()]
            apart.append("%s on %s, driven by %s, %d loads" % (
                inst.getName(), net.getName(), ",".join(drivers) or "no cell",
                sum(1 for t in terms if t.isInputSignal())))
    if diodes == 0:
        sys.exit("diode_nets: no instance named %s_* in %s" % (prefix, database))

    bare = collections.Counter()
    bare_names = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or not iterm.isInputSignal():
                continue
            terms = net.getITerms()
            if any(is_diode(t) for t in terms):
                continue
            kind = "tied" if any(is_tie(t) for t in terms) else "untied"
            bare[kind] += 1
            if kind == "untied":
                bare_names.append("%s/%s on %s" % (inst.getName(), iterm.getMTerm().getName(), net.getName()))

    print("diode nets of %s, prefix %s: %d diodes" % (database, prefix, diodes))
    for place, count in sorted(places.items()):
        print("  %-32s %d" % (place, count))
    for line in apart:
        print("  apart: " + line)
    print("block input pins without a %s diode on their net: %d untied, %d tied" % (
        prefix, bare["untied"], bare["tied"]))
    for line in bare_names:
        print("  without: " + line)


main()
