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

![trk after routing: cells by unit, the ten SRAMs, the clock-gate cells, the clock tree and the spare groups](runs/r20_final.png)

**Release 1.4 (tag `v1.4` on commit 6253c9d, run r20) is signed off: SIGNOFF
PASS.** It is release 1.3 with 588 spare cells in 36 groups (1.0% of the
cells), placed over the control logic, the lanes and the read channel so that
a small registered change can later be made in metal only (specification,
spare cells). Its stages were built by a clean `make signoff` of commit
f5592e5 and the run was finished at 6253c9d, which fixes the hand-off's SDC
check for spare flops and changes no flow input (record `runs/r20_release.rst`).
Every release-1.3 figure is held. `runs/base_digest.txt` is the digest of its
base, which `make` checks before any change is built on it.

**Release 1.4.1 (tag `v1.4.1` on commit a229091, run r22) is signed off:
SIGNOFF PASS, with one open item of the project's own (below).** It
adds `STATUS[10]` `limited`, a sticky bit that a clamp of the loop filter
sets and a write of 1 to `CMD[2]` clears (interface document), to release
1.4 in metal only. The change is a patch in `eco/` with its own design file
and sign-off configuration (`signoff/trk_eco.toml`); release 1.4's RTL and
scripts are unchanged, and `make` rebuilds release 1.4 and checks it against
its digest before the change. No cell is added, removed, moved or resized:
the change costs 10 of the 588 spares (one reset flop, four `buf_4`, two
`o21ai`, one each of `a21oi`, `nand2` and `inv`, all from control groups 11,
14, 15 and 16), reuses seven nets of the base, and routes 23 nets on met1 to
met3 with the rest of the base held. Sign-off's `[frozen]` check holds base
layers, pins, pin order, outline and li1 against release 1.4, with li1
excepted only on the change's own nets (their contacts). Setup stays
+0.791 ns at ss and hold +0.087 ns at ff, and every other release-1.4 figure
is held (record `runs/r22_release.rst`, picture `runs/r22_change.png`).
Run r22 is one clean `make signoff` that built both releases.

**Open in release 1.4.1:** the li1 mask is not release 1.4's. Seven contact
pads of the change overhang their cell pins' li1 by 5 to 60 nm (7 slivers,
0.0284 um2 in all), so `make eco-li1` fails and `make signoff` ends non-zero
after both sign-offs and every other project check have passed. The change
therefore needs a li1 mask besides mcon and the metal masks; met4, met5 and
their fill are unchanged. The cause and the fix are in the run record and
in `signoff/pending`.

| release | tag | commit | run | signed off |
|---|---|---|---|---|
| 1.4.1 | `v1.4.1` | a229091 (built cbdec56) | r22 | yes; its li1 mask differs from 1.4's (open) |
| 1.4 | `v1.4` | 6253c9d | r20, rebuilt in r22 | yes |
| 1.3 | `v1.3` | e139b57 (built 4c593c6) | r19 | yes |
| 1.2 | `v1.2` | ceb2799 | r17 | yes |
| 1.1 | `v1.1` | e201699 | r14 | yes, with the insertion delay missed |
| 1.0 | `v1.0` | 042d7e9 (built ec288a4) | r12 | no |

The RTL is frozen at commit 98d4c1e, with the core held at 3,142.72 x
2,094.40 um.

## Targets and measured results

Figures are from run r20 (release 1.4), which run r22 rebuilt with every
recorded figure equal, unless the row says otherwise.

