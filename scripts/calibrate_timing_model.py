#!/usr/bin/env python3
import argparse
import re
import sys

import liberty_text


def fail(message):
    print(f"FAIL timing_model: {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, direction, clock, name, value = line.split()
            figures[(port, name)] = float(value)
    return figures


def write_values(lines, number, values):
    text = ",".join(f"{value:.5f}" for value in values)
    lines[number] = re.sub(r'values\("[^"]*"\)', f'values("{text}")', lines[number])


# the figure that sets each arc of the model, late or early
def figure_of(name, kind, related, early):
    if kind in ("setup_rising", "hold_rising"):
        return (name, kind.split("_")[0]), ("rise_constraint", "fall_constraint")
    if kind == "rising_edge":
        return (name, "clock_to_output_min" if early else "clock_to_output_max"), ("cell_rise", "cell_fall")
    if kind == "combinational":
        return (name, f"{'min_' if early else ''}from_{related}"), ("cell_rise", "cell_fall")
    return None, None


# OpenSTA's model keeps its pins, capacitances, slews and table slopes; its setup, hold and delay
# figures are set to those of the flat layout, timed at the load that the constraints give.
# Input constraints are scalars, so each gets the worse of its rise and fall figure. The late
# model takes the longest delays and the early one the shortest, each at the worse transition.
def calibrate(raw, figures, load, early):
    lines = list(raw)
    used = set()
    faults = []
    shifts = []
    for name, pin in liberty_text.pins(liberty_text.parse(lines)).items():
        for timing in pin.find("timing"):
            kind = timing.attribute(lines, "timing_type")
            related = timing.attribute(lines, "related_pin")
            key, tables = figure_of(name, kind, related, early)
            if key is None:
                continue
            if key not in figures:
                faults.append(f"the model has {kind} on {name} from {related}, the layout no {key[1]} figure for it")
                continue
            used.add(key)
            found = [liberty_text.table(lines, group) for group in (timing.child(table) for table in tables) if group]
            if len(found) != 2:
                faults.append(f"{kind} on {name} lacks a table")
                continue
            if kind.endswith("_rising"):
                for index, (number, values) in found:
                    write_values(lines, number, [figures[key]] * len(values))
                continue

            # a timer looks the table up at the outside load plus the pin's own capacitance
            net_load = load + float(pin.attribute(lines, "capacitance") or 0.0)
            at_load = [liberty_text.at(index, values, net_load) for index, (number, values) in found]
            shift = figures[key] - (min(at_load) if early else max(at_load))
            shifts.append(shift)
            for index, (number, values) in found:
                write_values(lines, number, [value + shift for value in values])
    return lines, used, faults, shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--sdc", required=True, help="the constraint file that sets the output load")
    parser.add_argument("--out", required=True)
    parser.add_argument("--early-out", required=True)
    options = parser.parse_args()

    with open(options.sdc) as handle:
        load = re.search(r"^set_load (\S+) \[all_outputs\]", handle.read(), re.M)
    if not load:
        fail(f"{options.sdc} sets no load on the outputs")
    load = float(load.group(1))
    with open(options.raw) as handle:
        raw = handle.read().split("\n")
    figures = read_figures(options.figures)

    late, late_used, faults, late_shifts = calibrate(raw, figures, load, False)
    early, early_used, early_faults, early_shifts = calibrate(raw, figures, load, True)
    faults += [fault for fault in early_faults if fault not in faults]
    for port, name in sorted(set(figures) - late_used - early_used):
        faults.append(f"{port} has a {name} figure and no arc in the model")
    if not late_shifts or not early_shifts:
        faults.append("the model has no delay arc")
    if faults:
        fail("; ".join(faults[:6]) + (f"; {len(faults) - 6} more" if len(faults) > 6 else ""))

    # the early model is a library of its own, so that a timer can read it as the minimum library
    library = re.compile(r"^library\s*\(\s*\"?(\w+)\"?\s*\)")
    number = next((index for index, line in enumerate(early) if library.match(line)), None)
    if number is None:
        fail(f"{options.raw} has no library line")
    name = library.match(early[number]).group(1)
    early[number] = library.sub(f"library ({name}_early)", early[number])

    for path, lines in ((options.out, late), (options.early_out, early)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
    print(f"PASS timing_model: {len(late_used)} arcs of {options.out} and {len(early_used)} of {options.early_out} "
          f"set from {options.figures}, late delay tables moved by {min(late_shifts):+.1f} to "
          f"{max(late_shifts):+.1f} ps and early ones by {min(early_shifts):+.1f} to {max(early_shifts):+.1f} ps "
          f"at {load:g} fF")


if __name__ == "__main__":
    main()
