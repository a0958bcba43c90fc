#!/usr/bin/env python3
import re
import sys


def cell_span(text, name):
    found = re.search(r"\n (\w+) \\" + re.escape(name) + r" \s*\(", text)
    if not found:
        sys.exit(f"no cell {name} in the netlist")
    end = text.index(");", found.end())
    return found.start(), end + 2


# one pin of one cell tied to a constant
def tie_pin(text, cell, pin, value):
    start, end = cell_span(text, cell)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", body)
    if count != 1:
        sys.exit(f"{cell} has no single pin {pin}")
    return text[:start] + changed + text[end:]


def pin_net(text, cell, pin):
    start, end = cell_span(text, cell)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"{cell} has no pin {pin}")
    return found.group(1).strip()


# every load of a flop's output except the scan path, tied to a constant: the scan inputs of the
# chain and a buffer or inverter of the chain that drives a scan input stay connected
def cut_loads(text, cell, value):
    net = pin_net(text, cell, "QN")
    pattern = re.compile(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)")
    scan_inputs = set(found.strip() for found in re.findall(r"\.SI\(([^()]*)\)", text))
    count = 0

    def chain_cell(position):
        start = text.rindex(";\n", 0, position)
        end = text.index(");", position)
        output = re.search(r"\.Y\(([^()]*)\)", text[start:end])
        return output is not None and output.group(1).strip() in scan_inputs

    def replace(found):
        nonlocal count
        if found.group(1) in ("SI", "QN") or chain_cell(found.start()):
            return found.group(0)
        count += 1
        return f".{found.group(1)}({value})"

    text = pattern.sub(replace, text)
    if count == 0:
        sys.exit(f"{cell} drives no logic")
    return text


# a register stage in front of the read pins of a macro, as if its collar took a cycle
def delay_read(text, macro):
    start, end = cell_span(text, macro)
    body = text[start:end]
    clock = pin_net(text, macro, "rclk")
    clock = clock + " " if clock.startswith("\\") else clock
    added = []
    declared = []
    index = [0]

    def stage(net):
        net = net + " " if net.startswith("\\") else net
        number = index[0]
        index[0] += 1
        inverted = f"fault_read_n{number}"
        delayed = f"fault_read_q{number}"
        declared.append(f" wire {inverted};\n wire {delayed};\n")
        added.append(f" DFFHQNx1_ASAP7_75t_L fault_read_flop{number} (.CLK({clock}),\n    .D({net}),\n    .QN({inverted}));\n"
                     f" INVx1_ASAP7_75t_L fault_read_inverter{number} (.A({inverted}),\n    .Y({delayed}));\n")
        return delayed

    for pin in ("ren_in", "raddr_in"):
        found = re.search(r"\." + pin + r"\((\{[^}]*\}|[^()]*)\)", body)
        if not found:
            sys.exit(f"{macro} has no pin {pin}")
        nets = [net.strip() for net in found.group(1).strip("{}").split(",")]
        replaced = ", ".join(stage(net) for net in nets)
        body = body.replace(found.group(0), f".{pin}({{{replaced}}})" if len(nets) > 1 else f".{pin}({replaced})")
    text = text[:start + 1] + "".join(added) + body[1:] + text[end:]
    header = text.index(";\n", text.index("module ")) + 2
    return text[:header] + "".join(declared) + text[header:]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: damage_netlist.py CASE NETLIST DAMAGED")
    case, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    if case == "scan_capture":
        # the observe path of one bitmap bit, and the bypass register of one bank, whose own ten bits
        # (enable, write and address) are all cut, so that whichever of them the pattern loads with a
        # 1 shows the cut
        text = tie_pin(text, "u_bitmap_mem.u_collar.capture_q[5]_reg", "D", "1'b1")
        for bit in range(10):
            text = cut_loads(text, f"u_bank_mem3.capture_q[{bit}]_reg", "1'b1")
    elif case == "mbist_results":
        # the fail flag of bank 5 never sets
        text = tie_pin(text, "u_bank_mem5.fail_q_reg", "D", "1'b0")
    elif case == "memory_latency":
        # the bitmap macro sees its read enable and address a cycle late
        text = delay_read(text, "u_bitmap_mem.u_macro")
    else:
        sys.exit(f"unknown case {case}")

    with open(target, "w") as handle:
        handle.write(text)


main()
