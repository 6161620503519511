import argparse
import pathlib
import statistics
import sys

TILES = ["u_tile_l0", "u_tile_l1", "u_tile_l2", "u_tile_r0", "u_tile_r1", "u_tile_r2"]
CLASSES = ["inside", "tile_to_tile", "spine", "inside_top"]
CLASS_TITLES = {"inside": "inside tiles", "tile_to_tile": "tile to tile",
                "spine": "tile and spine", "inside_top": "inside top"}
PARTS = {"inside": TILES, "tile_to_tile": TILES, "spine": ["from_tiles", "to_tiles"],
         "inside_top": ["top"]}
SIDES = {"slow": ["max", "min"], "fast": ["min"]}
SIDE_TITLES = {"max": "setup", "min": "hold"}

# clock arrival targets in ns
TILE_SPREAD = 0.2
SPINE_OFFSET = 0.2
SRAM_LEAD = (0.5, 0.9)


class SessionError(Exception):
    pass


def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.is_file():
        raise SessionError(f"{path}: missing, the session did not finish")
    summary = {"overall": {}, "class": {}, "unclassified": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        key, values = fields[0], fields[1:]
        try:
            if key in ("corner", "mode", "top_spef", "tile_spef") and len(values) == 1:
                summary[key] = values[0]
            elif key in ("valid", "unannotated", "unannotated_in_tiles", "unconnected", "partial",
                         "partial_in_tiles", "untraced_outputs") and len(values) == 1:
                summary[key] = int(values[0])
            elif key in ("period_scale", "clk_period") and len(values) == 1:
                summary[key] = float(values[0])
            elif key == "late_tile" and len(values) == 3:
                summary[key] = (values[0], float(values[1]), int(values[2]))
            elif key == "ideal_tile" and len(values) == 2:
                summary[key] = (values[0], float(values[1]))
            elif key == "overall" and len(values) == 3:
                summary["overall"][values[0]] = (float(values[1]), float(values[2]))
            elif key == "class" and len(values) == 7:
                side, name, part, wns, tns, endpoints, violating = values
                summary["class"][side, name, part] = (
                    None if wns == "none" else float(wns), float(tns), int(endpoints), int(violating))
            elif key == "unclassified" and len(values) == 2:
                summary["unclassified"][values[0]] = int(values[1])
            elif key == "complete" and not values:
                summary["complete"] = True
            else:
                raise ValueError
        except ValueError:
            raise SessionError(f"{path}:{number}: unexpected line: {line!r}") from None
    if not summary.get("complete"):
        raise SessionError(f"{path}: incomplete")
    for key in ("corner", "mode", "valid", "tile_spef", "top_spef", "clk_period", "unannotated",
                "partial", "unannotated_in_tiles", "partial_in_tiles"):
        if key not in summary:
            raise SessionError(f"{path}: no {key} line")
    return summary


def session_name(summary):
    return f"{summary['corner']} {summary['mode']}"


def annotation_faults(summary):
    name = session_name(summary)
    faults = []
    if summary["valid"]:
        if summary["unannotated"]:
            faults.append(f"{name}: {summary['unannotated']} unannotated drivers")
        if summary["partial"]:
            faults.append(f"{name}: {summary['partial']} partially annotated drivers")
    else:
        if summary["unannotated_in_tiles"]:
            faults.append(f"{name}: {summary['unannotated_in_tiles']} unannotated drivers inside tiles")
        if summary["partial_in_tiles"]:
            faults.append(f"{name}: {summary['partial_in_tiles']} partially annotated drivers inside tiles")
    return faults


# worst slack, total negative slack and endpoint counts of a class over its parts
def combine(summary, side, name):
    wns, tns, endpoints, violating = None, 0.0, 0, 0
    for part in PARTS[name]:
        key = (side, name, part)
        if key not in summary["class"]:
            raise SessionError(f"{session_name(summary)}: no {SIDE_TITLES[side]} figures for {name} {part}")
        part_wns, part_tns, part_endpoints, part_violating = summary["class"][key]
        if part_wns is None:
            raise SessionError(f"{session_name(summary)}: no {SIDE_TITLES[side]} paths in {name} {part}")
        wns = part_wns if wns is None else min(wns, part_wns)
        tns += part_tns
        endpoints += part_endpoints
        violating += part_violating
    return wns, tns, endpoints, violating


def timing(arguments):
    faults = []
    rows = []
    valid = True
    parasitics = set()
    for folder in arguments.sessions:
        try:
            summary = read_summary(folder)
            name = session_name(summary)
            valid = valid and bool(summary["valid"])
            parasitics.add((summary["corner"], summary["tile_spef"], summary["top_spef"]))
            faults += annotation_faults(summary)
            if summary.get("period_scale", 1.0) != 1.0 or "late_tile" in summary or "ideal_tile" in summary:
                faults.append(f"{name}: constraints were altered for a bad-input case")
            for side in SIDES[summary["corner"]]:
                if side not in summary["overall"]:
                    raise SessionError(f"{name}: no {SIDE_TITLES[side]} figures")
                wns, tns = summary["overall"][side]
                cells = [f"{wns:8.3f} {tns:10.3f}"]
                for class_name in CLASSES:
                    class_wns, class_tns, _, violating = combine(summary, side, class_name)
                    cells.append(f"{class_wns:8.3f} {class_tns:10.3f} {violating:5d}")
                rows.append(f"{name:11} {SIDE_TITLES[side]:5}  " + "  ".join(cells))
                if wns < 0:
                    faults.append(f"{name}: {SIDE_TITLES[side]} wns {wns:.3f} ns, tns {tns:.3f} ns")
                if summary["unclassified"].get(side) != 0:
                    faults.append(f"{name}: {summary['unclassified'].get(side, 'unknown')} "
                                  f"{SIDE_TITLES[side]} endpoints outside the path classes")
        except SessionError as error:
            faults.append(str(error))

    print("flat timing of tcpa_top with its six tiles (ns; wns, tns and violating endpoints per class)")
    header = f"{'session':11} {'check':5}  {'overall':>19}"
    for class_name in CLASSES:
        header += f"  {CLASS_TITLES[class_name]:>25}"
    print(header)
    for row in rows:
        print(row)
    for corner, tile_spef, top_spef in sorted(parasitics):
        print(f"parasitics at {corner}: tiles {tile_spef}, top {top_spef}")
    return verdict("flat timing", faults, valid)


# The case with every period scaled down must fail setup, and the paths inside the tiles must lose
# at least half the time taken away. The overall figure alone can rest on a set_max_delay path that
# no period moves.
def short_period(arguments):
    try:
        reference = read_summary(arguments.reference)
        summary = read_summary(arguments.sessions[0])
        scale = summary.get("period_scale", 1.0)
        if scale >= 1.0 or "max" not in summary["overall"] or "max" not in reference["overall"]:
            raise SessionError("the session has no shortened period or no setup figures")
        wns = summary["overall"]["max"][0]
        tile_wns = combine(summary, "max", "inside")[0]
        reference_tile_wns = combine(reference, "max", "inside")[0]
    except SessionError as error:
        print(f"short-period case: {error}")
        return 1
    taken = (1.0 - scale) * reference["clk_period"]
    print(f"short-period case: clk at {summary['clk_period']:.3f} ns for {reference['clk_period']:.3f} ns, "
          f"setup wns {wns:.3f} ns, inside the tiles {tile_wns:.3f} ns for {reference_tile_wns:.3f} ns")
    if wns < 0 and tile_wns <= reference_tile_wns - taken / 2:
        print("short-period case: caught")
        return 0
    print("short-period case: NOT caught")
    return 1


def read_arrivals(folder):
    path = folder / "arrivals.tsv"
    if not path.is_file():
        raise SessionError(f"{path}: missing")
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            level, role, pin, early, late, kind = fields
            if kind not in ("propagated", "ideal"):
                raise ValueError
            if role == "stopped" and early == late == "-":
                pins.append((level, role, pin, None, kind))
            else:
                pins.append((level, role, pin, (float(early) + float(late)) / 2, kind))
        except ValueError:
            raise SessionError(f"{path}:{number}: unexpected line: {line!r}") from None
    return pins


def stats(values):
    return min(values), statistics.fmean(values), max(values)


def skew_session(folder, faults):
    summary = read_summary(folder)
    name = session_name(summary)
    faults += annotation_faults(summary)
    pins = read_arrivals(folder)

    groups = {}
    stopped = {}
    for level, role, pin, arrival, kind in pins:
        if arrival is None:
            stopped[level] = stopped.get(level, 0) + 1
            continue
        groups.setdefault(level, []).append(arrival)
        if role == "port":
            groups.setdefault(f"{level} ports", []).append(arrival)
        elif role.startswith("channel:"):
            groups.setdefault("top channel", []).append(arrival)
    missing = [group for group in TILES + [f"{tile} ports" for tile in TILES] + ["top", "top channel", "sram"]
               if not groups.get(group)]
    if missing:
        raise SessionError(f"{name}: no clock pins in {', '.join(missing)}")

    print(f"clock arrival of clk, {name} (ns, midway between early and late)")
    print(f"{'group':18} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} {'stopped':>8}")
    order = [group for tile in TILES for group in (tile, f"{tile} ports")] + ["top", "top channel", "sram"]
    for group in order:
        low, mean, high = stats(groups[group])
        title = "SRAM clock pins" if group == "sram" else group
        print(f"{title:18} {len(groups[group]):6d} {low:7.3f} {mean:7.3f} {high:7.3f} {stopped.get(group, 0):8d}")

    checks = {}
    ideal = sum(1 for *_, kind in pins if kind == "ideal")
    checks["propagated"] = (ideal == 0, f"{ideal} clock pins under an ideal clock, whose arrival is not measured")
    tile_means = [statistics.fmean(groups[tile]) for tile in TILES]
    spread = max(tile_means) - min(tile_means)
    checks["tiles"] = (spread <= TILE_SPREAD,
                       f"tile register means within {spread:.3f} ns of each other (at most {TILE_SPREAD})")
    port_means = [statistics.fmean(groups[f"{tile} ports"]) for tile in TILES]
    spread = max(port_means) - min(port_means)
    checks["ports"] = (spread <= TILE_SPREAD,
                       f"tile port register means within {spread:.3f} ns of each other (at most {TILE_SPREAD})")
    tile_mean = statistics.fmean([arrival for tile in TILES for arrival in groups[tile]])
    top_mean = statistics.fmean(groups["top"])
    offset = top_mean - tile_mean
    checks["spine"] = (abs(offset) <= SPINE_OFFSET,
                       f"top register mean {offset:+.3f} ns from the tiles' (at most {SPINE_OFFSET})")

    channels = {}
    for level, role, pin, arrival, kind in pins:
        if role.startswith("channel:"):
            for sram in role[len("channel:"):].split(","):
                channels.setdefault(sram, []).append(arrival)
    leads = []
    for level, role, pin, arrival, kind in pins:
        if level != "sram":
            continue
        if role not in channels:
            raise SessionError(f"{name}: no channel registers found for {role}")
        lead = statistics.fmean(channels[role]) - arrival
        leads.append(lead)
        print(f"  {pin:28} {arrival:7.3f}  leads its {len(channels[role])} channel registers by {lead:.3f} ns, "
              f"the top's registers by {top_mean - arrival:.3f} ns")
    low, high = min(leads), max(leads)
    # The lead of about 0.7 ns is planned on the slow corner's figures (SRAM input hold of 0.85 to
    # 1.38 ns and the read path), and a lead made of buffers shrinks with their delay at the fast
    # corner. It is judged at the slow corner and printed, not judged, at the others; sign-off's hold
    # and setup at every SRAM pin judge the fast corner.
    if summary.get("corner") == "slow":
        checks["sram"] = (SRAM_LEAD[0] <= low and high <= SRAM_LEAD[1],
                          f"SRAM clock pins lead their channel registers by {low:.3f} to {high:.3f} ns "
                          f"({SRAM_LEAD[0]} to {SRAM_LEAD[1]})")
    else:
        print(f"  note  SRAM clock pins lead their channel registers by {low:.3f} to {high:.3f} ns; "
              f"judged at the slow corner only")
    for check, (passed, text) in checks.items():
        print(f"  {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            faults.append(f"{name}: {text}")
    return summary, checks


def skew(arguments):
    faults = []
    valid = True
    for folder in arguments.sessions:
        try:
            summary, checks = skew_session(folder, faults)
            valid = valid and bool(summary["valid"])
            if "late_tile" in summary or "ideal_tile" in summary or summary.get("period_scale", 1.0) != 1.0:
                faults.append(f"{session_name(summary)}: constraints were altered for a bad-input case")
        except SessionError as error:
            faults.append(str(error))
    return verdict("clock skew", faults, valid)


# one tile made late by its wires must fail the check between tiles, and one under a pin latency
# the check for propagated clocks
def late_tile(arguments):
    faults = []
    try:
        summary, checks = skew_session(arguments.sessions[0], faults)
    except SessionError as error:
        print(f"late-tile case: {error}")
        return 1
    if "late_tile" not in summary:
        print("late-tile case: the session moved no tile")
        return 1
    if "ideal_tile" not in summary:
        print("late-tile case: the session set no latency on a tile's clock pin")
        return 1
    tile, shift, wires = summary["late_tile"]
    ideal_tile, latency = summary["ideal_tile"]
    caught = True
    for check, case in (("tiles", f"{tile} moved {shift} ns late"),
                        ("propagated", f"a latency of {latency} ns on the clock pin of {ideal_tile}")):
        print(f"late-tile case: {case}, {'caught' if not checks[check][0] else 'NOT caught'}")
        caught = caught and not checks[check][0]
    return 0 if caught else 1


def verdict(title, faults, valid):
    for fault in faults:
        print(f"FAIL: {fault}")
    if not valid:
        print(f"{title}: NOT VALID, a development run without the top's parasitics")
        return 1
    if faults:
        print(f"{title}: FAIL")
        return 1
    print(f"{title}: PASS")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="verdicts of the flat timing and clock arrival sessions")
    parser.add_argument("kind", choices=["timing", "short-period", "skew", "late-tile"])
    parser.add_argument("sessions", nargs="+", type=pathlib.Path)
    parser.add_argument("--reference", type=pathlib.Path, help="session of the short-period case's reference")
    arguments = parser.parse_args(argv)
    if arguments.kind == "short-period" and not arguments.reference:
        parser.error("short-period needs --reference")
    return {"timing": timing, "short-period": short_period, "skew": skew, "late-tile": late_tile}[arguments.kind](arguments)


if __name__ == "__main__":
    sys.exit(main())
