import re
import sys

# The gating cell of one regional gate becomes a clock buffer from its CLK to its
# GCLK, so that region's flops run on pix_clk ungated.
source, gate, target = sys.argv[1:4]
with open(source) as file:
    text = file.read()
pattern = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+\s+\\" + re.escape(gate) + r"\.u_cell\s*\((.*?)\);", re.S)
found = pattern.search(text)
if not found:
    sys.exit(f"damage_netlist.py: no gating cell {gate}.u_cell in {source}")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(1)))
buffer = f"sky130_fd_sc_hd__clkbuf_4 \\{gate}.u_cell  (\n    .A({pins['CLK']}),\n    .X({pins['GCLK']})\n  );"
with open(target, "w") as file:
    file.write(text[:found.start()] + buffer + text[found.end():])
print(f"damage_netlist.py: {gate} bypassed in {target}")
