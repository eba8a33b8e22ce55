#!/usr/bin/env python3
"""Write the ECO level's frozen table and size goals from the patch stage's report, the
timing rounds' budget and, once the rounds have run, their list of changed release 1.1 cells."""
import argparse
import re
import sys

REASON = (
    "The functional ECO adds the cones of the patch's changed and new registers (cells eco1_*), "
    "its new registers under their RTL names, buffers that keep the new loads off existing nets, "
    "new leaf buffers of the clock and scan enable trees, and the buffers and resized cells of "
    "the timing rounds that follow (repair names). It removes the cells of the replaced cones, "
    "which nothing reads any more. Release 1.1 cells listed by name after them were moved: "
    "resized by setup repair on a failing path and seated again, or shifted by a few sites "
    "beside such a cell, as each entry's comment says. Release 1.1 cells that were only resized "
    "keep their place, which is all that the frozen placement holds. Every other cell, pin and "
    "the clock tree stay as in release 1.1."
)
CHANGE_REASONS = {
    "resized": "resized by setup repair on a failing path",
    "moved": "shifted in its row beside a resized cell",
}
# A resized cell that moved was seated again by the legalizer, not shifted beside another.
RESIZED_AND_MOVED = "resized by setup repair on a failing path and seated again"

# Cells that the timing rounds add, by the names that repair gives them. Each must match a
# change of the frozen placement or clock tree, so only the kinds that did so on the patch
# (run 017) are listed: its max_cap and load_slew buffers changed neither.
REPAIR_PATTERNS = ["rebuffer*", "fanout*", "hold*"]


def sections(path):
    found = {}
    section = None
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            if not line.startswith(" "):
                section = line.strip()
                found.setdefault(section, [])
            else:
                found[section].append(line.split())
    return found


def register_pattern(name):
    # u_sequencer.candidate_count\[14\]$_DFFE_PN0P_ -> u_sequencer.candidate_count*
    return re.split(r"\\?\[|\$", name.replace("\\", ""), maxsplit=1)[0] + "*"


def quoted(items, notes=None):
    notes = notes or {}
    lines = []
    for item in items:
        note = f"  # {notes[item]}" if item in notes else ""
        lines.append(f'  "{item}",{note}\n')
    return "[\n" + "".join(lines) + "]"


def setting(path, name):
    with open(path) as settings:
        for line in settings:
            words = line.split()
            if len(words) == 3 and words[:2] == ["set", name]:
                return int(words[2])
    sys.exit(f"{path}: no setting {name}")


def base_changes(path):
    kinds = {}
    with open(path) as changes:
        for line in changes:
            words = line.split()
            if len(words) != 2 or words[0] not in CHANGE_REASONS:
                sys.exit(f"{path}: cannot read {line.strip()!r}")
            kind, name = words
            kinds.setdefault(name, set()).add(kind)
    # Only a moved cell is a change of the frozen placement; a cell that was
    # only resized keeps its place and must not be listed.
    notes = {}
    for name, found in kinds.items():
        if "moved" in found:
            notes[name] = RESIZED_AND_MOVED if "resized" in found else CHANGE_REASONS["moved"]
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of the patch stage")
    parser.add_argument("--run", required=True, help="the run whose patch stage wrote the report")
    parser.add_argument("--settings", required=True, help="ECO settings with the rounds' resize budget")
    parser.add_argument("--changes", help="the last timing round's list of changed release 1.1 cells")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    found = sections(options.report)
    added = [words[0] for words in found.get("added", [])]
    removed = [words[0] for words in found.get("removed", [])]
    counts = {}
    for words in found.get(next((key for key in found if key.endswith("final.odb")), ""), []):
        counts[" ".join(words[:-1])] = int(words[-1])
    if not added or "cells added" not in counts or counts["cells added"] != len(added):
        sys.exit(f"{options.report}: the added cells do not match the count of the report")
    if counts.get("cells removed") != len(removed):
        sys.exit(f"{options.report}: the removed cells do not match the count of the report")

    patterns = sorted({"eco1_*"} | {register_pattern(name) for name in added if not name.startswith("eco1_")})
    names = [name.replace("\\", "") for name in removed]

    changes = base_changes(options.changes) if options.changes else {}

    # Size goals from the patch and the rounds' budget, before routing and
    # the timing rounds: the patch's own cells, and room for the rounds'
    # repairs (a third of the patch's cells; the rounds added 1,133 buffers
    # to 4,287 patch cells in run 017), every rewired net rerouted with as
    # many neighbours again, the resize budget, and each resized cell with
    # up to two row neighbours shifted.
    budget = setting(options.settings, "eco_resize_budget")
    added_goal = len(added) + len(added) // 3
    resized_goal = budget
    moved_goal = 3 * budget
    rerouted_goal = 2 * counts["nets changed"]

    with open(options.out, "w") as out:
        source = "the patch stage's report" + (" and the timing rounds' changes" if options.changes else "")
        out.write(f"# Generated by scripts/eco_frozen.py from {source} of {options.run}.\n")
        out.write("# Do not edit: make eco-frozen-table writes it again.\n\n")
        out.write("[frozen]\n")
        out.write('start = "$base/pd/final.def"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write(f"except = {quoted(patterns + REPAIR_PATTERNS + names + sorted(changes), changes)}\n")
        out.write(f'reason = "{REASON}"\n\n')
        for figure, bound in (("cells_added", added_goal), ("cells_removed", len(removed)),
                              ("cells_resized", resized_goal), ("cells_moved", moved_goal),
                              ("nets_rerouted", rerouted_goal)):
            out.write(f'[[goal]]\nfigure = "{figure}"\nmax = {bound}\n\n')
    print(f"{options.out}: {len(patterns)} added-cell patterns, {len(names)} removed cells, "
          f"{len(changes)} moved release 1.1 cells")


if __name__ == "__main__":
    main()
