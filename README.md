# Colborne-TRK

Colborne-TRK is the intra-scan motion tracker of a swept-source OCT engine.
It watches the A-line stream (1,024 complex depth bins a sweep at 81.92 MHz),
correlates each tracking B-scan against a stored reference in 48 (lateral,
axial) hypotheses an A-line, picks the best shift, refines the axial shift
from the phase of the peak, and hands new x and y galvo offsets and a new
reference-arm delay to the scanner controller within 1,024 cycles of the
B-scan's last windowed bin. The stream passes through to the frame-buffer
writer three cycles later. The block is one flat level, `trk`, in sky130hd
with ten sky130 SRAM macros.

![trk after routing](runs/r05_final.png)

**Status: not signed off.** The full-size design is placed, routed and
streamed to GDS (run r05), but the pix_clk tree misses its skew limit, hold
misses remain, 71 nets break an antenna rule, and the whole sign-off run has
not been made. RTL freeze has not been declared. Open items stand in
`signoff/pending`.

## Targets and measured results

| target | required | measured | run |
|---|---|---|---|
| lanes | 6 to 12 | 6 | `signoff --only bench`, commit ff760b5 |
| hypotheses per lane | at least 8 | 8 (48 an A-line) | same |
| correlator cycles an A-line | at most 768 | 768 | same |
| correction latency | at most 1,024 pix_clk cycles | 854 | same, worst of the `workload` run |
| testbench on RTL | every run passes | 12 of 12 | same |
| coverage | 90% lines and branches | passes | `signoff --only coverage`, commit ff760b5 |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff --only mutants`, commit ff760b5 |
| setup slack at ss after placement | within 5% of the period (-0.61 ns) | +1.325 ns, TNS 0 | run r04 (ideal clocks) |
| utilization at floorplan | 45% | 45.0% (47.0% placed) | runs r04, `make check-utilization` |
| early sign-off (constraints, taps) | passes | passes | `signoff --early` on run r04 |
| setup at ss, routed | slack not negative | +0.361 ns | run r05, `signoff --only` layout and timing |
| hold at ff, routed, func | slack not negative | -0.009 ns, 3 endpoints | run r05 |
| hold in shift mode, routed | slack not negative | -2.807 ns | run r05 |
| routing (violations, opens, shorts) | none | none | run r05 |
| antennas | none | 71 nets | run r05 |
| pix_clk insertion delay | at most 3.5 ns | 3.479 ns at ss | run r05, `make check-clock` |
| pix_clk skew | at most 0.6 ns | 1.298 ns at ss, 0.523 ns at ff | run r05, `make check-clock` |
| enable slack at the four gates | met at ss and ff | met (lowest hold 0.573 ns) | run r05, `make check-clock-report` |
| pix_clk flops behind the four gates | at least 85% | 94.5% | `make check-gating` on synthesis and run r05 |
| paused standard-cell power | at most 18% of full load | 8.6% (synthesized netlist, after the capture) | `make check-power-ratio` |
| no unknown output after reset (four-state) | none | none | `make check-xprop` |
| scan shift through all eight chains | every chain | every chain | `make check-scan` on run r05 |
| static IR drop | at most 3% a rail | 0.97% estimate, no workload | `make drop` on run r04 |
| DRC and LVS of the GDS | clean | not run | |

The power and drop figures are estimates: the SRAMs have a typical view only,
the power ratio is taken on the synthesized netlist, and the drop uses an
assumed input activity.

## Using it

The tools must be on the machine: `signoff` (the sign-off command), yosys
with read_slang, openroad, Verilator, Icarus Verilog and KLayout, with the
sky130A PDK in `$PDK_ROOT`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the testbench runs on RTL |
| `make test-lanes` | the testbench at 6 and 12 lanes |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `route`, `final` | the flow stages, each saving a database in `build/trk/` |
| `make check-all` | the project's own checks (gating share, utilization, clock, clock report per gate, power ratio, four-state simulation, scan shift) |
| `make ci` | the checks that CI runs (the test command) |
| `make picture` | the layout picture of a stage |

The test command is `make ci`. It runs `signoff run signoff/trk.toml --only
lock,design,bench,mutants`, the flow through placement, the floorplan check
(and its failure on a damaged copy), and `signoff run --early` on the placed
database, and ends with a count of passed and failed steps.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `trk` |
| `model/` | the reference model and simulation models of the SRAMs |
| `tb/` | the self-checking testbench and its make fragment |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS |
| `scripts/` | the project's own checks and the picture |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `doc/` | specification, interface, design review, verification notes |
| `runs/` | the run table, run records and pictures |
