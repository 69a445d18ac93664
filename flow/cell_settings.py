# ============================================================================
# cell_settings.py
# Vendor cell parameters against the bitstream's settings
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized JSON")
parser.add_argument("--cells", required=True, help="cells.jsonl written by dump_cells.py")
parser.add_argument("--config", required=True, help="text configuration written by nextpnr")
parser.add_argument("--database", help="Trellis database folder")
parser.add_argument("--cell-library", help="yosys' ECP5 cells_bb.v, for the parameter defaults")
parser.add_argument("--summary", help="write the table here as well")
args = parser.parse_args()


def stop(message):
    sys.exit(f"cell_settings: {message}")


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# ---------------------------------------------------------------- tile database
if args.database:
    database = pathlib.Path(args.database)
else:
    ecppack = shutil.which("ecppack")
    if ecppack is None:
        stop("no --database given and no ecppack on the path to find one")
    database = pathlib.Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database"
tiledata = database / "ECP5" / "tiledata"
if not tiledata.is_dir():
    stop(f"no tile database at {tiledata}")

tile_types = {}


def tile_settings(tile_type):
    # {setting: (kind, value of the cleared bits)}
    if tile_type not in tile_types:
        found = {}
        for line in read(tiledata / tile_type / "bits.db").splitlines():
            match = re.match(r"\.config(_enum)? (\S+)(?: (\S+))?", line)
            if match:
                found[match.group(2)] = ("enum" if match.group(1) else "word", match.group(3) or "(no value)")
        tile_types[tile_type] = found
    return tile_types[tile_type]


# ---------------------------------------------------------------- text configuration
groups = []
bram = {}
current = None
for number, line in enumerate(read(args.config).splitlines(), 1):
    line = line.strip()
    if not line or line.startswith((".device", ".comment")):
        continue
    if line.startswith((".tile ", ".tile_group ")):
        current = {"tiles": line.split()[1:], "settings": {}}
        groups.append(current)
        continue
    match = re.fullmatch(r"\.bram_init (\d+)", line)
    if match:
        current = None
        bram_words = bram.setdefault(int(match.group(1)), [])
        continue
    if line.startswith("."):
        current = None
        bram_words = None
        continue
    if current is not None:
        match = re.fullmatch(r"(enum|word): (\S+) (\S+)", line)
        if match:
            current["settings"][match.group(2)] = match.group(3)
        elif not re.fullmatch(r"(arc|unknown): .*", line):
            stop(f"{args.config}:{number}: cannot parse '{line}'")
    elif bram_words is not None:
        try:
            bram_words.extend(int(word, 16) for word in line.split())
        except ValueError:
            stop(f"{args.config}:{number}: cannot parse '{line}'")
    else:
        stop(f"{args.config}:{number}: cannot parse '{line}'")
if not groups:
    stop(f"no tiles in {args.config}")


def place_of(tile):
    match = re.search(r"R(\d+)C(\d+)", tile)
    return int(match.group(1)), int(match.group(2))


def decode_word(bits):
    # .config words are written with the most significant bit first
    return int(bits, 2)


# ---------------------------------------------------------------- synthesized netlist
try:
    netlist = json.loads(read(args.netlist))
except json.JSONDecodeError as error:
    stop(f"cannot parse {args.netlist}: {error}")
