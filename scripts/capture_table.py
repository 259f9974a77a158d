# ============================================================================
# capture_table.py
# Per-lane capture margin table from sign-off timing
# ============================================================================

import csv
import sys
from pathlib import Path

# The west SDC sets the pin window of 190 ps either side of the edge, so
# the setup and hold slack of a capture path is its margin in the window.

CORNERS = ["SS", "FF"]
LANES = ["a", "b"]
BITS = [f"data[{bit}]" for bit in range(20)] + ["frame"]


def read_slacks(path):
    slacks = {}
    if not path.is_file():
        sys.exit(f"capture_table: FAIL, no timing facts at {path}")
    with open(path, newline="") as facts:
        for row in csv.reader(facts, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                sys.exit(f"capture_table: FAIL, unreadable slack line in {path}: {row}")
            side, start = row[1], row[6]
            if start.startswith("adc_a_") or start.startswith("adc_b_"):
                key = (start, side)
                slack = float(row[4]) * 1000.0
                slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def main():
    timing = Path(sys.argv[1]) / "timing" / "func"
    output = Path(sys.argv[2])
    slacks = {corner: read_slacks(timing / corner / "sta.tsv") for corner in CORNERS}

    missing = []
    failing = 0
    rows = []
    for lane in LANES:
        for bit in BITS:
            port = f"adc_{lane}_{bit}"
            values = []
            for corner in CORNERS:
                for side in ["max", "min"]:
                    value = slacks[corner].get((port, side))
                    if value is None:
                        missing.append(f"{port} {side} at {corner}")
                        value = float("nan")
                    values.append(value)
            met = all(value > 0.0 for value in values)
            failing += 0 if met else 1
            rows.append([lane.upper(), bit] + [f"{value:.1f}" for value in values] + ["met" if met else "missed"])

    header = ["Lane", "Bit", "Setup SS", "Hold SS", "Setup FF", "Hold FF", "Status"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if missing:
        print("capture_table: FAIL, no slack for " + ", ".join(missing))
        return 1
    if failing:
        print(f"capture_table: FAIL, {failing} of {len(rows)} bits miss the window")
        return 1
    print(f"capture_table: PASS, {len(rows)} bits met at {' and '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
