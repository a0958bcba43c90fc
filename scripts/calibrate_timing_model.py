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


# OpenSTA's model keeps its pins, capacitances, slews and table slopes; its setup, hold and delay
# figures are set to those of the flat layout, timed at the load that the constraints give.
# Input constraints are scalars, so each gets the worse of its rise and fall figure.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--sdc", required=True, help="the constraint file that sets the output load")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.sdc) as handle:
        load = re.search(r"^set_load (\S+) \[all_outputs\]", handle.read(), re.M)
    if not load:
        fail(f"{options.sdc} sets no load on the outputs")
    load = float(load.group(1))
    with open(options.raw) as handle:
        lines = handle.read().split("\n")
    figures = read_figures(options.figures)
    used = set()
    faults = []
    changed = 0
    shifts = []

    for name, pin in liberty_text.pins(liberty_text.parse(lines)).items():
        for timing in pin.find("timing"):
            kind = timing.attribute(lines, "timing_type")
            related = timing.attribute(lines, "related_pin")
            if kind in ("setup_rising", "hold_rising"):
                key = (name, kind.split("_")[0])
                tables = ("rise_constraint", "fall_constraint")
            elif kind == "rising_edge":
                key = (name, "clock_to_output_max")
                tables = ("cell_rise", "cell_fall")
            elif kind == "combinational":
                key = (name, f"from_{related}")
                tables = ("cell_rise", "cell_fall")
            else:
                continue
            if key not in figures:
                faults.append(f"the model has {kind} on {name} from {related}, the layout no figure for it")
                continue
            used.add(key)
            found = [liberty_text.table(lines, group) for group in (timing.child(table) for table in tables) if group]
            if len(found) != 2:
                faults.append(f"{kind} on {name} lacks a table")
                continue
            if kind.endswith("_rising"):
                for index, (number, values) in found:
                    write_values(lines, number, [figures[key]] * len(values))
            else:
                # a timer looks the table up at the outside load plus the pin's own capacitance
                net_load = load + float(pin.attribute(lines, "capacitance") or 0.0)
                shift = figures[key] - max(liberty_text.at(index, values, net_load) for index, (number, values) in found)
                shifts.append(shift)
                for index, (number, values) in found:
                    write_values(lines, number, [value + shift for value in values])
            changed += 1

    modelled = {key for key in figures if key[1] != "clock_to_output_min"}
    for port, name in sorted(modelled - used):
        faults.append(f"{port} has a {name} figure and no arc in the model")
    if faults:
        fail("; ".join(faults[:6]) + (f"; {len(faults) - 6} more" if len(faults) > 6 else ""))

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"PASS timing_model: {changed} arcs of {options.out} set from {options.figures}, delay tables moved by "
          f"{min(shifts):+.1f} to {max(shifts):+.1f} ps at {load:g} fF")


if __name__ == "__main__":
    main()
