# ============================================================================
# check_dsp_blocks.py
# Check DSP block clocks and the tied enables and resets
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("blocks")
parser.add_argument("--summary")
args = parser.parse_args()


def stop(message):
    sys.exit(f"check_dsp_blocks: {message}")


LINE_PORTS = [f"{line}{number}" for line in ("clk", "ce", "rst") for number in range(4)]
HEADER = ["block_x", "block_y", "z", "cell", "type", "clock", "clock_port"] + LINE_PORTS
try:
    lines = open(args.blocks).read().splitlines()
except OSError as error:
    stop(f"cannot read {args.blocks}: {error}")
if not lines or lines[0].split("\t") != HEADER:
    stop(f"{args.blocks} does not start with the DSP block header")

# ---------------------------------------------------------------- cells by block
blocks = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(HEADER) or fields[4] not in ("MULT18X18D", "ALU54B"):
        stop(f"{args.blocks}:{number}: cannot parse '{line}'")
    try:
        block = (int(fields[0]), int(fields[1]))
        z = int(fields[2])
    except ValueError:
        stop(f"{args.blocks}:{number}: cannot parse '{line}'")
    blocks.setdefault(block, []).append((z, fields[3], fields[5], fields[6], fields[7:]))
if not blocks:
    stop(f"no DSP cells in {args.blocks}")

# ---------------------------------------------------------------- one clock, on CLK0, one net per line
# nextpnr times every multiplier register against CLK0 of its block, so a
# register on another line, or a block with two clocks, is timed against the
# wrong clock or none.
failed = []
clocks = {}
for (block_x, block_y), cells in sorted(blocks.items()):
    where = f"DSP block ({block_x}, {block_y})"
    on = sorted({clock for _, _, clock, _, _ in cells if clock != "-"})
    if len(on) > 1:
        failed.append(f"{where} holds {len(on)} clocks ({', '.join(on)})")
    for _, name, clock, port, _ in cells:
        if "+" in clock or "+" in port:
            failed.append(f"{name} has registers on {clock} through {port}")
        elif clock != "-" and port != "CLK0":
            failed.append(f"{name} is clocked on {port}, not CLK0")
        if clock != "-":
            entry = clocks.setdefault(clock, [0, set()])
            entry[0] += 1
            entry[1].add((block_x, block_y))
    for index, port in enumerate(LINE_PORTS):
        nets = sorted({line_nets[index] for _, _, _, _, line_nets in cells} - {"-"})
        if len(nets) > 1:
            failed.append(f"{where} has {len(nets)} nets on {port.upper()} ({', '.join(nets)})")

# ---------------------------------------------------------------- enables high, resets low
# The bitstream holds no enable selection for the product register and, at
# the odd multiplier sites, no reset selection, so the product is right only
# when every CE line of the block is routed from the VCC net and every RST
# line from the GND net. An open line reads what the unconfigured routing
# gives it and does not count as tied.
TIES = {"ce": "$PACKER_VCC_NET", "rst": "$PACKER_GND_NET"}
tied = {line: 0 for line in TIES}
cell_count = 0
for _, cells in sorted(blocks.items()):
    for _, name, _, _, line_nets in cells:
        cell_count += 1
        wrong = []
        for line, constant in TIES.items():
            ports = [index for index, port in enumerate(LINE_PORTS) if port.startswith(line)]
            for index in ports:
                net = line_nets[index]
                if net == "-":
                    wrong.append(f"{LINE_PORTS[index].upper()} open")
                elif net.endswith("@unrouted"):
                    wrong.append(f"{LINE_PORTS[index].upper()} not routed")
                elif net != constant:
                    wrong.append(f"{LINE_PORTS[index].upper()} on {net}")
            if all(line_nets[index] == constant for index in ports):
                tied[line] += 1
        if wrong:
            failed.append(f"{name} has {', '.join(wrong)}")

# ---------------------------------------------------------------- verdict
report = [f"{'clock':<40} {'cells':>5} {'blocks':>6}"]
for clock, (count, used) in sorted(clocks.items()):
    report.append(f"{clock:<40} {count:>5} {len(used):>6}")
report.append("")
report.extend(failed)
report.append(f"{cell_count} DSP cells in {len(blocks)} blocks, "
              f"{sum(len(used) for _, used in clocks.values())} block clocks")
report.append(f"CE0 to CE3 on {TIES['ce']}: {tied['ce']} of {cell_count} cells")
report.append(f"RST0 to RST3 on {TIES['rst']}: {tied['rst']} of {cell_count} cells")
report.append("verdict: met" if not failed else f"verdict: not met: {len(failed)} fault{'s' if len(failed) > 1 else ''}")
text = "\n".join(report)
print(text)
if args.summary:
    open(args.summary, "w").write(text + "\n")
if failed:
    stop(f"not met: {failed[0]}" + (f" and {len(failed) - 1} more" if len(failed) > 1 else ""))
