#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

import liberty_text

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "mbist", "shift"]

# arcs that the interface document gives: each reset straight to the readies it gates
FEED_THROUGH = {
    "axil_rst_n": ["axil_awready", "axil_wready", "axil_arready", "axil_bvalid", "axil_rvalid"],
    "rst_n": ["mac_ready", "dec_valid", "buf_valid", "sts_valid"],
}

# handshake and test ports that must have clocked arcs in the func mode
CLOCKED_INPUTS = ["rst_n", "axil_rst_n", "axi_clk_en", "mac_valid", "mac_desc[127]", "dec_ready", "buf_ready",
                  "sts_ready", "time_base[0]", "axil_awvalid", "axil_awaddr[11]", "axil_wvalid", "axil_wdata[0]",
                  "axil_wstrb[3]", "axil_bready", "axil_arvalid", "axil_araddr[2]", "axil_rready", "bist_start",
                  "scan_in[0]"]
CLOCKED_OUTPUTS = ["mac_ready", "dec_valid", "dec_desc[127]", "buf_valid", "buf_handle[0]", "sts_valid",
                   "sts_data[0]", "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[1]", "axil_arready",
                   "axil_rvalid", "axil_rdata[31]", "axil_rresp[1]", "bist_done", "bist_fail", "scan_out[15]"]

results = []


def result(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} views:{name}: {detail}")


def read(path):
    with open(path) as handle:
        return handle.read()


def netlist_ports(path):
    header = read(path).split("\n wire ", 1)[0]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+);", header, re.M):
        ports += [name] if not width else [f"{name}[{bit}]" for bit in range(int(width) + 1)]
    return ports


# pins of a Liberty cell with their arcs as {related pin: [timing types]}, a mid-table delay of each
# clock arc, and the values of every delay and constraint table by pin, related pin and timing type
def liberty_arcs(text):
    lines = text.split("\n")
    pins = {}
    delays = {}
    tables = {}
    for name, pin in liberty_text.pins(liberty_text.parse(lines)).items():
        arcs = {}
        for timing in pin.find("timing"):
            related = timing.attribute(lines, "related_pin")
            kind = timing.attribute(lines, "timing_type")
            if related and kind:
                arcs.setdefault(related, []).append(kind)
                for group in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    if timing.child(group):
                        tables[(name, related, kind, group)] = liberty_text.table(lines, timing.child(group))[1][1]
                if kind == "rising_edge" and (name, related, kind, "cell_rise") in tables:
                    values = tables[(name, related, kind, "cell_rise")]
                    delays[name] = values[len(values) // 2]
        pins[name] = arcs
    return pins, delays, tables


def kit_conditions(lib_dir, corner):
    text = read(os.path.join(lib_dir, f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib"))
    return (float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1)),
            float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1)))