tops = [name for name, module in netlist["modules"].items() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    stop(f"{args.netlist} has {len(tops)} top modules")
top = netlist["modules"][tops[0]]

names_of_bit = collections.defaultdict(set)
for name, entry in top["netnames"].items():
    for bit in entry["bits"]:
        names_of_bit[bit].add(name if len(entry["bits"]) == 1 else f"{name}[{entry['bits'].index(bit)}]")
port_of_bit = {}
for name, entry in top["ports"].items():
    for index, bit in enumerate(entry["bits"]):
        port_of_bit[bit] = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
users_of_bit = collections.defaultdict(list)
for name, cell in top["cells"].items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            users_of_bit[bit].append((name, pin))


def value_of(text):
    # yosys writes integers as 32 binary digits and pads binary-looking strings
    if isinstance(text, str) and len(text) >= 32 and re.fullmatch(r"[01]+", text):
        return int(text, 2)
    return text.strip() if isinstance(text, str) else text


# ---------------------------------------------------------------- defaults of the cell library
library = args.cell_library
if library is None:
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        stop(f"no --cell-library given and yosys-config failed: {error}")
    library = f"{datdir}/ecp5/cells_bb.v"
defaults = collections.defaultdict(dict)
module = None
for line in read(library).splitlines():
    match = re.match(r"\s*module (\w+)", line)
    if match:
        module = match.group(1)
    match = re.match(r"\s*parameter (?:\w+ )?(\w+) = (\"[^\"]*\"|[\w.']+);", line)
    if match and module:
        text = match.group(2)
        defaults[module][match.group(1)] = text.strip('"') if text.startswith('"') else int(text) if text.isdigit() else text

# ---------------------------------------------------------------- routed cells
routed = {}
pad_of_port = {}
for number, line in enumerate(read(args.cells).splitlines(), 1):
    try:
        cell = json.loads(line)
    except json.JSONDecodeError:
        stop(f"{args.cells}:{number}: cannot parse '{line[:80]}'")
    routed[cell["cell"]] = cell
    if cell["type"] == "TRELLIS_IO" and "B" in cell["pins"]:
        pad_of_port[cell["pins"]["B"]] = cell
if not routed:
    stop(f"no cells in {args.cells}")

# ---------------------------------------------------------------- sites in the configuration
group_prefixes = []
group_places = []
for group in groups:
    prefixes = set()
    for tile in group["tiles"]:
        prefixes.update(name.split(".")[0] for name in tile_settings(tile.split(":")[1]))
    group_prefixes.append(prefixes)
    group_places.append({place_of(tile) for tile in group["tiles"]})


def site(prefix, places=None, tile_pattern=None, reach=0):
    # Written settings and the database's settings under prefix in the groups
    # at the given (row, column) places, or anywhere when places is None
    written = {}
    known = {}
    found = False
    strip = len(prefix) + 1 if prefix else 0
    for index, group in enumerate(groups):
        if tile_pattern:
            if not any(re.search(tile_pattern, tile) for tile in group["tiles"]):
                continue
        elif prefix not in group_prefixes[index]:
            continue
        if places is not None and not any(abs(row - y) + abs(column - x) <= reach
                                          for row, column in group_places[index] for y, x in places):
            continue
        found = True
        for name, value in group["settings"].items():
            if not prefix or name.startswith(prefix + "."):
                written[name[strip:]] = value
        for tile in group["tiles"]:
            for name, entry in tile_settings(tile.split(":")[1]).items():
                if not prefix or name.startswith(prefix + "."):
                    known[name[strip:]] = entry
    if not found and prefix:
        for path in sorted(tiledata.iterdir()):
            for name, entry in tile_settings(path.name).items():
                if name.startswith(prefix + "."):
                    known[name[strip:]] = entry
    return written, known, found


def pad_places(cell):
    # PIO and PIC tiles of a pad or its I/O logic, as nextpnr's writer takes them
    x, y, letter = cell["x"], cell["y"], cell["bel"][-1]
    if y == 0:
        column = x if letter == "A" else x + 1
        return [(0, column)], [(1, column)]
    if x == 0 or x == right_column:
        return [(y + 1, x)], [(y if letter in "AB" else y + 2, x)]
    column = x if letter == "A" else x + 1
    return [(y, column)], [(y, column)]


right_column = max([cell["x"] for cell in routed.values() if cell["type"] == "TRELLIS_IO"], default=None)

# ---------------------------------------------------------------- comparison
rows = collections.OrderedDict()
instances = collections.Counter()


def same(value):
    def match(actual, kind):
        if kind == "word":
            return isinstance(value, int) and decode_word(actual) == value
        return actual == str(value)
    return match


def minus_one(value):
    return lambda actual, kind: kind == "word" and decode_word(actual) == value - 1


def record(primitive, parameter, value, setting, written, known, match=None, note="", unset=False, verdict=None):
    row = rows.setdefault((primitive, parameter), {"rtl": collections.Counter(), "setting": collections.Counter(),
                                                    "bitstream": collections.Counter(),
                                                    "verdict": collections.Counter(), "note": note})
    row["rtl"][str(labelled(primitive, parameter, value))] += 1
    row["setting"][setting or "-"] += 1
    if setting is None or setting not in known:
        row["bitstream"]["-"] += 1
        row["verdict"]["not carried"] += 1
        return
    kind, cleared = known[setting]
    actual = written.get(setting, cleared)
    row["bitstream"][actual] += 1
    if unset:
        row["verdict"]["not set"] += 1
        return
    if match is None:
        match = same(value)
    if verdict is None:
        verdict = "carried" if match(actual, kind) else "differs"
    row["verdict"][verdict] += 1


def rtl_params(cell):
    return {key: value_of(value) for key, value in cell["parameters"].items()}


def labelled(primitive, key, value):
    default = defaults.get(primitive, {}).get(key)
    if isinstance(default, str) and default.isdigit():
        default = int(default)
    return f"{value} (default)" if default is not None and default == value else value


by_type = collections.defaultdict(list)
for name, cell in sorted(top["cells"].items()):
    by_type[cell["type"]].append((name, cell))


def routed_cell(name):
    if name not in routed:
        stop(f"{name} of the netlist is not among the routed cells")
    return routed[name]


# MULT18X18D and DP16KD, at their own column
for name, cell in by_type["MULT18X18D"]:
    placed = routed_cell(name)
    start = placed["x"] - placed["z"] % 4
    written, known, _ = site(f"MULT18_{placed['z']}", [(placed["y"], start + step) for step in range(5)])
    instances["MULT18X18D"] += 1
    record("MULT18X18D", "(in use)", "MULT18X18D", "MODE", written, known)
    for key, value in rtl_params(cell).items():
        record("MULT18X18D", key, value, key, written, known)

for name, cell in by_type["DP16KD"]:
    placed = routed_cell(name)
    span = 2 if placed["z"] == 0 else 3
    written, known, _ = site(f"EBR{placed['z']}", [(placed["y"], placed["x"] + step) for step in range(span)])
    instances["DP16KD"] += 1
    params = rtl_params(cell)

    # nextpnr writes a 36-bit RAM, port A writing and port B reading, as the
    # pseudo dual-port mode with its read width
    wide = params.get("DATA_WIDTH_A") == 36
    record("DP16KD", "(in use)", "PDPW16KD" if wide else "DP16KD", "MODE", written, known)
    initial = []
    for key, value in params.items():
        if key.startswith("INITVAL_"):
            initial.append((int(key[8:], 16), cell["parameters"][key]))
            continue
        setting = f"DP16KD.{key}" if key.startswith(("DATA_WIDTH_", "WRITEMODE_")) else key
        if wide and key.startswith("DATA_WIDTH_"):
            setting = "PDPW16KD.DATA_WIDTH_R"
        if key.startswith("CSDECODE_"):
            # a tied chip select is tied high and inverted, and the decode
            # inverted with it
            port = key[-1]
            inverted = sum(1 << bit for bit in range(3) if placed["params"].get(f"CS{port}{bit}MUX") == "INV")
            record("DP16KD", key, value, setting, written, known, same(int(value[2:], 2) ^ inverted),
                   note="decode inverted with each tied select")
        else:
            record("DP16KD", key, value, setting, written, known)

    # initial contents, in the layout of nextpnr's writer: 16 words of 20
    # bits per INITVAL, 18 data bits each, two 9-bit memory words per word
    wid = placed["attrs"].get("WID")
    words = bram.get(value_of(wid) if wid is not None else -1)
    if words is None or len(words) != 2048:
        record("DP16KD", "INITVAL_00 to _3F", "contents", None, {}, {})
        continue
    equal = True
    for index, bits in initial:
        bits = bits.rjust(320, "0")
        for word in range(16):
            for bit in range(18):
                wanted = bits[-1 - (20 * word + bit)] == "1"
                held = (words[index * 32 + word * 2 + bit // 9] >> (bit % 9)) & 1 == 1
                equal = equal and wanted == held
    zero = all(set(bits) <= {"0"} for _, bits in initial)
    rows.setdefault(("DP16KD", "INITVAL_00 to _3F"), {"rtl": collections.Counter(), "setting": "bram_init",
                                                       "bitstream": collections.Counter(),
                                                       "verdict": collections.Counter(), "note": ""})
    entry = rows[("DP16KD", "INITVAL_00 to _3F")]
    entry["rtl"]["zero" if zero else "contents"] += 1
    entry["bitstream"]["equal" if equal else "different"] += 1
    entry["verdict"]["carried" if equal else "differs"] += 1

# PLLs, in the PLL tiles beside their site
for name, cell in by_type["EHXPLLL"]:
    placed = routed_cell(name)
    written, known, found = site("", [(placed["y"], placed["x"])], tile_pattern=r":PLL\d_", reach=2)
    if not found:
        stop(f"no PLL tiles beside {name}")
    instances["EHXPLLL"] += 1
    record("EHXPLLL", "(in use)", "EHXPLLL", "MODE", written, known)
    for key, value in rtl_params(cell).items():
        match = minus_one(value) if key.endswith("_DIV") else None
        record("EHXPLLL", key, value, key, written, known, match)
    for key in ("ICP_CURRENT", "LPF_RESISTOR", "MFG_ENABLE_FILTEROPAMP", "MFG_GMCREF_SEL"):
        value = value_of(cell["attributes"].get(key, "-"))
        value = int(value) if isinstance(value, str) and value.isdigit() else value
        record("EHXPLLL", f"{key} (attribute)", value, key, written, known)

# edge clock cells and global buffers, named by their site
for primitive, mode in (("CLKDIVF", None), ("ECLKSYNCB", "ECLKSYNCB"), ("ECLKBRIDGECS", "ECLKBRIDGECS")):
    for name, cell in by_type[primitive]:
        placed = routed_cell(name)
        bel = placed["bel"].split("/")[-1]
        divider = re.fullmatch(r"CLKDIV(\d)", bel)
        if divider:
            bel = f"CLKDIV_{'L' if placed['x'] == 0 else 'R'}{divider.group(1)}"
        written, known, _ = site(bel)
        instances[primitive] += 1
        if mode:
            record(primitive, "(in use)", mode, "MODE", written, known)
        for key, value in rtl_params(cell).items():
            record(primitive, key, value, key, written, known)

for name, placed in sorted(routed.items()):
    if placed["type"] != "DCCA":
        continue
    bel = placed["bel"].split("/")[-1]
    match = re.fullmatch(r"([TBLR])DCC(\d+)", bel)
    prefix = f"DCC_{match.group(1)}{match.group(2)}" if match else bel
    written, known, _ = site(prefix)
    instances["DCCA"] += 1
    record("DCCA", "(in use, inserted by nextpnr)", "DCCA", "MODE", written, known)

# ---------------------------------------------------------------- constant pins
# A pin that the RTL ties must reach the cell as that constant, through a
# route from the constant net or a tie in the interconnect block. A pin that
# nextpnr leaves open reads what the unconfigured routing gives it.
CONSTANT_NETS = {"$PACKER_VCC_NET": "1", "$PACKER_GND_NET": "0"}
for primitive in ("MULT18X18D", "DP16KD", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS"):
    for name, cell in by_type[primitive]:
        placed = routed_cell(name)
        for pin, bits in sorted(cell["connections"].items()):
            if bits not in (["0"], ["1"]):
                continue
            wanted = bits[0]
            net = placed["pins"].get(pin)
            tie = placed["params"].get(f"{pin}MUX")
            if net in CONSTANT_NETS:
                state = f"routed from {net}"
                good = CONSTANT_NETS[net] == wanted
            elif tie in ("0", "1"):
                state = f"tied {tie} in the interconnect"
                good = tie == wanted
            elif tie in ("INV", pin) and primitive == "DP16KD":
                # nextpnr's writer ties the open pin high in the interconnect
                state = "tied 1 in the interconnect" + (", inverted" if tie == "INV" else "")
                good = (tie == "INV") == (wanted == "0")
            elif net is None and primitive == "MULT18X18D" and pin.startswith("CLK"):
                state = "open, selected by no register"
                good = None
            elif net is None:
                state = "open"
                good = False
            else:
                state = f"on {net}"
                good = False
            group = f"{pin.rstrip('0123456789')}*" if pin[-1].isdigit() else pin
            row = rows.setdefault((primitive, f"pin {group}"), {"rtl": collections.Counter(), "setting": "routing",
                                                                 "bitstream": collections.Counter(),
                                                                 "verdict": collections.Counter(), "note": ""})
            row["rtl"][f"{pin} tied {wanted}" if group == pin else f"tied {wanted}"] += 1
            row["bitstream"][state] += 1
            row["verdict"]["no effect" if good is None else "carried" if good else "not carried"] += 1


# ---------------------------------------------------------------- I/O cells
# Each DDR cell, delay line and I/O register sits in the I/O logic of the pad
# that its data reaches, directly or through one delay line.
def pad_of(name, pins):
    cell = top["cells"][name]
    for pin in pins:
        for bit in cell["connections"].get(pin, []):
            if bit in port_of_bit:
                return pad_of_port.get(port_of_bit[bit])
            for user, user_pin in users_of_bit[bit]:
                if user != name and top["cells"][user]["type"] == "DELAYG":
                    for other in ("A", "Z"):
                        for through in top["cells"][user]["connections"][other]:
                            if through in port_of_bit:
                                return pad_of_port.get(port_of_bit[through])
    return None


def logic_of(name, pins):
    pad = pad_of(name, pins)
    if pad is None:
        stop(f"{name} reaches no placed pad")
    logic = routed.get(pad["cell"] + "$IOL")
    if logic is None:
        stop(f"{name} has no I/O logic at {pad['bel']}")
    _, pic = pad_places(pad)
    letter = logic["bel"][-1]
    written, known, found = site(f"IOLOGIC{letter}", pic)
    if not found:
        stop(f"no I/O logic tile for {name} at {pic}")
    return pad, logic, written, known


DDR = {"IDDRX2F": (["D"], "IDDRXN", "IDDRXN.MODE", "IDDRX2"), "ODDRX2F": (["Q"], "ODDRXN", "ODDRXN.MODE", "ODDRX2")}
for primitive, (pins, mode, submode_setting, submode) in DDR.items():
    for name, cell in by_type[primitive]:
        pad, logic, written, known = logic_of(name, pins)
        instances[primitive] += 1
        record(primitive, "(in use)", mode, "MODE", written, known)
        record(primitive, "(in use)", submode, submode_setting, written, known)
        for key, value in rtl_params(cell).items():
            record(primitive, key, value, key, written, known)

for name, cell in by_type["DELAYG"]:
    pad, logic, written, known = logic_of(name, ["A", "Z"])
    instances["DELAYG"] += 1
    params = rtl_params(cell)
    output = any(bit in port_of_bit for bit in cell["connections"]["Z"])
    record("DELAYG", "(direction)", "ENABLED" if output else "DISABLED", "DELAY.OUTDEL", written, known)
    record("DELAYG", "DEL_MODE", params["DEL_MODE"], None, written, known)
    value = params["DEL_VALUE"]
    if isinstance(value, int):
        record("DELAYG", "DEL_VALUE", value, "DELAY.DEL_VALUE", written, known)
    else:
        taps = written.get("DELAY.DEL_VALUE", known.get("DELAY.DEL_VALUE", ("word", "0"))[1])
        record("DELAYG", "DEL_VALUE", f"{value} with {params['DEL_MODE']}", "DELAY.DEL_VALUE", written, known,
               verdict="not carried", note=f"written as {decode_word(taps)} taps, nextpnr's count for the mode")

# registers packed into the I/O logic: input, output and tri-state
for name, placed in sorted(routed.items()):
    if placed["type"] not in ("IOLOGIC", "SIOLOGIC") or placed["params"].get("MODE") != "IREG_OREG":
        continue
    pad = routed.get(name[:-len("$IOL")])
    if pad is None:
        stop(f"{name} has no pad")
    _, pic = pad_places(pad)
    written, known, found = site(f"IOLOGIC{placed['bel'][-1]}", pic)
    if not found:
        stop(f"no I/O logic tile for {name} at {pic}")
    for role, pin in (("INFF", "FF"), ("IOLDO", "OUTREG"), ("IOLTO", "TSREG")):
        net = placed["pins"].get(role)
        if net is None:
            continue
        register = None
        for cell_name, cell in by_type["TRELLIS_FF"]:
            if any(net in names_of_bit[bit] for bit in cell["connections"].get("Q", [])):
                register = (cell_name, cell)
        if register is None:
            stop(f"no register of the netlist on {net} of {name}")
        instances[f"I/O register ({pin})"] += 1
        params = rtl_params(register[1])
        primitive = f"TRELLIS_FF in I/O logic ({pin})"
        record(primitive, "(in use)", "IREG_OREG", "MODE", written, known)
        record(primitive, "REGSET", params.get("REGSET", "RESET"), f"{pin}.REGSET", written, known)
        if placed["pins"].get("LSR") == "$PACKER_GND_NET":
            record(primitive, "SRMODE", params.get("SRMODE", "LSR_OVER_CE"), "SRMODE", written, known,
                   verdict="no effect", note="LSR on the GND net")
        else:
            record(primitive, "SRMODE", params.get("SRMODE", "LSR_OVER_CE"), "SRMODE", written, known)
        record(primitive, "GSR", params.get("GSR", "ENABLED"), "GSR", written, known)

# pads
for name, placed in sorted(routed.items()):
    if placed["type"] != "TRELLIS_IO":
        continue
    pio, pic = pad_places(placed)
    written, known, found = site(f"PIO{placed['bel'][-1]}", pio + pic)
    if not found:
        stop(f"no pad tile for {name} at {pio + pic}")
    io_type = placed["attrs"].get("IO_TYPE", "LVCMOS33")
    direction = placed["params"].get("DIR", "INPUT")
    primitive = "OBZ (TRELLIS_IO)" if name in top["cells"] else f"TRELLIS_IO {direction.lower()}"
    instances[primitive] += 1
    record(primitive, "DIR and IO_TYPE", f"{direction}_{io_type}", "BASE_TYPE", written, known)
    for key in sorted(known):
        if key == "BASE_TYPE" or key.startswith("DATAMUX") or key.startswith("TRIMUX"):
            continue
        if key in placed["attrs"]:
            record(primitive, key, placed["attrs"][key], key, written, known)
        else:
            record(primitive, key, "not set", key, written, known, unset=True)

# ---------------------------------------------------------------- table
def joined(counter):
    if len(counter) == 1:
        return next(iter(counter))
    return ", ".join(f"{value} ({count})" for value, count in sorted(counter.items()))


table = [("Primitive", "Parameter", "RTL", "Setting", "Bitstream", "Verdict")]
for (primitive, parameter), row in rows.items():
    verdict = joined(row["verdict"])
    if row["note"]:
        verdict += f", {row['note']}"
    setting = row["setting"] if isinstance(row["setting"], str) else " / ".join(sorted(row["setting"]))
    table.append((primitive, parameter, joined(row["rtl"]), setting, joined(row["bitstream"]), verdict))
widths = [min(max(len(line[column]) for line in table), 44) for column in range(len(table[0]))]
lines = []
for line in table:
    lines.append("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
    if line is table[0]:
        lines.append("  ".join("-" * width for width in widths))

lines.append("")
summary = collections.OrderedDict()
for (primitive, parameter), row in rows.items():
    entry = summary.setdefault(primitive, {"carried": [], "not carried": [], "not set": [], "differs": [],
                                           "no effect": []})
    for verdict in row["verdict"]:
        entry[verdict].append(parameter)
for primitive, entry in summary.items():
    lines.append(f"{primitive}: {len(entry['carried'])} carried, {len(entry['not set'])} left at the tile's value, "
                 f"{len(entry['no effect'])} without effect, not carried: {', '.join(entry['not carried']) or 'none'}"
                 + (f", differ: {', '.join(entry['differs'])}" if entry["differs"] else ""))
differing = sum(len(entry["differs"]) for entry in summary.values())
lines.append(f"{sum(instances.values())} cells of {len(instances)} kinds, "
             f"{sum(len(entry['not carried']) for entry in summary.values())} parameters not carried, "
             f"{differing} differ")
text = "\n".join(lines)
print(text)
if args.summary:
    pathlib.Path(args.summary).write_text(text + "\n")
if differing:
    stop(f"{differing} parameters differ from the bitstream")
