# Woadwaxen-MSE motion engine (`mse`)

`mse` is the Wi-Fi sensing motion engine of a Wi-Fi 7 access-point SoC, built as
one flat hardened block on ASAP7 at 1.1 GHz. It takes channel state information
from the modem one tone per beat on a 128-bit AXI4-Stream, forms the conjugate
product of each antenna with a reference antenna, sums tones into 64 groups
(192 streams), removes each stream's background with an exponential average,
keeps a 36-packet history in six SRAMs and sends a 32-bin Doppler spectrum of
every stream once per hop on a second AXI4-Stream in the fabric clock domain.

![routed layout](runs/r7/layout.png)

The routed block of run r7, without filler and tap cells: six history banks in
three facing pairs along the north edge, the background SRAM on the west side,
logic below.

## Status

The design is **not signed off**. The RTL is frozen at commit 10d7708, and the
outline with it: core 288.738 x 169.830 um, die 292.410 x 171.990 um
(die_area_um2 50,291.6). Run r7, built by `make` from synthesis to GDS, ended
its whole sign-off in SIGNOFF OPEN: 27 checks passed and one, clocks, is open
on the clock-pin slew at the typical corner (21 pins of one leaf net). That
miss stands in signoff/pending with its figure, and so do the own checks'
misses (trunk wiring below M6, clock skew and insertion delay) under keys
without a colon. runs/r7.rst has the record.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at the slow corner, 5% OCV | met, +19.2 ps | r7, sign-off |
| fabric clock, setup | 1,333 ps | met | r7, sign-off |
| hold, both modes | 0 at every corner | met, +1.2 ps at the fast corner | r7, sign-off |
| port budgets and port-register skew | CSI 320/360 ps, spectrum 600 ps; skew 45.5 ps | met; port skew 35.5 ps | r7, sign-off |
| clock-pin slew | 60 ps at the typical corner | 93.0 ps on 21 of 20,753 pins | r7, sign-off |
| hop time (bench_hop_cycles) | at most 3,200 cycles | 3,169 | r7, sign-off |
| latency (bench_latency_cycles) | at most 60 cycles | 57 | r7, sign-off |
| input stall (bench_input_stall_cycles) | 0 | 0 | r7, sign-off |
| SLVT share | at most 35% of cells | 24.9% | r7, clock report |
| outline | 1.7:1, long side south, 52% starting utilization | 1.700:1, 52.00% | r2, floorplan check |
| core_clk skew, insertion delay | 80 ps, 350 ps at the slow corner | 121.5 ps, 402.2 ps | r7, clock report |
| IR drop | 2.5% per rail | 0.79% (5.6 mV) | r7, sign-off |
| DRC, LVS, routing | clean | clean (deck on two draws of 108 of 540 windows) | r7, sign-off |
| slew and capacitance | Liberty's limits | met | r7, sign-off |
| yield rules | zero counts | reserved-track shapes 0, unpadded cells 0, trunk wiring below M6 842 wires (489.4 um) | r7, yield rules |
| scan shift through all 16 chains | every chain returns its pattern | all 16, 20,753 scan registers | r7, scan shift |
| four-state reset of the control outputs | none unknown | none unknown | RTL of 10d7708 |
| equivalence, RTL match, crossings | proved | passed (95 of 63,974 RTL compare points on random cycles) | r7, sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r7, sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 90% | r7, sign-off |
| instances | about 51,000 (plan estimate) | 129,773 placed, 119,206 at synthesis | r7, sign-off |
| power on the workload | none set | 88.8 mW | r7, sign-off |

Sign-off figures come from `signoff run signoff/mse.toml -D run=r7` on the
layout that `make` built (runs/r7.rst names the flow's commits);
runs/signoff.csv keeps them. The own checks' figures are from `make checks` on
r7's final database.

## Open items

- Clock-pin slew at the typical corner: one leaf net of the register tree
  (30 registers over 69 x 24 um) is wider than the tree builder's cluster
  diameter. Such leaves need a second leaf buffer after the tree.
- Clock skew and insertion delay over target.
- Yield rule: the detailed router leaves trunk clock nets on M2 to M5 up to
  10 um from their pins, although the global router keeps them on M6 and M7.
- The ECO stage (`make eco`) repairs hold on extracted parasitics and routes
  again; its route broke rules near the cell pins on r7, so it is not part of
  the chain to the GDS. r7 needed no ECO.
- The DRC deck ran on two draws of 108 of the die's 540 windows; windows in
  neither draw were not checked.
- The design is 2.5 times the plan's instance estimate (runs/synth_lanes.rst).
- The hand-off views were written for r7 (build/r7/views: GDS, abstract LEF,
  slow and fast timing models, netlist, SPEF, SDC), one corner a session, and
  have not been checked at an SoC level.

## Using it

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, and the
machine's `signoff` command, which is the project's sign-off. The test command,
which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/mse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database and the floorplan check
(scripts/floorplan_check.tcl). It took 34 minutes on this machine in a fresh
clone with an empty HOME (commit 097f725).
`make` builds the routed GDS in build/flow; `make place FLOW_RUN=NAME` puts a
run in build/NAME, and `make cts`, `grt`, `route` and `final` continue it.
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
