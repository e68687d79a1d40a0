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

The RTL is frozen at commit 6cff832 (no RTL change since). The frozen outline
is a die of 1546.56 x 1296.54 um (2,005,177 um2) with a core of
1526.40 x 1273.86 um at (10.08, 11.34) um, derived from the synthesized
netlist at 56% utilization and 1.2:1 in [doc/spec.rst](doc/spec.rst), section
Floorplan; the sign-off configuration holds the die area to it as a goal.
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from the runs named, on that RTL. The layout figures are
those of sign-off run signoff-3, on the flow of commit e82c8fe (route stage
of route-3, two-pass ECO). Records are in [runs/](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| window cycles x lanes | at most 3,200 | 189 x 16 = 3,024 | signoff-3 (bench, goals) |
| bench agreement with the model | 100% | 100% in all 11 runs | signoff-3 (bench) |
| coverage, lines and branches | 90% | passes, no exclusion | signoff-3 (coverage), CI |
| mutants caught | 26 of 30, 14 of 20 | passes, one equivalent survivor | signoff-3 (mutants), CI |
| cells | about 31,000 (estimate) | 27,324 mapped cells after synthesis | signoff-3 (size) |
| outline | 56%, 1.2:1 | die 1546.56 x 1296.54 um, goal met | signoff-3 (goals) |
| clk period, slow corner | 7.27 ns | setup -0.386 ns (4 endpoints, TNS -0.685 ns) | signoff-3 |
| clk period, typical and fast | 7.27 ns | met | signoff-3 |
| hold, every corner and mode | 0 ns | met but one shift-mode input: -0.005 ns at the fast corner | signoff-3 |
| stall and weight-broadcast endpoints | met | +1.043 / +2.373 ns slow, +4.799 / +5.412 ns fast | eco-3 (flow report) |
| clocks: tree, port registers near the mean, clock-pin slew | 500 ps, 150 ps | passes | signoff-3 (clocks) |
| slew, capacitance, fanout | Liberty's limits | 6 SRAM data pins over the SRAM's slew limit, one SRAM output at 65 of 64 fF | signoff-3 (electrical) |
| scan chains | 8 on clk, 1 on ring_clk | 9 chains flushed on the final netlist | signoff-3 (`make scan-sim`) |
| no unknown control output after reset | | `make xcheck` passes on RTL and netlist | signoff-3 |
| routing, antennas | no violation | 0 router markers, no antenna violation | signoff-3 (routing, antenna) |
| DRC, LVS | clean | 0 DRC violations (862 rules), 0 opens, 0 shorts | signoff-3 (drc, lvs) |
| static IR drop | 3% per rail | VDD 0.114%, VSS 0.149% | signoff-3 (ir) |
| power, bench workload, typical | | 19.09 mW | signoff-3 (power) |
| equivalence, final netlist to synthesis and RTL | proved | passes | signoff-3 (equiv, rtl, gatesim) |

The sign-off figures of signoff-3 are recorded in `runs/signoff.csv` (`make
signoff SIGNOFF_FLAGS=--record`).

## Status

The design is not signed off. The whole `signoff run` on the routed GDS
(signoff-3) completed: every check but slack and electrical passes, DRC,
LVS and clocks among them. Its verdict was SIGNOFF FAIL only because the
shift-mode hold miss was not yet listed; with it listed, `signoff run
--only slack,electrical` reports both checks OPEN. The misses stand
in [signoff/pending](signoff/pending) with their figures.

Closed:

- Specification, interface notes, review table (R1 to R15) and test plan.
- Bit-exact reference model, its self-tests and the generated bench cases.
- RTL of every unit at full size (16 lanes), frozen, and the top-level
  testbench, whose eleven runs agree with the model at 100%, with coverage
  and mutants passing in CI.
- Constraints for the `func` and `shift` modes; flow from synthesis through
  scan stitching, clock trees, routing on Metal2 to Metal5 with antenna
  repair, a scripted two-pass incremental ECO, fill and GDS, with hand-off
  views built by `make views`: GDS, LEF abstract, scan-inserted netlist,
  SPEF per corner, SDC per mode (`func`, `shift`), pin order, and Liberty
  timing models at slow, typical and fast, each from a session with only
  its corner loaded, with their clock insertion delays. The LEF, the Liberty
  files and the pin order are committed in [views/](views/README.md), and
  `make views-check` holds the models to the block's own port timing. Their
  use at the top is in [doc/integration.rst](doc/integration.rst).
- DRC, LVS, antenna, clocks, IR drop, power, equivalence, gate-level
  simulation, crossings and goals pass in sign-off.

Open:

- Setup at the slow corner: -0.386 ns on three requantizer `net_word` bits
  (the barrel shift and saturation) and one `bist_dout` bit; the typical and
  fast corners are met.
- Hold in the shift mode at the fast corner: one scan input, `scan_in[0]`
  into `g_link[0].u_intake.port_word[18]`, by 0.005 ns.
- Electrical: six hit-bank SRAM data pins over the SRAM's own slew limit
  (0.91 ns against 0.60 ns at the slow corner), and one weight-SRAM data
  output at 64.98 fF against 64 fF.
- The `clk` tree has 1.3 ns of skew at the slow corner, mostly SRAM clock
  pins ahead of the registers; sign-off's clocks check passes.
- The specification's locked planned size is 62,000 cells, twice the
  requirements' estimate of about 31,000.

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
under `build/susak_cls/`), `make signoff` for every stage and the whole
sign-off run (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), `make
scan-sim` and `make xcheck` for the project's own simulations, and `make
bench` for the bench alone. A rebuild from a clean checkout to the end of
`make signoff` takes about two hours on eight threads.
Regenerate the cases with `python3 model/cases.py --out tests/cases` and the
lane tables with `python3 model/schedule.py --lanes 16 --out
rtl/susak_cls_tables.sv`.
