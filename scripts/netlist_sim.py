import glob
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SEQUENTIAL_OUTPUTS = [
    ("\tbuf (QN, int_fwire_IQN);", "\tbuf #(0.01) (QN, int_fwire_IQN);"),
    ("\tbuf (Q, int_fwire_IQ);", "\tbuf #(0.01) (Q, int_fwire_IQ);"),
]
KIT_CLOCK_GATE = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# wrapper instances in the order of the BIST_FAIL bits, with the macro kind of each
MACROS = [
    ("u_seg_mem0", "fakeregfile_128x64"),
    ("u_seg_mem1", "fakeregfile_128x64"),
    ("u_seg_mem2", "fakeregfile_128x64"),
    ("u_seg_mem3", "fakeregfile_128x64"),
    ("u_cfg_mem", "fakeregfile_32x46"),
    ("u_rlc_state_mem", "fakeregfile_32x46"),
    ("u_deadline_mem", "fakeregfile_32x46"),
    ("u_bitmap_mem", "fakeregfile_64x64"),
    ("u_ingress_fifo_mem", "fakeregfile_64x64"),
    ("u_egress_fifo_mem", "fakeregfile_64x64"),
] + [(f"u_bank_mem{bank}", "fakeram_256x64") for bank in range(8)]
MACRO_SHAPES = {
    "fakeregfile_128x64": (128, 64),
    "fakeregfile_64x64": (64, 64),
    "fakeregfile_32x46": (32, 46),
    "fakeram_256x64": (256, 64),
}


class Check:
    def __init__(self, name):
        self.name = name

    def fail(self, message):
        print(f"FAIL {self.name}: {message}")
        sys.exit(1)

    def run(self, command, log_path, timeout, environment=None):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            self.fail(f"{command[0]} did not finish in {timeout} s, see {log_path}")
        except FileNotFoundError:
            self.fail(f"no {command[0]} on the path")
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        return result

    def start(self, command, log_path, environment=None):
        log = open(log_path, "w")
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True, env=environment)
        except FileNotFoundError:
            self.fail(f"no {command[0]} on the path")

    def wait(self, processes, timeout):
        for process in processes:
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                for other in processes:
                    if other.poll() is None:
                        other.kill()
                command = process.args if isinstance(process.args, str) else " ".join(process.args)
                self.fail(f"'{command[:80]}' did not finish in {timeout} s")

    def require(self, path, what):
        if not os.path.exists(path):
            self.fail(f"no {what} at {path}")


def read_chains(check, path):
    check.require(path, "chain report")
    chains = {}
    positions = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            header = re.match(r"chain (\d+) length (\d+) output_inversion ([01])", line)
            if header:
                chains[int(header.group(1))] = (int(header.group(2)), int(header.group(3)))
            elif len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit():
                name = fields[3].replace("\\", "")
                if not name.endswith("_reg"):
                    check.fail(f"{path} lists {fields[3]}, which is not a register of the netlist")
                positions.append((int(fields[0]), int(fields[1]), int(fields[2]), name[:-len("_reg")]))
    if sorted(chains) != list(range(CHAINS)):
        check.fail(f"{path} describes chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, (length, _) in chains.items():
        listed = sorted(position for owner, position, _, _ in positions if owner == chain)
        if listed != list(range(length)):
            check.fail(f"{path} gives chain {chain} a length of {length} but lists {len(listed)} flops")
    return chains, positions


# Icarus does not time the netlist, so a model can drop its timing section: the specify block
# and the gates that only form its conditions, which are evaluated at every change of a scan
# input. The delayed copies of the inputs then follow the inputs directly.
def without_timing(module):
    head, found, tail = module.partition("\t// Timing\n")
    if not found:
        return module
    declaration = re.search(r"\twire (delayed_[^;]*);", head)
    delayed = [name.strip()[len("delayed_"):] for name in declaration.group(1).split(",")] if declaration else []
    _, found, rest = tail.partition("endspecify\n")
    if not found:
        return module
    return head + "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed) + rest


# the kit's models, renamed for each flavour that the netlist uses
def cell_models(check, netlist, build, timing=True):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    with open(netlist) as handle:
        flavours = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", handle.read())))
    if not flavours:
        check.fail(f"{netlist} holds no ASAP7 cell")
    models = []
    for name in KIT_MODELS:
        path = os.path.join(kit, name)
        if not os.path.exists(path):
            check.fail(f"no cell model at {path}")
        with open(path) as handle:
            text = handle.read()

        # Flop and latch outputs get 10 ps, because in a zero-delay simulation a flop
        # behind fewer clock buffers would otherwise change before its neighbour samples it.
        if "SEQ" in name:
            for old, new in SEQUENTIAL_OUTPUTS:
                if old not in text:
                    check.fail(f"{name} no longer has the output line '{old.strip()}'")
                text = text.replace(old, new)
        if not timing:
            text = "".join(without_timing(part) if part.startswith("module ") else part
                           for part in re.split(r"(?m)^(?=module )", text))

        for flavour in flavours:
            copy = os.path.join(build, "models", name.replace("_RVT_", f"_{flavour}VT_").replace(".v", f"_{flavour}.v"))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy)
    return models


