# ============================================================================
# capture_table.py
# Per-lane capture margin table from sign-off timing
# ============================================================================

import csv
import json
import os
import re
import sys
from pathlib import Path

# The west SDC sets the pin window of 190 ps either side of the edge, so
# the setup and hold slack of a capture path is its margin in the window.

CORNERS = {"SS": "slow", "FF": "fast"}
LANES = ["a", "b"]
BITS = [f"data[{bit}]" for bit in range(20)] + ["frame"]
USAGE = "usage: capture_table.py SIGNOFF_OUT CLOCK_REPORT OUTPUT [OUTPUT ...]"


def fail(text):
    sys.exit(f"capture_table: FAIL, {text}")


def read_slacks(path):
    slacks = {}
    if not path.is_file():
        fail(f"no timing facts at {path}")
    with open(path, newline="") as facts:
        for row in csv.reader(facts, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                fail(f"unreadable slack line in {path}: {row}")
            side, start = row[1], row[6]
            if start.startswith("adc_a_") or start.startswith("adc_b_"):
                key = (start, side)
                slack = float(row[4]) * 1000.0
                slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def database_digest(signoff_out):
    path = signoff_out / "report.json"
    if not path.is_file():
        fail(f"no sign-off report at {path}")
    inputs = json.loads(path.read_text()).get("inputs", {})
    # An ECO's sign-off also names the frozen start database, so the final
    # one is named in CAPTURE_DB there.
    wanted = os.environ.get("CAPTURE_DB")
    if wanted:
        if wanted not in inputs:
            fail(f"{path} does not name {wanted}")
        return inputs[wanted][:12]
    digests = [digest for name, digest in inputs.items() if name.endswith(".odb")]
    if len(digests) != 1:
        fail(f"{path} names {len(digests)} databases, expected one")
    return digests[0][:12]


# ---------------------------------------------------------------- clock report
# Figures and verdicts are read as scripts/clock_report.tcl writes them, and
# the report must end in its own verdict, so that a cut-off report fails here.

FIGURE = re.compile(r"^  (.+?)\s+(-?\d+\.\d) ps(?:\s+limit\s+\S+ ps\s+(PASS|FAIL))?")


def read_clock_report(path):
    if not path.is_file():
        fail(f"no clock report at {path}")
    lines = path.read_text().splitlines()
    if not lines or not re.match(r"clock report (PASS|FAIL)", lines[-1]):
        fail(f"{path} does not end in the report's verdict")

    lanes = {}
    section = None
    for line in lines:
        match = re.match(r"^(fclk_[ab]) capture column$", line)
        if match:
            section = match.group(1)
            continue
        if not line.strip():
            section = None
            continue
        match = FIGURE.match(line)
        if not match:
            continue
        label, value, verdict = match.group(1), float(match.group(2)), match.group(3)
        for clock in ("fclk_a", "fclk_b"):
            if label == f"{clock} skew":
                lanes.setdefault(clock, {})["skew"] = (value, verdict)
            elif label == f"{clock} insertion max":
                lanes.setdefault(clock, {})["insertion"] = (value, verdict)
        if section and label == "capture insertion max":
            lanes[section]["column"] = (value, verdict)
        elif section and label == "early data-minus-clock spread":
            lanes[section]["early"] = (value, verdict)
        elif section and label == "late data-minus-clock spread":
            lanes[section]["late"] = (value, verdict)

    for clock in ("fclk_a", "fclk_b"):
        for key in ("insertion", "skew", "column", "early", "late"):
            if key not in lanes.get(clock, {}):
                fail(f"no {key} figure for {clock} in {path}")
            if key != "column" and lanes[clock][key][1] is None:
                fail(f"no verdict on the {key} figure of {clock} in {path}")
    return lanes


# ---------------------------------------------------------------- tables

def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    signoff_out = Path(sys.argv[1])
    clock_dir = Path(sys.argv[2])
    outputs = [Path(name) for name in sys.argv[3:]]

    timing = signoff_out / "timing" / "func"
    slacks = {corner: read_slacks(timing / corner / "sta.tsv") for corner in CORNERS}
    clocks = {corner: read_clock_report(clock_dir / f"{name}.txt") for corner, name in CORNERS.items()}
    digest = database_digest(signoff_out)

    title = "alvinella_lnc capture margins"
    text = [
        f".. Generated by scripts/capture_table.py from the sign-off output {signoff_out}"
        f" (database sha256 {digest}) and the clock report {clock_dir} (make capture-table). Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "Each lane's data and frame marker are valid at the pins from 190 ps before to 190 ps after"
        " each rising edge of the lane's forwarded clock. The margin of a bit is the setup or hold"
        " slack of its capture path in sign-off's timing of mode func, which takes that window as"
        " the input delay, at the slow (SS) and fast (FF) corners.",
        "",
    ]

    missing = []
    failing_bits = 0
    failing_lanes = 0
    worst = {"max": float("inf"), "min": float("inf")}
    for number, lane in enumerate(LANES, start=1):
        clock = f"fclk_{lane}"
        text += heading(f"{number} Lane {lane.upper()} ({clock})", "=")

        rows = []
        for corner in CORNERS:
            figures = clocks[corner][clock]
            verdicts = [figures[key][1] for key in ("insertion", "skew", "early", "late")]
            met = all(verdict == "PASS" for verdict in verdicts)
            failing_lanes += 0 if met else 1
            rows.append([corner] + [f"{figures[key][0]:.1f}" for key in ("insertion", "skew", "column", "early", "late")]
                        + ["met" if met else "missed"])
        text.append(
            f"The forwarded clock of lane {lane.upper()} is given below (ps), from the clock report on"
            " sign-off's extracted parasitics. Insertion is the latest of its sinks, skew the range over"
            " all of them, and column the latest capture flop. Spread is the range of the data-minus-clock"
            " delay over the lane's 21 bits, early and late. Status is the clock report's verdict on"
            " insertion, skew and spread.")
        text.append("")
        text += table(["Corner", "Insertion", "Skew", "Column", "Spread early", "Spread late", "Status"], rows)
        text.append("")

        rows = []
        for bit in BITS:
            port = f"adc_{lane}_{bit}"
            values = []
            for corner in CORNERS:
                for side in ["max", "min"]:
                    value = slacks[corner].get((port, side))
                    if value is None:
                        missing.append(f"{port} {side} at {corner}")
                        value = float("nan")
                    else:
                        worst[side] = min(worst[side], value)
                    values.append(value)
            met = all(value > 0.0 for value in values)
            failing_bits += 0 if met else 1
            rows.append([f"``{port}``"] + [f"{value:.1f}" for value in values] + ["met" if met else "missed"])
        text.append(f"The setup and hold margin of each bit of lane {lane.upper()} against the pin window is given below (ps).")
        text.append("")
        text += table(["Pin", "Setup SS", "Hold SS", "Setup FF", "Hold FF", "Status"], rows)
        text.append("")

    for output in outputs:
        output.write_text("\n".join(text) + "\n")
    print("\n".join(text))

    if missing:
        print("capture_table: FAIL, no slack for " + ", ".join(missing))
        return 1
    if failing_bits or failing_lanes:
        print(f"capture_table: FAIL, {failing_bits} of {len(LANES) * len(BITS)} bits miss the window,"
              f" {failing_lanes} of {len(LANES) * len(CORNERS)} lane corners miss the clock limits")
        return 1
    print(f"capture_table: PASS, {len(LANES) * len(BITS)} bits met at {' and '.join(CORNERS)},"
          f" worst setup {worst['max']:.1f} ps, worst hold {worst['min']:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
