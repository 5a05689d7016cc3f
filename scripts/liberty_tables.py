#!/usr/bin/env python3
"""Write the tables of the Liberty model comparison as reStructuredText.

Reads the report of the hand-off check (liberty_models.txt, written by
make handoff-check), which holds the arcs of each level's models against the
level and the engine's port budgets with the model beside the level, and
prints one table of arcs per level and one table of budget slack, SS beside
FF. Stops with an error on a line that it cannot read, a check that missed,
or a table that is missing.

    liberty_tables.py build/handoff_work/views/check/liberty_models.txt
"""
import re
import sys


def fail(message):
    sys.exit(f"liberty_tables: {message}")


def read_report(path):
    """Arc tables {(level, corner): [(port, check, level, diff)]} and budget
    tables {corner: [(group, check, model, level)]} from the check's report."""
    arcs, budgets, current = {}, {}, None
    arc_head = re.compile(r"^(abe_\w+) (SS|FF): the model's arcs against the routed level")
    budget_head = re.compile(r"^abe_engine (SS|FF): worst slack of the model under the port budgets")
    arc_row = re.compile(r"^(\S+)\s+(setup|hold|late|early)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([-+][\d.]+)\s+(ok|missed)\s+\S+$")
    budget_row = re.compile(r"^(\w+)\s+(setup|hold|late|early)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(ok|missed)\s+\S+$")
    kind = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if m := arc_head.match(line):
            kind, current = "arc", arcs.setdefault((m[1], m[2]), [])
        elif m := budget_head.match(line):
            kind, current = "budget", budgets.setdefault(m[1], [])
        elif line.startswith(("port ", "group ")) and current is not None:
            continue
        elif line.startswith(("PASS ", "FAIL ")):
            if line.startswith("FAIL "):
                fail(f"{path}:{number}: {line}")
            kind, current = None, None
        elif kind == "arc" and (m := arc_row.match(line)):
            if m[6] != "ok":
                fail(f"{path}:{number}: a missed check: {line}")
            current.append((m[1], m[2], float(m[3]), m[5]))
        elif kind == "budget" and (m := budget_row.match(line)):
            if m[5] != "ok":
                fail(f"{path}:{number}: a missed budget: {line}")
            current.append((m[1], m[2], float(m[3]), float(m[4])))
        else:
            fail(f"{path}:{number}: unread line: {line}")
    return arcs, budgets


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for r in rows:
        cells = [str(c).ljust(w) if i < 2 else str(c).rjust(w) for i, (c, w) in enumerate(zip(r, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        fail("usage: liberty_tables.py liberty_models.txt")
    arcs, budgets = read_report(sys.argv[1])
    for level in ("abe_tile", "abe_engine"):
        ss, ff = arcs.get((level, "SS")), arcs.get((level, "FF"))
        if not ss or not ff or [r[:2] for r in ss] != [r[:2] for r in ff]:
            fail(f"{level}: SS and FF tables missing or not alike")
        rows = [(f"``{a[0]}``", a[1], f"{a[2]:.2f}", a[3], f"{b[2]:.2f}", b[3]) for a, b in zip(ss, ff)]
        print(f"{level}:\n")
        print(table(["port", "check", "SS level", "SS diff", "FF level", "FF diff"], rows))
        print()
    ss, ff = budgets.get("SS"), budgets.get("FF")
    if not ss or not ff or [r[:2] for r in ss] != [r[:2] for r in ff]:
        fail("budget tables missing or not alike")
    rows = [(a[0], a[1], f"{a[2]:.2f}", f"{a[3]:.2f}", f"{b[2]:.2f}", f"{b[3]:.2f}") for a, b in zip(ss, ff)]
    print("budgets:\n")
    print(table(["group", "check", "SS model", "SS level", "FF model", "FF level"], rows))


if __name__ == "__main__":
    main()