# the rtl instantiates the clock gate cell of the kit
def clock_gate_model(check):
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_CLOCK_GATE)
    check.require(path, "model of the clock gate cell")
    return path


def macro_models(check):
    models = sorted(glob.glob(os.path.join(ROOT, "sim/macros/*.v")))
    if not models:
        check.fail("no macro models in sim/macros")
    return models


def design_files(check):
    path = os.environ.get("DESIGN_JSON", os.path.join(ROOT, "design.json"))
    check.require(path, "design description")
    with open(path) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, name) for name in design["files"]]


# the netlist that the flow wrote beside the database, never older than the database
def netlist_of(check, database):
    netlist = re.sub(r"\.odb$", ".v", database)
    check.require(database, "database")
    check.require(netlist, "netlist")
    if os.path.getmtime(netlist) < os.path.getmtime(database):
        check.fail(f"{netlist} is older than {database}")
    return netlist


# cell instances of a netlist as (master, name, {pin: [nets]}), with escaped names unescaped
def read_netlist(check, netlist):
    with open(netlist) as handle:
        text = handle.read()
    top = re.search(r"^module (\w+)", text, re.M)
    if not top:
        check.fail(f"{netlist} holds no module")
    cells = []
    for master, name, body in re.findall(r"\n (\w+) (\\\S+ |\w+)\s*\((.*?)\);", text, re.S):
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*?)\)", body, re.S):
            nets = [net.strip() for net in connection.strip().strip("{}").split(",")]
            pins[pin] = [net for net in nets if net]
        cells.append((master, name.strip().lstrip("\\"), pins))
    return top.group(1), cells


