import re
import sys

source, log, netlist, target, scope = sys.argv[1:6]
with open(log) as file:
    found = re.search(r"^power: activity from (\d+) ps", file.read(), re.M)
if not found:
    sys.exit(f"saif_window.py: {log} gives no start of the activity window")
start = int(found.group(1))

# NET ACTIVITY
# The bench traces the nets of the netlist module only, since tracing every cell
# port costs most of the build. A SAIF that Verilator opens late still spans the
# run from time zero, and it books the time before the opening as T0 of every net.
# Taking that time off DURATION and each T0 leaves the activity of the window alone.
STATE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")
header = []
duration = None
path = []
nets = {}
with open(source) as file:
    for line in file:
        text = line.strip()
        if text.startswith("(INSTANCE "):
            path.append(text.split(None, 1)[1])
        elif text == "(NET":
            path.append(None)
        elif text == ")":
            if path:
                path.pop()
        elif text.startswith("(DURATION "):
            duration = int(text[len("(DURATION "):-1]) - start
        elif text.startswith("(TIMESCALE ") and text != "(TIMESCALE 1ps)":
            sys.exit(f"saif_window.py: {source} is not in ps but {text}")
        elif found := STATE.fullmatch(text):
            if "/".join(path[:-1]) == scope:
                name, *counts = found.groups()
                counts = [int(count) for count in counts]
                counts[0] -= start
                if counts[0] < 0:
                    sys.exit(f"saif_window.py: T0 of {name} is shorter than the window's start {start}")
                nets[name.replace("\\", "")] = counts
        elif not path and text.startswith("(") and not text.startswith("(SAIFILE"):
            header.append(text)
if duration is None or duration <= 0:
    sys.exit(f"saif_window.py: {source} has no duration after {start} ps")
if not nets:
    sys.exit(f"saif_window.py: {source} has no nets in {scope}")

# CONNECTIONS
# write_verilog names every bit of a bus pin in a concatenation, most significant first.
with open(netlist) as file:
    text = file.read()


def bare(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


ports = []
for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):0\]\s+)?([^;]+);", text, re.M):
    for name in names.split(","):
        name = bare(name)
        ports += [f"{name}[{bit}]" for bit in range(int(width), -1, -1)] if width else [name]

instances = {}
for name, body in re.findall(r"^\s*sky130\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        value = value.strip()
        bits = [bare(bit) for bit in value.strip("{}").split(",")] if value.startswith("{") else [bare(value)]
        if any(":" in bit for bit in bits):
            sys.exit(f"saif_window.py: {name} pin {pin} is connected to a part select, {value}")
        if len(bits) == 1 and not value.startswith("{"):
            pins[pin] = bits[0]
        else:
            pins.update({f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)})
    instances[bare(name)] = pins

# PIN ACTIVITY
# OpenSTA takes SAIF activity on pins only, and its SAIF reader refuses a divider
# inside a name, so each instance name is nested at its dividers. A scope holds
# the activity of its pins and its child scopes.
root = ({}, {})
full = partial = none = 0
missing = set()
for name, pins in instances.items():
    scope_pins, children = root
    for level in name.split("/"):
        scope_pins, children = children.setdefault(level, ({}, {}))
    for pin, net in pins.items():
        if net in nets:
            scope_pins[pin] = nets[net]
        else:
            missing.add(net)
    given = sum(net in nets for net in pins.values())
    if given == len(pins):
        full += 1
    elif given:
        partial += 1
    else:
        none += 1


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def state(indent, name, counts):
    values = " ".join(f"({key} {value})" for key, value in zip(("T0", "T1", "TZ", "TX", "TB", "TC"), counts))
    return f"{indent}({escaped(name)} {values})"


def scope_lines(node, depth):
    pins, children = node
    indent = " " * depth
    lines = []
    if pins:
        lines += [f"{indent}(NET"] + [state(indent + " ", pin, counts) for pin, counts in pins.items()] + [f"{indent})"]
    for name, child in children.items():
        lines += [f"{indent}(INSTANCE {escaped(name)}"] + scope_lines(child, depth + 1) + [f"{indent})"]
    return lines


# SAIF FOR OPENSTA
lines = ["(SAIFILE"] + [line for line in header if not line.startswith("(DURATION")] + [f"(DURATION {duration})"]
levels = scope.split("/")
for depth, level in enumerate(levels):
    lines.append(" " * (depth + 1) + f"(INSTANCE {escaped(level)}")
top = ({port: nets[port] for port in ports if port in nets}, root[1])
lines += scope_lines(top, len(levels) + 1)
lines += [" " * depth + ")" for depth in range(len(levels), 0, -1)] + [")"]
with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")

print(f"saif_window.py: window from {start} ps, {len(nets)} nets in {scope}")
print(f"saif_window.py: {len(instances)} instances of {netlist}, {full} with activity on every pin, "
      f"{partial} on some pins, {none} on none")
if missing:
    print(f"saif_window.py: {len(missing)} connected nets have no activity, for example {', '.join(sorted(missing)[:5])}")
