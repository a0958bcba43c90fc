import re

HEADER = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")


class Group:
    def __init__(self, kind, name, first, parent):
        self.kind = kind
        self.name = name
        self.first = first
        self.last = None
        self.parent = parent
        self.children = []

    def find(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.find(kind)

    def child(self, kind):
        return next((child for child in self.children if child.kind == kind), None)

    def attribute(self, lines, name):
        inner = set()
        for child in self.children:
            inner.update(range(child.first, child.last + 1))
        for number in range(self.first + 1, self.last):
            if number in inner:
                continue
            match = re.match(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;', lines[number])
            if match:
                return match.group(1)
        return None


# groups of a Liberty file by their braces, with the line span of each
def parse(lines):
    root = Group("file", "", -1, None)
    current = root
    for number, line in enumerate(lines):
        header = HEADER.match(line)
        if header:
            group = Group(header.group(1), header.group(2), number, current)
            current.children.append(group)
            current = group
        elif CLOSE.match(line):
            if current is root:
                raise ValueError(f"line {number + 1}: a brace closes no group")
            current.last = number
            current = current.parent
    if current is not root:
        raise ValueError("a group is not closed")
    root.last = len(lines)
    return root


def numbers(text):
    return [float(value) for value in text.split(",")]


# index_1 and values of a one-dimensional or scalar table
def table(lines, group):
    index = None
    values = None
    for number in range(group.first + 1, group.last):
        found = re.search(r'index_1\("([^"]*)"\)', lines[number])
        if found:
            index = numbers(found.group(1))
        found = re.search(r'values\("([^"]*)"\)', lines[number])
        if found:
            values = (number, numbers(found.group(1)))
    return index, values


def at(index, values, load):
    if index is None:
        return values[0]
    if load <= index[0]:
        position = 0
    elif load >= index[-1]:
        position = len(index) - 2
    else:
        position = max(step for step in range(len(index) - 1) if index[step] <= load)
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


def pins(root):
    return {pin.name: pin for pin in root.find("pin")}
