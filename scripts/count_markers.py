#!/usr/bin/env python3
"""Runs the kit's KLayout DRC deck, or the rules of it whose names match a pattern, on a GDS file and
prints the markers by rule."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db

OUTPUT_CALL = re.compile(r'\.output\(\s*')
STRING = re.compile(r'"((?:[^"\\]|\\.)*)"')
ASSIGNMENT = re.compile(r'^\(?\s*([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*\)?\s*=(?![=~])')
FORGET = re.compile(r'^(\w+)\.forget\s*$')
THREADS_LINE = re.compile(r'^threads\(\d+\)\s*$', re.MULTILINE)


def fail(text):
    print(f"count_markers: {text}", file=sys.stderr)
    sys.exit(1)


# Rule name and report category of a top-level output line, or None. The category is the first
# argument as Ruby reads it. V7.AUX.1 and V8.AUX.1 have no comma between name and description, so
# their category is both run together, and M1.S.2 has a blank name and takes its description's
# first word.
def rule_of_line(line):
    call = OUTPUT_CALL.search(line)
    if not call or line[:1].isspace():
        return None
    strings = list(STRING.finditer(line, call.end()))
    if not strings or strings[0].start() != call.end():
        return None
    category = strings[0].group(1)
    if len(strings) > 1 and not line[strings[0].end():strings[1].start()].strip():
        category += strings[1].group(1)
    name = strings[0].group(1).strip() or (strings[1].group(1).split() if len(strings) > 1 else [""])[0]
    return name, category


# Deck text with the rules that match and what they need, and {category: rule} of the rules run
def select_rules(deck_file, pattern, threads):
    try:
        text = ElementTree.parse(deck_file).getroot().findtext("text")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the deck {deck_file}: {error}")
    if not text or "report(" not in text:
        fail(f"{deck_file} holds no DRC script")

    # Rules inside a top-level if (the deck's grid checks, which it turns off) keep their condition
    # and need not reach the report.
    lines = []
    rules = {}
    conditional = {}
    in_block = False
    for line in text.splitlines():
        if re.match(r"^if\b", line):
            in_block = True
        elif re.match(r"^end\b", line):
            in_block = False
        rule = rule_of_line(line)
        if rule:
            name, category = rule
            if not pattern.search(name):
                continue
            (conditional if in_block else rules)[category] = name
        lines.append(line)
    if not rules:
        fail(f"no rule of {deck_file} matches {pattern.pattern}")

    # Layers that the deck derives at the top level are built only where a kept line uses them,
    # since several are whole-layout booleans on the lower metals.
    assigned = {}
    for index, line in enumerate(lines):
        match = ASSIGNMENT.match(line)
        if match:
            assigned[index] = set(re.findall(r"\w+", match.group(1)))
    kept = set(range(len(lines))) - set(assigned)
    while True:
        used = set(re.findall(r"\w+", " ".join(lines[index].split("#")[0] for index in kept
                                                 if not FORGET.match(lines[index]))))
        more = {index for index, names in assigned.items() if index not in kept and used & names}
        if not more:
            break
        kept |= more
    lines = [line for index, line in enumerate(lines)
             if index in kept and not (FORGET.match(line) and FORGET.match(line).group(1) not in used)]

    # The deck asks for 8 threads, more than a run here may take.
    script, replaced = THREADS_LINE.subn(f"threads({threads})", "\n".join(lines) + "\n")
    if not replaced:
        script = f"threads({threads})\n" + script
    return script, rules, conditional


# Markers of each category of a report database: {category: [(cell, [values])]}
def read_report(report_file):
    try:
        root = ElementTree.parse(report_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report_file}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        fail(f"{report_file} is no report database")

    top = root.findtext("top-cell")
    markers = {category.findtext("name"): [] for category in categories.findall("category")}
    for item in items.findall("item"):
        category = item.findtext("category") or ""
        if len(category) > 1 and category[0] == category[-1] == "'":
            category = category[1:-1]
        if category not in markers:
            fail(f"{report_file}: a marker of category '{category}', which the report does not list")
        markers[category].append((item.findtext("cell") or "", [value.text or "" for value in item.iter("value")]))
    return top, markers


# Placements of each cell in the top cell. The deck runs hierarchically and reports a marker inside
# a cell once, so a marker in a via cell stands for every placement of that via.
def placements(gds, top_name):
    layout = klayout.db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return {layout.cell_name(index): count for index, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="layout to check")
    parser.add_argument("pattern", nargs="?", default=".", help="regular expression over rule names (all rules by default)")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the runset, report and log (a temporary one by default)")
    parser.add_argument("--where", action="store_true", help="print every marker, its cell and its shape")
    parser.add_argument("--forbid", help="regular expression over rule names: fail if any such rule has a marker on the die")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    script, rules, conditional = select_rules(args.deck, re.compile(args.pattern), args.threads)

    work = args.work or tempfile.mkdtemp(prefix="count_markers.")
    os.makedirs(work, exist_ok=True)
    runset = os.path.join(work, "rules.drc")
    report = os.path.join(work, "markers.lyrdb")
    log = os.path.join(work, "klayout.log")
    with open(runset, "w") as out:
        out.write(script)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", runset, "-rd", f"in_gds={os.path.abspath(args.gds)}", "-rd", f"report_file={report}"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log) as text:
        errors = [line.strip() for line in text if re.search(r"\bERROR\b|Error:|error:", line)]
    if status != 0 or errors:
        fail(f"the deck did not run (exit {status}, log {log}): {' '.join(errors[:3])}")

    top, markers = read_report(report)
    known = {**conditional, **rules}
    strays = [category for category in markers if category not in known]
    if strays:
        fail(f"{report}: categories of no rule run: {', '.join(strays)}")
    missing = [name for category, name in rules.items() if category not in markers]
    if missing:
        fail(f"{report} has no category for {', '.join(missing)}")

    by_rule = {}
    for category, name in [*rules.items(), *conditional.items()]:
        if category in markers:
            by_rule.setdefault(name, []).extend(markers[category])
    placed = placements(args.gds, top)
    unplaced = {cell for found in by_rule.values() for cell, values in found if cell not in placed}
    if unplaced:
        fail(f"{report}: markers in cells that {top} does not place: {', '.join(sorted(unplaced))}")

    print(f"{args.gds}: {len(rules)} rules matching {args.pattern}, report {report}")
    print(f"{'rule':16s} {'report':>8s} {'die':>8s}")
    totals = [0, 0]
    for name, found in by_rule.items():
        on_die = sum(placed[cell] for cell, values in found)
        print(f"{name:16s} {len(found):8d} {on_die:8d}")
        totals = [totals[0] + len(found), totals[1] + on_die]
        if args.where:
            for cell, values in found:
                print(f"    {cell} x{placed[cell]} {' '.join(values)}")
    print(f"{'total':16s} {totals[0]:8d} {totals[1]:8d}")
    if args.forbid:
        forbidden = re.compile(args.forbid)
        checked = [name for name in by_rule if forbidden.search(name)]
        if not checked:
            fail(f"no rule run matches {args.forbid}")
        broken = [name for name in checked
                  if sum(placed[cell] for cell, values in by_rule[name]) > 0]
        if broken:
            fail(f"markers of {', '.join(broken)} on the die")
        print(f"no marker of the {len(checked)} rules matching {args.forbid}")


if __name__ == "__main__":
    main()
