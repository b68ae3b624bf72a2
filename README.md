# Woadwaxen-MSE motion engine (`mse`)

`mse` is the Wi-Fi sensing motion engine of a Wi-Fi 7 access-point SoC, built as
one flat hardened block on ASAP7 at 1.1 GHz. It takes channel state information
from the modem one tone per beat on a 128-bit AXI4-Stream, forms the conjugate
product of each antenna with a reference antenna, sums tones into 64 groups
(192 streams), removes each stream's background with an exponential average,
keeps a 36-packet history in six SRAMs and sends a 32-bin Doppler spectrum of
every stream once per hop on a second AXI4-Stream in the fabric clock domain.

![units of the routed block](runs/r14/units.png)

The routed block of run r14, cells coloured by unit, with the seven SRAMs
outlined: the six history banks in three facing pairs along the north edge,
the background SRAM on the west side, the conj lanes and CSI input in the
south-west by the s_csi pin strip, the two Doppler lanes in the middle and
east, and spectrum_tx with the fabric clock domain along the south-east
m_spec pin strip. Clocks, resets and scan enter on the west edge.

## Status

Run r14 (commit 79898f4) is a `make signoff` from an empty build folder in
a fresh clone, run once with nothing changed in the clone (runs/r14.rst).
The whole sign-off ended in SIGNOFF PASS (29 checks passed, none open), and
the clock tree now meets the design targets of 335 ps and 70 ps as well as
the limits. One own check misses: clock trunk wiring below M6 (yield
rules), which stands in signoff/pending with its figure and cause after
three attempts (runs/trunk-trials.rst). The design is therefore **not
signed off**. The RTL and the outline are frozen at commit 10d7708: core
288.738 x 169.830 um, die 292.410 x 171.990 um (die_area_um2 50,291.6).