# a hierarchical reference to a netlist object, escaped where its name needs it
def escaped(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name.lstrip("\\") + " "


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            key = bit if isinstance(bit, int) else f"constant {bit}"
            names.setdefault(key, []).append(name if width == 1 else f"{name}[{offset + position}]")
    return names


# The registers of the rtl, each tied to the netlist flop that holds its value after synthesis
# merged equal registers, or to a constant. Registers that synthesis removed as unobserved have
# neither and may hold any value.
def flop_map(check, netlist_flops, map_dir, lib_dir):
    os.makedirs(map_dir, exist_ok=True)
    files = design_files(check)
    digest = hashlib.sha256()
    for path in files + [os.path.join(ROOT, "scripts/flop_map.tcl"), os.path.abspath(__file__)]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    digest.update("\n".join(sorted(netlist_flops)).encode())
    stamp = os.path.join(map_dir, "inputs.sha256")
    result = os.path.join(map_dir, "map.json")
    if os.path.exists(result) and os.path.exists(stamp):
        with open(stamp) as handle:
            current = handle.read() == digest.hexdigest()
        if current:
            with open(result) as handle:
                return json.load(handle)

    check.require(os.path.join(lib_dir, "done"), "unpacked library folder")
    environment = dict(os.environ, RTL_FILES=" ".join(files), LIB_DIR=lib_dir, MAP_DIR=map_dir,
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    synthesis = check.run(["yosys", "-q", "-c", os.path.join(ROOT, "scripts/flop_map.tcl")],
                          os.path.join(map_dir, "yosys.log"), 1200, environment)
    if synthesis.returncode != 0:
        check.fail(f"yosys could not map the registers, see {map_dir}/yosys.log")

    # registers as written: flop outputs of the processes, then the words of the arrays
    with open(os.path.join(map_dir, "registers.json")) as handle:
        elaborated = json.load(handle)["modules"]["rre"]
    owners = {}
    for name, net in elaborated["netnames"].items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                owners.setdefault(bit, []).append((name, position, len(net["bits"]), net.get("offset", 0)))
    variables = {}
    for cell in elaborated["cells"].values():
        if cell["type"] not in ("$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$aldff"):
            if cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]):
                check.fail(f"the rtl holds a {cell['type']}, which this map does not read")
            continue
        for bit in cell["connections"]["Q"]:
            candidates = owners.get(bit, [])
            if len(candidates) != 1:
                check.fail(f"a register bit of the rtl has {len(candidates)} names")
            name, position, width, offset = candidates[0]
            entry = variables.setdefault(name, {"path": name, "width": width, "element": None, "bits": {}})
            entry["bits"][position] = name if width == 1 else f"{name}[{offset + position}]"
    for name, memory in elaborated.get("memories", {}).items():
        for word in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
            variables[f"{name}[{word}]"] = {"path": name, "width": memory["width"], "element": word,
                                            "bits": {bit: f"{name}[{word}][{bit}]" for bit in range(memory["width"])}}
    for entry in variables.values():
        if not re.fullmatch(r"[A-Za-z_]\w*(\.[A-Za-z_]\w*)*", entry["path"]):
            check.fail(f"the register {entry['path']} has a name that the benches cannot reach")
        if len(entry["bits"]) != entry["width"]:
            check.fail(f"the register {entry['path']} is only partly a register")

    # netlist flops with every register name that synthesis gave their output
    with open(os.path.join(map_dir, "aliases.json")) as handle:
        synthesized = json.load(handle)["modules"]["rre"]
    aliases = bit_names(synthesized)
    # synthesis may widen an array that is only ever written whole words at a time: k words of the
    # rtl become one word of k times the width, the lowest word in the lowest bits (the lag queue's
    # entry states, 12 words of 2 bits, are 3 words of 8). Such names are read back to the rtl's words.
    widened = {}
    for name, memory in elaborated.get("memories", {}).items():
        pattern = re.compile(re.escape(name) + r"\[(\d+)\]\[(\d+)\]")
        seen = [tuple(map(int, found.groups())) for names in aliases.values() for alias in names
                for found in [pattern.fullmatch(alias)] if found]
        if not seen:
            continue
        words = max(word for word, _ in seen) + 1
        bits = max(bit for _, bit in seen) + 1
        if bits == memory["width"]:
            continue
        if bits % memory["width"] or words * bits != memory["size"] * memory["width"] or \
                len(set(seen)) != memory["size"] * memory["width"]:
            check.fail(f"the array {name} of {memory['size']} words of {memory['width']} bits was "
                       f"synthesised as {words} words of {bits} bits, which this map does not read")
        widened[name] = (pattern, bits // memory["width"], memory["width"], memory["start_offset"])
    if widened:
        def narrowed(alias):
            for pattern, factor, width, start in widened.values():
                found = pattern.fullmatch(alias)
                if found:
                    word, bit = map(int, found.groups())
                    base = alias[:alias.index("[")]
                    return f"{base}[{start + word * factor + bit // width}][{bit % width}]"
            return alias
        aliases = {key: [narrowed(alias) for alias in names] for key, names in aliases.items()}
    flops = {}
    for name, cell in synthesized["cells"].items():
        if "DFF" in cell["type"]:
            flops[name.lstrip("\\")[:-len("_reg")]] = aliases.get(cell["connections"]["Q"][0], [])
    with open(os.path.join(map_dir, "flops.txt")) as handle:
        mapped = set(line.strip().split("/", 1)[1][:-len("_reg")] for line in handle if "/" in line)
    if mapped != set(flops):
        check.fail(f"the flop mapping of {map_dir} merged registers after the aliases were taken")
    if set(flops) != set(netlist_flops):
        missing = sorted(set(netlist_flops) - set(flops))[:3]
        extra = sorted(set(flops) - set(netlist_flops))[:3]
        check.fail(f"the netlist's flops differ from a synthesis of the rtl (only in the netlist {missing}, "
                   f"only in the synthesis {extra})")

    index = {name: position for position, name in enumerate(netlist_flops)}
    holder = {}
    for name, names in flops.items():
        for alias in names:
            holder[alias] = index[name]
    constants = {}
    for value in ("0", "1"):
        for alias in aliases.get(f"constant {value}", []):
            constants[alias] = value

    layout = []
    sources = []
    twins = [[] for _ in netlist_flops]
    for key in sorted(variables):
        entry = variables[key]
        layout.append({"path": entry["path"], "element": entry["element"], "width": entry["width"],
                       "first": len(sources)})
        for position in range(entry["width"]):
            name = entry["bits"][position]
            if name in holder:
                twins[holder[name]].append(len(sources))
                sources.append(holder[name])
            else:
                sources.append(constants.get(name))
    orphans = [netlist_flops[position] for position, found in enumerate(twins) if not found]
    if orphans:
        check.fail(f"{len(orphans)} netlist flops have no register in the rtl, for example {orphans[0]}")

    table = {"netlist": list(netlist_flops), "variables": layout, "sources": sources, "twins": twins}
    with open(result, "w") as handle:
        json.dump(table, handle)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return table


# a net as read_netlist gives it: escaped names keep their backslash, bus bits are plain
def net_reference(net):
    return net + " " if net.startswith("\\") else net


# rtl register bit names in the order of a flop map
def register_names(table):
    names = []
    for variable in table["variables"]:
        element = "" if variable["element"] is None else f"[{variable['element']}]"
        for bit in range(variable["width"]):
            names.append(f"{variable['path']}{element}[{bit}]")
    return names


def to_hex(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value |= 1 << position
    return f"{value:x}"


def from_hex(text, width):
    text = text.strip().lower()
    bits = []
    for position in range(width):
        digit = len(text) - 1 - position // 4
        character = text[digit] if digit >= 0 else "0"
        bits.append(None if character in "xz" else (int(character, 16) >> (position % 4)) & 1)
    return bits


# generated tasks that read and write the rtl registers of a flop map, whole variables or array words
def rtl_register_tasks(table):
    lines = [f"localparam int REGISTER_BITS = {len(table['sources'])};", "",
             "task automatic load_registers(input logic [REGISTER_BITS-1:0] state);"]
    references = []
    for variable in table["variables"]:
        element = "" if variable["element"] is None else f"[{variable['element']}]"
        references.append((f"dut.{variable['path']}{element}", variable["first"], variable["width"]))
    lines += [f"  {target} = state[{first} +: {width}];" for target, first, width in references]
    lines += ["endtask", "", "task automatic read_registers(output logic [REGISTER_BITS-1:0] state);"]
    lines += [f"  state[{first} +: {width}] = {target};" for target, first, width in references]
    lines += ["endtask", ""]
    return "\n".join(lines)


# rtl register bits from a netlist state: twins copy their flop, constants keep their value, and
# registers that synthesis removed get the given fill, since nothing observes them
def rtl_registers(table, state, fill):
    registers = []
    for position, source in enumerate(table["sources"]):
        if isinstance(source, int):
            registers.append(state[source])
        elif source in ("0", "1"):
            registers.append(int(source))
        else:
            registers.append(fill[position])
    return registers


# netlist order of an rtl state, each flop from its first twin, and the flops whose twins differ
def netlist_state(table, registers):
    values = []
    disagree = []
    for flop, twins in enumerate(table["twins"]):
        seen = set(registers[twin] for twin in twins)
        if len(seen) > 1:
            disagree.append(flop)
        values.append(registers[twins[0]])
    return values, disagree


# Icarus asks for a cast where a bench loads a register of an enum type from a state vector, and
# has no $cast, so the copies for simulation declare each enum type as its base vector with its
# names as constants of that type; the logic reads the same, and the line numbers stay.
def plain_enums(text):
    def plain(found):
        base, members, name = found.group(1), found.group(2), found.group(3)
        constants = []
        value = 0
        for member in [part.strip() for part in members.split(",") if part.strip()]:
            parts = [part.strip() for part in member.split("=")]
            if len(parts) == 2:
                constants.append(f"{parts[0]} = {parts[1]}")
            else:
                constants.append(f"{parts[0]} = {value}")
                value += 1
            if len(parts) == 2 and re.fullmatch(r"\d+'[dD]\d+", parts[1]):
                value = int(parts[1].split("'")[1][1:]) + 1
        lines = found.group(0).count("\n")
        return f"typedef {base} {name}; localparam {name} {', '.join(constants)};" + "\n" * lines
    return re.sub(r"typedef\s+enum\s+(logic\s*\[[^\]]*\])\s*\{([^}]*)\}\s*(\w+)\s*;", plain, text)


# Icarus leaves an input port unknown when its connection is an expression that names a package
# constant through an import, so the rtl copies for simulation name the package in those places.
def simulation_sources(check, build):
    files = design_files(check)
    package = [path for path in files if path.endswith("_pkg.sv")]
    if len(package) != 1:
        check.fail("the design has no single package file")
    with open(package[0]) as handle:
        package_text = handle.read()
    package_name = re.search(r"^package (\w+);", package_text, re.M).group(1)
    constants = set(re.findall(r"localparam\s+(?:[\w\s]*?(?:\[[^\]]*\]\s*)*)(\w+)\s*=", package_text))
    folder = os.path.join(build, "rtl")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in files:
        with open(path) as handle:
            lines = handle.read().split("\n")
        for number, line in enumerate(lines):
            connection = re.match(r"(\s*\.\w+\s*\()(.*)(\)\s*,?\s*)$", line)
            if connection and re.search(r"[^\w\s]", connection.group(2)):
                expression = re.sub(r"(?<![\w:])(\w+)\b",
                                    lambda found: f"{package_name}::{found.group(1)}"
                                    if found.group(1) in constants else found.group(1), connection.group(2))
                lines[number] = connection.group(1) + expression + connection.group(3)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(plain_enums("\n".join(lines)))
        copies.append(copy)
    return copies
