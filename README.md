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

Three builds are named below. Antenna-3 is the build whose views and
recorded figures are committed now: the first whole build with a slot
beside each SRAM input (its driver and a diode, fixed before global
placement) whose sign-off passed, from commits f6c9ed4 to dbcbce7 (run
record [antenna-3](runs/antenna-3.rst)); a clean rebuild gave the same
final database byte for byte. It is not a release: the release run was not
made on it. Release 1.1 is the first whole build of commit 8a9a431 from an
empty build folder (run cand-1); the clean rebuild of the release commit
05b52a7 (run release-1.1) gave the same final database byte for byte, the
same views and the same recorded figures, and passed the release run
([release-1.1](runs/release-1.1.rst)). Release 1.0 is the final database
of run eco-7 ([release-1](runs/release-1.rst)), rebuilt as release 1.0.1
([release-1.0.1](runs/release-1.0.1.rst)). Antenna-3's figures below come
from its recorded `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`,
release 1.1's from the same command on cand-1, unless another run is named.

| target | specification | antenna-3 (committed views) | release 1.1 (cand-1, release-1.1) | run |
|---|---|---|---|---|
| window cycles x lanes | at most 3,200 | 189 x 16 = 3,024 | the same | bench, goals |
| bench agreement with the model | 100% | 100% in all 11 runs (same RTL) | the same | bench |
| coverage, lines and branches | 90% | 99.3% and 98.1%, no exclusion | the same | coverage, CI |
| mutants caught | 26 of 30, 14 of 20 | passes, one equivalent survivor | the same | mutants, CI |
| cells | about 31,000 (estimate); the locked plan of 62,000 is a ceiling | 34,815 (`synth_cells`); 27,601 logic cells in sign-off's size check | the same | size |
| outline | 56%, 1.2:1, frozen | die 1546.56 x 1296.54 um, goal met | the same | goals |
| clk period, slow corner | 7.27 ns | setup +0.081 ns | +0.055 ns | slack |
| clk period, fast corner | 7.27 ns | setup +2.180 ns | +2.221 ns (flow report) | slack |
| hold, every corner and mode | 0 ns | met, worst +0.043 ns | +0.033 ns | slack |
| stall and weight-broadcast endpoints | met | +0.987 / +1.775 ns slow, +4.701 / +5.208 ns fast | +1.288 / +1.886, +4.769 / +5.229 ns | flow report |
| clocks: port registers near the mean, clock-pin slew | 500 ps, 150 ps | 478 ps, 111 ps | 398 ps, 130 ps | clocks |
| register clock skew, slow corner | (no limit) | 1.340 ns, port registers 1.040 ns | 1.812 ns, 0.971 ns | flow report |
| SRAM clock pins, read paths | no pin after the register mean, read paths 0.5 ns | 0.446 to 1.186 ns ahead; read paths +0.308 ns (bank SRAM 0) and +0.371 ns (bank SRAM 1), **under the 0.5 ns bound**, the others +1.309 ns or more | 0.235 to 1.164 ns ahead, read paths +0.734 ns | flow report, `make sram-paths` |
| slew, capacitance, fanout | Liberty's and the SRAMs' limits | passes, 19 of 19 | passes | electrical |
| scan chains | 8 on clk, 1 on ring_clk | 9 chains flushed on the final netlist | the same | `make scan-sim` |
| no unknown control output after reset | | `make xcheck` passes on RTL and netlist | passes | `make xcheck` |
| timing views against the block | the block's port budgets | 68 of 68 figures within tolerance; `frag_ready` setup at the slow corner 0.216 ns against 0.222 ns | 68 of 68; ring input setup 0.225 ns against 0.236 ns | `make views-check` |
| pin antenna figures in the abstract | every signal pin | 371 of 371 pins equal to the kit's LEFs and the final database; every input with a diode | the same | `make views-check` |
| routing, antennas | no violation | 0 router markers, no antenna violation | the same | routing, antenna |
| antennas with the SRAMs' own metal and gates | the kit's ratio | 0 gates flagged on the final GDS | not run | `make antenna-strict` |
| DRC, LVS | clean | 0 DRC violations, 0 opens, 0 shorts | the same | drc, lvs |
| static IR drop | 3% per rail | VDD 0.080%, VSS 0.071% | 0.075%, 0.084% | ir |
| power, bench workload, typical | at most 13.0 mW (the project's goal) | 9.12 mW, goal met | 9.38 mW | power, goals |
| equivalence, final netlist to synthesis and RTL | proved | passes | passes | equiv, rtl, gatesim |

## Status

Antenna-3, the build whose views are committed, is signed off, and is not a
release. Its `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS (29 checks passed; lock, frozen, levels and faults not
applicable; record not compared, since the run wrote it) after the scan
shift simulation, the reset check, the views check and the strict antenna
check had passed ([antenna-3](runs/antenna-3.rst)). The strict antenna check
(the kit's deck on the GDS with the SRAMs' own metal and gates, a diode
counting only from the layers that join it) flagged no gate. A clean
rebuild gave the same final database byte for byte and the same views. The
release run (`--release`) was not made on it. Against release 1.1:

- Each SRAM input has a slot just outside the SRAM's halo, fixed before
  global placement, with its driver and a diode; every other gate on a net
  that crosses an SRAM's edge gets a diode beside it (`flow/macro_diodes.tcl`).
- The tree stage splits a clock leaf whose registers lie across an SRAM
  from its buffer even where the net above is full (a copy one level lower,
  or the buffer moved among them), and the ECO passes' clock-slew split
  does the same; clock-pin slew went from 313 ps in run antenna-2 to 111 ps.
- The fix stage removes, on a failing path, a row of buffers whose route
  winds round an SRAM; it took bank SRAM 0's read path from -0.387 ns to
  passing.
- Setup +0.081 ns (+0.055), hold +0.043 ns (+0.033), 9.12 mW (9.38), but
  less room elsewhere: the port registers of `clk` 478 ps from the mean
  against 500 ps (398 ps), and the read paths of bank SRAMs 0 and 1 under
  the tree's 0.5 ns bound (below).

Release 1.1 is signed off. Its commit, 05b52a7, rebuilt from a clean
checkout with an empty build folder, gave SIGNOFF PASS in `make signoff
NUM_THREADS=8 SIGNOFF_FLAGS=--record` (rebuilt 8 of 8, the recorded figures
unchanged) and in `signoff run signoff/susak_cls.toml --release` (30 checks,
nothing open), in run [release-1.1](runs/release-1.1.rst). The rebuild gave
the same final database, byte for byte, as the first build of the release
(run cand-1), whose views and figures were committed until antenna-3's
replaced them; release 1.1 rebuilds from its own commit. Against release 1.0.1
(the table in [release-1.1](runs/release-1.1.rst)):

- Power on the bench workload fell from 19.62 to 9.38 mW, the clock tree's
  share from 13.10 to 4.09 mW. The tree is built from `sg13g2_buf_4` with no
  wire buffers (1,602 buf_4, 95 buf_8 and 19 buf_16 after sizing, against
  2,125 buf_16), and five clock gates for control registers that held their
  value most cycles (review R22, with the reset of R23) take the registers
  from 4.40 to 3.08 mW, bit-exact and at 189 cycles a window.
- Every target of release 1.0 is met again, with less room in the clock
  tree's figures: register skew 1.81 ns at the slow corner (0.75 ns), the
  port registers of `clk` 398 ps from the mean against a limit of 500 ps
  (172 ps), 458 more delay cells for hold, and the tightest SRAM input path
  0.125 ns (reorder SRAM `A_MEN`).
- The flow's fast SPEF is written at 0.88 of the extraction in every stage,
  and the fix stage adds a diode to an input net that a repair split from its
  diode, so every input of the abstract now has one.

Release 1.0.1 (commit 29fb657) stays signed off and rebuilds from its own
commit, since main's views are no longer its own. It keeps the layout and
every figure of release 1.0 and corrects its hand-off: the LEF abstract
carries each signal pin's antenna figures, written by `make views`
(`flow/lef_antenna.py`) and held by the views check. Its commit, rebuilt
from a clean checkout with an empty build folder, gave SIGNOFF PASS in `make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record` and in `signoff run signoff/susak_cls.toml
--release` (30 checks, nothing open), in run
[release-1.0.1](runs/release-1.0.1.rst).

Release 1.0 is signed off. Its release run, `signoff run
signoff/susak_cls.toml --release` on commit b82527a, gave SIGNOFF PASS with
31 checks passed and nothing open (frozen, levels and faults have nothing
to judge), after `make signoff` on commit 9ff5552 gave SIGNOFF PASS with
every project check passing and recorded its figures
([runs/release-1.rst](runs/release-1.rst)).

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
  delay cells for the last hold misses, input diodes), fill and GDS. Both
  modes are timed and repaired from the tree on.
- Every check of the sign-off command and every check of the project's own,
  on the databases of release 1.0, of its clean rebuild as release 1.0.1,
  of release 1.1's first build and clean rebuild, and of antenna-3, with the
  release bars on each release's rebuild.
- Antennas with the SRAMs' own metal and gates: no gate flagged by the
  strict check on antenna-3's GDS.
- The power goal of 13.0 mW, in release 1.1 and antenna-3.
- Hand-off views and the integration notes, from antenna-3.

Open, and known weaknesses:

- The read paths of bank SRAMs 0 and 1 keep +0.308 and +0.371 ns at the
  slow corner on antenna-3 (`make sram-paths`), under the 0.5 ns that the
  specification (section Clock tree) holds the tree to; sign-off's slack
  passes. Their read registers stand far from the banks (bank SRAM 0's
  `dout_q[16]` above bank SRAM 1), and the channel between the two banks,
  which their pin slots, read buffers and repairs share, is full. Not mended.
- The port registers of `clk` are 478 ps from the mean at the slow corner
  on antenna-3 against sign-off's 500 ps, 22 ps of room.
- Of the 768 diodes beside gates on nets that cross an SRAM's edge in
  antenna-3, 23 lie more than 100 um from their gate (up to 463 um), where
  the legalizer found no nearer room; the strict check flags none of those
  gates, but a far diode protects its gate less.
- The fix stage's removal of buffer rows round an SRAM acts only on the
  worst path of a setup miss; the legalizer can still put a repair buffer on
  an SRAM's far side elsewhere.
- The release run was not made on antenna-3, and its clean rebuild started
  from commit 358d0ae, with commit dbcbce7's fix stage in place before its
  fix stage began (no file that an earlier stage reads differs).
- The ECO passes' repair_timing times the nets it adds without parasitics
  (OpenROAD's EST-0027), which is why each pass leaves misses that the next
  one or the fix stage mends. The route and the ECO of release 1.1 took
  53 minutes and 1 h 48 min in its first build and 51 minutes and 1 h 37 min
  in its rebuild, no shorter than release 1.0.1's rebuild (50 minutes and
  1 h 36 min).
- The timing models leave out the block's 5% derates. The views check
  allows for that, and on antenna-3 its `frag_ready` setup figure passes
  with 6 ps to spare (release 1.1: the ring inputs, 11 ps).
- The incremental global route of the fix stage writes its congestion report
  to a file named by a control character in the working folder, not to the
  file it was given (OpenROAD); the flow leaves it there. In release 1.1 it
  holds one entry, a usage of 201 against a capacity of 7 in one cell of the
  routing grid between two clock nets, which can't stand after a clean
  detailed route (the route after it ended with no violation, and sign-off's
  routing and DRC checks pass); where the figure comes from was not traced.
- Release 1.1 keeps less room in the clock figures than release 1.0: register
  skew 1.81 ns at the slow corner, the port registers of `clk` 398 ps from
  the mean against 500 ps, the tightest SRAM input path 0.125 ns. Cloning the
  widest clock gates by region would shorten the deepest gated branches; not
  tried.
- In releases 1.0 and 1.0.1, every flow stage that writes the slow and then
  the fast SPEF in one session gave the flow a fast SPEF at 0.786 of the
  extraction instead of 0.88 ([runs/route-5.rst](runs/route-5.rst));
  sign-off extracts on its own and was not affected. In releases 1.0 and
  1.0.1, `ring_load` and `ring_rst_n` have no diode on their pin's net.
  Both are fixed from release 1.1.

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

The committed views are those of run antenna-3, which its clean rebuild
built again file for file, and sign-off's rebuilt check holds them to a
fresh `make views`. `make
views-check` times a small test top on the Liberty (OpenSTA) and on the LEF
and Liberty (OpenROAD) and compares its port budgets with the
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
bench workload before sign-off, from the activity of a sign-off run, with
the clock network's cells and nets (`flow/power_groups.py` sums sign-off's
own power table by the same groups), and `make sram-paths` for each SRAM's
read and input path slack on the final database. A
rebuild from a clean checkout to the end of `make signoff` took 2 h 58 min
on eight threads in run release-1.0.1, beside other runs: 50 minutes to the
end of the route, 1 h 36 min for the four ECO passes and the fix stage,
4 minutes for finish, views and the project's checks, and 27 minutes for
the sign-off command, most of it DRC. Release 1.1's clean rebuild took
3 h 04 min beside no other run in run release-1.1 (route done at 56
minutes, ECO and fix stage 1 h 37 min, sign-off command 25 minutes), and
its release run 15 minutes. Antenna-3's whole build took 1 h 57 min to
its views and its `make signoff` 31 minutes, beside other runs. It can take much longer on a loaded
machine, and a session stops at eight hours, so a release rebuild starts at
the beginning of a session.
Regenerate the cases with `python3 model/cases.py --out tests/cases` and the
lane tables with `python3 model/schedule.py --lanes 16 --out
rtl/susak_cls_tables.sv`.
