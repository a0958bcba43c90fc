#!/usr/bin/env python3
"""Functional patch from a database netlist to a resynthesised netlist.

Both netlists are simulated on the same random values of their registers, macro outputs and
input ports. A register, macro pin or output port whose input differs between the two, or that
the new netlist adds, is a changed endpoint. Its cone in the new netlist is copied into the
database only down to nets whose values some database net already has (or its inverse), and the
database cells that then drive nothing are removed. The proof is left to the equivalence check.
"""
import argparse
import fnmatch
import gzip
import hashlib
import json
import pathlib
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# a net whose value is nearly constant over the patterns is never matched
MATCH_MARGIN = 64

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
BUFFER = re.compile(r"^(BUF|HB)")


def parse_liberty(paths):
    """Output functions of each cell, from the attributes in the order that the file gives them."""
    functions = {}
    token = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\bpin\s*\(\s*\"?(\w+)\"?\s*\)"
                       r"|\bdirection\s*:\s*\"?(\w+)|\bfunction\s*:\s*\"([^\"]+)\"")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = pin = direction = None
        for match in token.finditer(text):
            if match.group(1):
                cell, pin, direction = match.group(1), None, None
            elif match.group(2):
                pin, direction = match.group(2), None
            elif match.group(3):
                direction = match.group(3)
            elif cell and pin and direction == "output":
                functions.setdefault(cell, {}).setdefault(pin, match.group(4))
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    source = "lambda " + ", ".join(names) + ": (" + expression + ") & MASK"
    return names, eval(source, {"MASK": MASK})


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports_in = []
        self.ports_out = []
        self.aliases = {}
        self.parse(pathlib.Path(path).read_text())

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:]
        return token.strip()

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
                width = match.group(2)
                for raw in match.group(5).split(","):
                    base = self.name(raw)
                    bits = [base]
                    if width:
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{base}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    if keyword == "input":
                        self.ports_in.extend(bits)
                    elif keyword == "output":
                        self.ports_out.extend(bits)
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement)
                self.aliases[self.name(match.group(1))] = self.name(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement)
            if not match:
                raise SystemExit(f"FAIL: unparsed statement: {statement[:120]}")
            master, instance, connections = match.group(1), self.name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [self.name(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = self.name(net)
            self.cells[instance] = (master, pins)


def constant(net):
    if net in ("1'b0", "1'h0", "0"):
        return 0
    if net in ("1'b1", "1'h1", "1"):
        return MASK
    return None


def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Simulation:
    """Values of every net of a netlist on the shared random leaves."""

    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        compiled = {}
        pending = []
        for port in netlist.ports_in:
            self.values[port] = held.get(port, leaf_value("port:" + port))
            self.driver[port] = ("port", port)
        for instance, (master, pins) in netlist.cells.items():
            base = master.rsplit("_ASAP7", 1)[0]
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (SEQUENTIAL.match(master) and pin in ("QN", "Q", "GCLK")) \
                        or (master.startswith("fake") and "_out" in pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            if master.startswith("TIEHI"):
                for pin, net in pins.items():
                    self.values[net] = MASK
            elif master.startswith("TIELO"):
                for pin, net in pins.items():
                    self.values[net] = 0
            elif SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if self.driver.get(net) == (instance, pin):
                        self.values[net] = leaf_value(f"seq:{instance}/{pin}")
            else:
                if master not in functions:
                    raise SystemExit(f"FAIL: no Liberty function for {master} ({instance})")
                for pin, text in outputs.items():
                    if pin not in pins:
                        continue
                    if (master, pin) not in compiled:
                        compiled[(master, pin)] = compile_function(text)
                    pending.append((instance, pin, pins[pin], compiled[(master, pin)], pins))
        for alias, target in netlist.aliases.items():
            self.driver.setdefault(alias, ("alias", target))
        self.evaluate(pending)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        fixed = constant(net)
        if fixed is not None:
            return fixed
        if net in self.netlist.aliases:
            return self.value(self.netlist.aliases[net])
        return None

    def evaluate(self, pending):
        while pending:
            waiting = []
            for entry in pending:
                instance, pin, out_net, (names, function), pins = entry
                arguments = []
                for name in names:
                    value = self.value(pins.get(name, "1'b0"))
                    if value is None:
                        break
                    arguments.append(value)
                else:
                    self.values[out_net] = function(*arguments)
                    continue
                waiting.append(entry)
            if len(waiting) == len(pending):
                names = ", ".join(entry[0] for entry in waiting[:5])
                raise SystemExit(f"FAIL: {len(waiting)} cells in a loop or undriven, for example {names}")
            pending = waiting


def matchable(value):
    ones = bin(value).count("1")
    return MATCH_MARGIN <= ones <= PATTERNS - MATCH_MARGIN


class Prover:
    """SAT checks of net pairs with ABC, on the cones of both nets down to the shared leaves."""

    def __init__(self, old, new, functions, work):
        self.sims = {"o": old, "n": new}
        self.functions = functions
        self.work = pathlib.Path(work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.tables = {}
        self.count = 0

    def table(self, master, pin):
        if (master, pin) not in self.tables:
            names, function = compile_function(self.functions[master][pin])
            rows = []
            for index in range(1 << len(names)):
                bits = [(index >> position) & 1 for position in range(len(names))]
                if function(*[MASK if bit else 0 for bit in bits]) & 1:
                    rows.append("".join(str(bit) for bit in bits) + " 1")
            self.tables[(master, pin)] = (names, rows)
        return self.tables[(master, pin)]

    def cone(self, side, net, lines, leaves, seen):
        sim = self.sims[side]
        stack = [net]
        while stack:
            net = stack.pop()
            node = f"{side}:{net}"
            if node in seen:
                continue
            seen.add(node)
            fixed = constant(net)
            driver = sim.driver.get(net)
            if fixed is not None or (driver is None and net in sim.values):
                level = fixed if fixed is not None else sim.values[net]
                lines.append(f".names {node}" + ("\n1" if level else ""))
                continue
            if driver is None:
                raise SystemExit(f"FAIL: net {net} has no driver")
            if driver[0] == "alias":
                lines.append(f".names {side}:{driver[1]} {node}\n1 1")
                stack.append(driver[1])
                continue
            if driver[0] == "port":
                leaves.add(f"port:{net}")
                lines.append(f".names port:{net} {node}\n1 1")
                continue
            master, pins = sim.netlist.cells[driver[0]]
            if master.startswith("TIEHI") or master.startswith("TIELO"):
                lines.append(f".names {node}" + ("\n1" if master.startswith("TIEHI") else ""))
                continue
            if SEQUENTIAL.match(master):
                leaf = f"seq:{driver[0]}/{driver[1]}"
                leaves.add(leaf)
                lines.append(f".names {leaf} {node}\n1 1")
                continue
            names, rows = self.table(master, driver[1])
            inputs = [pins.get(name, "1'b0") for name in names]
            lines.append(".names " + " ".join(f"{side}:{i}" for i in inputs) + f" {node}")
            lines.extend(rows)
            stack.extend(inputs)

    def write(self, old_net, new_net, inverted):
        lines, leaves, seen = [], set(), set()
        self.cone("o", old_net, lines, leaves, seen)
        self.cone("n", new_net, lines, leaves, seen)
        self.count += 1
        path = self.work / f"query_{self.count}.blif"
        table = "10 1\n01 1" if not inverted else "11 1\n00 1"
        text = [".model query", ".inputs " + " ".join(sorted(leaves)) if leaves else ".inputs",
                ".outputs miter", *lines, f".names o:{old_net} n:{new_net} miter", table, ".end"]
        path.write_text("\n".join(text) + "\n")
        return path

    def equal(self, pairs):
        """For each (old net, new net, inverted), True when no input tells them apart."""
        if not pairs:
            return []
        paths = [self.write(*pair) for pair in pairs]
        script = "; ".join(f"read_blif {path}; strash; sat -C 1000000" for path in paths)
        import subprocess
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, flags=re.M)
        if result.returncode != 0 or len(verdicts) != len(paths):
            raise SystemExit(f"FAIL: ABC gave {len(verdicts)} verdicts for {len(paths)} checks "
                             f"(exit {result.returncode}): {result.stdout[-500:]}{result.stderr[-500:]}")
        if "UNDECIDED" in verdicts:
            raise SystemExit("FAIL: a check of net equality stayed undecided")
        for path in paths:
            path.unlink()
        return [verdict == "UNSATISFIABLE" for verdict in verdicts]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the database's netlist")
    parser.add_argument("--new", required=True, help="the resynthesised netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="readback")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0 or PORT=1, inputs held in both")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that only the database drives")
    parser.add_argument("--work", required=True, help="folder for the SAT queries")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    held = {}
    for entry in args.hold:
        port, level = entry.split("=")
        held[port] = MASK if level == "1" else 0

    functions = parse_liberty(args.liberty)
    old_netlist = Netlist(args.old)
    new_netlist = Netlist(args.new)
    old = Simulation(old_netlist, functions, held)
    new = Simulation(new_netlist, functions, held)
    prover = Prover(old, new, functions, args.work)

    # database nets by value, a logic cell's net ahead of a buffer's
    by_value = {}
    for net in sorted(old.values, key=lambda net: (BUFFER.match(
            old_netlist.cells.get(old.driver.get(net, ("", ""))[0], ("",))[0]) is not None, net)):
        value = old.values[net]
        if matchable(value) and net in old.driver and old.driver[net][0] != "alias":
            by_value.setdefault(value, net)

    # endpoints: register inputs, macro inputs, output ports
    def endpoints(netlist):
        points = {}
        for instance, (master, pins) in netlist.cells.items():
            if master.startswith(("DFF", "SDF")):
                points[(instance, "D")] = pins.get("D")
            elif master.startswith("fake"):
                for pin, net in pins.items():
                    if "_out" not in pin and "clk" not in pin:
                        points[(instance, pin)] = net
            elif master.startswith("ICG"):
                for pin in ("ENA", "SE"):
                    points[(instance, pin)] = pins.get(pin)
        for port in netlist.ports_out:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
                points[("port", port)] = port
        return points

    old_points = endpoints(old_netlist)
    new_points = endpoints(new_netlist)
    changed = []
    suspects = []
    added_flops = []
    for key, new_net in sorted(new_points.items()):
        new_value = new.value(new_net)
        if new_value is None:
            raise SystemExit(f"FAIL: endpoint {key} of the new netlist has no value")
        if key not in old_points:
            if key[0] in old_netlist.cells:
                raise SystemExit(f"FAIL: {key} exists in the database but is no endpoint there")
            master = new_netlist.cells.get(key[0], ("",))[0]
            if not master.startswith("DFF"):
                raise SystemExit(f"FAIL: new endpoint {key} is not a register ({master})")
            added_flops.append(key[0])
            changed.append(key)
            continue
        if old.value(old_points[key]) != new_value:
            changed.append(key)
        elif not matchable(new_value):
            suspects.append(key)
    proved = prover.equal([(old_points[key], new_points[key], False) for key in suspects])
    changed.extend(key for key, same in zip(suspects, proved) if not same)
    changed.sort(key=lambda key: (key[0] in added_flops, key))
    checked = len(suspects)
    removed_flops = sorted(instance for (instance, pin) in old_points
                           if instance != "port" and (instance, pin) not in new_points
                           and old_netlist.cells[instance][0].startswith(("DFF", "SDF")))
    if removed_flops:
        raise SystemExit(f"FAIL: registers that the new netlist drops are not handled: {removed_flops[:5]}")

    # the patch, from each changed endpoint down to nets that the database has
    added = []
    resolved = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def resolve(net):
        if net in resolved:
            return resolved[net]
        fixed = constant(net)
        if fixed is not None:
            raise SystemExit(f"FAIL: constant {net} in the new cone is not handled")
        value = new.value(net)
        driver = new.driver.get(net)
        if driver and driver[0] == "alias":
            resolved[net] = resolve(driver[1])
            return resolved[net]
        if driver and driver[0] == "port":
            resolved[net] = {"port": net}
            return resolved[net]
        if driver and driver[0] in added_flops:
            resolved[net] = {"new": f"{args.prefix}_q_{driver[0]}"}
            return resolved[net]
        if not matchable(value):
            # a nearly constant net is looked for among the nets of the changed endpoints' old cones
            for candidate in near_cone.get(value, []):
                if prover.equal([(candidate, net, False)])[0]:
                    resolved[net] = {"old": candidate}
                    return resolved[net]
        if matchable(value) and value in by_value and prover.equal([(by_value[value], net, False)])[0]:
            resolved[net] = {"old": by_value[value]}
            return resolved[net]
        inverse = ~value & MASK
        if matchable(value) and inverse in by_value and prover.equal([(by_value[inverse], net, True)])[0]:
            name = new_name("net")
            added.append({"name": new_name("inv"), "master": "INVx1_ASAP7_75t_L",
                          "pins": {"A": {"old": by_value[inverse]}, "Y": {"new": name}}})
            resolved[net] = {"new": name}
            return resolved[net]
        if driver is None:
            raise SystemExit(f"FAIL: net {net} of the new netlist has no driver")
        instance, out_pin = driver
        master, pins = new_netlist.cells[instance]
        if SEQUENTIAL.match(master):
            raise SystemExit(f"FAIL: the cone reaches {master} {instance}, which the database lacks")
        if master.startswith(("TIEHI", "TIELO")):
            name = new_name("net")
            added.append({"name": new_name("tie"), "master": master, "pins": {out_pin: {"new": name}}})
            resolved[net] = {"new": name}
            return resolved[net]
        name = new_name("net")
        resolved[net] = {"new": name}
        cell = {"name": new_name("cell"), "master": master, "pins": {out_pin: {"new": name}}}
        added.append(cell)
        for pin, input_net in sorted(pins.items()):
            if pin != out_pin:
                cell["pins"][pin] = resolve(input_net)
        return resolved[net]

    # nets of the old cones of the changed endpoints, for the nearly constant nets of the new cones
    near_cone = defaultdict(list)
    seen = set()
    stack = [old_points[key] for key in changed if key in old_points]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = old.value(net)
        if value is not None and not matchable(value) and net in old.driver:
            near_cone[value].append(net)
        driver = old.driver.get(net)
        if driver and driver[0] not in ("port", "alias") and not SEQUENTIAL.match(old_netlist.cells[driver[0]][0]):
            stack.extend(pin_net for pin, pin_net in old_netlist.cells[driver[0]][1].items() if pin != driver[1])
    for value in near_cone:
        near_cone[value].sort(key=lambda net: (BUFFER.match(old_netlist.cells[old.driver[net][0]][0]
                                                            if old.driver[net][0] in old_netlist.cells else "")
                                               is not None, net))

    # A changed register that the database has keeps its old input where the new one is the old
    # one with a term added: N = O & M or N = O | M (either inverted), M a net of the new cone that
    # depends on an added register. The term with the fewest unmatched nets in its cone is taken.
    added_q = {net for net, driver in new.driver.items() if driver[0] in added_flops}

    def new_cone(net):
        nets, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            driver = new.driver.get(current)
            if driver and driver[0] not in ("port", "alias") and driver[0] in new_netlist.cells \
                    and not SEQUENTIAL.match(new_netlist.cells[driver[0]][0]):
                stack.extend(n for p, n in new_netlist.cells[driver[0]][1].items() if p != driver[1])
        return nets

    def unmatched(net):
        return sum(1 for n in new_cone(net) if new.value(n) is not None
                   and not (matchable(new.value(n)) and new.value(n) in by_value))

    def compose(key):
        old_net = old_points[key]
        old_value = old.value(old_net)
        new_net = new_points[key]
        new_value = new.value(new_net)
        candidates = []
        for net in new_cone(new_net):
            if net == new_net or not (new_cone(net) & added_q):
                continue
            value = new.value(net)
            if value is None:
                continue
            for inverted in (False, True):
                term = (~value & MASK) if inverted else value
                for operator in ("and", "or"):
                    joined = (old_value & term) if operator == "and" else (old_value | term)
                    if joined == new_value:
                        candidates.append((unmatched(net), net, inverted, operator))
        for cost, net, inverted, operator in sorted(candidates):
            lines, leaves, seen = [], set(), set()
            prover.cone("o", old_net, lines, leaves, seen)
            prover.cone("n", new_net, lines, leaves, seen)
            prover.cone("n", net, lines, leaves, seen)
            gate = "11 1" if operator == "and" else "1- 1\n-1 1"
            term_row = "0" if inverted else "1"
            prover.count += 1
            path = prover.work / f"query_{prover.count}.blif"
            text = [".model query", ".inputs " + " ".join(sorted(leaves)), ".outputs miter", *lines,
                    f".names n:{net} term", f"{term_row} 1",
                    f".names o:{old_net} term joined", gate,
                    f".names joined n:{new_net} miter", "10 1\n01 1", ".end"]
            path.write_text("\n".join(text) + "\n")
            result = __import__("subprocess").run(["yosys-abc", "-c", f"read_blif {path}; strash; sat -C 1000000"],
                                                  capture_output=True, text=True)
            verdict = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, flags=re.M)
            if verdict == ["UNDECIDED"] or not verdict:
                raise SystemExit(f"FAIL: the composition check of {key} gave no verdict")
            path.unlink()
            if verdict == ["UNSATISFIABLE"]:
                return net, inverted, operator
        return None

    connections = []
    flops = []
    for key in changed:
        instance, pin = key
        composed = compose(key) if key in old_points and instance != "port" else None
        if composed:
            net, inverted, operator = composed
            term = resolve(net)
            if inverted:
                name = new_name("net")
                added.append({"name": new_name("inv"), "master": "INVx1_ASAP7_75t_L",
                              "pins": {"A": term, "Y": {"new": name}}})
                term = {"new": name}
            name = new_name("net")
            master = "AND2x2_ASAP7_75t_L" if operator == "and" else "OR2x2_ASAP7_75t_L"
            old_net = old_points[key]
            added.append({"name": new_name("join"), "master": master,
                          "pins": {"A": {"old": old_net}, "B": term, "Y": {"new": name}}})
            connections.append({"instance": instance, "pin": pin, "net": {"new": name},
                                "endpoint": f"{instance}/{pin}", "composed": operator})
            continue
        target = resolve(new_points[key])
        if instance in added_flops:
            flops.append({"name": instance, "master": args.flop, "D": target,
                          "QN": {"new": f"{args.prefix}_q_{instance}"}})
            continue
        if instance == "port":
            raise SystemExit(f"FAIL: output port {pin} changes, which a patch of cells cannot do here")
        # a chain of single-load buffers ahead of the pin (hold buffers) is kept
        point = (instance, pin)
        while True:
            net = old_netlist.cells[point[0]][1][point[1]]
            driver = old.driver.get(net)
            if driver is None or driver[0] in ("port", "alias") or len(old.loads[net]) != 1:
                break
            master = old_netlist.cells[driver[0]][0]
            if not BUFFER.match(master):
                break
            point = (driver[0], "A")
        connections.append({"instance": point[0], "pin": point[1], "net": target,
                            "endpoint": f"{instance}/{pin}"})

    # database cells left without a load
    loads = {net: set(entries) for net, entries in old.loads.items()}
    for connection in connections:
        old_net = old_netlist.cells[connection["instance"]][1][connection["pin"]]
        loads[old_net].discard((connection["instance"], connection["pin"]))
    used_old = set()

    def mark(reference):
        if "old" in reference:
            used_old.add(reference["old"])

    for cell in added:
        for reference in cell["pins"].values():
            mark(reference)
    for connection in connections:
        mark(connection["net"])
    for flop in flops:
        mark(flop["D"])
    removed = []
    work = [old_netlist.cells[c["instance"]][1][c["pin"]] for c in connections]
    while work:
        net = work.pop()
        if loads.get(net) or net in used_old or net in old_netlist.ports_out:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] in ("port", "alias"):
            continue
        instance = driver[0]
        master, pins = old_netlist.cells[instance]
        if SEQUENTIAL.match(master) or instance in removed:
            continue
        removed.append(instance)
        for pin, input_net in pins.items():
            if pin != driver[1]:
                loads[input_net].discard((instance, pin))
                work.append(input_net)

    patch = {"changed_endpoints": [f"{i}/{p}" for i, p in changed], "added_flops": flops,
             "added_cells": added, "connections": connections, "removed_cells": sorted(removed)}
    pathlib.Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    lines = [
        f"patterns {PATTERNS}, database nets {len(old.values)}, new nets {len(new.values)}",
        f"endpoints with equal but nearly constant values, proved by SAT: {checked}",
        f"SAT checks {prover.count}",
        f"changed endpoints {len(changed)}: " + ", ".join(patch["changed_endpoints"]),
        f"added registers {len(flops)}: " + ", ".join(flop["name"] for flop in flops),
        f"added cells {len(added)}, reconnected pins {len(connections)}, removed cells {len(removed)}",
    ]
    masters = defaultdict(int)
    for cell in added:
        masters[cell["master"]] += 1
    lines.append("added masters: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    for connection in connections:
        lines.append(f"reconnect {connection['instance']}/{connection['pin']} "
                     f"(for {connection['endpoint']}) to {json.dumps(connection['net'])}")
    for instance in removed:
        lines.append(f"remove {instance} {old_netlist.cells[instance][0]}")
    pathlib.Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    if not changed:
        raise SystemExit("FAIL: the netlists do not differ at any endpoint")
    print("PASS: patch written")


if __name__ == "__main__":
    main()
