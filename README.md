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

![trk after routing: cells by unit, the ten SRAMs and the clock tree](runs/r09_final.png)

**Status: not signed off.** The full-size design is routed, repaired by ECO
rounds on the routed database and streamed to GDS, and the whole sign-off has
been run on it in both modes at the three corners (run r09). DRC, LVS,
routing, antennas, equivalence, crossings, gate-level simulation, power and
static drop pass, and functional setup and hold are met. Open are the pix_clk
insertion delay (6.1 ns against 3.5 ns) and skew (0.82 ns against 0.6 ns),
clock-pin slew at the typical corner, 46 slew misses, one shift-mode hold
miss of 14 ps, five diodes too far from a tap, and the other items in
`signoff/pending`. Only SIGNOFF PASS from the `signoff` command counts as
signed off. The RTL is frozen at commit 98d4c1e, with the core held at
3,142.72 x 2,094.40 um.

## Targets and measured results

| target | required | measured | run |
|---|---|---|---|
| lanes | 6 to 12 | 6 | r09, sign-off `bench` |
| hypotheses per lane | at least 8 | 8 (48 an A-line) | same |
| correlator cycles an A-line | at most 768 | 768 | same |
| correction latency | at most 1,024 pix_clk cycles | 854 | same, worst of the `workload` run |
| testbench on RTL and netlists | every run passes | 12 of 12, and gate-level | r09, `bench`, `gatesim` |
| coverage | 90% lines and branches | 99.8% and 99.8% | r09, `coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | commit 665ad22, `mutants` |
| setup at ss, routed | slack not negative | +0.679 ns | r09, sign-off |
| hold at ff, both modes | slack not negative | +0.014 ns func, -0.014 ns shift on 4 endpoints | r09, sign-off |
| port registers within the port skew bound | every one | within 0.156 ns of the mean | r09, sign-off `clocks` |
| clock-pin slew at tt | at most 150 ps | 272.5 ps, 292 of 5,035 pins over | r09, sign-off `clocks` |
| slew, capacitance | within Liberty and SDC | 46 slew misses at ss, none at tt and ff | r09, sign-off `electrical` |
| routing, antennas | no violation | none | r09, sign-off |
| DRC and LVS of the GDS | clean | clean | r09, sign-off |
| static IR drop | at most 3% a rail | 0.78% | r09, sign-off `ir` (estimate) |
| pix_clk insertion delay | at most 3.5 ns | 6.112 ns at ss, 2.428 ns at ff | r09, `make check-clock` |
| pix_clk skew | at most 0.6 ns | 0.818 ns at ss, 0.368 ns at ff (0.638 and 0.313 in r08) | r09, `make check-clock` |
| enable slack at the four gates | met at ss and ff | met | r09, `make check-clock-report` |
| pix_clk flops behind the four gates | at least 85% | 94.5% | `make check-gating` |
| paused standard-cell power | at most 18% of full load | 8.6% (synthesized netlist, after the capture) | `make check-power-ratio` (estimate) |
| no unknown output after reset (four-state) | none | none | `make check-xprop` |
| scan shift through all eight chains | every chain | every chain | r09, `make check-scan` |
| utilization at floorplan | 45%, 3:2 | 45.0% (47.0% placed), 1.495 | `make check-utilization` |

Figures that rest on the SRAMs' typical-only timing and power views are
estimates, as are the power ratio (synthesized netlist) and the drop.

## Using it

The tools must be on the machine: `signoff` (the sign-off command), yosys
with read_slang, openroad, Verilator, Icarus Verilog and KLayout, with the
sky130A PDK in `$PDK_ROOT`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the testbench runs on RTL |
| `make test-lanes` | the testbench at 6 and 12 lanes |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `global`, `route`, `eco`, `final` | the flow stages, each saving a database in `build/trk/` |
| `make handoff` | GDS, abstract LEF, Liberty at ss and ff, netlists, SPEF, both SDC files and the pin file in `build/trk/handoff/` |
| `make signoff` | the block from a clean build to GDS and hand-off views, the sign-off command and the project's checks |
| `make check-all` | the project's own checks (gating share, utilization, clock, clock report per gate, power ratio, four-state simulation, scan shift) |
| `make ci` | the checks that CI runs (the test command) |
| `make picture` | the layout picture of a stage |

The test command is `make ci`. It runs `signoff run signoff/trk.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check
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
