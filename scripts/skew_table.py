#!/usr/bin/env python3
# ============================================================================
# skew_table.py : skew schedule table of the specification
# ============================================================================

import argparse
import csv
import os
import re
import sys
import textwrap

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BEGIN = ".. skew-table begin"
END = ".. skew-table end"
SCHEDULE_HEADER = ["level", "group", "clock", "pins", "planned_ps", "path"]

# Offset limits in ps
OFFSET_RANGE = 120.0
TOLERANCE = 20.0

GROUP_LINE = re.compile(
    r"^(PASS|FAIL)  (\S+) group (\S+) offset ([-+][0-9.]+) ps, planned ([-+][0-9.]+) ps, "
    r"within ([0-9.]+) ps \((\d+) sinks\)$")
KNOWN_LINES = [
    re.compile(r"^worst slack max \S+$"),
    re.compile(r"^Lane tree from .*$"),
    re.compile(r"^Lane figures written to .*$"),
    re.compile(r"^(PASS|FAIL|    )  \S+ (insertion|skew) [0-9.]+ ps.*$"),
    re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] .*$"),
]
HEADING = re.compile(r"^Clock tree of (\S+) in (\S+), (\S+), (.+)$")
VERDICT = re.compile(r"^check_clock_tree: (pass|\d+ failures)$")


class Failure(Exception):
    pass


def read_schedule(path):
    if not os.path.isfile(path):
        raise Failure("skew schedule %s is missing" % path)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != SCHEDULE_HEADER:
        raise Failure("%s: header is not %s" % (path, ",".join(SCHEDULE_HEADER)))
    groups = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(SCHEDULE_HEADER):
            raise Failure("%s line %d has %d fields" % (path, number, len(row)))
        entry = dict(zip(SCHEDULE_HEADER, row))
        try:
            entry["planned_ps"] = float(entry["planned_ps"])
        except ValueError:
            raise Failure("%s line %d: planned_ps '%s' is not a number" % (path, number, entry["planned_ps"]))
        if abs(entry["planned_ps"]) > OFFSET_RANGE:
            raise Failure("%s line %d: group %s plans %+.1f ps, beyond %.0f ps"
                          % (path, number, entry["group"], entry["planned_ps"], OFFSET_RANGE))
        if entry["level"] not in ("sova_lane", "sova_top"):
            raise Failure("%s line %d names level %s" % (path, number, entry["level"]))
        if any(other["group"] == entry["group"] for other in groups):
            raise Failure("%s line %d repeats group %s" % (path, number, entry["group"]))
        groups.append(entry)
    if not groups:
        raise Failure("%s has no groups" % path)
    return groups


# The check's log of a level, in the variant whose final database the checks read
def check_log(build, level, variant):
    flow = os.path.join(build, "flow", level)
    if variant == "auto":
        eco = os.path.join(flow, "results", "asap7", level, "eco", "6_final.odb")
        variant = "eco" if os.path.isfile(eco) else "base"
    path = os.path.join(flow, "logs", "asap7", level, variant, "check_clock_tree.log")
    if not os.path.isfile(path):
        raise Failure("clock-tree check log %s is missing" % path)
    return path


def read_offsets(path, level):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    heading = None
    verdict = None
    offsets = []
    for number, line in enumerate(lines, 1):
        where = "%s line %d" % (path, number)
        if not line.strip():
            continue
        if verdict is not None:
            raise Failure("%s: text after the verdict" % where)
        match = HEADING.match(line)
        if match:
            if heading is not None:
                raise Failure("%s: second heading" % where)
            heading = match.groups()
            continue
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1)
            continue
        match = GROUP_LINE.match(line)
        if match:
            result, clock, group, achieved, planned, within, sinks = match.groups()
            offsets.append({"clock": clock, "group": group, "achieved": float(achieved),
                            "planned": float(planned), "within": float(within),
                            "sinks": int(sinks), "result": result, "where": where})
            continue
        if any(pattern.match(line) for pattern in KNOWN_LINES):
            continue
        raise Failure("%s: unparsed line '%s'" % (where, line))

    if heading is None:
        raise Failure("%s: no heading, the check did not start" % path)
    if verdict is None:
        raise Failure("%s: no verdict, the check did not finish" % path)
    measured_level, _, corner, parasitics = heading
    if measured_level != level:
        raise Failure("%s measures %s, not %s" % (path, measured_level, level))
    if corner != "SS" or not parasitics.startswith("SPEF "):
        raise Failure("%s measures at %s on %s, not at SS on extracted parasitics"
                      % (path, corner, parasitics))
    return offsets