def check_liberty(views, lib_dir):
    delays = {}
    tables = {}
    for corner, model in [(corner, model) for model in ("", "_early") for corner in CORNERS]:
        name = f"{corner}{model}"
        path = os.path.join(views, f"rre_{name}.lib")
        if not os.path.exists(path):
            result(f"liberty/{name}", False, f"no file at {path}")
            continue
        text = read(path)
        faults = []
        cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
        if not cell or cell.group(1) != "rre":
            faults.append("no cell rre")
        library = re.search(r'^library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
        if not library or library.group(1) != f"rre_{name}":
            faults.append(f"the library is not named rre_{name}")
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        expected = kit_conditions(lib_dir, corner)
        found = (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)
        if found != expected:
            faults.append(f"conditions {found[0]} V {found[1]} C, the kit's {corner} is {expected[0]} V {expected[1]} C")
        pins, delays[name], tables[name] = liberty_arcs(text)
        for source, targets in FEED_THROUGH.items():
            for target in targets:
                if "combinational" not in pins.get(target, {}).get(source, []):
                    faults.append(f"no combinational arc {source} -> {target}")
        for port in CLOCKED_INPUTS:
            kinds = pins.get(port, {}).get("clk", [])
            if "setup_rising" not in kinds or "hold_rising" not in kinds:
                faults.append(f"no setup and hold of {port} at clk")
        for port in CLOCKED_OUTPUTS:
            if "rising_edge" not in pins.get(port, {}).get("clk", []):
                faults.append(f"no clk -> {port}")
        arcs = sum(len(kinds) for arcs in pins.values() for kinds in arcs.values())
        feed = sum(len(targets) for targets in FEED_THROUGH.values())
        detail = f"{len(pins)} pins, {arcs} arcs, {feed} feed-through arcs, {found[0]} V {found[1]} C"

        # The early model has the late one's arcs and constraints, and no delay of it is longer at any
        # load. The smallest margin is reported at the middle of the tables.
        if model and corner in tables:
            late = tables[corner]
            if set(late) != set(tables[name]):
                faults.append(f"{len(set(late) ^ set(tables[name]))} tables differ in kind from the late model's")
            margins = []
            for key, values in sorted(tables[name].items()):
                if key not in late:
                    continue
                if key[3].endswith("_constraint"):
                    if values != late[key]:
                        faults.append(f"{key[2]} of {key[0]} differs from the late model's")
                    continue
                if len(values) != len(late[key]) or any(early > longest for early, longest in zip(values, late[key])):
                    faults.append(f"{key[3]} of {key[0]} from {key[1]} is longer than the late model's")
                    continue
                middle = len(values) // 2
                margins.append(late[key][middle] - values[middle])
            if not margins:
                faults.append("no delay table to hold against the late model")
            else:
                detail += (f", every delay at most the late model's, {sum(margin > 0.0005 for margin in margins)} of "
                           f"{len(margins)} delay tables shorter by up to {max(margins):.1f} ps at mid-table")
        result(f"liberty/{name}", not faults, "; ".join(faults[:6]) if faults else detail)

    # a corner that took another's delays shows as a clock-to-output that is not faster at FF than at TT and SS
    for model in ("", "_early"):
        found = [delays.get(f"{corner}{model}") for corner in CORNERS]
        if None in found:
            continue
        slow, typical, fast = found
        common = sorted(set(slow) & set(typical) & set(fast))
        wrong = [port for port in common if not fast[port] < typical[port] < slow[port]]
        result(f"liberty/corner_order{model}", bool(common) and not wrong,
               f"{len(wrong)} of {len(common)} clock-to-output arcs not ordered FF < TT < SS"
               + (f", for example {wrong[0]}: {fast[wrong[0]]:.1f}, {typical[wrong[0]]:.1f}, "
                  f"{slow[wrong[0]]:.1f} ps" if wrong else ""))


def lef_rectangles(body):
    shapes = []
    for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s+RECT [^;]+;)+)", body):
        for rect in re.findall(r"RECT ([^;]+);", rects):
            shapes.append((layer, tuple(float(value) for value in rect.split())))
    return shapes


# routing layers in order, each with the spacing that a wide shape needs over a run length
def tech_spacing(path):
    text = re.sub(r"#.*", "", read(path))
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        plain = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+) ;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        runs, widest = [0.0], plain[-1:] or [0.0]
        if table:
            words = table.group(1).split("WIDTH")
            runs = [float(value) for value in words[0].split()]
            widest = [float(value) for value in words[-1].split()[1:]]
        layers.setdefault(name, (plain, runs, widest))

    def spacing(layer, run):
        plain, runs, widest = layers[layer]
        column = max(index for index, length in enumerate(runs) if length <= run or index == 0)
        return max(plain + [widest[column]])
    return list(layers), spacing


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, box):
    left, bottom, right, top = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    return (left, bottom, right, top) if left < right and bottom < top else None


