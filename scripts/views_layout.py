# ============================================================================
# views_layout.py : GDS and LEF of a level read back
# ============================================================================

# Run as: $PYTHON_EXE scripts/views_layout.py VIEWS LEVEL, with the klayout
# module. Prints one PASS or FAIL line per view.
import re
import sys

import klayout.db as kdb

failures = 0


def verdict(ok, item, message):
    global failures
    if not ok:
        failures += 1
    print("%-4s  %-30s %-10s %s" % ("PASS" if ok else "FAIL", level, item, message))


def netlist_ports(path):
    """Bit names of the top module's ports, as the LEF names its pins"""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(level), text, re.S | re.M)
    if not header:
        raise ValueError("%s has no module %s" % (path, level))
    ports = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", header.group(2), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
        else:
            ports.add(name)
    return ports


views, level = sys.argv[1], sys.argv[2]
folder = "%s/%s" % (views, level)

# GDS
gds = "%s/%s.gds" % (folder, level)
try:
    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(level)
    if cell is None or level not in tops:
        verdict(False, "gds", "%s.gds: no top cell %s (top cells %s)" % (level, level, " ".join(tops[:4])))
    else:
        box = cell.dbbox()
        below = [layout.cell(index) for index in cell.called_cells()]
        empty = sorted(child.name for child in below if child.is_empty())
        verdict(not box.empty(), "gds", "%s.gds: top cell %s, %.3f x %.3f um, %d cells below, empty: %s"
                % (level, level, box.width(), box.height(), len(below), " ".join(empty) or "none"))
except Exception as error:
    verdict(False, "gds", "%s.gds: %s" % (level, error))

# LEF
lef = "%s/%s.lef" % (folder, level)
try:
    with open(lef) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(level), re.escape(level)), text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO %s" % level)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", macro.group(1), re.M))
    ports = netlist_ports("%s/%s.v" % (folder, level))
    extra = pins - ports - {"VDD", "VSS"}
    missing = ports - pins
    supplies = {"VDD", "VSS"} & pins
    verdict(bool(size) and not extra and not missing and len(supplies) == 2, "lef",
            "%s.lef: MACRO %s, %s um, %d pins against %d ports (%d extra, %d missing), supplies %s"
            % (level, level, "%s x %s" % size.groups() if size else "no SIZE", len(pins), len(ports),
               len(extra), len(missing), " ".join(sorted(supplies)) or "none"))
except Exception as error:
    verdict(False, "lef", "%s.lef: %s" % (level, error))

sys.exit(1 if failures else 0)
