"""Delay, slew and power of the kit's clock cells, from one Liberty file.

usage: clock_cells.py LIBERTY PERIOD_NS SLEW_NS LOAD_PF [LOAD_PF ...]
       clock_cells.py LIBERTY PERIOD_NS SLEW_NS --slew OUTPUT_SLEW_NS

For every clock buffer, clock inverter, clock delay buffer and delay gate of
the library, prints at the given input slew and each load: the cell's delay
and output slew (mean of rise and fall), the internal energy of one clock
cycle (a rise and a fall at the output) and the power that it and the load's
own switching take at the given clock period, with the input capacitance,
the Liberty limit on load and the leakage. With --slew it prints instead the
largest load at which each cell's output slew stays within the given figure. The clock tree plan in the
specification quotes these figures at ss; the script reads only the Liberty
and fails on a cell or a table that it cannot find.
"""
import re
import sys

CELLS = ["clkbuf_1", "clkbuf_2", "clkbuf_4", "clkbuf_8", "clkbuf_16",
         "clkinv_1", "clkinv_2", "clkinv_4", "clkinv_8", "clkinv_16",
         "clkdlybuf4s15_1", "clkdlybuf4s18_1", "clkdlybuf4s25_1", "clkdlybuf4s50_1",
         "clkdlybuf4s15_2", "clkdlybuf4s50_2",
         "dlygate4sd1_1", "dlygate4sd2_1", "dlygate4sd3_1",
         "dlymetal6s2s_1", "dlymetal6s4s_1", "dlymetal6s6s_1"]


def fail(text):
    print(f"FAIL clock_cells: {text}")
    sys.exit(1)


def block(text, start):
    """The text of the braced group that opens at or after START."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def table(group, name):
    match = re.search(name + r'\s*\("[^"]*"\)\s*\{', group)
    if not match:
        fail(f"no table {name}")
    body = block(group, match.start())
    index_1 = numbers(re.search(r'index_1\s*\("([^"]*)"\)', body).group(1))
    index_2 = numbers(re.search(r'index_2\s*\("([^"]*)"\)', body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1).replace("\\", ""))
    if len(values) != len(index_1) * len(index_2):
        fail(f"table {name} has {len(values)} values for {len(index_1)} x {len(index_2)}")
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def between(axis, value):
    """Index of the lower grid point and the weight of the upper one (extrapolating at the ends)."""
    low = max(0, min(len(axis) - 2, max(i for i in range(len(axis)) if axis[i] <= value) if value >= axis[0] else 0))
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(tab, slew, load):
    index_1, index_2, rows = tab
    row, row_weight = between(index_1, slew)
    column, column_weight = between(index_2, load)

    def at(r):
        return rows[r][column] + column_weight * (rows[r][column + 1] - rows[r][column])
    return at(row) + row_weight * (at(row + 1) - at(row))


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip().splitlines()[2])
    path, period, slew = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    slew_bound = float(sys.argv[5]) if sys.argv[4] == "--slew" else None
    loads = [] if slew_bound is not None else [float(value) for value in sys.argv[4:]]
    with open(path) as handle:
        text = handle.read()
    voltage = float(re.search(r"nom_voltage\s*:\s*([0-9.]+)", text).group(1))
    frequency = 1.0 / period
    print(f"# {path}, {voltage} V, clock period {period} ns, input slew {slew} ns")
    print("# cell              in_pF  max_pF  leak_nW   load_pF  delay_ns  slew_ns  energy_pJ  cell_uW  load_uW")
    for name in CELLS:
        full = f"sky130_fd_sc_hd__{name}"
        start = text.find(f'cell ("{full}")')
        if start < 0:
            fail(f"no cell {full}")
        cell = block(text, start)
        leakage = float(re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", cell).group(1))
        pins = {}
        for match in re.finditer(r'pin\s*\("(\w+)"\)\s*\{', cell):
            pins[match.group(1)] = block(cell, match.start())
        inputs = [pin for pin, body in pins.items() if re.search(r"direction\s*:\s*\"?input", body)]
        outputs = [pin for pin, body in pins.items() if re.search(r"direction\s*:\s*\"?output", body)]
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"{full} has inputs {inputs} and outputs {outputs}")
        capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", pins[inputs[0]]).group(1))
        output = pins[outputs[0]]
        max_load = float(re.search(r"max_capacitance\s*:\s*([0-9.]+)", output).group(1))
        tables = {name: table(output, name) for name in
                  ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_power", "fall_power")}
        if slew_bound is not None:
            def out_slew(load):
                return (lookup(tables["rise_transition"], slew, load) + lookup(tables["fall_transition"], slew, load)) / 2
            low, high = 0.0, max_load
            if out_slew(low) > slew_bound:
                high = 0.0
            for _ in range(40):
                middle = (low + high) / 2
                if out_slew(middle) <= slew_bound:
                    low = middle
                else:
                    high = middle
            print(f"{name:18s} {capacitance:7.4f} {max_load:7.4f} {leakage:8.2f}  largest load {low:.4f} pF for {slew_bound} ns")
            continue
        for load in loads:
            delay = (lookup(tables["cell_rise"], slew, load) + lookup(tables["cell_fall"], slew, load)) / 2
            out_slew = (lookup(tables["rise_transition"], slew, load) + lookup(tables["fall_transition"], slew, load)) / 2
            energy = lookup(tables["rise_power"], slew, load) + lookup(tables["fall_power"], slew, load)
            cell_power = energy * frequency * 1e3 + leakage * 1e-3
            load_power = load * voltage * voltage * frequency * 1e3
            print(f"{name:18s} {capacitance:7.4f} {max_load:7.4f} {leakage:8.2f}  {load:8.4f}  {delay:8.3f}  {out_slew:7.3f}"
                  f"  {energy:9.4f}  {cell_power:7.2f}  {load_power:7.2f}")


main()