# Every pin shape must lie outside the obstructions of its layer by the spacing that the layer's
# table gives a wide shape over the pin's run length, and every routing layer up to the highest pin
# layer must be obstructed everywhere else in the outline. Gaps are the larger of the x and y gaps.
def check_obstructions(text, pins, tech_lef):
    layers, spacing = tech_spacing(tech_lef)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    obstructions = {}
    for layer, rect in lef_rectangles(text.split("\n  OBS\n", 1)[1].split("\n  END\n", 1)[0]):
        obstructions.setdefault(layer, []).append(rect)
    faults = []
    keepouts = {}
    least = {}
    shapes = 0
    for pin, body in pins.items():
        for layer, rect in lef_rectangles(body):
            if layer not in layers:
                faults.append(f"{pin} has a shape on {layer}, which is no routing layer")
                continue
            shapes += 1
            need = spacing(layer, max(rect[2] - rect[0], rect[3] - rect[1]))
            keepouts.setdefault(layer, []).append((rect[0] - need, rect[1] - need, rect[2] + need, rect[3] + need))
            gap = min((max(other[0] - rect[2], rect[0] - other[2], other[1] - rect[3], rect[1] - other[3])
                       for other in obstructions.get(layer, [])), default=None)
            if gap is None:
                continue
            least[layer] = min(least.get(layer, gap), gap)
            if gap <= 0:
                faults.append(f"{pin} on {layer} lies under an obstruction")
            elif gap < need - 0.0005:
                faults.append(f"{pin} on {layer} is {gap:.3f} um from an obstruction, the layer needs {need:.3f} um")
    top = max((layers.index(layer) for layer in keepouts), default=len(layers) - 1)
    outline_area = union_area([outline])
    for layer in layers[:top + 1]:
        if layer not in obstructions:
            faults.append(f"{layer} has no obstruction")
            continue
        pieces = [piece for piece in (clip(rect, outline) for rect in obstructions[layer] + keepouts.get(layer, []))
                  if piece]
        open_area = outline_area - union_area(pieces)
        if open_area > 0.001:
            faults.append(f"{layer} leaves {open_area:.3f} um2 of the outline open outside the pins' keep-outs")
    rects = sum(len(obstructions.get(layer, [])) for layer in layers[:top + 1])
    summary = (f"{shapes} pin shapes clear of the obstructions, least gaps "
               + ", ".join(f"{layer} {gap:.3f}" for layer, gap in sorted(least.items()))
               + f" um; {layers[0]} to {layers[top]} obstructed outside the keep-outs in {rects} rectangles")
    return faults, summary


def check_lef(views, ports, tech_lef):
    path = os.path.join(views, "rre.lef")
    if not os.path.exists(path):
        result("lef", False, f"no file at {path}")
        return
    text = read(path)
    faults = []
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M))
    missing = [port for port in ports if port not in pins]
    if missing:
        faults.append(f"{len(missing)} ports without a pin, for example {missing[0]}")
    straps = {}
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body = pins.get(supply, "")
        layers = re.findall(r"LAYER (\w+) ;((?:\s+RECT [^;]+;)+)", body)
        straps[supply] = sum(len(re.findall("RECT", rects)) for layer, rects in layers if layer == "M9")
        if f"USE {use}" not in body or straps[supply] == 0:
            faults.append(f"{supply} has no {use} pin on M9")
        if any(layer != "M9" for layer, _ in layers):
            faults.append(f"{supply} has pin shapes off M9")
    obstructed = re.findall(r"^    LAYER (\w+) ;", text.split("\n  OBS", 1)[1], re.M) if "\n  OBS" in text else []
    if not obstructed:
        faults.append("no obstructions")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    result("lef", not faults, "; ".join(faults) if faults else
           f"{size.group(1)} x {size.group(2)} um, {len(pins) - 2} signal pins, VDD {straps['VDD']} and VSS "
           f"{straps['VSS']} straps on M9, obstructions on {len(obstructed)} layers")
    if obstructed and size:
        faults, summary = check_obstructions(text, pins, tech_lef)
        result("lef/obstructions", not faults, "; ".join(faults[:6]) + (f"; {len(faults) - 6} more" if len(faults) > 6 else "")
               if faults else summary)


