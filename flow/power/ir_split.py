#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%\s*\(at most\s+([-+0-9.eE]+)\)")


class Failure(Exception):
    pass


def figure(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{what}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{what}: '{text}' is not a finite number")
    return value


# drop in percent and sign-off's limit for each supply net of one level
def read_drops(path, design):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    if not isinstance(report, dict):
        raise Failure(f"{path}: not a sign-off report")
    if report.get("top") != design:
        raise Failure(f"{path}: a report of {report.get('top')}, not of {design}")
    if "ir" in report.get("not_run", []):
        raise Failure(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Failure(f"{path}: no ir check")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if not found:
            raise Failure(f"{path}: ir item {name} has no drop figure: '{item.get('text', '')}'")
        drops[name[len("drop/"):]] = (figure(found.group(1), f"{path} {name}"),
                                      figure(found.group(2), f"{path} {name} limit"))
    if not drops:
        raise Failure(f"{path}: the ir check gives no drop per net")

    # the worst net must be the check's own figure, or the items were misread
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(worst, (int, float)):
        raise Failure(f"{path}: no ir_drop_pct figure")
    highest = max(drop for drop, _ in drops.values())
    if abs(highest - worst) > max(1e-5, 1e-3 * abs(worst)):
        raise Failure(f"{path}: the worst net drop {highest} % is not ir_drop_pct {worst} %")
    return drops, check.get("status")


def main(argv=None):
    parser = argparse.ArgumentParser(description="static IR drop of tile and top against the shared budget per rail")
    parser.add_argument("--tile", required=True, help="report.json of the tile")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--tile-design", default="tcpa_tile")
    parser.add_argument("--top-design", default="tcpa_top")
    parser.add_argument("--tile-share", type=float, default=1.0, help="percent of the supply")
    parser.add_argument("--top-share", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--budget", type=float, default=3.0, help="percent of the supply for the sum")
    parser.add_argument("--rails", default="VDD,VSS", help="supply nets both levels must report")
    arguments = parser.parse_args(argv)

    failures = []
    levels = {}
    for level, path, design in (("tile", arguments.tile, arguments.tile_design),
                                ("top", arguments.top, arguments.top_design)):
        try:
            levels[level], status = read_drops(path, design)
            print(f"{level}: {path}, sign-off ir check {status}")
        except Failure as error:
            failures.append(str(error))
    if len(levels) < 2:
        for failure in failures:
            print(f"FAIL {failure}")
        print("IR split check FAILED")
        return 1

    shares = {"tile": arguments.tile_share, "top": arguments.top_share}
    rails = sorted(set(levels["tile"]) | set(levels["top"]) | {rail for rail in arguments.rails.split(",") if rail})
    print(f"{'rail':<8} {'tile %':>9} {'top %':>9} {'sum %':>9}")
    for rail in rails:
        missing = [level for level in ("tile", "top") if rail not in levels[level]]
        if missing:
            failures.append(f"{rail}: no drop figure for the {' and '.join(missing)}")
            continue
        total = 0.0
        for level in ("tile", "top"):
            drop, limit = levels[level][rail]
            total += drop
            if drop > shares[level]:
                failures.append(f"{rail}: {level} drop {drop} % is over its share of {shares[level]} %")
            if limit > shares[level]:
                failures.append(f"{rail}: sign-off judged the {level} against {limit} %, above its share of {shares[level]} %")
        print(f"{rail:<8} {levels['tile'][rail][0]:9.4f} {levels['top'][rail][0]:9.4f} {total:9.4f}")
        if total > arguments.budget:
            failures.append(f"{rail}: tile and top drops add to {total:.4f} %, over the budget of {arguments.budget} %")
    print(f"shares: tile {arguments.tile_share} %, top {arguments.top_share} %, sum {arguments.budget} %")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("IR split check FAILED")
        return 1
    print("IR split check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