Since r14 the RTL registers the staging read pointer in copies (the cause
of r14's worst setup path), and the route stage routes the clock trunk
first: flow/trunk_stage.tcl routes the trunk nets alone in groups whose
pin-access windows do not touch, holds them with wire type FIXED through the
detailed route and the ECO, and the ECO repairs setup to a 12 ps margin and
runs each detailed-route attempt in a process of its own (doc/plan.rst,
Floorplan). No clean run of the current commit has been made yet, so every
figure in the table below is r14's.

Development run dev16 (the new RTL up to global routing from dev15, then
the route stage of 285023b, in the working checkout on 8 to 13 threads,
runs/dev16.rst) is the first run whose yield-rule counts are all zero: 0
trunk wires below M6 on 752 trunk nets of the final database, every own
check passing, and a clock of 337.0 ps insertion delay and 69.7 ps skew
(limits met; the 335 ps design target missed by 2.0 ps). Its sign-off
passed 27 checks with setup at +16.1 ps and hold at +5.3 ps, and failed
two: one M5 corner-spacing violation between two trunk nets of history
bank 4's tail clock, which the router's own check did not find, and a
clock-pin slew of
67.9 ps against 60 ps at 21 register clock pins (worst on one leaf net of
30 registers). So dev16 is **not signed off** either. The earlier
development run dev15 (runs/dev15.rst) showed that the ECO's stop on a pin
without access (DRT-1231) clears when the route runs again in a new
process.

Release 1.0 (commit 0bf0af2, doc/release.rst) is still the hand-off. Its
layout is that of run r12, whose views, integration notes and `--release`
run are recorded there. The views of r14 are made and pass the view check,
but no `--release` run or release notes have been made from it.

Closed: every sign-off check on r14; scan shift, four-state reset and the
clock report, with 329.5 ps of insertion delay and 66.4 ps of skew; the
rebuild from committed files in one pass; hand-off views of release 1.0
whose timing models follow the block within 10 ps; three of the five
surviving mutants, proved equivalent; on dev16, trunk wiring below M6 at
zero and setup at +16.1 ps. Open: a clean run and a release of the current
commit, dev16's two sign-off misses (trunk corner spacing, clock-pin slew)
and its 2.0 ps over the insertion-delay target, the trunk stage's run time,
an RTL match that failed once at release 1.0, two survivors that the
specification cannot fail, DRC on all windows and the CI time (see Open
items).

## Targets and results

All figures are from run r14 (commit 79898f4): sign-off figures from
`signoff run signoff/mse.toml -D run=r14` in `make signoff`, own checks from
`make -k checks FLOW_RUN=r14` inside the same `make signoff`, except where a
row says otherwise.

| target | limit | measured on r14 | source |
|---|---|---|---|
| core clock, setup | 909 ps at the slow corner, 5% OCV | met, +9.3 ps | sign-off |
| fabric clock, setup | 1,333 ps | met | sign-off |
| hold, both modes | 0 at every corner | met, +5.4 ps at the fast corner | sign-off |
| port budgets and port-register skew | CSI 320/360 ps, spectrum 600 ps; skew 45.5 ps | met; port skew 28.2 ps | sign-off |
| clock-pin slew | 60 ps at the typical corner | met, 45.8 ps worst | sign-off |
| hop time (bench_hop_cycles) | at most 3,200 cycles | 3,169 | sign-off bench |
| latency (bench_latency_cycles) | at most 60 cycles | 57 | sign-off bench |
| input stall (bench_input_stall_cycles) | 0 | 0 | sign-off bench |
| outline (die_area_um2) | 50,291 to 50,292 um2, 1.7:1, long side south | 50,291.6 um2 | sign-off goals |
| SLVT share | at most 35% of cells | 25.5% | clock report |
| core_clk skew, insertion delay | 80 ps, 350 ps at the slow corner (design targets 70 ps, 335 ps) | limits and design targets met, 66.4 ps and 329.5 ps | clock report |
| IR drop | 2.5% per rail | 0.85% (5.9 mV) | sign-off |
| DRC, LVS, routing | clean | clean (DRC deck on 108 of 540 windows) | sign-off |
| slew and capacitance | Liberty's limits | met | sign-off |
| yield rules | zero counts | reserved-track shapes 0, unpadded cells 0, trunk wiring below M6 2,387 wires (1,081.5 um, miss) | yield rules |
| scan shift through all 16 chains | every chain returns its pattern | all 16, 20,753 scan registers | scan shift |
| four-state reset of the control outputs | none unknown | none unknown | four-state run of the RTL |
| equivalence, RTL match, crossings | proved | passed (in the RTL match, 100 of 63,974 compare points rest on random runs of 20,000 cycles, not on a proof) | sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.8% | sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 90% | sign-off |
| instances | about 119,000 synthesized cells at LANES = 2 (plan) | 127,242 placed, 119,206 at synthesis | sign-off |
| power on the workload | none set | 88.8 mW | sign-off |

## Open items

- The sign-off's RTL match gave two results on the same files at release
  1.0. The first `signoff run --release` on r12, with 6 jobs beside the own checks and the
  views, failed it (3,521 registers' next states and 60 SRAM inputs not
  proved, 3,512 registers unmatched, among them the `issued` counters and the
  hop scheduler's state, whose names synthesis changed). The plain sign-off
  and a second `--release` run on 8 jobs with less beside it passed it, with
  100 of 63,974 compare points on random runs. The two runs read the same
  files, and a repeat of the RTL match on r14 under load passed
  (rtl-repeat-r14, 51f5e23), so the cause is still not known. The sign-off's
  patience is now 8 (runs/r12.rst).
- Yield rule: clock trunk nets used M2 to M5 beyond pin access, 2,387
  wires (1,081.5 um) on r14, the last signed run, because the detailed
  router does not hold a net to its M6-M7 global route. The route stage now
  routes the trunk first by groups of non-touching windows and holds it
  FIXED (flow/trunk_stage.tcl); on dev16 (285023b) the yield-rules script counts 0
  trunk wires below M6 on the final database, but dev16 is a development
  run and its sign-off failed, so signoff/pending keeps the item open until
  a clean run passes. The stage's group processes took about 1 h 40 min on
  dev16 (8 to 13 threads), so a clean run now takes about five hours.
- dev16's sign-off misses (285023b's route stage): one M5 corner spacing between
  `clknet_0_u_history/u_bank4/tail_clk` and `u_history/u_bank4/tail_clk`
  (routed in the stage's groups 0 and 8; the router counted 0 violations
  throughout), and clock-pin slew of 67.9 ps at
  21 of 20,817 register clock pins at the typical corner (limit 60 ps; worst
  on `clknet_leaf_110_core_clk_regs`, 30 registers). Neither cause was traced
  further in this change (runs/dev16.rst).
- Setup slack at the slow corner is +9.3 ps on r14 (+14.2 ps on r12,
  0bf0af2). One path sets it, lane 0's staging read pointer to spectrum_tx's
  beat register, whose capture clock the refinement brought 3.3 ps further
  forward than its launch clock, behind four buffers in series on one select
  bit (runs/r14.rst). The RTL now registers the read pointer in eight copies,
  one per 16 bits of the beat (bench, coverage and mutants pass), and the
  ECO repairs setup to a 12 ps margin; dev16's sign-off (285023b) read +16.1 ps, not
  yet on a clean run. A clean rebuild of 5a4f26f
  (the same flow) on another machine read +3.4 ps on the same path, with
  every figure up to global routing equal to r14's, so the routed result
  does not repeat across machines and the margin does not cover the
  difference.
- The views of r14 pass the view check (runs/r14.rst), but no integration
  figures, `--release` run or release notes have been made from r14, so the
  hand-off stays release 1.0 (r12).
- The DRC deck ran on 108 of the die's 540 windows on r14; the others were
  not checked.
- Two of the five mutants that the bench leaves alive, lane 1's descriptor
  count and the hop scheduler's c0_local load, are not equivalent to the
  design: they delay a pass start by up to 7 cycles and some reads by about
  4 cycles, which the specification does not bound, so no bench check can
  fail them. The other three are proved equivalent (run proofs-r1 of
  `make mutant-proofs`, scripts as committed in b60b7d5, runs/mutants.rst).
- A probe outside the bench (not kept), with packet N following a short
  packet N-1 within a few cycles, far below the rated 1,000-cycle spacing,
  read latency_cycles 128 against the 60-cycle budget, which the
  specification states for the rated spacing.
- CI took 25.1 minutes on 611e3f3 (its own report) and 32.7 minutes in
  the last local test (45f4441, 48.7 at f4e8e38), against the 20-minute aim. Placement takes
  27 of the local run's minutes on 8 threads (runs/ci.rst).
- The timing models are fitted at the hand-off SDC's BUFx4 input drivers;
  their constraint arcs are scalars and do not follow a slower input slew
  (doc/integration.rst, Views).

## Using it

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, and the
machine's `signoff` command, which is the project's sign-off. The test command,
which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/mse.toml --only lock,design,bench,coverage,mutants`
(6 jobs) beside the flow through placement (8 threads) with its own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), then `signoff run --early` on the placed database and
the floorplan check (scripts/floorplan_check.tcl). In a fresh clone with an
empty HOME it passed in 32.7 minutes at commit 45f4441 with nothing else
running (48.7 minutes at f4e8e38; the cause of the difference was not
traced).
`make` builds the routed GDS in build/flow; `make place FLOW_RUN=NAME` puts a
run in build/NAME, and `make cts`, `grt`, `route` and `final` continue it.
`make grt` balances and refines core_clk's tree before the stock global route
(flow/clock_balance.tcl, flow/clock_refine.tcl), and `make route` ends with
the ECO stage (flow/eco.tcl), which reads the port budgets again on
extracted parasitics, upsizes late clock leaf buffers, repairs hold and slew
and routes again only the nets that it touched.
`make signoff` runs the whole sign-off on that run and then every own check
(`make -k checks`: yield rules, scan shift, four-state reset, clock report),
`make trunk-trial` routes a run's clock trunk nets alone with the changes
that TRUNK_TRIAL names (runs/trunk-trials.rst), `make clock-trial` runs a
run's global-route stage again with the clock-tree changes that CLOCK_TRIAL
names in place of the flow's list (runs/clock-trials.rst), and
`make views` writes the hand-off views (GDS, abstract LEF, max and min
timing models fitted to the block's port timing and a hand-off SDC per corner,
netlist, SPEF, SDC and status.txt with the sign-off verdict and yield-rule
counts) to build/NAME/views and checks them as a top would read them
(scripts/views_check.tcl; `make views-bad` runs that check on three damaged
abstracts and an unfitted model). `make unit-image` and `make
integration-figures` make the README's picture and the integration notes'
figures from a run's final database. `make checks-bad
FLOW_RUN=NAME` runs every own check on damaged copies of that run, made by the
scripts in tests/cases, and fails unless each check misses its damaged item
(runs/own_checks.rst).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `mse` |
| tb/, model/ | testbench and reference model |
| constraints/ | mse_func.sdc (with mse_func_mode.sdc for sign-off, mse_flow.sdc for the flow) and mse_shift.sdc |
| flow/ | flow stages on OpenROAD-flow-scripts |
| scripts/ | own checks and the layout picture |
| tests/ | simulation models of the SRAMs and clock gate, damaged inputs for the own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | run table and records |
