#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ABOVE_NS = 0.010
BELOW_NS = 0.100
GROUPS = [
    ("s_axis", r"s_axis_"),
    ("m_axis", r"m_axis_"),
    ("ahb", r"ahb_"),
    ("scan", r"scan_"),
    ("reset", r"(rst_n|hresetn)$"),
]


class CompareError(Exception):
    pass


def read_table(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise CompareError(f"{path}:{number}: cannot read '{line}'")
        try:
            table[words[0]] = (words[1], [None if word == "-" else float(word) for word in words[2:]])
        except ValueError:
            raise CompareError(f"{path}:{number}: cannot read '{line}'")
    if not table:
        raise CompareError(f"{path}: no ports")
    return table


def group_of(port, direction):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return f"{name} {direction}"
    return None


def compare(label, signoff, view):
    if set(signoff) != set(view):
        raise CompareError(f"port sets differ: {' '.join(sorted(set(signoff) ^ set(view))[:5])}")
    groups = {}
    failures = []
    for port, (direction, reference) in sorted(signoff.items()):
        group = group_of(port, direction)
        for index, side in enumerate(("setup", "hold")):
            expected, found = reference[index], view[port][1][index]
            if expected is None and found is None:
                continue
            if group is None:
                failures.append(f"{port} {side}: timed, but in no port group")
                continue
            if expected is None or found is None:
                failures.append(f"{group} {side}: {port} timed in one only (sign-off {expected}, view {found})")
                continue
            entry = groups.setdefault((group, side), {"signoff": expected, "view": found, "ports": 0,
                                                       "high": (found - expected, port), "low": (found - expected, port)})
            entry["signoff"] = min(entry["signoff"], expected)
            entry["view"] = min(entry["view"], found)
            entry["ports"] += 1
            entry["high"] = max(entry["high"], (found - expected, port))
            entry["low"] = min(entry["low"], (found - expected, port))
    if not groups:
        raise CompareError("no port is timed")

    for (group, side), entry in sorted(groups.items()):
        difference = entry["view"] - entry["signoff"]
        good = -BELOW_NS <= difference <= ABOVE_NS
        print(f"{'PASS' if good else 'FAIL'} {label} {group:14s} {side:5s} sign-off {entry['signoff']:8.4f} "
              f"view {entry['view']:8.4f} ({difference * 1000:+6.1f} ps), {entry['ports']} ports, "
              f"by port {entry['low'][0] * 1000:+.1f} ({entry['low'][1]}) to {entry['high'][0] * 1000:+.1f} ps "
              f"({entry['high'][1]})")
        if not good:
            failures.append(f"{group} {side}: view {difference * 1000:+.1f} ps against sign-off")
    for failure in failures:
        print(f"FAIL {label} {failure}")
    return len(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label")
    parser.add_argument("signoff")
    parser.add_argument("view")
    args = parser.parse_args()
    try:
        failed = compare(args.label, read_table(args.signoff), read_table(args.view))
    except (CompareError, OSError) as error:
        print(f"FAIL {args.label}: {error}")
        return 1
    print(f"{args.label}: {'FAIL' if failed else 'pass'}, views within +{ABOVE_NS * 1000:.0f} / "
          f"-{BELOW_NS * 1000:.0f} ps of sign-off per port group")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
