# ============================================================================
# check_crossings.py
# Check every routed clock crossing against its bound
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--paths", required=True)
parser.add_argument("--summary")
args = parser.parse_args()


def stop(message):
    sys.exit(f"check_crossings: {message}")


# ---------------------------------------------------------------- bound table
clocks = {}
crossings = []
try:
    table_lines = open(args.table).read().splitlines()
except OSError as error:
    stop(f"cannot read {args.table}: {error}")
for number, line in enumerate(table_lines, 1):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    where = f"{args.table}:{number}"
    if fields[0] == "clock" and len(fields) == 4:
        try:
            clocks[fields[1]] = (float(fields[2]), re.compile(fields[3]))
        except (ValueError, re.error) as error:
            stop(f"{where}: {error}")
    elif fields[0] == "crossing" and len(fields) == 6:
        name, sources, sinks, rule, pattern = fields[1:]
        for clock in sources.split(",") + sinks.split(","):
            if clock not in clocks:
                stop(f"{where}: clock {clock} is not declared above")
        match = re.fullmatch(r"(direct|sync|held|spread=[\d.]+|[\d.]+)", rule)
        if not match:
            stop(f"{where}: unknown bound '{rule}'")
        try:
            compiled = re.compile(pattern)
        except re.error as error:
            stop(f"{where}: {error}")
        crossings.append({"name": name, "from": sources.split(","), "to": sinks.split(","),
                          "rule": rule, "pattern": compiled, "paths": []})
    else:
        stop(f"{where}: cannot parse '{line.strip()}'")
if not crossings:
    stop(f"no crossings in {args.table}")
names = [crossing["name"] for crossing in crossings]
if len(set(names)) != len(names):
    stop("a crossing name is used twice")


def clock_of(domain):
    net = domain[:-len(" fall")] if domain.endswith(" fall") else domain
    found = [name for name, (_, pattern) in clocks.items() if pattern.search(net)]
    if len(found) != 1:
        stop(f"clock net {net} matches {len(found)} declared clocks")
    return found[0]


# ---------------------------------------------------------------- routed paths
HEADER = ["launch", "capture", "start_cell", "start_net", "end_cell", "end_port", "levels", "routed_ns", "path_ns"]
try:
    path_lines = open(args.paths).read().splitlines()
except OSError as error:
    stop(f"cannot read {args.paths}: {error}")
if not path_lines or path_lines[0].split("\t") != HEADER:
    stop(f"{args.paths} does not start with the path header")

unnamed = []
checked = 0
pin_paths = 0
same_clock = 0
for number, line in enumerate(path_lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(HEADER):
        stop(f"{args.paths}:{number}: cannot parse '{line}'")
    launch, capture, start_cell, start, end_cell, end_port = fields[:6]
    try:
        levels, routed, total = int(fields[6]), float(fields[7]), float(fields[8])
    except ValueError:
        stop(f"{args.paths}:{number}: cannot parse '{line}'")
    if "pin" in (launch, capture):
        pin_paths += 1
        continue
    source, sink = clock_of(launch), clock_of(capture)
    if source == sink:
        same_clock += 1
        continue
    # The first crossing that names a path takes it. A spread row only
    # collects, so the launch nets of the core start also meet the bound of
    # a later row.
    path = (total, routed, levels, start, f"{end_cell}.{end_port}", source, sink)
    text = f"{start_cell} {start} > {end_cell}.{end_port}"
    for crossing in crossings:
        if source in crossing["from"] and sink in crossing["to"] and crossing["pattern"].search(text):
            crossing["paths"].append(path)
            if not crossing["rule"].startswith("spread="):
                checked += 1
                break
    else:
        unnamed.append(path)

# ---------------------------------------------------------------- verdict
failed = []
lines = [f"{'crossing':<22} {'clocks':<22} {'paths':>5} {'worst ns':>9} {'bound ns':>9}  result"]
for crossing in crossings:
    paths = sorted(crossing["paths"], reverse=True)
    rule = crossing["rule"]
    if not paths:
        failed.append(f"{crossing['name']} not found")
        lines.append(f"{crossing['name']:<22} {'':<22} {0:>5} {'':>9} {'':>9}  MISSING")
        continue
    if rule.startswith("spread="):
        figure = paths[0][1] - paths[-1][1]
        bound = float(rule[len("spread="):])
        label = "spread"
    else:
        # each path against its own capture clock, the least margin shown
        def bound_of(path):
            period = clocks[path[6]][0]
            if rule in ("direct", "sync"):
                return period
            return 2 * period - 1.0 if rule == "held" else float(rule)
        worst = min(paths, key=lambda path: bound_of(path) - path[0])
        paths = [worst] + [path for path in paths if path is not worst]
        figure, bound = worst[0], bound_of(worst)
        label = ""
    pairs = {f"{path[5]}>{path[6]}" for path in paths}
    clocks_text = f"{paths[0][5]}>{paths[0][6]}" + (f" +{len(pairs) - 1}" if len(pairs) > 1 else "")
    result = "met" if figure <= bound else "OVER"
    if result != "met":
        failed.append(f"{crossing['name']} {figure:.3f} ns over {bound:.3f} ns")
    # A direct crossing is sampled straight from a register of the launch
    # clock, because logic ahead of the first flop can glitch.
    through_logic = [path for path in paths if rule == "direct" and path[2] > 0]
    if through_logic:
        result = "LOGIC"
        failed.append(f"{crossing['name']} {len(through_logic)} paths through logic")
    lines.append(f"{crossing['name']:<22} {clocks_text:<22} {len(paths):>5} {figure:9.3f} {bound:9.3f}  "
                 f"{result}{' (' + label + ')' if label else ''}")
    if figure > bound:
        lines.append(f"    worst: {paths[0][3]} -> {paths[0][4]}")
    for path in sorted(through_logic, key=lambda path: path[3])[:20]:
        lines.append(f"    {path[2]} levels: {path[3]} -> {path[4]}")

if unnamed:
    failed.append(f"{len(unnamed)} paths between clocks named by no crossing")
    lines.append("")
    lines.append("paths between clocks named by no crossing:")
    for total, routed, levels, start, end, source, sink in sorted(unnamed, reverse=True)[:20]:
        lines.append(f"  {total:7.3f} ns  {source} > {sink}  {start} -> {end}")
lines.append("")
lines.append(f"{checked} crossing paths checked, "
             f"{pin_paths} pin paths and {same_clock} paths within one clock left out")
lines.append("verdict: met" if not failed else "verdict: not met: " + ", ".join(failed))

text = "\n".join(lines)
print(text)
if args.summary:
    open(args.summary, "w").write(text + "\n")
if failed:
    stop("not met: " + ", ".join(failed))