def join_offsets(groups, offsets_by_level):
    rows = []
    for level, offsets in offsets_by_level.items():
        for offset in offsets:
            if not any(g["level"] == level and g["group"] == offset["group"] for g in groups):
                raise Failure("%s: group %s is not in the schedule of %s"
                              % (offset["where"], offset["group"], level))
    for group in groups:
        found = [o for o in offsets_by_level[group["level"]] if o["group"] == group["group"]]
        if not found:
            raise Failure("group %s of %s has no achieved offset in its check log"
                          % (group["group"], group["level"]))
        for offset in found:
            if abs(offset["planned"] - group["planned_ps"]) > 0.05:
                raise Failure("%s: group %s planned %+.1f ps, the schedule %+.1f ps"
                              % (offset["where"], group["group"], offset["planned"], group["planned_ps"]))
            if offset["within"] != TOLERANCE:
                raise Failure("%s: tolerance %.0f ps, not %.0f ps" % (offset["where"], offset["within"], TOLERANCE))
            passed = abs(offset["achieved"] - group["planned_ps"]) <= TOLERANCE
            if passed != (offset["result"] == "PASS"):
                raise Failure("%s: result %s disagrees with %+.1f ps against %+.1f ps"
                              % (offset["where"], offset["result"], offset["achieved"], group["planned_ps"]))
            rows.append([group["level"], offset["clock"], group["group"], "%d" % offset["sinks"],
                         "%+.1f" % group["planned_ps"], "%+.1f" % offset["achieved"],
                         "pass" if passed else "fail", group["path"]])
    return rows


def rst_table(header, rows, wrap):
    cells = [[[text] for text in header]]
    for row in rows:
        cells.append([[text] for text in row[:-1]] + [textwrap.wrap(row[-1], wrap)])
    widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        for depth in range(max(len(cell) for cell in row)):
            parts = [(cell[depth] if depth < len(cell) else "").ljust(width) for cell, width in zip(row, widths)]
            lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def generated_part(rows, run):
    header = ["level", "clock", "group", "sinks", "planned", "achieved", "result", "path served"]
    return [
        "%s: generated by scripts/skew_table.py from" % BEGIN,
        "   flow/skew_schedule.csv and a build's clock-tree checks, not edited by hand",
        "",
        "The table below gives each group's plan and the offset achieved at SS after",
        "routing in run %s, in ps, as the project's clock-tree check measured" % run,
        "it on sign-off's extraction. A group passes within %.0f ps of its plan." % TOLERANCE,
        "",
    ] + rst_table(header, rows, 32) + ["", END]


def write_doc(path, part):
    with open(path) as handle:
        lines = handle.read().splitlines()
    begins = [n for n, line in enumerate(lines) if line.startswith(BEGIN)]
    ends = [n for n, line in enumerate(lines) if line.startswith(END)]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise Failure("%s needs one '%s' line and one '%s' line after it" % (path, BEGIN, END))
    lines[begins[0]:ends[0] + 1] = part
    temporary = path + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Writes the skew schedule table of the specification.")
    parser.add_argument("build", help="build folder, holding flow/sova_lane and flow/sova_top")
    parser.add_argument("run", help="name of the run that made the build, e.g. make-signoff-3")
    parser.add_argument("--lane-variant", default="base", help="flow variant of the lane's final checks")
    parser.add_argument("--top-variant", default="auto", help="flow variant of the top's, eco where it exists")
    parser.add_argument("--schedule", default=os.path.join(ROOT, "flow", "skew_schedule.csv"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "spec.rst"))
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.-]*", arguments.run):
            raise Failure("run name '%s' is not a plain name" % arguments.run)
        groups = read_schedule(arguments.schedule)
        variants = {"sova_lane": arguments.lane_variant, "sova_top": arguments.top_variant}
        offsets = {}
        for level, variant in variants.items():
            offsets[level] = read_offsets(check_log(arguments.build, level, variant), level)
        rows = join_offsets(groups, offsets)
        write_doc(arguments.doc, generated_part(rows, arguments.run))
    except (Failure, OSError) as error:
        print("skew_table: %s" % error, file=sys.stderr)
        return 1
    for row in rows:
        print("skew_table: %-9s %-5s %-10s planned %s ps, achieved %s ps, %s"
              % (row[0], row[1], row[2], row[4], row[5], row[6]))
    print("skew_table: %d groups written to %s for %s" % (len(rows), arguments.doc, arguments.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
