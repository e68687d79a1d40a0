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

Release 1.0 is the final database of run eco-7, built from an empty build
folder (run records [route-5](runs/route-5.rst) and
[release-1](runs/release-1.rst)). Figures below come from its recorded
sign-off run on commit 9ff5552 (flow and RTL of that commit; the figures
are in `runs/signoff.csv` from commit b82527a), unless another run is named.
The clean rebuild of release 1.0.1 on commit 29fb657 gave every one of them
again ([release-1.0.1](runs/release-1.0.1.rst)).

| target | specification | measured | run |
|---|---|---|---|
| window cycles x lanes | at most 3,200 | 189 x 16 = 3,024 | release-1 (bench, goals) |
| bench agreement with the model | 100% | 100% in all 11 runs | release-1 (bench) |
| coverage, lines and branches | 90% | 99.3% and 98.5%, no exclusion | release-1 (coverage), CI |
| mutants caught | 26 of 30, 14 of 20 | passes, one equivalent survivor | release-1 (mutants), CI |
| cells | about 31,000 (estimate); the locked plan of 62,000 is a ceiling | 34,735 (sign-off's synthesis count, `synth_cells`); 27,525 logic cells in sign-off's size check | release-1 (size) |
| outline | 56%, 1.2:1, frozen | die 1546.56 x 1296.54 um, goal met; 65.6% of the core used | release-1 (goals) |
| clk period, slow corner | 7.27 ns | setup +0.090 ns | release-1 |
| clk period, typical and fast | 7.27 ns | setup +1.547 and +2.280 ns | release-1 |
| hold, every corner and mode | 0 ns | met, worst +0.019 ns (fast corner), +0.162 ns at the slow corner | release-1 |
| stall and weight-broadcast endpoints | met | +0.599 / +1.704 ns slow, +4.851 / +5.195 ns fast | eco-7 (flow report) |
| clocks: port registers near the mean, clock-pin slew | 500 ps, 150 ps | 172 ps, 104 ps | release-1 (clocks) |
| register clock skew, slow corner | (no limit) | 0.747 ns, port registers 0.431 ns | eco-7 (flow report) |
| slew, capacitance, fanout | Liberty's and the SRAMs' limits | passes, 19 of 19 | release-1 (electrical) |
| scan chains | 8 on clk, 1 on ring_clk | 9 chains flushed on the final netlist | release-1 (`make scan-sim`) |
| no unknown control output after reset | | `make xcheck` passes on RTL and netlist | release-1 |
| timing views against the block | the block's port budgets | 68 of 68 figures within tolerance; BIST input setup at the slow corner 0.2597 ns against 0.2603 ns | release-1 (`make views-check`) |
| pin antenna figures in the abstract | every signal pin | 371 of 371 pins equal to the kit's LEFs and the final database | release-1.0.1 (`make views-check`) |
| routing, antennas | no violation | 0 router markers, no antenna violation | release-1 (routing, antenna) |
| DRC, LVS | clean | 0 DRC violations, 0 opens, 0 shorts | release-1 (drc, lvs) |
| static IR drop | 3% per rail | VDD 0.148%, VSS 0.133% | release-1 (ir) |
| power, bench workload, typical | at most 13.0 mW (the project's goal, from release 1.1) | 19.62 mW, not met (pending) | release-1.0.1 (power) |
| equivalence, final netlist to synthesis and RTL | proved | passes | release-1 (equiv, rtl, gatesim) |

## Status

Release 1.0.1 is signed off. It keeps the layout and every figure of
release 1.0 and corrects its hand-off: the LEF abstract carries each signal
pin's antenna figures, written by `make views` (`flow/lef_antenna.py`) and
held by the views check, and the integration notes take every figure from
the release database. Its commit, 29fb657, was rebuilt from a clean
checkout with an empty build folder: `make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS with every project check passing,
the rebuilt views equal to the committed ones and the recorded figures
unchanged, and `signoff run signoff/susak_cls.toml --release` on the same
commit gave SIGNOFF PASS with 30 checks passed and nothing open (lock was
not applicable in a clone outside the project's folder, and passed alone
there afterwards), in run
[release-1.0.1](runs/release-1.0.1.rst).

Release 1.0 is signed off. Its release run, `signoff run
signoff/susak_cls.toml --release` on commit b82527a, gave SIGNOFF PASS with
31 checks passed and nothing open (frozen, levels and faults have nothing
to judge), after `make signoff` on commit 9ff5552 gave SIGNOFF PASS with
every project check passing and recorded its figures
([runs/release-1.rst](runs/release-1.rst)).

Release 1.1, which must bring the power on the bench workload to 13.0 mW
with every other target of release 1.0, is in progress on main and is not
built or signed off. Its changes so far, judged at the tree stage in run
[power-1](runs/power-1.rst):

- The clock tree starts from `sg13g2_buf_4` with no wire buffers, and a
  tree buffer whose clock pins see a slow edge is sized up; release 1.0's
  tree was `sg13g2_buf_16` throughout and drew 13.1 of its 19.62 mW. On
  release 1.0's scan database the tree stage's estimate fell from 18.98 to
  10.81 mW (11.2 mW scaled to sign-off), with setup -0.047 ns at the slow
  corner before the route.
- Five new clock gates in the bank mux, the sequencer and the reorder
  buffer for control registers that held their value most cycles but were
  clocked every cycle (review R22, with the reset of R23), bit-exact and at
  189 cycles a window.
- The flow's fast SPEF is written at 0.88 of the extraction in every stage
  (see below).

A first whole build of commit eaef873 reached its second ECO pass in this
session (runs cts-5 and route-7 in [power-1](runs/power-1.rst)). Its tree
stage met setup (+0.017 ns at the slow corner) and estimates 9.0 mW scaled
to sign-off, with the new gates' duty taken from a simulation of the RTL,
its route came out at -0.137 ns before the ECO (release 1.0.1: -0.163 ns)
with no router marker, and its first ECO pass at -0.289 ns (release 1.0.1:
-1.100 ns). No build of release 1.1 has finished the ECO or
reached the views or sign-off, and the flow has changed since (input diodes
in the fix stage).

The power goal and the views stand in `signoff/pending` until release 1.1
is built: the committed views are release 1.0.1's, so a `make signoff` on
main fails the rebuilt check until release 1.1's views are committed.
Release 1.0.1 rebuilds from its own commit, 29fb657.

Closed:

- Specification, interface notes, review tables (R1 to R23) and test plan.
- Bit-exact reference model, its self-tests and the generated bench cases.
- RTL of every unit at full size (16 lanes) and the top-level testbench,
  whose eleven runs agree with the model at 100%, with coverage and mutants
  passing in CI.
- Constraints for the `func` and `shift` modes; flow from synthesis through
  scan stitching, clock trees, routing on Metal2 to Metal5 with antenna
  repair, four incremental ECO passes (three functional, one shift) and a
  fix stage of two rounds (a buffer for each last setup miss on a long net,
  delay cells for the last hold misses), fill and GDS. Both modes are timed
  and repaired from the tree on.
- Every check of the sign-off command and every check of the project's own,
  on the databases of release 1.0 and of its clean rebuild as release 1.0.1.
- Hand-off views and the integration notes.

Open, and known weaknesses:

- In releases 1.0 and 1.0.1, every flow stage that writes the slow and then
  the fast SPEF in one session (route, each ECO pass, the fix stage) gave
  the flow a fast SPEF at 0.786 of the extraction instead of 0.88, because
  `adjust_rc` scales by its factor over the one before it
  ([runs/route-5.rst](runs/route-5.rst)). Sign-off extracts on its own and
  was not affected. The flow settings on main reset the factor after each
  corner, which takes effect with release 1.1's build.
- The power goal of 13.0 mW is not met by any built release (pending).
- The ECO passes' repair_timing times the nets it adds without parasitics
  (OpenROAD's EST-0027), which is why each pass leaves misses that the next
  one or the fix stage mends.
- The timing models leave out the block's 5% derates. The views check
  allows for that, and its BIST input setup figure passes with 0.6 ps to
  spare.
- In releases 1.0 and 1.0.1, two inputs, `ring_load` and `ring_rst_n`,
  have no diode on their pin's net, because a repair stage after the input
  diodes put a buffer between each pin and its diode. The abstract shows
  their gate without diffusion, and the integration notes ask the top for a
  diode on each. The flow on main adds such diodes again in the fix stage,
  and the views check now fails on an input gate without a diode, as it
  does on release 1.0.1's database.

## Hand-off views

Every view is built from the final database by `make views` (the GDS by
`make finish`), under `build/susak_cls/views/`, and described in the
integration notes, [doc/integration.rst](doc/integration.rst).

| view | file | committed |
|---|---|---|
| GDS | `build/susak_cls/final/susak_cls.gds` | no |
| LEF abstract with pin antenna figures | `susak_cls.lef` | [views/](views/README.md) |
| scan-inserted netlist | `susak_cls.v` | no |
| SPEF, slow, typical, fast | `susak_cls_CORNER.spef` | no |
| SDC, func and shift | `susak_cls_MODE.sdc` | no |
| Liberty, slow, typical, fast (one session a corner, no driving cell) | `susak_cls_CORNER.lib` | [views/](views/README.md) |
| clock insertion per corner | `susak_cls_CORNER.insertion` | [views/](views/README.md) |
| pin order | `susak_cls.pins` | [views/](views/README.md) |

The committed views are those of release 1.0 with the antenna figures of
release 1.0.1, and sign-off's rebuilt check holds them to a fresh `make
views`. `make views-check` times a small test top on the Liberty (OpenSTA)
and on the LEF and Liberty (OpenROAD) and compares its port budgets with the
block's own, and holds each pin's antenna figures in the abstract to the
kit's LEFs and the final database.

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
for the project's own checks, `make bench` for the bench alone, and
`make power-estimate POWER_STAGE=cts` (or `final`) for the power on the
bench workload before sign-off, from the activity of a sign-off run. A
rebuild from a clean checkout to the end of `make signoff` took 2 h 58 min
on eight threads in run release-1.0.1, beside other runs: 50 minutes to the
end of the route, 1 h 36 min for the four ECO passes and the fix stage,
4 minutes for finish, views and the project's checks, and 27 minutes for
the sign-off command, most of it DRC. It can take much longer on a loaded
machine, and a session stops at eight hours, so a release rebuild starts at
the beginning of a session.
Regenerate the cases with `python3 model/cases.py --out tests/cases` and the
lane tables with `python3 model/schedule.py --lanes 16 --out
rtl/susak_cls_tables.sv`.
