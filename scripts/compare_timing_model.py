#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

GROUPS = [("mac_", "mac"), ("dec_", "dec"), ("buf_", "buf"), ("sts_", "sts"), ("axil_rst_n", "reset"),
          ("axil_", "axil"), ("time_base", "time_base"), ("rst_n", "reset"), ("axi_clk_en", "reset"),
          ("bist_", "test"), ("scan_", "test")]

# sign-off's own port figures agree with the flat session to its rounding
SAME = 0.05


def fail(message):
    print(f"FAIL timing_model: {message}")
    sys.exit(1)


def group_of(port):
    for prefix, name in GROUPS:
        if port.startswith(prefix):
            return name
    return "other"


def read(path):
    if not os.path.exists(path):
        fail(f"no file at {path}")
    with open(path) as handle:
        return handle.read()


# the flat timing of the final layout as sign-off sets it up, ports and the budgets' reference registers
def flat_timing(options, corner, spef):
    path = os.path.join(options.work, f"flat_{corner}.txt")
    if not (options.reuse and os.path.exists(path)):
        environment = dict(os.environ, VIEW_DB=options.db, LIB_DIR=options.lib_dir, PORT_CORNER=corner,
                           PORT_SPEF=spef, PORT_SDC="flow/sdc/rre_func.sdc", PORT_TIMING=path)
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(options.threads),
                              "scripts/port_timing.tcl"], capture_output=True, text=True, env=environment)
        with open(os.path.join(options.work, f"flat_{corner}.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        if run.returncode != 0 or "PASS port_timing" not in run.stdout:
            fail(f"the flat session at {corner} failed, see {options.work}/flat_{corner}.log")
    references = {}
    ports = {}
    clock_pin = None
    for line in read(path).splitlines():
        fields = line.split()
        if fields[0] == "reference":
            references[fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "clock_port":
            clock_pin = (float(fields[3]), float(fields[4]))
        elif fields[0] == "port":
            ports[fields[1]] = {"direction": fields[2],
                                "setup": None if fields[3] == "-" else float(fields[3]),
                                "hold": None if fields[4] == "-" else float(fields[4])}
        elif fields[0] == "launched":
            ports[fields[1]]["launched_setup"] = None if fields[2] == "-" else float(fields[2])
            ports[fields[1]]["launched_hold"] = None if fields[3] == "-" else float(fields[3])
    if clock_pin is None or "clk" not in references:
        fail(f"{path} gives no clock arrival")
    return references, clock_pin, ports


# sign-off's records: every output's worst slack, and the endpoints at which an input is the worst start
def signoff_records(timing_dir, corner):
    tsv = os.path.join(timing_dir, "func", corner, "sta.tsv")
    outputs = {}
    inputs = {}
    references = {}
    for line in read(tsv).splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            references[fields[1]] = fields[2]
        if fields[0] != "slack":
            continue
        check = "setup" if fields[1] == "max" else "hold"
        slack = float(fields[4]) * 1000.0
        if fields[3] == "1":
            outputs[(fields[5], check)] = slack
        elif "/" not in fields[6]:
            key = (fields[6], check)
            inputs[key] = min(slack, inputs.get(key, slack))
    if not outputs:
        fail(f"{tsv} holds no output slack")
    return outputs, inputs, references


# port budgets from sign-off's effective constraints: {port: {clock, min, max}} for inputs and outputs
def budgets(timing_dir, corner):
    found = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*"
                         r"\[get_ports \{(\S+)\}\]$")
    for line in read(os.path.join(timing_dir, "func", corner, "effective.sdc")).splitlines():
        match = pattern.match(line)
        if match:
            kind, value, clock, side, port = match.groups()
            entry = found.setdefault(port, {"kind": kind, "clock": clock})
            entry[side] = float(value) * 1000.0
    if not found:
        fail(f"no port budget in sign-off's effective constraints at {corner}")
    return found


def wrapper(netlist, path):
    header = read(netlist).split("\n wire ", 1)[0]
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:0\])?\s*(\w+);", header, re.M)
    with open(path, "w") as handle:
        handle.write(f"module rre_chip ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        handle.write(f"  rre u_rre ({', '.join(f'.{name}({name})' for _, _, name in ports)});\nendmodule\n")


# The model in a chip-level session with sign-off's budgets, each counted from its reference register's
# arrival at the corner, and the clock reaching the model's pin as it reaches the block's first buffer.
# The late library times setup and the early one hold. The inputs get no driving cell, because the
# model's figures include the one that sign-off assumes.
def model_timing(options, corner, references, clock_pin, budget, ports):
    results = {}
    for clock, period in (("clk", 1176.0), ("axi_clk", 2352.0)):
        late, early = references[clock]
        lines = [f"read_liberty -max {os.path.join(options.views, f'rre_{corner}.lib')}",
                 f"read_liberty -min {os.path.join(options.views, f'rre_{corner}_early.lib')}",
                 f"read_verilog {os.path.join(options.work, 'rre_chip.v')}", "link_design rre_chip",
                 f"create_clock -name clk -period {period} [get_ports clk]",
                 f"set_clock_latency -source -late {clock_pin[0]} [get_clocks clk]",
                 f"set_clock_latency -source -early {clock_pin[1]} [get_clocks clk]", "set_propagated_clock [get_clocks clk]",
                 "set_clock_uncertainty -setup 35 [get_clocks clk]", "set_clock_uncertainty -hold 8 [get_clocks clk]",
                 "set_load 3 [all_outputs]"]
        chosen = sorted(port for port, entry in budget.items() if entry["clock"] == clock)
        for port in chosen:
            entry = budget[port]
            # the clock's source latency, the pin's arrival, counts into every port delay
            if entry["kind"] == "input":
                lines.append(f"set_input_delay -max {entry['max'] + late - clock_pin[0]} -clock clk [get_ports {{{port}}}]")
                lines.append(f"set_input_delay -min {entry['min'] + early - clock_pin[1]} -clock clk [get_ports {{{port}}}]")
            else:
                lines.append(f"set_output_delay -max {entry['max'] - late + clock_pin[1]} -clock clk [get_ports {{{port}}}]")
                lines.append(f"set_output_delay -min {entry['min'] - early + clock_pin[0]} -clock clk [get_ports {{{port}}}]")
        for port in chosen:
            side = "-from" if budget[port]["kind"] == "input" else "-to"
            for check, delay in (("setup", "max"), ("hold", "min")):
                lines.append(f"set slacks [lmap path [find_timing_paths {side} [get_ports {{{port}}}] -path_delay {delay}] "
                             "{get_property $path slack}]")
                lines.append(f'if {{[llength $slacks]}} {{ puts "MODEL {port} {check} [tcl::mathfunc::min {{*}}$slacks]" }}')
            # paths that the clock launches, for an output that an input also reaches
            if "launched_setup" not in ports.get(port, {}):
                continue
            for check, delay in (("launched_setup", "max"), ("launched_hold", "min")):
                lines.append("set slacks [list]")
                lines.append(f"foreach path [find_timing_paths -to [get_ports {{{port}}}] -path_delay {delay} "
                             "-group_path_count 50 -endpoint_path_count 50] {")
                lines.append("  if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} "
                             "{ lappend slacks [get_property $path slack] }")
                lines.append("}")
                lines.append(f'if {{[llength $slacks]}} {{ puts "MODEL {port} {check} [tcl::mathfunc::min {{*}}$slacks]" }}')
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=options.work, delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
        run = subprocess.run(["sta", "-no_init", "-exit", handle.name], capture_output=True, text=True)
        os.unlink(handle.name)
        with open(os.path.join(options.work, f"model_{corner}_{clock}.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        if run.returncode != 0 or re.search(r"^Error", run.stdout + run.stderr, re.M):
            fail(f"the model session at {corner} failed, see {options.work}/model_{corner}_{clock}.log")
        for port, check, slack in re.findall(r"^MODEL (\S+) (\w+) (\S+)$", run.stdout, re.M):
            results[(port, check)] = float(slack)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same database")
    parser.add_argument("--db", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="keep flat figures already in the work folder")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    wrapper(os.path.join(options.views, "rre.v"), os.path.join(options.work, "rre_chip.v"))
    timing_dir = os.path.join(options.signoff, "timing")

    rows = []
    faults = []
    for corner in options.corners.split(","):
        spef = os.path.join(options.signoff, "parasitics", f"{corner}.spef")
        outputs, inputs, signoff_references = signoff_records(timing_dir, corner)
        references, clock_pin, flat = flat_timing(options, corner, spef)
        budget = budgets(timing_dir, corner)

        # the flat session must be sign-off's: the same slack wherever sign-off records a port's
        agree = 0
        for key, slack in list(outputs.items()) + list(inputs.items()):
            port, check = key
            mine = flat.get(port, {}).get(check)
            exact = key in outputs
            if mine is None or (abs(mine - slack) > SAME if exact else mine > slack + SAME):
                faults.append(f"{corner} {port} {check}: flat {mine} ps, sign-off records {slack:.3f} ps")
            agree += 1
        model = model_timing(options, corner, references, clock_pin, budget, flat)
        for port in sorted(budget, key=lambda name: (group_of(name), name)):
            for check in ("setup", "hold", "launched_setup", "launched_hold"):
                flat_slack = flat.get(port, {}).get(check)
                model_slack = model.get((port, check))
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    faults.append(f"{corner} {port} {check}: timed in {'the model' if flat_slack is None else 'sign-off'} only")
                    continue
                recorded = outputs.get((port, check), inputs.get((port, check)))
                source = "record" if recorded is not None and abs(recorded - flat_slack) <= SAME else "flat"
                rows.append((corner, group_of(port), port, check, flat_slack, model_slack, source))
        print(f"note: {corner}: {agree} port figures of sign-off's record agree with the flat session, references "
              f"{' '.join(f'{clock} {pin}' for clock, pin in sorted(signoff_references.items()))}")

    # Setup rows hold the late figures and hold rows the early ones. A model figure is optimistic
    # where its slack is larger than sign-off's: a late clock to output that is shorter or a setup
    # need that is smaller, an early clock to output that is longer or a hold need that is smaller.
    with open(options.report, "w") as report:
        report.write("# a positive difference is optimistic: the model leaves more slack than sign-off\n")
        report.write("corner group port check signoff_ps model_ps difference_ps source\n")
        for corner, group, port, check, flat_slack, model_slack, source in rows:
            report.write(f"{corner} {group} {port} {check} {flat_slack:.2f} {model_slack:.2f} "
                         f"{model_slack - flat_slack:+.2f} {source}\n")
        report.write("\ncorner group check ports worst_signoff_ps worst_model_ps least_difference_ps largest_difference_ps\n")
        summary = {}
        for corner, group, port, check, flat_slack, model_slack, source in rows:
            entry = summary.setdefault((corner, group, check), [0, flat_slack, model_slack, None, None])
            difference = model_slack - flat_slack
            entry[0] += 1
            entry[1] = min(entry[1], flat_slack)
            entry[2] = min(entry[2], model_slack)
            entry[3] = difference if entry[3] is None else min(entry[3], difference)
            entry[4] = difference if entry[4] is None else max(entry[4], difference)
        for (corner, group, check), (count, worst_flat, worst_model, least, largest) in summary.items():
            report.write(f"{corner} {group} {check} {count} {worst_flat:.2f} {worst_model:.2f} {least:+.2f} {largest:+.2f}\n")

    # the model may be more pessimistic than sign-off, and optimistic by the tolerance at most
    off = [row for row in rows if row[5] - row[4] > options.tolerance_ps]
    for corner, group, port, check, flat_slack, model_slack, source in off[:6]:
        launched = check.startswith("launched_")
        faults.append(f"{corner} {port} {check.replace('launched_', '')}: model {model_slack:.2f} ps, "
                      f"sign-off {flat_slack:.2f} ps{' (from the clock)' if launched else ''}")
    parts = []
    for check, label in (("setup", "late"), ("hold", "early")):
        differences = [row[5] - row[4] for row in rows if row[3] in (check, f"launched_{check}")]
        if not differences:
            faults.append(f"no {label} figure compared")
            continue
        parts.append(f"{len(differences)} {label} figures from {min(differences):+.2f} to {max(differences):+.2f} ps")
    detail = (f"{' and '.join(parts)} of sign-off's at {options.corners}, {len(off)} optimistic by more than "
              f"{options.tolerance_ps:g} ps; table in {options.report}")
    if faults:
        print(f"FAIL timing_model: {detail}; " + "; ".join(faults[:6]))
        sys.exit(1)
    print(f"PASS timing_model: {detail}")


if __name__ == "__main__":
    main()
