#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


class CompareError(Exception):
    pass


def read(path):
    rows = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if line == "end":
            ended = True
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise CompareError(f"{path}:{number}: cannot read '{line}'")
        try:
            rows[fields[0]] = [None if value == "-" else float(value) for value in fields[2:]]
        except ValueError:
            raise CompareError(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        raise CompareError(f"{path}: no end line, the session did not finish")
    if not rows:
        raise CompareError(f"{path}: no pins")
    return rows


def compare(args):
    views, flat = read(args.views), read(args.flat)
    if set(views) != set(flat):
        raise CompareError(f"pins differ: {len(set(views) ^ set(flat))} in one file only")
    failed = 0
    for position, side in enumerate(("setup", "hold")):
        differences = []
        for pin in sorted(views):
            view, reference = views[pin][position], flat[pin][position]
            if view is None and reference is None:
                continue
            if view is None or reference is None:
                print(f"FAIL {args.name} {side} {pin}: timed in one run only (views {view}, flat {reference})")
                failed += 1
                continue
            differences.append((view - reference, pin, view, reference))
        if not differences:
            raise CompareError(f"{args.name} {side}: no pin is timed in both runs")
        high = max(differences)
        low = min(differences)
        over = [entry for entry in differences if entry[0] > args.above]
        under = [entry for entry in differences if entry[0] < -args.below]
        for difference, pin, view, reference in over + under:
            print(f"FAIL {args.name} {side} {pin}: views {view:.4f} flat {reference:.4f} ({difference * 1000:+.1f} ps)")
        failed += len(over) + len(under)
        print(f"{args.name} {side}: {len(differences)} pins, views minus flat from {low[0] * 1000:+.1f} ps "
              f"({low[1]}) to {high[0] * 1000:+.1f} ps ({high[1]}), worst views {min(d[2] for d in differences):.4f}, "
              f"flat {min(d[3] for d in differences):.4f}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("views")
    parser.add_argument("flat")
    parser.add_argument("--above", type=float, default=0.020)
    parser.add_argument("--below", type=float, default=0.100)
    args = parser.parse_args()
    try:
        failed = compare(args)
    except (CompareError, OSError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    print(f"{args.name}: {'FAIL' if failed else 'pass'}, {failed} pins outside {args.above * 1000:+.0f} / "
          f"{-args.below * 1000:+.0f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
