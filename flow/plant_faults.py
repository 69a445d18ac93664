# ============================================================================
# plant_faults.py
# Draw and run planted faults against the project's checks
# ============================================================================

import argparse
import concurrent.futures
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parent.parent
COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# ---------------------------------------------------------------- operators
# Each operator rewrites one line or returns None where it does not apply.


def swap_plus_minus(line):
    if " + " in line:
        return line.replace(" + ", " - ", 1)
    if " - " in line:
        return line.replace(" - ", " + ", 1)
    return None


def negate_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def shift_boundary(line):
    for old, new in (("<=", "<"), (">=", ">")):
        if old in line and "<=" not in line.split(old, 1)[0] and not re.search(r"\w\s*<=\s*", line):
            return line.replace(old, new, 1)
    match = re.search(r"(?<![<>=!])([<>])(?![<>=])", line)
    if match and "<=" not in line:
        return line[:match.end()] + "=" + line[match.end():]
    return None


def bump_constant(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match or "[" in line[:match.start()] and "]" in line[match.end():]:
        return None
    return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]


def invert_condition(line):
    match = re.search(r"\bif \((.+)\)", line)
    if not match:
        return None
    return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]


def flip_hex_digit(line):
    match = re.search(r"'h([0-9A-Fa-f_]+)", line)
    if not match:
        return None
    digits = match.group(1)
    position = next(i for i, c in enumerate(digits) if c != "_")
    flipped = format(int(digits[position], 16) ^ 1, "X")
    return line[:match.start(1) + position] + flipped + line[match.start(1) + position + 1:]


def lpf_io_type(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    return None


def lpf_frequency(line):
    match = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\S+\s+([\d.]+)", line)
    if not match:
        return None
    value = float(match.group(1)) / 2
    return line[:match.start(1)] + f"{value:g}" + line[match.end(1):]


def lpf_site(line):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) % 26 + 1) + line[match.end(2):]


RTL_OPERATORS = {
    "swap_plus_minus": swap_plus_minus,
    "negate_equality": negate_equality,
    "shift_boundary": shift_boundary,
    "bump_constant": bump_constant,
    "invert_condition": invert_condition,
    "flip_hex_digit": flip_hex_digit,
}
LPF_OPERATORS = {
    "lpf_io_type": lpf_io_type,
    "lpf_frequency": lpf_frequency,
    "lpf_site": lpf_site,
}

# ---------------------------------------------------------------- checks
CHECKS = {
    "smoke": (["tb/run_tests.sh", "{work}/build/tb", "smoke"], r"^FAIL smoke"),
    "loop_step": (["tb/run_tests.sh", "{work}/build/tb", "loop_step"], r"^FAIL loop_step"),
    "sync_reload": (["tb/run_tests.sh", "{work}/build/tb", "sync_reload"], r"^FAIL sync_reload"),
    "loop_transfer_resets": (["tb/run_tests.sh", "{work}/build/tb", "loop_transfer_resets"],
                             r"^FAIL loop_transfer_resets"),
    "loop_delay_limit": (["tb/run_tests.sh", "{work}/build/tb", "loop_delay_limit"], r"^FAIL loop_delay_limit"),
    # loop_step with its log shown, caught only where the correlator's own
    # check on the history lookup names the fault
    "correlator_lookup": (["sh", "-c", "tb/run_tests.sh {work}/build/tb loop_step; status=$?; "
                           "cat {work}/build/tb/logs/loop_step.log; exit $status"],
                          r"correlator: start without lookup"),
    # smoke with its log shown, caught only where the antenna framer's check
    # on its copies of the marker decision names the fault
    "crc_marker_copy": (["sh", "-c", "tb/run_tests.sh {work}/build/tb smoke; status=$?; "
                         "cat {work}/build/tb/logs/smoke.log; exit $status"],
                        r"antenna_tx: CRC marker"),
    # smoke with its log shown, caught only where the receive framer's check
    # on its slot flags of the next word names the fault
    "frame_sync_slots": (["sh", "-c", "tb/run_tests.sh {work}/build/tb smoke; status=$?; "
                          "cat {work}/build/tb/logs/smoke.log; exit $status"],
                         r"frame_sync: expected slots"),
    "loop_fold_batch": (["tb/run_tests.sh", "{work}/build/tb", "loop_fold_batch"], r"^FAIL loop_fold_batch"),
    "loop_calibration_alarm": (["tb/run_tests.sh", "{work}/build/tb", "loop_calibration_alarm"],
                               r"^FAIL loop_calibration_alarm"),
    "unit_fft": (["tb/unit/run_fft.sh", "{work}/build/unit"], r"^FAIL"),
    "unit_lms": (["tb/unit/run_lms.sh", "{work}/build/unit"], r"^FAIL"),
    # the LMS unit test with its log shown, caught only where the engine's
    # check on its copy of the antenna's alarms names the fault
    "lms_alarm_copy": (["sh", "-c", "tb/unit/run_lms.sh {work}/build/unit; status=$?; "
                        "cat {work}/build/unit/logs/lms_engine.log; exit $status"],
                       r"lms_engine: alarm copy"),
    "pins": ([sys.executable, "flow/check_pins.py", "constraints/card.lpf"], r"^check_pins: "),
}


def is_code(line):
    text = line.strip()
    return bool(text) and not text.startswith(("//", "#", "import", "module", "endmodule", "logic", "input",
                                               "output", "localparam", "parameter", "typedef", "`"))


