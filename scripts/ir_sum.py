#!/usr/bin/env python3
"""Static IR drop of both levels"""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
PERIOD = re.compile(r"^the workload .* runs clk at [\d.]+ ns, and the mode \S+ signs it off at ([\d.]+) ns$")
ITEM = re.compile(r"^(?P<pct>\d+(?:\.\d+)?) % \(at most (?P<limit>\d+(?:\.\d+)?)\), (?P<mv>\d+(?:\.\d+)?) mV at (?P<where>.+)$")


class Missing(Exception):
    pass


def read_drops(path, level):
    """Worst static drop of each rail from one sign-off report, in percent."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Missing(f"{level}: no report {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Missing(f"{level}: {path} is not JSON ({error})")

    if "ir" in report.get("not_run", []):
        raise Missing(f"{level}: the ir check was not run in {path}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{level}: {path} has no ir check")
    faults = []
    if check.get("status") != "pass":
        faults.append(f"{level}: the ir check reads {check.get('status')} in {path}")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = ITEM.match(item.get("text", "").strip())
        if not match:
            raise Missing(f"{level}: unread ir item {name}: {item.get('text')!r}")
        drops[rail] = {
            "pct": float(match.group("pct")),
            "limit": float(match.group("limit")),
            "mv": float(match.group("mv")),
            "where": match.group("where"),
            "status": item.get("status"),
        }
    for rail in RAILS:
        if rail not in drops:
            raise Missing(f"{level}: no drop/{rail} item in the ir check of {path}")

    # Hold the items to the report's own figure, which is the worse rail
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise Missing(f"{level}: {path} has no ir_drop_pct figure")
    worst = max(drops[rail]["pct"] for rail in RAILS)
    if abs(worst - figure) > 0.001 * max(1.0, figure):
        raise Missing(f"{level}: the worse rail reads {worst:.4f}% but ir_drop_pct is {figure:.4f}%")
    return drops, faults


def read_period(path, level):
    """The clock period in ns of the mode that one sign-off report ran its power in."""
    with open(path) as handle:
        check = json.load(handle).get("checks", {}).get("power")
    if check is None:
        raise Missing(f"{level}: {path} has no power check")
    for item in check.get("items", []):
        if item.get("name") == "period/clk":
            match = PERIOD.match(item.get("text", "").strip())
            if not match:
                raise Missing(f"{level}: unread power item period/clk: {item.get('text')!r}")
            return float(match.group(1))
    raise Missing(f"{level}: no period/clk item in the power check of {path}")


def main():
    parser = argparse.ArgumentParser(description="Check that the two levels' static IR drops add to at most the limit.")
    parser.add_argument("--partition", required=True, help="sign-off report of the partition")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    parser.add_argument("--partition-name", default="cls_pipe", help="the partition, as it is named in the messages")
    parser.add_argument("--top-name", default="ermera_cls", help="the top, as it is named in the messages")
    parser.add_argument("--limit", type=float, required=True, help="limit of the sum, percent of the supply")
    parser.add_argument("--grade", required=True, help="speed grade, as it is named in the messages")
    parser.add_argument("--period-ns", type=float, required=True,
                        help="the grade's clock period, at which both reports must have run their power")
    args = parser.parse_args()

    print(f"ir_sum: speed grade {args.grade}, {args.period_ns:g} ns: reading {args.partition} and {args.top}",
          flush=True)
    errors = []
    levels = {}
    for level, path in ((args.partition_name, args.partition), (args.top_name, args.top)):
        try:
            levels[level], faults = read_drops(path, level)
            errors.extend(faults)
            period = read_period(path, level)
            if abs(period - args.period_ns) > 1e-6:
                errors.append(f"{level}: {path} ran at {period:g} ns, not at the {args.period_ns:g} ns "
                              f"of the grade {args.grade}")
        except Missing as error:
            errors.append(str(error))

    # Add the rails where both levels could be read
    if len(levels) == 2:
        for rail in RAILS:
            partition, top = levels[args.partition_name][rail], levels[args.top_name][rail]
            total = partition["pct"] + top["pct"]
            over = total > args.limit
            print(f"ir_sum: {'over' if over else 'ok  '} {rail}: {args.partition_name} {partition['pct']:.4f}% "
                  f"({partition['mv']:.2f} mV at {partition['where']}, {partition['status']}) + {args.top_name} "
                  f"{top['pct']:.4f}% ({top['mv']:.2f} mV at {top['where']}, {top['status']}) = {total:.4f}% "
                  f"(at most {args.limit:g})")
            if over:
                errors.append(f"{rail}: the levels' drops add to {total:.4f}%, over {args.limit:g}%")

    for error in errors:
        print(f"ir_sum: FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"ir_sum: both rails within the limit at {args.grade}")


if __name__ == "__main__":
    main()
