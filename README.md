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

![trk after routing: cells by unit, the ten SRAMs, the clock-gate cells, the clock tree and the spare groups](runs/r23_final.png)

**Release 1.5 (tag `v1.5`, run r23) is signed off: SIGNOFF PASS.** It is release 1.4.1's
function, with `STATUS[10]` `limited` now in the RTL, and four repairs of the
RTL (interface and specification):

- an arm after the window of a capture's 32nd A-line has opened leaves the
  reference-valid bit clear, where the capture's pending completion used to
  set it again;
- the loop filter takes every gain and limit when an update starts, so a
  write during an update acts from the next one;
- `reg_rst_n` and `servo_rst_n` reach the `pix_clk` side of their link only
  through a synchronizer, so no `pix_clk` register samples a flop that a lone
  link reset clears at an arbitrary instant;
- `reg_rdata` and `servo_x/y/z` keep their value while `reg_ack` or
  `servo_req` falls at a reset, and clear on an edge of their own clock.

Release 1.5 is a new layout, built from RTL by the flow of release 1.4 with
the same floorplan, pins and 588 spare cells, all unused. Run r23 built it
from a fresh clone with an empty build folder at 8 threads. The flow was restarted in that build
from the stage that changed, after two flow faults that it fixed on the way
(record `runs/r23_release.rst`). `signoff run --release` of commit 4b03580 on
that build ends in SIGNOFF PASS with 30 checks passed, and `make check-all`
passes all nine checks. `runs/base_digest.txt` is the digest of its base, for a later metal-only
change.

Release 1.4.1 (tag `v1.4.1`, run r22) added `STATUS[10]` to release 1.4 in
metal only. Its patch and scripts stay in `eco/`, with its sign-off
configuration `signoff/trk_eco.toml`. They run at commit a229091 (tag
`v1.4.1`), where `make signoff` builds releases 1.4 and 1.4.1. Neither `make`
nor CI uses them at later commits, because the RTL now carries the bit.
Release 1.4.1's li1 mask differs from release 1.4's in 7 slivers (record
`runs/r22_release.rst`); release 1.5 does not inherit that.

| release | tag | commit | run | signed off |
|---|---|---|---|---|
| 1.5 | `v1.5` | 4b03580 (built ec490f9) | r23 | yes |
| 1.4.1 | `v1.4.1` | a229091 (built cbdec56) | r22 | yes; its li1 mask differs from 1.4's |
| 1.4 | `v1.4` | 6253c9d | r20, rebuilt in r22 | yes |
| 1.3 | `v1.3` | e139b57 (built 4c593c6) | r19 | yes |
| 1.2 | `v1.2` | ceb2799 | r17 | yes |
| 1.1 | `v1.1` | e201699 | r14 | yes, with the insertion delay missed |
| 1.0 | `v1.0` | 042d7e9 (built ec288a4) | r12 | no |

The RTL of release 1.5 is that of commit 0e2aedd, with the core held at
3,142.72 x 2,094.40 um.

## Targets and measured results

Figures are from run r23 (release 1.5), unless the row says otherwise.

