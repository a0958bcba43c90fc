#!/usr/bin/env python3
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import liberty_text


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def drop_group(text, pin_name, related, kind):
    lines = text.split("\n")
    pin = liberty_text.pins(liberty_text.parse(lines))[pin_name]
    for timing in pin.find("timing"):
        if timing.attribute(lines, "related_pin") == related and timing.attribute(lines, "timing_type") == kind:
            del lines[timing.first:timing.last + 1]
            return "\n".join(lines)
    raise SystemExit(f"no {kind} arc from {related} on {pin_name}")


# a rectangle of the obstruction over the first shape of a pin, on the pin's layer
def block_pin(text, pin_name):
    body = re.search(rf"^  PIN {re.escape(pin_name)}\n(.*?)^  END {re.escape(pin_name)}\n", text, re.S | re.M)
    if not body:
        raise SystemExit(f"no pin {pin_name} in the LEF")
    layer, rect = re.search(r"LAYER (\S+) ;\s+RECT ([^;]+);", body.group(1)).groups()
    head, obstruction = text.split("\n  OBS\n", 1)
    damaged = re.sub(rf"^(    LAYER {layer} ;\n)", rf"\1     RECT {rect.strip()} ;\n", obstruction, count=1, flags=re.M)
    if damaged == obstruction:
        raise SystemExit(f"no obstruction on {layer}")
    return head + "\n  OBS\n" + damaged


# every delay or constraint table of one arc moved by a number of picoseconds
def move_arc(text, pin_name, kind, picoseconds):
    lines = text.split("\n")
    pin = liberty_text.pins(liberty_text.parse(lines))[pin_name]
    for timing in pin.find("timing"):
        if timing.attribute(lines, "related_pin") == "clk" and timing.attribute(lines, "timing_type") == kind:
            for group in timing.children:
                if group.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    number, values = liberty_text.table(lines, group)[1]
                    moved = ",".join(f"{value + picoseconds:.5f}" for value in values)
                    lines[number] = re.sub(r'values\("[^"]*"\)', f'values("{moved}")', lines[number])
            return "\n".join(lines)
    raise SystemExit(f"no {kind} arc from clk on {pin_name}")


# each case copies what its check reads into its own folder and damages one thing
def main():
    case, views, out = sys.argv[1:4]
    os.makedirs(out, exist_ok=True)
    for name in ("rre_SS.lib", "rre_TT.lib", "rre_FF.lib", "rre_SS_early.lib", "rre_TT_early.lib", "rre_FF_early.lib",
                 "rre.lef", "rre.v", "rre_synth.v", "rre_func.sdc"):
        shutil.copy(os.path.join(views, name), os.path.join(out, name))

    if case == "feed_through":
        path = os.path.join(out, "rre_TT.lib")
        write(path, drop_group(read(path), "axil_wready", "axil_rst_n", "combinational"))
    elif case == "corner_leak":
        shutil.copy(os.path.join(views, "rre_SS.lib"), os.path.join(out, "rre_FF.lib"))
    elif case == "lef_straps":
        path = os.path.join(out, "rre.lef")
        text = read(path)
        damaged = re.sub(r"(  PIN VDD\n.*?)    PORT\n.*?    END\n", r"\1", text, count=1, flags=re.S)
        if damaged == text:
            raise SystemExit("no VDD port in the LEF")
        write(path, damaged)
    elif case == "lef_pin_blocked":
        path = os.path.join(out, "rre.lef")
        write(path, block_pin(read(path), "mac_valid"))
    elif case == "lef_strap_blocked":
        path = os.path.join(out, "rre.lef")
        write(path, block_pin(read(path), "VDD"))
    elif case == "sdc_unmatched":
        path = os.path.join(out, "rre_func.sdc")
        write(path, read(path) + "set_false_path -from [get_ports mac_valid_typo]\n")
    elif case == "netlist_physical":
        path = os.path.join(out, "rre.v")
        text = read(path)
        write(path, text.replace("\nendmodule", "\n FILLER_ASAP7_75t_R left_filler ();\nendmodule", 1))
    elif case == "model_shifted":
        path = os.path.join(out, "rre_SS.lib")
        lines = read(path).split("\n")
        for name, pin in liberty_text.pins(liberty_text.parse(lines)).items():
            for timing in pin.find("timing"):
                if timing.attribute(lines, "timing_type") == "setup_rising":
                    for group in timing.children:
                        number, values = liberty_text.table(lines, group)[1]
                        lines[number] = re.sub(r'values\("[^"]*"\)', f'values("{values[0] - 50.0:.5f}")', lines[number])
        write(path, "\n".join(lines))
    elif case == "model_early_output":
        path = os.path.join(out, "rre_SS_early.lib")
        write(path, move_arc(read(path), "dec_valid", "rising_edge", 30.0))
    elif case == "model_early_input":
        path = os.path.join(out, "rre_SS_early.lib")
        write(path, move_arc(read(path), "mac_valid", "hold_rising", -30.0))
    else:
        raise SystemExit(f"unknown case {case}")


if __name__ == "__main__":
    main()