def check_netlists(views):
    final = read(os.path.join(views, "rre.v"))
    synth = read(os.path.join(views, "rre_synth.v"))
    physical = len(re.findall(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s", final, re.M))
    scan = len(re.findall(r"^\s*SDFH\w+\s", final, re.M))
    macros = len(re.findall(r"^\s*fake\w+\s", final, re.M))
    result("netlist/final", physical == 0 and scan > 0 and macros == 18,
           f"{scan} scan flops, {macros} macros, {physical} physical-only cells")
    collars = len(set(re.findall(r"\\(u_\w+)\.u_collar\.", synth)))
    plain = len(re.findall(r"^\s*DFFHQN\w+\s", synth, re.M))
    swapped = len(re.findall(r"^\s*SDF\w+\s", synth, re.M))
    controller = "u_mbist." in synth
    result("netlist/synthesis", collars == 10 and controller and plain > 0 and swapped == 0,
           f"{collars} two-port collars, controller {'in' if controller else 'missing'}, "
           f"{plain} flops not yet swapped, {swapped} scan flops")


def check_spef(views):
    bodies = {}
    for corner in CORNERS:
        path = os.path.join(views, f"rre_{corner}.spef")
        if not os.path.exists(path):
            result(f"spef/{corner}", False, f"no file at {path}")
            continue
        with open(path) as handle:
            head = [handle.readline() for _ in range(12)]
        design = [line for line in head if line.startswith("*DESIGN")]
        ok = bool(design) and '"rre"' in design[0]
        result(f"spef/{corner}", ok, f"{os.path.getsize(path)} bytes" if ok else "the header names no design rre")


# every SDC alone on the final netlist, one session a mode, with nothing unmatched
def check_sdc(views, lib_dir, modes):
    netlist = os.path.join(views, "rre.v")
    libraries = [os.path.join(lib_dir, name) for name in sorted(os.listdir(lib_dir))
                 if "_TT_" in name or name.startswith("fake")]
    for mode in modes:
        path = os.path.join(views, f"rre_{mode}.sdc")
        if not os.path.exists(path):
            result(f"sdc/{mode}", False, f"no file at {path}")
            continue
        text = read(path)
        faults = []
        if re.search(r"^\s*source\b", text, re.M):
            faults.append("sources another file")
        script = "\n".join([f"read_liberty {library}" for library in libraries] + [
            f"read_verilog {netlist}", "link_design rre", 'puts "SDC READ"',
            f'if {{[catch {{read_sdc {path}}} message]}} {{ puts "SDC ERROR $message" }}',
            'puts "SDC DONE"', "report_checks -path_delay max -group_path_count 1 -format end", ""])
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
            handle.write(script)
        try:
            run = subprocess.run(["sta", "-no_init", "-exit", handle.name], capture_output=True, text=True,
                                 timeout=900)
            log = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            log = ""
            faults.append("sta did not finish in 900 s")
        finally:
            os.unlink(handle.name)
        with open(os.path.join(views, f"rre_{mode}.sdc.log"), "w") as handle:
            handle.write(log)
        if "SDC DONE" not in log:
            faults.append("sta stopped before the SDC was read")
        reading = log.split("SDC READ", 1)[-1].split("SDC DONE", 1)[0]
        problems = [line for line in reading.splitlines() if re.search(r"warning|error", line, re.I)]
        faults += problems[:4]
        commands = len(re.findall(r"^\s*[a-z_]+ ", text, re.M))
        result(f"sdc/{mode}", not faults,
               "; ".join(faults) if faults else f"{commands} commands read on {netlist}, nothing unmatched")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--only", default="liberty,lef,netlist,spef,sdc")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    options = parser.parse_args()
    parts = options.only.split(",")
    ports = netlist_ports(os.path.join(options.views, "rre.v")) if {"lef"} & set(parts) else []
    if "liberty" in parts:
        check_liberty(options.views, options.lib_dir)
    if "lef" in parts:
        check_lef(options.views, ports, options.tech_lef)
    if "netlist" in parts:
        check_netlists(options.views)
    if "spef" in parts:
        check_spef(options.views)
    if "sdc" in parts:
        check_sdc(options.views, options.lib_dir, options.modes.split(","))
    failed = results.count(False)
    print(f"views: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
