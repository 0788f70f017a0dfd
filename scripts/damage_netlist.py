import re
import sys

# Every gating cell of one regional gate, u_cell and its clones u_cell_1 and so
# on, becomes a clock buffer from its CLK to its GCLK, so that the whole region
# runs on pix_clk ungated.
source, gate, target = sys.argv[1:4]
with open(source) as file:
    text = file.read()
pattern = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+\s+\\(" + re.escape(gate) + r"\.u_cell(?:_[1-9]\d*)?)\s*\((.*?)\);", re.S)


def bypass(found):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(2)))
    return f"sky130_fd_sc_hd__clkbuf_4 \\{found.group(1)}  (\n    .A({pins['CLK']}),\n    .X({pins['GCLK']})\n  );"


damaged, count = pattern.subn(bypass, text)
if not re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+\\" + re.escape(gate) + r"\.u_cell\s*\(", text):
    sys.exit(f"damage_netlist.py: no gating cell {gate}.u_cell in {source}")
with open(target, "w") as file:
    file.write(damaged)
print(f"damage_netlist.py: {gate} bypassed in {target}, {count} gating cells")
