#!/usr/bin/env python3
"""Static IR drop of the slice and the top, added per rail against the chip's budget."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

BUDGET_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = (("slice", "hje_slice"), ("top", "hje_top"))

# Sign-off writes each rail as an item drop/NET whose text begins with the drop as a
# share of the supply and its bar, then the drop in millivolts and where it is worst.
DROP_TEXT = re.compile(
    r"^(?P<pct>[-+0-9.eE]+) % \(at most (?P<bar>[-+0-9.eE]+)\), (?P<mv>[-+0-9.eE]+) mV at (?P<where>.+)$")


def line(status, name, figure):
    print(f"{status:<4} {name:<19} {figure}")


def rail_drops(folder, design):
    """The drop of each rail in one sign-off run's folder, in percent and millivolts."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ValueError(f"{path}: {error}")
    if not isinstance(report, dict):
        raise ValueError(f"{path} holds no report")
    if report.get("name") != design:
        raise ValueError(f"{path} is a run of {report.get('name')!r}, not {design}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise ValueError(f"{path} holds no ir check")

    drops = {}
    for item in check["items"]:
        if not isinstance(item, dict):
            raise ValueError(f"{path}: unreadable ir item {item!r}")
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        text = item.get("text", "")
        match = DROP_TEXT.match(text)
        if item.get("status") not in ("pass", "fail") or not match:
            raise ValueError(f"{path}: {name} was not measured ({item.get('status')}: {text})")
        pct, mv = float(match["pct"]), float(match["mv"])
        if not (math.isfinite(pct) and math.isfinite(mv)) or pct < 0 or mv < 0:
            raise ValueError(f"{path}: {name} reads {text}")
        drops[net] = (pct, mv)

    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop item for {', '.join(missing)}")

    # The check's own figure is the worst rail, so it must agree with the items.
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = max(pct for pct, _ in drops.values())
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)) \
            or not math.isclose(figure["value"], worst, rel_tol=1e-3, abs_tol=1e-6):
        raise ValueError(f"{path}: figure ir_drop_pct {figure} does not match the worst rail {worst:.5g}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_folder")
    parser.add_argument("top_folder")
    parser.add_argument("--eco", action="store_true", help="both runs are of the configurations after the ECO")
    arguments = parser.parse_args()
    suffix = "_eco" if arguments.eco else ""

    drops = {}
    failures = 0
    items = 0
    for (level, design), folder in zip(LEVELS, (arguments.slice_folder, arguments.top_folder)):
        try:
            drops[level] = rail_drops(folder, design + suffix)
        except ValueError as error:
            line("FAIL", f"report_{level}", error)
            failures += 1
            items += 1

    for rail in RAILS:
        items += 1
        if len(drops) != len(LEVELS):
            line("FAIL", f"drop_{rail}", "not measured, a level's report could not be read")
            failures += 1
            continue
        slice_pct, slice_mv = drops["slice"][rail]
        top_pct, top_mv = drops["top"][rail]
        total_pct = slice_pct + top_pct
        passed = total_pct <= BUDGET_PCT
        failures += not passed
        line("PASS" if passed else "FAIL", f"drop_{rail}",
             f"{total_pct:.3f}% ({slice_mv + top_mv:.2f} mV): slice {slice_pct:.3f}% ({slice_mv:.2f} mV)"
             f" plus top {top_pct:.3f}% ({top_mv:.2f} mV), limit {BUDGET_PCT:.0f}%")

    print(f"IR sum check: {items} items, {failures} failed "
          f"({arguments.slice_folder}, {arguments.top_folder})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
