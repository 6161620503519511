import argparse
import json
import re
import sys

BEGIN = "# cells that the patch removes or adds to the clock tree, written by flow/eco/frozen_except.py"
END = "# end of the written list"
BOUND = re.compile(r"(# nets rerouted, written by flow/eco/frozen_except\.py[^\n]*\n(?:#[^\n]*\n)*\[\[goal\]\]\n"
                   r"figure = \"nets_rerouted\"\nmax = )(\d+)")


def main():
    parser = argparse.ArgumentParser(description="the [frozen] except list and the rerouted-net bound of the ECO's sign-off configuration")
    parser.add_argument("report", help="report.json of flow/eco/patch.py")
    parser.add_argument("config", help="signoff/tcpa_top_eco.toml")
    parser.add_argument("--reach", required=True, help="nets within reach of the ECO's routes, one a line")
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds another list")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    # sign-off counts neither an added nor a removed antenna diode as a change, and fails a listed name
    # that matches none, so diodes stay off the list
    names = [entry["name"].replace("\\", "") for entry in report["added"] if entry["master"].startswith("sg13g2_sdf")]
    names += sorted(entry["name"].replace("\\", "") for entry in report["removed"]
                    if entry["master"] != "sg13g2_antennanp")
    lines = [BEGIN, "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines += ["]", END]
    block = "\n".join(lines)

    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        print(f"frozen_except: {arguments.config} has no written list", file=sys.stderr)
        sys.exit(1)
    updated = pattern.sub(lambda _: block, text)
    reach = [line for line in open(arguments.reach).read().splitlines() if line.strip()]
    if not reach:
        print(f"frozen_except: {arguments.reach} names no net", file=sys.stderr)
        sys.exit(1)
    if not BOUND.search(updated):
        print(f"frozen_except: {arguments.config} has no written nets_rerouted goal", file=sys.stderr)
        sys.exit(1)
    updated = BOUND.sub(lambda match: match.group(1) + str(len(reach)), updated)
    if arguments.check:
        if updated != text:
            print(f"frozen_except: the list in {arguments.config} differs from the patch, rerun without --check",
                  file=sys.stderr)
            sys.exit(1)
        print(f"frozen_except: {len(names)} names and a bound of {len(reach)} rerouted nets agree with the patch")
        return
    open(arguments.config, "w").write(updated)
    print(f"frozen_except: {len(names)} names and a bound of {len(reach)} rerouted nets written")


if __name__ == "__main__":
    main()
