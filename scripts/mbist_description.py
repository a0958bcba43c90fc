#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

MACRO_COUNT = 18


def fail(message):
    print(f"FAIL mbist_description: {message}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"no file at {path}")
    with open(path) as handle:
        return handle.read()


# wrapper instances of the top and the collar_fail bit that each drives
def fail_bits(top):
    bits = {}
    for match in re.finditer(r"^\s*(rre_mem_\w+)\s+(u_\w+)\s*\((.*?)\);", top, re.S | re.M):
        module, instance, body = match.groups()
        bit = re.search(r"\.bist_fail\s*\(\s*collar_fail\[(\d+)\]\s*\)", body)
        if not bit:
            fail(f"{instance} drives no collar_fail bit")
        number = int(bit.group(1))
        if number in bits:
            fail(f"collar_fail[{number}] is driven by {bits[number][1]} and {instance}")
        bits[number] = (module, instance)
    return bits


def macro_of(wrapper):
    found = re.search(r"^\s*(fake\w+)\s+(u_\w+)\s*\(", wrapper, re.M)
    if not found:
        fail("a memory wrapper instantiates no macro")
    size = re.search(r"_(\d+)x(\d+)$", found.group(1))
    if not size:
        fail(f"the macro name {found.group(1)} gives no rows and width")
    return found.group(1), found.group(2), int(size.group(1)), int(size.group(2))


# the interface document's list of BIST_FAIL bits, for example "0 to 3 segment table, 4 configuration"
def uses(interface):
    section = re.search(r"^Memory BIST\n-+\n(.*?)(?:\n\S[^\n]*\n-+\n|\Z)", interface, re.S | re.M)
    if not section:
        fail("the interface document has no section Memory BIST")
    text = " ".join(section.group(1).split())
    listing = re.search(r"BIST_FAIL bits: (.*?)\.(?:\s|$)", text)
    if not listing:
        fail("the section Memory BIST of the interface document lists no BIST_FAIL bits")
    found = {}
    for item in listing.group(1).split(", "):
        parsed = re.fullmatch(r"(\d+)(?: to (\d+))? (.+)", item.strip())
        if not parsed:
            fail(f"unread item '{item}' in the interface document's BIST_FAIL bits")
        first = int(parsed.group(1))
        last = int(parsed.group(2) or first)
        for bit in range(first, last + 1):
            found[bit] = (parsed.group(3), bit - first if last > first else None)
    return found


def bench_figure(log_path):
    log = read(log_path)
    lines = log.splitlines()
    figure = re.findall(r"^FIGURE mbist_cycles (\d+)$", log, re.M)
    if len(figure) != 1:
        fail(f"{log_path} gives {len(figure)} FIGURE mbist_cycles lines, not one")
    if "BENCH PASS" not in lines or "BENCH FAIL" in log or "%Error" in log:
        fail(f"the bench run in {log_path} did not pass")
    command_path = log_path + ".cmd"
    command = read(command_path).strip() if os.path.exists(command_path) else ""
    if "+test=mbist" not in command:
        fail(f"{command_path} does not show a +test=mbist run")
    return int(figure[0]), command


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    top = read("rtl/rre.sv")
    controller = read("rtl/rre_mbist.sv")
    netlist = read(options.netlist)
    bits = fail_bits(top)
    described = uses(read("doc/interface.rst"))
    if sorted(bits) != list(range(MACRO_COUNT)):
        fail(f"collar_fail bits {sorted(bits)} are not 0 to {MACRO_COUNT - 1}")
    if sorted(described) != list(range(MACRO_COUNT)):
        fail(f"the interface document names bits {sorted(described)}, not 0 to {MACRO_COUNT - 1}")

    # the controller walks one address counter over 256 rows for every macro
    address = re.search(r"output logic \[(\d+):0\]\s+bist_address", controller)
    if not address:
        fail("rtl/rre_mbist.sv has no bist_address output")
    rows_walked = 2 ** (int(address.group(1)) + 1)
    elements = re.findall(r"localparam logic \[2:0\] (\w+)\s*=\s*3'd(\d+);", controller)
    if [name for name, _ in sorted(elements, key=lambda item: int(item[1]))] != [
            "WRITE_ZERO", "UP_READ_ZERO", "UP_READ_ONE", "DOWN_READ_ZERO", "DOWN_READ_ONE", "READ_ZERO"]:
        fail("the march elements of rtl/rre_mbist.sv are not those of March C-")

    macros = []
    netlist_masters = {instance: master for master, instance in re.findall(r"^\s*(fake\w+)\s+\\(u_\w+)\.u_macro\s", netlist, re.M)}
    for bit in range(MACRO_COUNT):
        module, instance = bits[bit]
        master, macro, rows, width = macro_of(read(f"rtl/{module}.sv"))
        if netlist_masters.get(instance) != master:
            fail(f"{options.netlist} has no {master} {instance}.{macro}")
        use, unit = described[bit]
        if unit is not None:
            numbered = re.fullmatch(r"(.*?)s? (\d+) to \d+", use)
            use = f"{numbered.group(1)} {int(numbered.group(2)) + unit}" if numbered else f"{use} {unit}"
        macros.append({
            "bist_fail_bit": bit,
            "use": use,
            "wrapper": instance,
            "instance": f"{instance}.{macro}",
            "macro": master,
            "rows": rows,
            "width": width,
            "rows_tested": min(rows, rows_walked),
            "group": 0,
        })
    if len(netlist_masters) != MACRO_COUNT:
        fail(f"{options.netlist} holds {len(netlist_masters)} macros, not {MACRO_COUNT}")

    cycles, command = bench_figure(options.bench_log)
    operations = 2 * 10 * rows_walked
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()

    description = {
        "design": "rre",
        "sources": commit or "unknown",
        "netlist": options.netlist,
        "algorithm": {
            "name": "March C-",
            "elements": ["up(w0)", "up(r0,w1)", "up(r1,w0)", "down(r0,w1)", "down(r1,w0)", "up(r0)"],
            "operations_per_row": 10,
            "backgrounds": [
                {"pass": 1, "zero": "every bit 0", "one": "every bit 1"},
                {"pass": 2, "zero": "bits 10 repeated from the top bit (0xAAAA...)",
                 "one": "bits 01 repeated from the top bit (0x5555...)"},
            ],
            "clock": "clk",
            "speed": "at the core clock, 850 MHz",
        },
        "groups": [{
            "group": 0,
            "macros": [macro["instance"] for macro in macros],
            "rows_walked": rows_walked,
            "note": "one address counter for all 18 macros at once; a macro with fewer rows skips the addresses beyond its depth",
        }],
        "cycles": {
            "operations": operations,
            "measured_to_bist_done": cycles,
            "run": command,
            "log": options.bench_log,
        },
        "procedure": [
            "hold rst_n low, set bist_mode 1 with test_mode 0 and scan_en 0",
            "release rst_n, then pulse bist_start high for one clk cycle",
            f"wait for bist_done, {cycles} cycles after bist_start in the bench; bist_fail is valid with it",
            "hold rst_n low alone with axil_rst_n high, set bist_mode 0; both resets low together would clear the result",
            "release rst_n, wait for the AXI4-Lite readies, read BIST_STATUS at 0x010 and BIST_FAIL at 0x014",
        ],
        "status": {
            "ports": {"bist_done": "march ended", "bist_fail": "OR of the BIST_FAIL bits"},
            "registers": {"BIST_STATUS": "0x010, bit 0 done, bit 1 fail", "BIST_FAIL": "0x014, bits 17:0, one a macro"},
            "cleared_by": "bist_start, or rst_n and axil_rst_n low together; kept through rst_n alone",
        },
        "macros": macros,
    }
    with open(options.json, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")

    with open(options.summary, "w") as handle:
        handle.write(f"{'bit':>3}  {'instance':<26} {'macro':<20} {'rows':>4} {'width':>5}  use\n")
        for macro in macros:
            handle.write(f"{macro['bist_fail_bit']:>3}  {macro['instance']:<26} {macro['macro']:<20} "
                         f"{macro['rows']:>4} {macro['width']:>5}  {macro['use']}\n")
        handle.write(f"\n{operations} operations, {cycles} cycles from bist_start to bist_done ({command})\n")

    print(f"PASS mbist_description: {MACRO_COUNT} macros in one group, March C- over {rows_walked} rows twice, "
          f"{cycles} cycles to bist_done in {options.bench_log}")


if __name__ == "__main__":
    main()
