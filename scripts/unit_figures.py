# ============================================================================
# unit_figures.py
# Per-unit cell area, cells and power table
# ============================================================================

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

USAGE = "usage: unit_figures.py SYNTH_STAT POWER_INSTANCES OUTPUT"
MACROS = ("fakeram_256x128", "fakeram_256x64")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Instances of one unit type are added up under the type's name, as the
# specification lists them.

UNIT_OF_INSTANCE = {
    "u_lane_capture_a": "lane_capture",
    "u_lane_capture_b": "lane_capture",
    "u_pattern_check_a": "pattern_check",
    "u_pattern_check_b": "pattern_check",
}
TOP = "top"


def fail(text):
    sys.exit(f"unit_figures: FAIL, {text}")


def unit_of_module(name):
    module, _, path = name.partition("$")
    if module in ("carry_save_multiply",):
        # Named after its instance path, as in carry_save_multiply$top.u_mixer...
        owner = path.split(".")[1] if "." in path else ""
        if not owner.startswith("u_"):
            fail(f"no owning unit in the product module name {name}")
        return UNIT_OF_INSTANCE.get(owner, owner[2:])
    if module in ("clock_gate", "sync_2ff", "reset_chain", "alvinella_lnc"):
        return TOP
    if module in ("coef_ram", "snap_ram"):
        return None
    return module


def unit_of_instance(path):
    parts = path.split("/")
    if len(parts) == 1 or parts[0].startswith("u_reset_chain"):
        return TOP
    head = parts[0]
    if head in UNIT_OF_INSTANCE:
        return UNIT_OF_INSTANCE[head]
    return head[2:] if head.startswith("u_") else TOP


def read_synth(path):
    if not path.is_file():
        fail(f"no synthesis statistics at {path}")
    area = defaultdict(float)
    cells = defaultdict(int)
    module = None
    for line in path.read_text().splitlines():
        header = re.match(r"^=== (\S+) ===$", line)
        if header:
            module = header.group(1)
            continue
        count = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if count and module is not None:
            unit = unit_of_module(module)
            if unit is not None:
                cells[unit] += int(count.group(1))
            continue
        chip = re.match(r"^\s+Chip area for module '\\(\S+)': (\S+)$", line)
        if chip:
            if chip.group(1) != module:
                fail(f"area line of {chip.group(1)} inside {module}")
            unit = unit_of_module(module)
            if unit is not None:
                area[unit] += float(chip.group(2))
            module = None
    if not area:
        fail(f"no module areas in {path}")
    return area, cells


def read_power(path):
    if not path.is_file():
        fail(f"no power table at {path}")
    power = defaultdict(lambda: [0.0, 0.0, 0.0])
    rows = 0
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                total = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                fail(f"unreadable power line in {path}: {row}")
            cell = row["cell"]
            rows += 1
            if cell.startswith(MACROS) or cell.startswith(PHYSICAL):
                continue
            unit = unit_of_instance(row["instance"])
            if cell.startswith("SDF"):
                power[unit][1] += total
            elif unit == TOP and row["instance"].startswith("clk"):
                power[unit][2] += total
            else:
                power[unit][0] += total
    if rows == 0:
        fail(f"no instances in {path}")
    return power


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    area, cells = read_synth(Path(sys.argv[1]))
    power = read_power(Path(sys.argv[2]))
    for unit in power:
        if unit not in area:
            fail(f"unit {unit} has power but no synthesized area")

    units = sorted(area, key=lambda unit: (unit == TOP, -area[unit]))
    width = max(len(unit) for unit in units) + 2
    rule = "=" * width + "  " + "  ".join(["=" * 10] * 6)
    lines = [rule]
    lines.append(f"{'Unit':<{width}}  {'Area um2':>10}  {'Cells':>10}  {'Logic mW':>10}  {'Flops mW':>10}  {'Clock mW':>10}  {'Total mW':>10}")
    lines.append(rule)
    sums = [0.0] * 6
    for unit in units:
        logic, flops, clock = power.get(unit, [0.0, 0.0, 0.0])
        figures = [area[unit], cells[unit], logic, flops, clock, logic + flops + clock]
        sums = [total + figure for total, figure in zip(sums, figures)]
        lines.append(f"{unit:<{width}}  {figures[0]:>10.1f}  {figures[1]:>10d}  " + "  ".join(f"{value:>10.2f}" for value in figures[2:]))
    lines.append(rule)
    lines.append(f"{'total':<{width}}  {sums[0]:>10.1f}  {int(sums[1]):>10d}  " + "  ".join(f"{value:>10.2f}" for value in sums[2:]))
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    Path(sys.argv[3]).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
