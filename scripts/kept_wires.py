import re
import sys

# usage: kept_wires.py BEFORE.def AFTER.def NET_LIST [NET_LIST ...]
# Compares the routing of every net that the lists leave out, shape by shape.

item = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")
keywords = {"+", ";", "SHAPE", "STRIPE", "MASK", "TAPER", "TAPERRULE", "VIRTUAL", "STYLE"}


def shapes_of(text):
    shapes = set()
    found = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not found:
        return shapes
    for statement in re.split(r"\s(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s", " " + text[found.end() - 1:]):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        layer, _, rest = statement.partition(" ")
        x = y = None
        previous = None
        for match in item.finditer(rest):
            if match.group(1) is not None:
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                if previous is not None and previous != (x, y):
                    shapes.add(("segment", layer) + tuple(sorted([previous, (x, y)])))
                previous = (x, y)
            elif match.group(3) is not None:
                left, bottom, right, top = (int(match.group(index)) for index in range(3, 7))
                shapes.add(("rect", layer, x + left, y + bottom, x + right, y + top))
            elif match.group(7) not in keywords:
                shapes.add(("via", match.group(7), x, y))
    return shapes


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                nets[name] = shapes_of(" ".join(lines))
                name = None
    return nets


before = read_nets(sys.argv[1])
after = read_nets(sys.argv[2])
if not before or not after:
    sys.exit(f"no NETS section read from {sys.argv[1] if not before else sys.argv[2]}")
listed = set()
for list_file in sys.argv[3:]:
    with open(list_file) as file:
        listed.update(file.read().split())

kept = 0
changed = []
for name, shapes in before.items():
    if name in listed or not shapes:
        continue
    if after.get(name) == shapes:
        kept += 1
    else:
        changed.append(name)
print(f"kept wires: {kept} of {kept + len(changed)} routed nets outside the patch unchanged, "
      f"{len(changed)} changed{': ' + ' '.join(changed[:20]) if changed else ''}"
      f"{' ...' if len(changed) > 20 else ''}")
