#!/usr/bin/env python3
"""Fit the timing model that write_timing_model gives to the block's own port timing.

The raw model leaves out the derates and keeps a single clock-to-output delay, the longest, so it is
optimistic for setup at every port and for hold at the outputs. Each arc is moved by the difference between
the port's slack with the raw model in a top and its slack on the block, both with the hand-off SDC's
drivers and derates: constraint values by that difference, delay tables by it with the sign that makes the
model's slack equal the block's. The outputs are timed at the SDC's load and at each fit load, and a delay
table's correction at a load is interpolated between those points (extended along the last segment beyond
them), because the block's long port nets add a delay that grows with the load and that the raw model
leaves out. A table's load counts the output pin's own capacitance too, which the raw model gives the port
net's wire (25 fF on the scan outputs), so the correction is taken at the table's load less that. Setup differences go into the max model and hold differences into the min model, which is read
with read_liberty -min. Transition tables are left as written.
"""

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as channel:
        for text in channel:
            fields = text.split()
            if len(fields) != 5:
                continue
            kind, source, target, side, slack = fields
            if slack == "none":
                continue
            figures[(kind, source.strip("{}"), target.strip("{}"), side)] = float(slack)
    return figures


DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def line(shifts, key, load):
    """Correction against load through the differences at the timed loads, or None."""
    points = {}
    if key in shifts:
        points[load] = shifts[key]
    for other, difference in shifts.items():
        if other[1:] == key[1:] and other[0].startswith(key[0] + "@"):
            points[float(other[0].split("@", 1)[1])] = difference
    if not points:
        return None
    loads = sorted(points)
    if len(loads) == 1:
        return lambda at: points[loads[0]]

    def correction(at):
        for number in range(1, len(loads)):
            if at <= loads[number] or number == len(loads) - 1:
                low, high = loads[number - 1], loads[number]
                return points[low] + (points[high] - points[low]) * (at - low) / (high - low)
    return correction


def shift_for(shifts, load, pin, related, timing_type, table, clocks):
    """Correction in ps against load for one table of one arc, in the max and the min model."""
    if table in CONSTRAINT_TABLES:
        if timing_type.startswith(("setup", "recovery")):
            shift = shifts.get(("port", pin, "-", "max"))
        elif timing_type.startswith(("hold", "removal")):
            shift = shifts.get(("port", pin, "-", "min"))
        else:
            return (None, None)
        same = None if shift is None else (lambda at: shift)
        return (same, same)
    if table in DELAY_TABLES:
        if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            return (None, None)
        if related in clocks:
            late = line(shifts, ("port", pin, "-", "max"), load)
            early = line(shifts, ("port", pin, "-", "min"), load)
        else:
            late = line(shifts, ("arc", related, pin, "max"), load)
            early = line(shifts, ("arc", related, pin, "min"), load)
        return (late, None if early is None else (lambda at: -early(at)))
    return (None, None)


def fit(lines, shifts, load, which):
    clocks = set()
    for number, text in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', text)
        if match and any("clock : true" in later for later in lines[number + 1:number + 4]):
            clocks.add(match.group(1))

    out = []
    pin = related = timing_type = table = index = None
    pin_load = 0.0
    moved = set()
    for text in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)', text)
        if match:
            pin = match.group(1)
            pin_load = 0.0
        match = re.match(r"\s*capacitance\s*:\s*(\S+?)\s*;", text)
        if match:
            pin_load = float(match.group(1))
        if re.match(r"\s*timing\(\)", text):
            related = timing_type = None
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', text)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", text)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(\w+)\((scalar|template_\d+)\)", text)
        if match:
            table = match.group(1)
            index = None
        match = re.match(r'\s*index_(\d)\("([^"]*)"\)', text)
        if match:
            if match.group(1) != "1":
                sys.exit("views_model: two-dimensional table at pin %s, not handled" % pin)
            index = [float(value) for value in match.group(2).split(",")]
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', text)
        if match and pin is not None and timing_type is not None:
            shift = shift_for(shifts, load, pin, related, timing_type, table, clocks)[which]
            if shift is not None:
                values = [float(value) for value in match.group(2).split(",")]
                points = index if index is not None else [load + pin_load] * len(values)
                if len(points) != len(values):
                    sys.exit("views_model: %d loads for %d values at pin %s" % (len(points), len(values), pin))
                values = [value + shift(at - pin_load) for value, at in zip(values, points)]
                text = match.group(1) + ",".join("%.5f" % value for value in values) + match.group(3) + "\n"
                moved.add((pin, related, timing_type, table))
        out.append(text)
    return out, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--raw", required=True, help="model from write_timing_model")
    parser.add_argument("--block", required=True, help="port figures of the block")
    parser.add_argument("--model", required=True, help="port figures of the raw model in the top")
    parser.add_argument("--load", required=True, type=float, help="the SDC's output load, fF")
    parser.add_argument("--max-out", required=True)
    parser.add_argument("--min-out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    block = read_figures(arguments.block)
    model = read_figures(arguments.model)
    if not block or not model:
        sys.exit("views_model: no port figures in %s or %s" % (arguments.block, arguments.model))
    unmatched = sorted(set(block) ^ set(model))
    if unmatched:
        sys.exit("views_model: %d port paths timed in one view only, first %s" % (len(unmatched), unmatched[0]))
    if not any("@" in key[0] for key in block):
        sys.exit("views_model: no port figures at the fit loads in %s" % arguments.block)
    shifts = {key: model[key] - block[key] for key in block}

    with open(arguments.raw) as channel:
        lines = channel.readlines()
    library = re.match(r"library \((\S+)\)", lines[0])
    if not library:
        sys.exit("views_model: %s does not open with a library group" % arguments.raw)

    written = {}
    for which, path, name in ((0, arguments.max_out, library.group(1)),
                              (1, arguments.min_out, library.group(1) + "_min")):
        out, moved = fit(lines, shifts, arguments.load, which)
        out[0] = "library (%s) {\n" % name
        comment = '  comment : "Written by scripts/views_model.py from %s, fitted to the block\'s %s port timing";\n' % (
            arguments.raw.rsplit("/", 1)[-1], "setup" if which == 0 else "hold")
        if out[1].strip().startswith("comment"):
            out[1] = comment
        else:
            out.insert(1, comment)
        with open(path, "w") as channel:
            channel.writelines(out)
        written[path] = moved

    with open(arguments.report, "w") as channel:
        channel.write("# port path, output load, side, slack of the raw model in the top, slack of the block, "
                      "difference (ps)\n")
        for key in sorted(shifts):
            kind, source, target, side = key
            name = source if kind.startswith("port") else "%s -> %s" % (source, target)
            load = float(kind.split("@", 1)[1]) if "@" in kind else arguments.load
            channel.write("%-36s %6.2f fF %s %10.3f %10.3f %9.3f\n" % (name, load, side, model[key], block[key],
                                                                     shifts[key]))
        for path, moved in written.items():
            channel.write("# %s: %d tables moved\n" % (path, len(moved)))
    print("views_model: %d port paths, largest difference %.1f ps; %s" % (
        len(shifts), max(abs(value) for value in shifts.values()), ", ".join(written)))


if __name__ == "__main__":
    main()