| target | required | measured | source |
|---|---|---|---|
| lanes | 6 to 12 | 6 | sign-off `bench` |
| hypotheses per lane | at least 8 | 8 (48 an A-line) | same |
| correlator cycles an A-line | at most 768 | 768 | same |
| correction latency | at most 1,024 pix_clk cycles | 854 | same, worst of the `workload` run |
| testbench on RTL and netlists | every run passes | 17 of 17, and gate-level 24 of 24 | `bench`, `gatesim` |
| coverage | 90% lines and branches | 99.8% and 99.8% | `coverage` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | `mutants` |
| setup at ss, routed | slack not negative | +0.615 ns | sign-off `slack` |
| hold at ff, both modes | slack not negative | +0.066 ns func and shift | sign-off `slack` |
| port registers within the port skew bound | every one | within 0.078 ns of the mean at ss (0.102 ns in shift mode) | sign-off `clocks` |
| clock-pin slew at tt | at most 150 ps | 144.0 ps | sign-off `clocks` |
| slew, capacitance | within Liberty and SDC | met: worst slew 0.799 ns at ss (bar 1.0 ns) | sign-off `electrical` |
| routing, antennas, placement | no violation | none | sign-off |
| DRC and LVS of the GDS | clean | clean | sign-off |
| static IR drop | at most 3% a rail | 0.72% | sign-off `ir` (estimate) |
| pix_clk insertion delay | at most 3.5 ns | 3.346 ns at ss, 1.264 ns at ff | `make check-clock` |
| pix_clk skew | at most 0.6 ns | 0.262 ns at ss, 0.135 ns at ff | `make check-clock` |
| enable slack at the four gates | met at ss and ff | met | `make check-clock-report` |
| pix_clk flops behind the four gates | at least 85% | 94.5% | `make check-gating` |
| paused standard-cell power | at most 18% of full load | 9.7% (routed block with its SPEF) | `make check-power-ratio` |
| paused standard-cell power in mW (release 1.3) | at most 4.5 mW | 3.546 mW (6.824 mW in release 1.2) | `make check-power-ratio` |
| clock power at full load, ss (release 1.3) | at most 15.0 mW | 10.954 mW (20.499 mW in release 1.2) | sign-off `power` |
| block power at ss | falls by at least the clock saving less 0.5 mW | 129.39 mW, a fall of 9.15 mW from release 1.2's 138.54 mW against a clock saving of 9.55 mW | sign-off `power` |
| no unknown output after reset (four-state) | none | none | `make check-xprop` |
| scan shift through all eight chains | every chain | every chain | `make check-scan` |
| utilization at floorplan | 45%, 3:2 | 45.0% (47.2% placed), 1.495 | `make check-utilization` |
| size | at most 1.5 times the specification's 74,000 cells | 45,353 cells without buffers and ties (47,553 synthesized) | sign-off `size` |
| spare cells (release 1.4) | about 1% of the cells, by type and region as planned | 588 in 36 groups, as planned, none used | `make check-spares` |
| lone link resets and cut accesses | the `pix_clk` domain sees a whole access or none | met | `make check-reset-skew` |

Figures that rest on the SRAMs' typical-only timing and power views are
estimates, as are the power and the drop.

## Using it

The tools must be on the machine: `signoff` (the sign-off command), yosys
with read_slang, openroad, Verilator, Icarus Verilog and KLayout, with the
sky130A PDK in `$PDK_ROOT`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the testbench runs on RTL |
| `make test-lanes` | the testbench at 6 and 12 lanes |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `global`, `route`, `eco`, `final` | the flow stages, each saving a database in `build/trk/` |
| `make handoff` | GDS, abstract LEF, functional Liberty at ss, tt and ff and shift-mode Liberty at ss and ff, netlists, SPEF at each corner, an SDC for each mode and corner that needs no sign-off helper, the pin file and the clock report in `build/trk/handoff/`, each read back |
| `make signoff` | the block from a clean build to GDS and hand-off views, its digest, the sign-off command and the project's checks |
| `make check-all` | the project's own checks (gating share, utilization, clock, clock report per gate, power ratio, four-state simulation, scan shift, spare cells, reset skew); `make check-NAME-bad` shows each failing on a bad input |
| `make base-digest`, `make check-base-digest` | the digest of the base's final database, and its comparison with `runs/base_digest.txt` |
| `make ci` | the checks that CI runs (the test command) |
| `make picture` | the layout picture of a stage |
| `make worst-paths` | the worst slack of each mode, corner and check of the last sign-off run, with the worst setup and hold path of each mode |

The test command is `make ci`. It runs `signoff run signoff/trk.toml --only
lock,design,bench,coverage,mutants` and `make check-reset-skew` beside the
flow through placement, the floorplan check (and its failure on a damaged
copy) and `signoff run --early` on the placed database, and ends with a count
of passed and failed steps.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `trk` |
| `model/` | the reference model and simulation models of the SRAMs |
| `tb/` | the self-checking testbench and its make fragment |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS |
| `scripts/`, `tests/` | the project's own checks, their simulation harnesses and the picture |
| `eco/` | release 1.4.1's metal-only change (patch, design file, scripts), which runs at commit a229091 and is not used by `make` or CI at later commits |
| `signoff/` | the sign-off configuration `trk.toml`, release 1.4.1's `trk_eco.toml`, the locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification notes |
| `runs/` | the run table, run records and pictures |
