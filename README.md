# Woadwaxen-MSE motion engine (`mse`)

`mse` is the Wi-Fi sensing motion engine of a Wi-Fi 7 access-point SoC, built as
one flat hardened block on ASAP7 at 1.1 GHz. It takes channel state information
from the modem one tone per beat on a 128-bit AXI4-Stream, forms the conjugate
product of each antenna with a reference antenna, sums tones into 64 groups
(192 streams), removes each stream's background with an exponential average,
keeps a 36-packet history in six SRAMs and sends a 32-bin Doppler spectrum of
every stream once per hop on a second AXI4-Stream in the fabric clock domain.

![routed layout](runs/r8/layout.png)

The routed block of run r8eco, without filler and tap cells: six history banks in
three facing pairs along the north edge, the background SRAM on the west side,
logic below.

## Status

The design is **not signed off**. The RTL is frozen at commit 10d7708, and the
outline with it: core 288.738 x 169.830 um, die 292.410 x 171.990 um
(die_area_um2 50,291.6). Run r8eco, built by `make` from r7's placement with
the clock tree repair and the ECO stage of runs/r8.rst, ended its whole
sign-off in SIGNOFF PASS: 28 checks passed, none open. Two of the project's
own checks still miss their targets: clock trunk wiring below M6 (yield rules)
and core_clk skew and insertion delay (clock report). Both stand in
signoff/pending with their figures under keys without a colon, so the design
is not yet signed off.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at the slow corner, 5% OCV | met, +16.3 ps | r8eco, sign-off |
| fabric clock, setup | 1,333 ps | met | r8eco, sign-off |
| hold, both modes | 0 at every corner | met, +3.1 ps at the fast corner | r8eco, sign-off |
| port budgets and port-register skew | CSI 320/360 ps, spectrum 600 ps; skew 45.5 ps | met; port skew 39.9 ps | r8eco, sign-off |
| clock-pin slew | 60 ps at the typical corner | met, 48.5 ps worst | r8eco, sign-off |
| hop time (bench_hop_cycles) | at most 3,200 cycles | 3,169 | r8eco, sign-off |
| latency (bench_latency_cycles) | at most 60 cycles | 57 | r8eco, sign-off |
| input stall (bench_input_stall_cycles) | 0 | 0 | r8eco, sign-off |
| SLVT share | at most 35% of cells | 25.4% | r8eco, clock report |
| outline | 1.7:1, long side south, 52% starting utilization | 1.700:1, 52.00% | r2, floorplan check |
| core_clk skew, insertion delay | 80 ps, 350 ps at the slow corner | 93.7 ps, 370.6 ps (miss) | r8eco, clock report |
| IR drop | 2.5% per rail | 0.79% (5.5 mV) | r8eco, sign-off |
| DRC, LVS, routing | clean | clean (deck on 108 of 540 windows) | r8eco, sign-off |
| slew and capacitance | Liberty's limits | met | r8eco, sign-off |
| yield rules | zero counts | reserved-track shapes 0, unpadded cells 0, trunk wiring below M6 916 wires (548.5 um, miss) | r8eco, yield rules |
| scan shift through all 16 chains | every chain returns its pattern | all 16, 20,753 scan registers | r8eco, scan shift |
| four-state reset of the control outputs | none unknown | none unknown | RTL of 10d7708 |
| equivalence, RTL match, crossings | proved | passed (100 of 21,170 register next states against the RTL rest on 64 random runs of 20,000 cycles) | r8eco, sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r8eco, sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 90% | r8eco, sign-off |
| instances | about 51,000 (plan estimate) | 127,085 placed, 119,206 at synthesis | r8eco, sign-off |
| power on the workload | none set | 88.8 mW | r8eco, sign-off |

Sign-off figures come from `signoff run signoff/mse.toml -D run=r8eco` on the
layout that `make` built (runs/r8.rst names the flow's commits);
runs/signoff.csv keeps them. The own checks' figures are from `make checks` on
r8eco's final database.

## Open items

- core_clk skew (93.7 ps) and insertion delay (370.6 ps) over their targets
  of 80 and 350 ps. The latest sinks are gated registers of the first lane's
  stage 3 and two register-tree leaves at the north-east bank, the earliest
  are gated registers elsewhere, so the spread lies across the whole tree.
- Yield rule: the detailed router leaves trunk clock nets on M2 to M5 near
  their pins and makes short M5 jogs between M6 tracks, although the global
  router keeps them on M6 and M7. No per-net layer floor is available in the
  detailed router.
- The DRC deck ran on 108 of the die's 540 windows; the others were not
  checked on r8eco.
- The design is 2.5 times the plan's instance estimate (runs/synth_lanes.rst).
- The hand-off views were written for r8eco (build/r8eco/views: GDS, abstract
  LEF, slow and fast timing models, netlist, SPEF, SDC), one corner a session,
  and have not been checked at an SoC level.

## Using it

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, and the
machine's `signoff` command, which is the project's sign-off. The test command,
which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/mse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database and the floorplan check
(scripts/floorplan_check.tcl). It took 39 minutes on this machine in a fresh
clone with an empty HOME (commit a1a5b14), beside a clock tree trial on four
threads.
`make` builds the routed GDS in build/flow; `make place FLOW_RUN=NAME` puts a
run in build/NAME, and `make cts`, `grt`, `route` and `final` continue it.
`make route` ends with the ECO stage (flow/eco.tcl), which repairs hold and
slew on extracted parasitics and routes again only the nets that it touched.
`make signoff` runs the whole sign-off on that run and the own checks
(`make checks`: yield rules, scan shift, four-state reset, clock report), and
`make views` writes the hand-off views (GDS, abstract LEF, a timing model per
corner, netlist, SPEF and SDC) to build/NAME/views. `make checks-bad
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
