import re
import sys

FLOP = re.compile(r"(s?)(e?)df([xrsb])([tb])([pn])_\d+")
GATE = re.compile(r"(s?)dlclkp_\d+")
SEQUENTIAL = re.compile(r"(s?e?df|s?dl[^y])")


def flop(name, delay, scan, enable, control, outputs, edge):
    clock = "CLK" if edge == "p" else "CLK_N"
    ports = ["Q"] + (["Q_N"] if outputs == "b" else []) + [clock, "D"]
    ports += ["DE"] if enable else []
    ports += ["SCD", "SCE"] if scan else []
    ports += {"r": ["RESET_B"], "s": ["SET_B"], "b": ["SET_B", "RESET_B"], "x": []}[control]
    data = "D"
    if enable:
        data = "(DE ? D : state)"
    if scan:
        data = f"(SCE ? SCD : {data})"
    events = [("posedge " if edge == "p" else "negedge ") + clock]
    events += ["negedge " + port for port in ("RESET_B", "SET_B") if port in ports]
    lines = [f"module sky130_fd_sc_hd__{name} ({', '.join(ports)});"]
    lines.append("  output Q;")
    if outputs == "b":
        lines.append("  output Q_N;")
    lines += [f"  input {port};" for port in ports if port not in ("Q", "Q_N")]
    lines.append("  reg state;")
    lines.append(f"  always @({' or '.join(events)})")
    branches = [(f"!{port}", value) for port, value in (("RESET_B", "1'b0"), ("SET_B", "1'b1")) if port in ports]
    for index, (condition, value) in enumerate(branches):
        lines.append(f"    {'else if' if index else 'if'} ({condition}) state <= {delay}{value};")
    lines.append(f"    {'else ' if branches else ''}state <= {delay}{data};")
    lines.append("  assign Q = state;")
    if outputs == "b":
        lines.append("  assign Q_N = ~state;")
    lines.append("endmodule")
    return lines


def gate(name, scan):
    ports = ["GCLK", "GATE", "CLK"] + (["SCE"] if scan else [])
    enable = "GATE | SCE" if scan else "GATE"
    return [
        f"module sky130_fd_sc_hd__{name} ({', '.join(ports)});",
        "  output GCLK;",
        *[f"  input {port};" for port in ports[1:]],
        "  reg open;",
        "  always @(*)",
        f"    if (!CLK) open = {enable};",
        "  assign GCLK = CLK & open;",
        "endmodule",
    ]


# Verilator runs the kit's edge-triggered primitives as if they were open, so a
# kit flop passes its input straight on. Each sequential cell of the netlist gets
# a plain model instead, and its guard keeps the kit's model out. An optional
# clock-to-output delay in ns keeps a zero-delay clock tree from racing the data.
def main():
    netlist, output = sys.argv[1:3]
    delay = f"#{sys.argv[3]} " if len(sys.argv) > 3 else ""
    with open(netlist) as file:
        cells = sorted(set(re.findall(r"\bsky130_fd_sc_hd__(\w+)", file.read())))
    lines = []
    for name in cells:
        if match := FLOP.fullmatch(name):
            model = flop(name, delay, *match.groups())
        elif match := GATE.fullmatch(name):
            model = gate(name, match.group(1))
        elif SEQUENTIAL.match(name):
            sys.exit(f"cell_models.py: no model for the sequential cell sky130_fd_sc_hd__{name}")
        else:
            continue
        lines.append(f"`define SKY130_FD_SC_HD__{name.upper()}_V")
        lines += model
    with open(output, "w") as file:
        file.write("\n".join(["`timescale 1ns/1ps"] + lines) + "\n")
    print(f"cell_models.py: {sum(line.startswith('module') for line in lines)} sequential cells modelled")


main()
