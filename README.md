# Woadwaxen-MSE motion engine (`mse`)

`mse` is the Wi-Fi sensing motion engine of a Wi-Fi 7 access-point SoC, built as
one flat hardened block on ASAP7 at 1.1 GHz. It takes channel state information
from the modem one tone per beat on a 128-bit AXI4-Stream, forms the conjugate
product of each antenna with a reference antenna, sums tones into 64 groups
(192 streams), removes each stream's background with an exponential average,
keeps a 36-packet history in six SRAMs and sends a 32-bin Doppler spectrum of
every stream once per hop on a second AXI4-Stream in the fabric clock domain.

![routed layout](runs/r4/layout.png)

The routed block of run r4, without filler and tap cells: six history banks in
three facing pairs along the north edge, the background SRAM on the west side,
logic below.

## Status

The design is **not signed off**. The RTL is frozen at commit 10d7708, and the
outline with it: core 288.738 x 169.830 um, die 292.410 x 171.990 um
(die_area_um2 50,291.6). Run r4 is the first routed GDS, and the whole
sign-off on it ended in SIGNOFF FAIL with 24 checks passed and four failed
(drc, slack, clocks, electrical). Every miss stands in signoff/pending with its
figure, the own checks' misses under keys without a colon. runs/r4.rst has the
record.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at the slow corner, 5% OCV | met, +1.2 ps | r4, sign-off |
| fabric clock, setup | 1,333 ps | met | r4, sign-off |
| hold, both modes | 0 at every corner | -9.2 ps at the fast corner (15 endpoints), -1.1 ps at the slow (one scan input) | r4, sign-off |
| port budgets and port-register skew | CSI 320/360 ps, spectrum 600 ps | budgets met; port skew 49.4 ps against 45.5 ps on 2 of 276 registers | r4, sign-off |
| hop time (bench_hop_cycles) | at most 3,200 cycles | 3,169 | r4, sign-off |
| latency (bench_latency_cycles) | at most 60 cycles | 57 | r4, sign-off |
| input stall (bench_input_stall_cycles) | 0 | 0 | r4, sign-off |
| SLVT share | at most 35% of cells | 24.8% | r4, clock report |
| outline | 1.7:1, long side south, 52% starting utilization | 1.700:1, 52.00% | r2, floorplan check |
| core_clk skew, insertion delay | 80 ps, 350 ps at the slow corner | 119.1 ps, 394.3 ps | r4, clock report |
| IR drop | 2.5% per rail | 1.07% (7.5 mV) | r4, sign-off |
| DRC, LVS, routing | clean | LVS and routing clean; 13 rule items fail in the supply grid's via stacks | r4, sign-off |
| slew and capacitance | Liberty's limits | slew up to 0.368 ns against 0.32 ns on 64 to 90 pins; clock slew 138 ps against 60 ps on 28 pins | r4, sign-off |
| yield rules | zero counts | reserved-track shapes 0, unpadded cells 0, trunk wiring below M6 11,586 wires | r4, yield rules |
| scan shift through all 16 chains | every chain returns its pattern | all 16, 20,753 scan registers | r4, scan shift |
| four-state reset of the control outputs | none unknown | none unknown | RTL of 10d7708 |
| equivalence, RTL match, crossings | proved | passed (101 of 63,974 RTL compare points on random cycles) | r4, sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r4, sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 90% | r4, sign-off |
| instances | about 51,000 (plan estimate) | 130,336 placed, 119,206 at synthesis | r4, sign-off |
| power on the workload | none set | 89.0 mW | r4, sign-off |

Sign-off figures come from `signoff run signoff/mse.toml -D run=r4` with the
configuration of commit 690c472, on the layout that the flow of commit 25c306f
built; runs/signoff.csv keeps them. The clock report's figures are from the
script of commit 6fc866c.

## Open items

- DRC: the supply grid's via stacks from M9 to the rails break spacing and
  enclosure rules on M5 to M9; the grid needs a wider cut pitch and M7
  enclosure, and the design a new floorplan stage.
- Hold misses of a few ps and the slews over the limit. A scripted ECO on the
  routed database crashed in detailed routing (runs/r4.rst), so no ECO stage is
  in the flow yet.
- Clock: skew and insertion delay over target, clock slew at the typical corner,
  and two port registers too far from the mean arrival.
- Yield rule: clock trunk wiring below M6, mostly on trunk nets that also clock
  registers and so are routed as leaves.
- The stock flow buffers the ports before the scan chains exist, so three scan
  inputs of r4 reach a register unbuffered. The flow now buffers them after the
  tree and repairs slews with a 20% margin after global routing (run r5), but
  no routed run has these changes yet.
- The design is 2.6 times the plan's instance estimate (runs/synth_lanes.rst).
- The hand-off views were written for r4 (build/r4/views: GDS, abstract LEF,
  slow and fast timing models, netlist, SPEF, SDC) and have not been checked
  at an SoC level.

## Using it

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, and the
machine's `signoff` command, which is the project's sign-off. The test command,
which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/mse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database and the floorplan check
(scripts/floorplan_check.tcl). It took 45 minutes on this machine in a fresh
clone with an empty HOME (commit 6fc866c).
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
| doc/ | plan, interface specification, design review |
| runs/ | run table and records |
