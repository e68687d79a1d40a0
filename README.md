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

Figures come from the runs named. The bench, coverage and mutant figures
come from commit 6cff832, whose RTL is unchanged since. place-1 ran on the
RTL of commit 2f71c61, and cts-1 and route-1 on that of commit 6cff832. Records are in [runs/](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| window cycles x lanes | at most 3,200 | 189 x 16 = 3,024 | bench `workload` |
| bench agreement with the model | 100% | 100% in all 11 runs | bench |
| coverage, lines and branches | 90% | passes, no exclusion | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | passes, one equivalent survivor | `signoff --only mutants` |
| cells | about 31,000 (estimate) | 27,275 after synthesis | sizing |
| clk period, slow corner | 7.27 ns | +0.450 ns placed (ideal clocks), +0.164 ns after the tree | place-1, cts-1 |
| hold, fast corner | 0 ns | +0.030 ns after the tree | cts-1 |
| utilization, outline | 56%, 1.2:1 | 56.0%, 1.198:1, die 1546.56 x 1296.54 um | place-1 |
| port budgets, derates, uncertainty | as locked | `signoff --early` passes in both modes | place-1 |
| scan chains | 8 on clk, 1 on ring_clk | 9 chains flushed by `make scan-sim` | cts-1 |
| no unknown control output after reset | | `make xcheck` passes on RTL and netlist | synthesis |
| routing, antennas | no violation | 0 router markers, 0 antenna nets | route-1 |
| DRC, LVS | clean | not run | |
| static IR drop | 3% per rail | not measured | |
| setup and hold after routing | 0 ns | setup -1.160 ns slow, hold -0.126 ns, before the ECO stage | signoff-1 |

## Status

The design is not signed off. The first whole `signoff run` (signoff-1) was
cut short by the end of the session; of the checks that reported, the
crossings, equivalence, structure, antenna, grid and placement checks pass,
and slack (setup -1.160 ns on the core reset fanout, hold -0.126 ns on BIST
data), electrical, clocks and parasitics fail.

Closed:

- Specification, interface notes, review table (R1 to R15) and test plan.
- Bit-exact reference model, its self-tests and the generated bench cases.
- RTL of every unit at full size (16 lanes), and the top-level testbench,
  whose eleven runs agree with the model at 100%, with coverage and mutants
  passing.
- Constraints for the `func` and `shift` modes, and the flow through global
  placement with scan replacement, timed at both corners (CI runs it).
- Scan stitching and clock trees, with setup and hold met at both corners
  before routing, and the project's own scan shift and reset simulations.
- Global and detailed routing on Metal2 to Metal5 with antenna repair,
  clean by the router's own check.

Open:

- The routed database has no router marker and no antenna violation. Its
  whole sign-off run did not complete, the hand-off views were not built,
  and the ECO stage that should close post-route timing has not been judged.
- The `clk` tree has 1.14 ns of skew at the slow corner, which the sign-off
  clocks check may not accept at the port registers.
- The RTL is not frozen, and the outline is not yet a goal.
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
`route`, `finish` and `views` (one database per stage under
`build/susak_cls/`), `make signoff` for every stage and the whole sign-off
run, `make scan-sim` and `make xcheck` for the project's own simulations,
and `make bench` for the bench alone.
Regenerate the cases with `python3 model/cases.py --out tests/cases` and the
lane tables with `python3 model/schedule.py --lanes 16 --out
rtl/susak_cls_tables.sv`.
