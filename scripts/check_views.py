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
    "rst_n": ["mac_ready"],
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


# pins of a Liberty cell with their arcs as {related pin: [timing types]}, and a mid-table delay of each clock arc
def liberty_arcs(text):
    lines = text.split("\n")
    pins = {}
    delays = {}
    for name, pin in liberty_text.pins(liberty_text.parse(lines)).items():
        arcs = {}
        for timing in pin.find("timing"):
            related = timing.attribute(lines, "related_pin")
            kind = timing.attribute(lines, "timing_type")
            if related and kind:
                arcs.setdefault(related, []).append(kind)
                rise = timing.child("cell_rise")
                if kind == "rising_edge" and rise:
                    values = liberty_text.table(lines, rise)[1][1]
                    delays[name] = values[len(values) // 2]
        pins[name] = arcs
    return pins, delays


def kit_conditions(lib_dir, corner):
    text = read(os.path.join(lib_dir, f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib"))
    return (float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1)),
            float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1)))


def check_liberty(views, lib_dir):
    delays = {}
    for corner in CORNERS:
        path = os.path.join(views, f"rre_{corner}.lib")
        if not os.path.exists(path):
            result(f"liberty/{corner}", False, f"no file at {path}")
            continue
        text = read(path)
        faults = []
        cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
        if not cell or cell.group(1) != "rre":
            faults.append("no cell rre")
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        expected = kit_conditions(lib_dir, corner)
        found = (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)
        if found != expected:
            faults.append(f"conditions {found[0]} V {found[1]} C, the kit's {corner} is {expected[0]} V {expected[1]} C")
        pins, delays[corner] = liberty_arcs(text)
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
        result(f"liberty/{corner}", not faults,
               "; ".join(faults[:6]) if faults else
               f"{len(pins)} pins, {arcs} arcs, {feed} feed-through arcs, {found[0]} V {found[1]} C")

    # a corner that took another's delays shows as a clock-to-output that is not faster at FF than at TT and SS
    if all(corner in delays for corner in CORNERS):
        common = sorted(set(delays["SS"]) & set(delays["TT"]) & set(delays["FF"]))
        wrong = [port for port in common if not delays["FF"][port] < delays["TT"][port] < delays["SS"][port]]
        result("liberty/corner_order", bool(common) and not wrong,
               f"{len(wrong)} of {len(common)} clock-to-output arcs not ordered FF < TT < SS"
               + (f", for example {wrong[0]}: {delays['FF'][wrong[0]]:.1f}, {delays['TT'][wrong[0]]:.1f}, "
                  f"{delays['SS'][wrong[0]]:.1f} ps" if wrong else ""))


def check_lef(views, ports):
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
    options = parser.parse_args()
    parts = options.only.split(",")
    ports = netlist_ports(os.path.join(options.views, "rre.v")) if {"lef"} & set(parts) else []
    if "liberty" in parts:
        check_liberty(options.views, options.lib_dir)
    if "lef" in parts:
        check_lef(options.views, ports)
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
