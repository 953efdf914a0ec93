# ----------------------------------------------------------------------------
# budget_list.py: partition pins short of their hold budget, for the ECO
# ----------------------------------------------------------------------------
#   python3 scripts/budget_list.py [--base LIST] [--hold REPORT_DIR]... OUT.txt MARGIN_PS REPORT_DIR...
#
# Reads budgets.txt from each flat timing report folder (make flat-timing,
# modes func and shift) and lists every partition pin whose minimum uses
# less than its report's lower bound plus MARGIN_PS, with the delay in ps that
# it lacks of that at the worst of the reports read; a pin within the margin of
# its bound is listed too, since the ECO's routing can move it by that much
# either way. A pin over the upper bound is written as a comment, since delay
# cells cannot mend it. The list is read by the ECO
# stage (ECO_BUDGET_FILE), which starts from the routed database without the
# cells of an earlier list. So with --base, the reports being of a top built
# with that list, every pin of the base list stays, and a pin that is still
# short of its bound plus the margin gets that shortfall added to its entry: the list grows from one flat
# run to the next and never drops a pin. A report folder without budgets.txt, a budget line
# or a row that cannot be read stops the script, and nothing is written.
#
# Each --hold folder adds the top's own endpoints of its boundary hold paths
# (hold_boundary.txt) whose slack is under the margin, with the delay that
# they lack of it. A pin that meets its budget can still miss hold there,
# where the partition's launching flop is clocked early, which happens with
# coupling at its early bound. An endpoint inside a partition is written as
# a comment. The folder's last path must itself meet the margin, or the
# report may have left endpoints out and the script stops.

import os
import re
import sys


def fail(message):
    sys.stderr.write(f"budget_list: FAIL {message}\n")
    sys.exit(1)


HEADER = re.compile(r"^# mode (\w+), corner (\w+), budget (-?[\d.]+) to (-?[\d.]+) ps$")
ROW = re.compile(r"^(\S+)\s+(input|output)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")


def read_report(folder):
    path = os.path.join(folder, "budgets.txt")
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    bounds = None
    rows = []
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            header = HEADER.match(line)
            if header:
                if header.group(1) not in ("func", "shift"):
                    fail(f"{path} is of mode {header.group(1)}, not func or shift")
                bounds = (float(header.group(3)), float(header.group(4)))
                continue
            row = ROW.match(line)
            if row:
                rows.append((row.group(1), row.group(2), row.group(3),
                             float(row.group(4)), float(row.group(5))))
                continue
            if number == 2 and line.split()[:3] == ["instance", "side", "pin"]:
                continue
            fail(f"{path}:{number}: cannot read '{line}'")
    if bounds is None:
        fail(f"{path} gives no budget")
    if not rows:
        fail(f"{path} lists no pin")
    return path, bounds, rows


POINT = re.compile(r"^\s.*\s[v^]\s+(\S+)\s+\(\S+\)$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


def read_hold(folder):
    path = os.path.join(folder, "hold_boundary.txt")
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    paths = []
    endpoint = None
    last_pin = None
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                endpoint = None
                last_pin = None
                continue
            point = POINT.match(line)
            if point and endpoint is None:
                last_pin = point.group(1)
                continue
            if line.strip().endswith("data arrival time") and endpoint is None:
                if last_pin is None:
                    fail(f"{path}:{number}: a path with no data pin")
                endpoint = last_pin
                continue
            slack = SLACK.match(line)
            if slack:
                if endpoint is None:
                    fail(f"{path}:{number}: a slack with no endpoint")
                paths.append((endpoint, float(slack.group(1))))
                endpoint = None
                last_pin = None
    if not paths:
        fail(f"{path} lists no path")
    return path, paths


def read_base(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    entries = {}
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            try:
                entries[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{line}'")
            if len(fields) != 2:
                fail(f"{path}:{number}: cannot read '{line}'")
    return entries


def main():
    arguments = sys.argv[1:]
    base = {}
    base_path = None
    hold_folders = []
    while arguments[:1] in (["--base"], ["--hold"]):
        if len(arguments) < 2:
            fail(f"{arguments[0]} needs an argument")
        if arguments[0] == "--base":
            base_path = arguments[1]
            base = read_base(base_path)
        else:
            hold_folders.append(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 3:
        fail("usage: budget_list.py [--base LIST] [--hold REPORT_DIR]... OUT.txt MARGIN_PS REPORT_DIR...")
    target, margin = arguments[0], float(arguments[1])
    lacking = {}
    over = {}
    inside = {}
    sources = []
    for folder in hold_folders:
        path, paths = read_hold(folder)
        sources.append(path)
        if paths[-1][1] < margin:
            fail(f"{path}: its last path is {paths[-1][1]:.1f} ps, under the margin, "
                 "so the report may leave endpoints out")
        for name, slack in paths:
            if slack >= margin:
                continue
            if "/" in name.rsplit("/", 1)[0]:
                inside[name] = min(inside.get(name, slack), slack)
            else:
                lacking[name] = max(lacking.get(name, 0.0), margin - slack)
    for folder in arguments[2:]:
        path, (low, high), rows = read_report(folder)
        sources.append(path)
        for instance, side, pin, minimum, maximum in rows:
            name = f"{instance}/{pin}"
            if minimum < low + margin:
                lacking[name] = max(lacking.get(name, 0.0), low + margin - minimum)
            if maximum > high:
                over[name] = max(over.get(name, 0.0), maximum - high)
    entries = dict(base)
    for name, shortfall in lacking.items():
        entries[name] = base[name] + shortfall if name in base else shortfall
    temporary = f"{target}.{os.getpid()}.part"
    with open(temporary, "w") as writer:
        writer.write("# Generated by scripts/budget_list.py; do not edit.\n")
        if base_path:
            writer.write(f"# Base: {base_path}\n")
        writer.write(f"# From: {' '.join(sources)}\n")
        writer.write(f"# Partition pin, delay in ps that it lacks of its hold budget plus {margin:.1f}\n")
        if hold_folders:
            writer.write(f"# Top endpoint, delay in ps that it lacks of {margin:.1f} ps of hold\n")
        for name in sorted(over):
            writer.write(f"# over the upper bound by {over[name]:.1f} ps, not mended by delay: {name}\n")
        for name in sorted(inside):
            writer.write(f"# hold {inside[name]:.1f} ps inside a partition, not mended at the top: {name}\n")
        for name in sorted(entries):
            writer.write(f"{name} {entries[name]:.1f}\n")
    os.replace(temporary, target)
    print(f"budget_list: {len(lacking)} pins short of the hold budget plus {margin:.1f} ps "
          f"({len(set(lacking) - set(base))} new), {len(over)} over the upper bound, "
          f"{len(entries)} pins written to {target}")


if __name__ == "__main__":
    main()
