# Woadwaxen-MSE motion engine (`mse`)

`mse` is the Wi-Fi sensing motion engine of a Wi-Fi 7 access-point SoC, built as
one flat hardened block on ASAP7 at 1.1 GHz. It takes channel state information
from the modem one tone per beat on a 128-bit AXI4-Stream, forms the conjugate
product of each antenna with a reference antenna, sums tones into 64 groups
(192 streams), removes each stream's background with an exponential average,
keeps a 36-packet history in six SRAMs and sends a 32-bin Doppler spectrum of
every stream once per hop on a second AXI4-Stream in the fabric clock domain.

![routed layout](runs/r10/layout.png)

The routed block of run r10, without filler and tap cells: six history banks in
three facing pairs along the north edge, the background SRAM on the west side,
logic below.

## Status

The design is **not signed off**. The RTL is frozen at commit 10d7708, and the
outline with it: core 288.738 x 169.830 um, die 292.410 x 171.990 um
(die_area_um2 50,291.6). Run r10, built by `make` from r7's placement with
r8's clock tree, the clock balance step before global routing and the ECO
stage of runs/r9.rst, ended its whole sign-off in SIGNOFF PASS: 29 checks
passed, none open. The project's own clock report now meets core_clk's skew
and insertion delay targets on it. One own check still misses: clock trunk
wiring below M6 (yield rules). It stands in signoff/pending with its figure
under a key without a colon, so the design is not yet signed off.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at the slow corner, 5% OCV | met, +14.2 ps | r10, sign-off |
| fabric clock, setup | 1,333 ps | met | r10, sign-off |
| hold, both modes | 0 at every corner | met, +5.0 ps at the fast corner | r10, sign-off |
| port budgets and port-register skew | CSI 320/360 ps, spectrum 600 ps; skew 45.5 ps | met; port skew 29.3 ps | r10, sign-off |
| clock-pin slew | 60 ps at the typical corner | met, 47.3 ps worst | r10, sign-off |
| hop time (bench_hop_cycles) | at most 3,200 cycles | 3,169 | r10, sign-off |
| latency (bench_latency_cycles) | at most 60 cycles | 57 | r10, sign-off |
| input stall (bench_input_stall_cycles) | 0 | 0 | r10, sign-off |
| SLVT share | at most 35% of cells | 25.5% | r10, clock report |
| outline | 1.7:1, long side south, 52% starting utilization | 1.700:1, 52.00% | r2, floorplan check |
| core_clk skew, insertion delay | 80 ps, 350 ps at the slow corner | met, 71.4 ps and 348.7 ps | r10, clock report |
| IR drop | 2.5% per rail | 0.79% (5.6 mV) | r10, sign-off |
| DRC, LVS, routing | clean | clean (deck on 108 of 540 windows) | r10, sign-off |
| slew and capacitance | Liberty's limits | met | r10, sign-off |
| yield rules | zero counts | reserved-track shapes 0, unpadded cells 0, trunk wiring below M6 929 wires (552.5 um, miss) | r10, yield rules |
| scan shift through all 16 chains | every chain returns its pattern | all 16, 20,753 scan registers | r10, scan shift |
| four-state reset of the control outputs | none unknown | none unknown | RTL of 10d7708 |
| equivalence, RTL match, crossings | proved | passed (in the RTL match, 100 of 63,974 compare points rest on random runs of 20,000 cycles, not on a proof) | r10, sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r10, sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 90% | r10, sign-off |
| instances | about 119,000 synthesized cells at LANES = 2 (plan) | 127,590 placed, 119,206 at synthesis | r10, sign-off |
| power on the workload | none set | 88.9 mW | r10, sign-off |

Sign-off figures come from `signoff run signoff/mse.toml -D run=r10` on the
layout that `make` built (runs/r9.rst names the flow's commits);
runs/signoff.csv keeps them. The own checks' figures are from the own check
targets (`make clock-report`, `yield-rules`, `scan-shift`) on r10's final
database; the four-state run is of the RTL, unchanged since 10d7708.

## Open items

- Yield rule: the detailed router leaves trunk clock nets on M2 to M5 near
  their pins and makes short M5 jogs between M6 tracks, although the global
  router keeps them on M6 and M7 (929 wires on r10, 724 of them within 5 um
  of a pin). Routed alone, before any other net, the trunk nets had as many
  such wires (trial x10 in runs/r9.rst), and with the routing layers set to
  M6 and M7 for them the router could not reach their pins (trial x12). No
  per-net layer floor is available in the detailed router.
- core_clk insertion delay meets its target by 1.3 ps (348.7 ps against
  350 ps) and skew by 8.6 ps; the latest sink is the clock pin of history
  bank 5's SRAM.
- The DRC deck ran on 108 of the die's 540 windows; the others were not
  checked on r10.
- The hand-off views were written for r10 (build/r10/views: GDS, abstract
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
`make grt` balances core_clk's tree before the stock global route
(flow/clock_balance.tcl), and `make route` ends with the ECO stage
(flow/eco.tcl), which upsizes late clock leaf buffers, repairs hold and slew
on extracted parasitics and routes again only the nets that it touched.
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
