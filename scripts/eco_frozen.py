#!/usr/bin/env python3
"""Keep the ECO sign-off's frozen exceptions and size goal in step with the ECO.

The slice ECO names the cells that it removes and moves, and the standard cells of
its start database, in its apply report. The sign-off configuration lists the same
names under [frozen] except and divides by the same count in its eco_changed_pct
goal. --write brings the configuration to the report, --check fails where they
differ, which happens when the pre-ECO slice was built otherwise (another thread
count, say) than the one that the configuration was written from.
"""
import argparse
import pathlib
import re
import sys

EXCEPT = re.compile(r"^except = \[\n(?:.*\n)*?\]\n", re.MULTILINE)
GOAL = re.compile(r'^(value = "\(cells_added \+ cells_removed \+ cells_moved\) \* 100\.0 / )(\d+)(")$',
                  re.MULTILINE)
COMMENT = re.compile(r"^(# ECO size: .* of the )([\d,]+)( standard cells)$", re.MULTILINE)


def read_report(path):
    names = []
    count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("removed", "moved") and len(fields) == 2:
            names.append(fields[1])
        elif fields[0] == "standard_cells_before" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
        elif fields[0] in ("removed", "moved", "standard_cells_before"):
            sys.exit(f"eco_frozen: {path}:{number}: cannot read '{line}'")
    if count is None:
        sys.exit(f"eco_frozen: {path}: no standard_cells_before line")
    return sorted(set(names)), count


def read_config(text, path):
    block = EXCEPT.search(text)
    goal = GOAL.search(text)
    if not block or not goal:
        sys.exit(f"eco_frozen: {path}: no [frozen] except list or eco_changed_pct goal in the expected form")
    names = re.findall(r'"([^"]+)"', block.group(0))
    return block, goal, names, int(goal.group(2))


def except_block(names):
    lines = []
    line = " "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > 88:
            lines.append(line)
            line = " "
        line += item
    lines.append(line)
    lines[-1] = lines[-1].rstrip(",")
    return "except = [\n" + "\n".join(lines) + "\n]\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--config", required=True, type=pathlib.Path)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true")
    action.add_argument("--write", action="store_true")
    args = parser.parse_args()

    for path in (args.report, args.config):
        if not path.is_file():
            sys.exit(f"eco_frozen: {path} is missing")
    names, count = read_report(args.report)
    text = args.config.read_text()
    block, goal, listed, listed_count = read_config(text, args.config)

    if args.write:
        text = text[:goal.start()] + goal.group(1) + str(count) + goal.group(3) + text[goal.end():]
        text = EXCEPT.sub(lambda match: except_block(names), text, count=1)
        text = COMMENT.sub(lambda match: match.group(1) + f"{count:,}" + match.group(3), text, count=1)
        args.config.write_text(text)
        print(f"eco_frozen: {args.config}: {len(names)} names under except, {count} standard cells")
        return

    failed = False
    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    if missing:
        print(f"FAIL removed or moved by the ECO, not under except: {' '.join(missing)}")
        failed = True
    if extra:
        print(f"FAIL under except, not removed or moved by the ECO: {' '.join(extra)}")
        failed = True
    if count != listed_count:
        print(f"FAIL the goal divides by {listed_count}, the start database has {count} standard cells")
        failed = True
    if failed:
        print(f"eco_frozen: {args.config} does not follow {args.report}; "
              f"make eco-frozen-write brings it to the report")
        sys.exit(1)
    print(f"PASS {len(names)} names under except and {count} standard cells, as in {args.report}")


if __name__ == "__main__":
    main()
