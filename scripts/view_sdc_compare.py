#!/usr/bin/env python3
"""Compare the port slacks of a standalone view SDC with those of the flow's own SDC."""
import argparse
import sys

TOLERANCE_PS = 1.0


def read_slacks(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    if not lines or lines[0] != "port direction setup hold":
        sys.exit(f"{path}: no header line")
    closing = lines[-1].split()
    if len(closing) != 2 or closing[0] != "ports" or not closing[1].isdigit():
        sys.exit(f"{path}: no closing count, the session did not finish")
    slacks = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{path} line {number}: cannot read '{line}'")
        name, direction, setup, hold = fields
        values = []
        for text in (setup, hold):
            if text == "unconstrained":
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                sys.exit(f"{path} line {number}: cannot read '{line}'")
        if name in slacks:
            sys.exit(f"{path}: port {name} appears twice")
        slacks[name] = (direction, *values)
    if len(slacks) != int(closing[1]):
        sys.exit(f"{path}: {len(slacks)} ports where the closing line gives {closing[1]}")
    return slacks


def worst(slacks, index):
    found = [(values[index], name) for name, values in slacks.items() if values[index] is not None]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="level, mode and corner")
    parser.add_argument("--flow", required=True, help="port slacks under the flow's SDC")
    parser.add_argument("--view", required=True, help="port slacks under the view's SDC")
    args = parser.parse_args()

    flow = read_slacks(args.flow)
    view = read_slacks(args.view)
    problems = []
    for name in sorted(set(flow) - set(view)):
        problems.append(f"{name}: not in the view's netlist")
    for name in sorted(set(view) - set(flow)):
        problems.append(f"{name}: not in the flow's database")

    difference = 0.0
    constrained = 0
    for name in sorted(set(flow) & set(view)):
        if flow[name][0] != view[name][0]:
            problems.append(f"{name}: {flow[name][0]} in the flow, {view[name][0]} in the view")
        for index, check in ((1, "setup"), (2, "hold")):
            expected, found = flow[name][index], view[name][index]
            if expected is None and found is None:
                continue
            if expected is None:
                problems.append(f"{name}: {check} {found:+.3f} ps in the view, unconstrained in the flow")
            elif found is None:
                problems.append(f"{name}: {check} unconstrained in the view, {expected:+.3f} ps in the flow")
            else:
                constrained += 1
                gap = abs(found - expected)
                difference = max(difference, gap)
                if gap > TOLERANCE_PS:
                    problems.append(f"{name}: {check} {found:+.3f} ps in the view, {expected:+.3f} ps in the flow")
    if constrained == 0:
        problems.append("no port has a constrained slack")

    setup, hold = worst(view, 1), worst(view, 2)
    summary = f"{args.label}: {len(set(flow) & set(view))} ports, worst difference {difference:.3f} ps"
    summary += f", setup {setup[0]:+.1f} ps ({setup[1]})" if setup else ", setup unconstrained"
    summary += f", hold {hold[0]:+.1f} ps ({hold[1]})" if hold else ", hold unconstrained"
    for problem in problems[:10]:
        print(f"{args.label}: {problem}")
    if len(problems) > 10:
        print(f"{args.label}: {len(problems) - 10} more")
    print(f"{'FAIL' if problems else 'PASS'} {summary}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