def read_table(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        if list(row.keys()) != COLUMNS:
            sys.exit(f"plant_faults: {path} has columns {list(row.keys())}, expected {COLUMNS}")
    return rows


def write_table(path, rows):
    with open(path, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def locate(row, lines):
    """Line index of the row's fault, following the line if it has moved."""
    number = int(row["line"]) - 1
    if 0 <= number < len(lines) and lines[number].strip() == row["original"]:
        return number
    matches = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    if len(matches) == 1:
        return matches[0]
    return None

# ---------------------------------------------------------------- draw


def draw(args):
    rows = read_table(args.table) if pathlib.Path(args.table).exists() else []
    taken = {(row["file"], row["original"]) for row in rows}
    generator = random.Random(args.seed)
    next_id = max((int(row["id"][1:]) for row in rows), default=0) + 1

    for name in args.files:
        operators = LPF_OPERATORS if name.endswith(".lpf") else RTL_OPERATORS
        check = "pins" if name.endswith(".lpf") else args.check
        lines = (REPO / name).read_text().splitlines()
        candidates = []
        simulation_only = False
        for number, line in enumerate(lines):
            # Assertions under `ifndef SYNTHESIS are checks, not design
            text = line.strip()
            if text.startswith("`ifndef SYNTHESIS"):
                simulation_only = True
            elif text.startswith("`endif") and simulation_only:
                simulation_only = False
                continue
            if simulation_only:
                continue
            if not is_code(line) and not name.endswith(".lpf"):
                continue
            for operator, rewrite in operators.items():
                mutated = rewrite(line)
                if mutated and mutated != line and (name, line.strip()) not in taken:
                    candidates.append((number, operator, line, mutated))
        if not candidates:
            sys.exit(f"plant_faults: no candidate line in {name}")
        number, operator, line, mutated = generator.choice(candidates)
        rows.append({"id": f"F{next_id}", "file": name, "line": str(number + 1), "operator": operator,
                     "original": line.strip(), "mutated": mutated.strip(), "check": check, "status": "active"})
        taken.add((name, line.strip()))
        next_id += 1
    write_table(args.table, rows)
    for row in rows[-len(args.files):]:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: {row['original']} -> {row['mutated']}")

# ---------------------------------------------------------------- run


def run_one(row, work_root):
    work = work_root / row["id"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    tracked = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=REPO,
                             capture_output=True, text=True, check=True).stdout.split()
    for name in tracked:
        source = REPO / name
        if source.is_file():
            (work / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, work / name)
    (work / "build").mkdir()

    target = work / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    index = locate(row, lines)
    if index is None:
        return row, False, f"line '{row['original']}' not found in {row['file']}: update the row"
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] + "\n"
    target.write_text("".join(lines))

    command, caught_pattern = CHECKS[row["check"]]
    command = [part.format(work=work) for part in command]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=1500)
    except subprocess.TimeoutExpired:
        return row, False, "check timed out"
    output = result.stdout + result.stderr
    (work_root / f"{row['id']}.log").write_text(output)
    if result.returncode == 0:
        return row, False, "check passed with the fault in place"
    if not re.search(caught_pattern, output, re.MULTILINE):
        return row, False, f"check failed without the expected finding ({caught_pattern}); see {row['id']}.log"
    return row, True, "caught"


def active_rows(table):
    for row in table:
        if row["status"] not in ("active", "equivalent", "gap"):
            sys.exit(f"plant_faults: {row['id']} has an unknown status '{row['status']}'")
        if row["status"] != "active":
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: listed as {row['status']}, not run")
    return [row for row in table if row["status"] == "active"]


def run(args):
    table = read_table(args.table)
    rows = active_rows(table)
    if len(rows) < 3 or not any(row["file"].startswith(("constraints/", "flow/", "Makefile")) for row in rows):
        sys.exit("plant_faults: the table needs at least three active faults, one in constraints or flow")
    # Directed faults are written by hand against one check each. They are
    # run with the drawn ones but never count towards the draw.
    if args.directed:
        directed = active_rows(read_table(args.directed))
        ids = {row["id"] for row in table}
        if not directed or any(row["id"] in ids or row["check"] not in CHECKS for row in directed):
            sys.exit(f"plant_faults: {args.directed} needs active rows with ids of their own and known checks")
        rows += directed
    if args.only:
        unknown = set(args.only) - {row["id"] for row in rows}
        if unknown:
            sys.exit(f"plant_faults: no active fault {', '.join(sorted(unknown))}")
        rows = [row for row in rows if row["id"] in args.only]
    work_root = pathlib.Path(args.work).resolve()
    work_root.mkdir(parents=True, exist_ok=True)
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, caught, message in pool.map(lambda r: run_one(r, work_root), rows):
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: {message}")
            failures += not caught
    print(f"planted faults: {len(rows) - failures} caught, {failures} missed")
    if failures:
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
draw_parser = commands.add_parser("draw")
draw_parser.add_argument("--table", required=True)
draw_parser.add_argument("--seed", type=int, required=True)
draw_parser.add_argument("--check", default="smoke", choices=sorted(CHECKS))
draw_parser.add_argument("files", nargs="+")
run_parser = commands.add_parser("run")
run_parser.add_argument("--table", required=True)
run_parser.add_argument("--work", required=True)
run_parser.add_argument("--jobs", type=int, default=4)
run_parser.add_argument("--directed", help="table of faults written by hand, run beside the drawn ones")
run_parser.add_argument("--only", action="append", help="run this fault only (repeatable)")
arguments = parser.parse_args()
{"draw": draw, "run": run}[arguments.command](arguments)