| target | required | measured | source |
|---|---|---|---|
| lanes | 6 to 12 | 6 | sign-off `bench` |
| hypotheses per lane | at least 8 | 8 (48 an A-line) | same |
| correlator cycles an A-line | at most 768 | 768 | same |
| correction latency | at most 1,024 pix_clk cycles | 854 | same, worst of the `workload` run |
| testbench on RTL and netlists | every run passes | 17 of 17, and gate-level 24 of 24 | `bench`, `gatesim` |
| coverage | 90% lines and branches | 99.8% and 99.8% | `coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `mutants` |
| setup at ss, routed | slack not negative | +0.791 ns | sign-off `slack` |
| hold at ff, both modes | slack not negative | +0.087 ns func, +0.092 ns shift | sign-off `slack` |
| port registers within the port skew bound | every one | within 0.063 ns of the mean at ss | sign-off `clocks` |
| clock-pin slew at tt | at most 150 ps | 140.7 ps | sign-off `clocks` |
| slew, capacitance | within Liberty and SDC | met: worst slew 0.789 ns at ss (bar 1.0 ns) | sign-off `electrical` |
| routing, antennas, placement | no violation | none | sign-off |
| DRC and LVS of the GDS | clean | clean | sign-off |
| static IR drop | at most 3% a rail | 0.72% | sign-off `ir` (estimate) |
| pix_clk insertion delay | at most 3.5 ns | 3.304 ns at ss, 1.248 ns at ff | `make check-clock` |
| pix_clk skew | at most 0.6 ns | 0.269 ns at ss, 0.112 ns at ff | `make check-clock` |
| enable slack at the four gates | met at ss and ff | met | `make check-clock-report` |
| pix_clk flops behind the four gates | at least 85% | 94.5% | `make check-gating` |
| paused standard-cell power | at most 18% of full load | 9.9% (routed block with its SPEF) | `make check-power-ratio` |
| paused standard-cell power in mW (release 1.3) | at most 4.5 mW | 3.557 mW (6.824 mW in release 1.2) | `make check-power-ratio` |
| clock power at full load, ss (release 1.3) | at most 15.0 mW | 10.668 mW (20.499 mW in release 1.2) | sign-off `power` |
| block power at ss | falls by at least the clock saving less 0.5 mW | 128.65 mW (138.5 mW in release 1.2) | sign-off `power` |
| no unknown output after reset (four-state) | none | none | `make check-xprop` |
| scan shift through all eight chains | every chain | every chain | `make check-scan` |
| utilization at floorplan | 45%, 3:2 | 45.0% (47.1% placed), 1.495 | `make check-utilization` |
| size | 47,140 cells planned | 47,140 synthesized | sign-off `size` |
| spare cells (release 1.4) | about 1% of the cells, by type and region as planned | 588 in 36 groups, as planned | `make check-spares` |
| release 1.4.1: cells added, removed, moved, resized | none | 0, 0, 0, 0 (r22) | sign-off `frozen`, `goals` |
| release 1.4.1: base layers, pins, pin order, outline | as release 1.4 | held (r22) | sign-off `frozen` |
| release 1.4.1: li1 | as release 1.4 | contacts only on the change's own nets (sign-off, with `except`); li1 mask: 7 slivers, 0.0284 um2, **open** (r22) | sign-off `frozen`, `make eco-li1` |
| release 1.4.1: spares used | | 10 of 588 (r22) | the plan |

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
| `make signoff` | releases 1.4 and 1.4.1 from a clean build to GDS and hand-off views, the sign-off command on both configurations and the project's checks on both builds |
| `make check-all` | the project's own checks (gating share, utilization, clock, clock report per gate, power ratio, four-state simulation, scan shift, spare cells) |
| `make base-digest`, `make check-base-digest` | the digest of the base's final database, and its comparison with `runs/base_digest.txt` |
| `make eco-test` | the testbench of release 1.4.1 on its patched RTL |
| `make eco-handoff` | release 1.4.1 on the built base: digest check, patch plan, equivalence of the plan, the change, the final stage and hand-off views in `build/eco/trk/` |
| `make eco-check-all` | the project's checks on release 1.4.1's build, with `make eco-li1` (the li1 mask of both layouts compared) |
| `make eco-masks`, `make eco-paths`, `make eco-picture` | which GDS layers release 1.4.1 changes; worst setup and hold at the pins that the change connects; a picture of the change |
| `make ci` | the checks that CI runs (the test command) |
| `make picture` | the layout picture of a stage |
| `make worst-paths` | the worst slack of each mode, corner and check of the last sign-off run, with the worst setup and hold path of each mode |

The test command is `make ci`. It runs `signoff run signoff/trk.toml --only
lock,design,bench,coverage,mutants` and, on release 1.4.1's patched copy,
`signoff run signoff/trk_eco.toml --only lock,design,bench`, beside the flow through placement, the
floorplan check (and its failure on a damaged copy) and `signoff run --early`
on the placed database, and ends with a count of passed and failed steps.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `trk` |
| `model/` | the reference model and simulation models of the SRAMs |
| `tb/` | the self-checking testbench and its make fragment |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS |
| `scripts/` | the project's own checks and the picture |
| `eco/` | release 1.4.1: the patch of RTL, model and testbench, its design file, and the scripts of the metal-only change |
| `signoff/` | sign-off configurations of releases 1.4 and 1.4.1, the locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification notes |
| `runs/` | the run table, run records and pictures |
