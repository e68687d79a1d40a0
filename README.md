# Susak-CLS

Susak-CLS is the pixel-cluster splitter and neural classifier of a tracker
concentrator ASIC. It takes clusters of pixel hits from four link decoders,
runs each cluster of more than four hits through a small quantized network
(two 3x3 convolutions and two dense layers on a 16-lane int8 MAC array), packs
smaller clusters directly, and sends one 64-bit result word per cluster to
its fragment port. It is hardened as one flat IHP SG13G2 macro, `susak_cls`,
at 137.5 MHz with seven SRAMs.

![Routed susak_cls](runs/route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the test plan in
[doc/verification.rst](doc/verification.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

The outline was frozen with the RTL at commit 6cff832: a die of
1546.56 x 1296.54 um (2,005,177 um2) with a core of 1526.40 x 1273.86 um at
(10.08, 11.34) um, derived at 56% utilization and 1.2:1 in
[doc/spec.rst](doc/spec.rst), section Floorplan. The flow takes it as fixed
numbers, the floorplan check fails on any other outline, and the locked
limits hold the die area to it. The RTL changed once since, at commit
0f3127f, for the sign-off misses of signoff-3 (a result stage in the
requantizer, a BIST read stage, no storage for the window row that no layer
reads), with the review in [doc/design_review.rst](doc/design_review.rst)
(R16 to R21).

Figures below come from sign-off run signoff-5 on commit eaa2323 (flow and
RTL of that commit, eco-5 database), unless another run is named. Records
are in [runs/](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| window cycles x lanes | at most 3,200 | 189 x 16 = 3,024 | signoff-5 (bench, goals) |
| bench agreement with the model | 100% | 100% in all 11 runs | signoff-5 (bench) |
| coverage, lines and branches | 90% | passes, no exclusion | signoff-5 (coverage), CI |
| mutants caught | 26 of 30, 14 of 20 | passes, one equivalent survivor | signoff-5 (mutants), CI |
| cells | about 31,000 (estimate); the locked plan of 62,000 is a ceiling | 34,735 (sign-off's synthesis count, `synth_cells`); 27,525 in sign-off's size check | signoff-5 (size) |
| outline | 56%, 1.2:1, frozen | die 1546.56 x 1296.54 um, goal met | signoff-5 (goals) |
| clk period, slow corner | 7.27 ns | setup +0.018 ns | signoff-5 |
| clk period, typical and fast | 7.27 ns | setup +1.446 and +2.220 ns | signoff-5 |
| hold, every corner and mode | 0 ns | met, worst +0.010 ns (fast corner), +0.053 ns at the slow corner | signoff-5 |
| stall and weight-broadcast endpoints | met | +0.643 / +1.632 ns slow, +4.866 / +5.196 ns fast | eco-5 (flow report) |
| clocks: port registers near the mean, clock-pin slew | 500 ps, 150 ps | 183 ps, 103 ps | signoff-5 (clocks) |
| slew, capacitance, fanout | Liberty's and the SRAMs' limits | passes, 19 of 19 | signoff-5 (electrical) |
| scan chains | 8 on clk, 1 on ring_clk | 9 chains flushed on the final netlist | signoff-5 (`make scan-sim`) |
| no unknown control output after reset | | `make xcheck` passes on RTL and netlist | signoff-5 |
| timing views against the block | the block's port budgets | 66 of 68 figures within tolerance; BIST input setup 0.260 ns optimistic at the slow corner (tolerance 0.257 ns) | signoff-5 (`make views-check`) |
| routing, antennas | no violation | 0 router markers, no antenna violation | signoff-5 (routing, antenna) |
| DRC, LVS | clean | 0 DRC violations, 0 opens, 0 shorts | signoff-5 (drc, lvs) |
| static IR drop | 3% per rail | VDD 0.148%, VSS 0.134% | signoff-5 (ir) |
| power, bench workload, typical | | 19.61 mW | signoff-5 (power) |
| equivalence, final netlist to synthesis and RTL | proved | passes | signoff-5 (equiv, rtl, gatesim) |

The sign-off figures of signoff-5 are recorded in `runs/signoff.csv`.

## Status

The sign-off command gives SIGNOFF PASS on the routed GDS (signoff-5, commit
eaa2323): every check passes, slack, electrical, clocks, DRC and LVS among
them. One of the project's own checks fails, so the design is not yet signed
off as a whole: the views check finds the timing models 0.260 ns optimistic
at the BIST inputs' setup at the slow corner, against its tolerance of
0.257 ns (the models leave out the block's 5% derates). It stands in
[signoff/pending](signoff/pending). Release 1.0 has not been made: the
release run (a clean rebuild, then `signoff run --release`) was not run, and
the stages up to ECO pass 4 of signoff-5's database were not rebuilt from a
clean build folder on its commit.

Closed:

- Specification, interface notes, review tables (R1 to R21) and test plan.
- Bit-exact reference model, its self-tests and the generated bench cases.
- RTL of every unit at full size (16 lanes) and the top-level testbench,
  whose eleven runs agree with the model at 100%, with coverage and mutants
  passing in CI.
- Constraints for the `func` and `shift` modes; flow from synthesis through
  scan stitching, clock trees, routing on Metal2 to Metal5 with antenna
  repair, four incremental ECO passes (three functional, one shift) and a
  fix stage of two rounds, fill and GDS. Both modes are timed and repaired
  from the tree on.
- Every check of the sign-off command, on signoff-5.

Open:

- The views check (above).
- Release 1.0: a clean rebuild on one commit, `make signoff`, and `signoff
  run --release`.
- The ECO's incremental route also routes the clock nets of neighbouring
  cells again. In pass 4 of route-4 that moved the clock copies of weight
  SRAM 1's BIST registers round the SRAM's west end, about 1 ns later,
  which the fix stage then mended with delay cells
  ([runs/route-4.rst](runs/route-4.rst)).

## Hand-off views

Every view is built from the final database by `make views` (the GDS by
`make finish`), under `build/susak_cls/views/`, and described in the
integration notes, [doc/integration.rst](doc/integration.rst).

| view | file | committed |
|---|---|---|
| GDS | `build/susak_cls/final/susak_cls.gds` | no |
| LEF abstract | `susak_cls.lef` | [views/](views/README.md) |
| scan-inserted netlist | `susak_cls.v` | no |
| SPEF, slow, typical, fast | `susak_cls_CORNER.spef` | no |
| SDC, func and shift | `susak_cls_MODE.sdc` | no |
| Liberty, slow, typical, fast (one session a corner, no driving cell) | `susak_cls_CORNER.lib` | [views/](views/README.md) |
| clock insertion per corner | `susak_cls_CORNER.insertion` | [views/](views/README.md) |
| pin order | `susak_cls.pins` | [views/](views/README.md) |

The committed views are those of signoff-5, and sign-off's rebuilt check
holds them to a fresh `make views`. `make views-check` times a small test top
on the Liberty (OpenSTA) and on the LEF and Liberty (OpenROAD) and compares
its port budgets with the block's own.

## Use

The tools this project needs are on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3,
GNU make, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow
platform under `$FLOW_HOME`.

The test command, as run by continuous integration:

    make ci

It runs the model's self-tests, checks that the committed cases and lane
tables equal freshly generated ones, runs `signoff` on the lock, design,
bench, coverage and mutants, takes the flow through global placement, runs
`signoff --early` on the placed database and holds the placement to the
floorplan targets.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`,
`route`, `eco`, `finish`, `views` and `congestion` (one database per stage
under `build/susak_cls/`), `make signoff` for every stage, the project's own
checks and the whole sign-off run (`SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv`), `make scan-sim`, `make xcheck` and `make views-check`
for the project's own checks, and `make bench` for the bench alone. A
rebuild from a clean checkout to the end of `make signoff` takes about three
hours on eight threads.
Regenerate the cases with `python3 model/cases.py --out tests/cases` and the
lane tables with `python3 model/schedule.py --lanes 16 --out
rtl/susak_cls_tables.sv`.
