# Woadwaxen-MSE motion engine (`mse`)

`mse` is the Wi-Fi sensing motion engine of a Wi-Fi 7 access-point SoC, built as
one flat hardened block on ASAP7 at 1.1 GHz. It takes channel state information
from the modem one tone per beat on a 128-bit AXI4-Stream, forms the conjugate
product of each antenna with a reference antenna, sums tones into 64 groups
(192 streams), removes each stream's background with an exponential average,
keeps a 36-packet history in six SRAMs and sends a 32-bin Doppler spectrum of
every stream once per hop on a second AXI4-Stream in the fabric clock domain.

![units of the routed block](runs/r16/units.png)

The routed block of run r16, cells coloured by unit, with the seven SRAMs
outlined: the six history banks in three facing pairs along the north edge,
the background SRAM on the west side, the conj lanes and CSI input in the
south-west by the s_csi pin strip, the two Doppler lanes in the middle and
east, and spectrum_tx with the fabric clock domain along the south-east
m_spec pin strip. Clocks, resets and scan enter on the west edge.

## Status

The RTL on this branch (b5b6144) mends three faults at the CSI and spectrum
ports that release 1.1 has (runs/port-faults.rst): a short final packet after
a long one waited behind that packet's zero run at G = 32 and 64, a
configuration beat was taken while the previous status beat was pending, and
a status beat that left at the edge of a fabric reset was sent again. It
also bounds the wait of a packet end behind two zero runs at one run again:
while an end waits at the port, the older run is served alone
(runs/end-wait.rst). The bench passes on it with the three bench figures met
at every G (hop time 3,175 cycles, latency 53, input stall 0), and the new
bench case short_ends reads 391 cycles against its limit of 392
(bench-b5b6144).

Run r18 is the layout of this RTL (`make final FLOW_RUN=r18 FLOW_THREADS=12`
in a fresh clone, b5b6144's flow to detailed route and a898013's from the
ECO on; runs/r18.rst), routed and finished with 0 router violations. Its
sign-off (signoff-r18, `signoff run -D run=r18 --record` at 57ce3da) ends
in SIGNOFF PASS, 28 checks passed, with +0.2 ps setup, under the 12 ps aim,
and +2.6 ps hold; r17's misses (one M2 short in LVS and routing, the RTL
match) are gone, and the gate-level runs of short_ends pass on the final
netlist. Its own checks (checks-r18, a898013) pass scan shift on all 16
chains, the four-state run, 64.4 ps of skew and a 26.0% SLVT share, and
miss two targets: the insertion delay reads 359.6 ps against the 350 ps
limit, and two trunk wires run below M6 (via-stack landing jogs on M2 at
two clock-load pins, 1.5 um), so that yield-rule count is 2, not 0. Both
misses stand in signoff/pending. r18's tree came out about 20 ps later than
r17's at global route; the ECO's new clock step (clock gates with late
sinks in SLVT) took the latest sink from 373.3 to 367.7 ps on its
extraction. r18 is therefore not a release, and no release run or views
were made of it. The layout figures in the table below are still release
1.1's (r16, b4fc87f), which is of the earlier RTL and has the port faults.

Release 1.1 is run r16 (commit b4fc87f), a `make signoff` from an empty build folder in
a fresh clone, run once with nothing changed in the clone (runs/r16.rst).
Its sign-off ended in SIGNOFF PASS (28 checks passed, none open; the lock
is compared in the release run), every own check passed, and the three
yield-rule counts are zero: 0 shapes on reserved M6 and M7 tracks, 0
unpadded cells, and 0 clock trunk wires below M6 outside pin access on 752
trunk nets. The release run of the sign-off
(`signoff run signoff/mse.toml -D run=r16 --release`, from this checkout
at c439667, whose flow and checks are b4fc87f's, with its lock, nothing
else running) passed on its first try: SIGNOFF PASS, 29 checks passed. That
layout is therefore **signed off**, as release 1.1 (doc/release.rst), whose
views pass their check. The outline is frozen at commit 10d7708, and the
RTL is that of 10d7708 with the staging read pointer registered in copies
(a0c3107): core 288.738 x 169.830 um, die 292.410 x 171.990 um
(die_area_um2 50,291.6).

Two design targets are missed by small amounts, and one aim: the clock
report reads 336.8 ps of insertion delay against the 335 ps design target
(limit 350 ps) and 70.5 ps of skew against the 70 ps design target (limit
80 ps), and the setup slack is +11.3 ps against the 12 ps that the plan
aims at (it covers the 5.9 ps by which a rebuild of 5a4f26f on another
machine differed from r14 (79898f4): +3.4 against +9.3 ps).

The route stage routes the clock trunk first: flow/trunk_stage.tcl routes
the trunk nets alone in groups whose pin-access windows do not touch and
holds them with wire type FIXED through the detailed route and the ECO; a
trunk rule check (flow/trunk_check.tcl) removes the corner spacings that
the router misses between trunk nets; the ECO splits slow clock leaf nets,
repairs setup to a 12 ps margin and runs each detailed-route attempt in a
process of its own (doc/plan.rst, Floorplan). The trunk stage took 2 h 16
min of r16's 5 h 35 min.

Closed: every sign-off check and every own check on r16; the sign-off of
r18, this branch's layout (signoff-r18); the rebuild from committed files
in one pass; the three port faults and the packet-end wait in the RTL and
the bench. Open: on r18, the insertion delay (359.6 ps, limit 350 ps), two
trunk wires below M6 and the setup aim (+0.2 ps against 12 ps); the release
of this branch's RTL; on r16, the two clock design targets (1.8 and 0.5 ps
over) and the setup aim (0.7 ps under); two survivors that the
specification cannot fail; DRC on all windows; the trunk stage's run time
and the CI time (see Open items).

## Targets and results

The bench rows (hop time, latency, input stall, coverage, mutants) are from
bench-b5b6144, the sign-off's bench, coverage and mutants on this branch's
RTL (runs/end-wait.rst). Every other figure is from run r16 (commit
b4fc87f, release 1.1, the earlier RTL): sign-off figures from
`signoff run signoff/mse.toml -D run=r16` in `make signoff`, own checks from
`make -k checks FLOW_RUN=r16` inside the same `make signoff`, except where a
row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 909 ps at the slow corner, 5% OCV | met, +11.3 ps | sign-off |
| fabric clock, setup | 1,333 ps | met | sign-off |
| hold, both modes | 0 at every corner | met, +3.2 ps at the fast corner | sign-off |
| port budgets and port-register skew | CSI 320/360 ps, spectrum 600 ps; skew 45.5 ps | met; port skew 21.3 ps | sign-off |
| clock-pin slew | 60 ps at the typical corner | met, 45.8 ps worst | sign-off |
| hop time (bench_hop_cycles), worst over G = 8 to 64 and final packets of 1, G, 242 and 996 tones | at most 3,200 cycles | 3,175 (G = 32, final packet 32 tones) | sign-off bench |
| latency (bench_latency_cycles), same cases | at most 60 cycles | 53 (G = 64, final packet 64 tones) | sign-off bench |
| input stall (bench_input_stall_cycles), same cases | 0 | 0 at every G | sign-off bench |
| outline (die_area_um2) | 50,291 to 50,292 um2, 1.7:1, long side south | 50,291.6 um2 | sign-off goals |
| SLVT share | at most 35% of cells | 23.7% (30,748 of 129,772) | clock report |
| core_clk skew, insertion delay | 80 ps, 350 ps at the slow corner (design targets 70 ps, 335 ps) | limits met, 70.5 ps and 336.8 ps; design targets missed by 0.5 ps and 1.8 ps | clock report |
| IR drop | 2.5% per rail | 1.00% (6.99 mV, VSS) | sign-off |
| DRC, LVS, routing | clean | clean (DRC deck on 108 of 540 windows) | sign-off |
| slew and capacitance | Liberty's limits | met | sign-off |
| yield rules | zero counts | reserved-track shapes 0, unpadded cells 0 of 34,559, trunk wiring below M6 0 on 752 trunk nets | yield rules |
| scan shift through all 16 chains | every chain returns its pattern | all 16, 20,817 scan registers | scan shift |
| four-state reset of the control outputs | none unknown | none unknown | four-state run of the RTL |
| equivalence, RTL match, crossings | proved | passed (in the RTL match, 101 of 64,166 compare points rest on random runs of 20,000 cycles, not on a proof) | sign-off |
| coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 95% | sign-off |
| instances | about 119,000 synthesized cells at LANES = 2 (plan) | 129,835 placed, 119,741 at synthesis | sign-off |
| power on the workload | none set | 89.1 mW | sign-off |

## Open items

- This branch's RTL (b5b6144) has no release, so the views and
  integration notes still describe r16. Its layout r18 passes the sign-off
  (signoff-r18, 57ce3da) but misses the insertion delay (359.6 ps, limit
  350 ps) and has two trunk wires below M6 (checks-r18, a898013;
  runs/r18.rst). Its clock tree at global route is about 20 ps later than
  r17's; the latest sinks hang on one slow net of the register tree
  (`clknet_4_6__leaf_core_clk_regs`), which became slower after the
  refinement in a step that was not traced, and behind
  `u_history/u_bank0/head_clk`'s gate. The global-route stage's gate step
  judges the SLVT gates by the spread alone and so kept them in RVT
  (clock-probe-r18, 46606f7). The ECO's clock step kept the root delay
  buffer on r18, since the spread would have read 86.6 ps.
- r17 (20d245e) failed LVS and routing on one M2 short: a trunk segment of
  `clknet_leaf_32_core_clk`, routed by the trunk stage with the pins of
  other nets off the route, runs over the M1 pin of a signal net whose
  access via the detailed route then placed on it, and the router reported
  no violation (runs/r17.rst). The router's miss was not traced, and the
  flow does not yet prevent it; r18 has no short (signoff-r18).
- The stages after global route took about 6 h on r17 at 12 threads (trunk
  stage about 3 h 20 min in all, detailed route 58 min, ECO route 24 min),
  against 3 h 30 min on r16 at 8 threads (trunk 2 h 16 min, detailed route
  28 min, ECO route 10 min). The cause was not
  traced (runs/r17.rst).
- The mended RTL (b5b6144) starts at 52.4% utilization in the frozen outline
  (52.0% at freeze) on r18's floorplan, within the floorplan check's bound of
  53%.
- The workload run is now about 290,000 core cycles, a quarter of them short
  fill packets, and the sign-off takes power from the whole run, so a power
  figure on this bench averages over a lighter load than r16's 89.1 mW did.

- Clock design targets: r16's clock report reads 336.8 ps of insertion
  delay (design target 335 ps) and 70.5 ps of skew (design target 70 ps);
  the limits of 350 and 80 ps are met. With the trunk routed on M6 and M7,
  extraction reads the routed tree 26.0 ps (earliest sinks) and 22.5 ps
  (latest) below the global route's estimate, against 16.3 and 16.9 ps on
  r14 (79898f4), and the global-route stage ended at 359.3 ps on its estimate
  (doc/plan.rst, Floorplan and clocking).
- Setup slack is +11.3 ps on r16, 0.7 ps under the 12 ps aim (twice the
  5.9 ps by which a clean rebuild of 5a4f26f on another machine read +3.4
  ps against r14's +9.3 ps, 79898f4). The ECO's repair ended at +13.3 ps on its own
  estimate and the routed, extracted result read 2.0 ps less; that loss was
  not traced (runs/r16.rst).
- Hold slack is +3.2 ps at the fast corner on r16 (a register to the scan
  input SI of another register in the background unit). The ECO times inputs against a reference register
  picked with both corners loaded; on r16 that pick's early arrival differs
  from the one-corner pick by up to 1.29 ps (fabric_clk, fast corner),
  over the ECO's 1 ps input hold margin (scripts/reference_pick.tcl,
  analysis-r16). The sign-off's worst hold, inputs included, is +3.2 ps.
- The trunk stage's group processes ran 8,179 s on r16's 8 threads, and the
  whole `make signoff` 20,095 s (5 h 35 min).
- The RTL match rests 101 of 64,166 compare points on random runs, not on a
  proof. Its failure at release 1.0's first `--release` run was not
  repeated (rtl-repeat-r14, and r16's two runs); the sign-off's patience is 8.
- The DRC deck ran on 108 of the die's 540 windows on r16; the others were
  not checked.
- Two of the four mutants that the bench leaves alive on this branch's RTL,
  lane 1's descriptor count and the hop scheduler's c0_local load, are not
  equivalent to the design: they delay a pass start by up to 7 cycles and
  some reads by about 4 cycles, which the specification does not bound, so no
  bench check can fail them. The other two are proved equivalent (run
  proofs-b5b6144 of `make mutant-proofs` on this branch's RTL,
  runs/end-wait.rst and runs/mutants.rst).
- A probe outside the bench (not kept, on release 1.1's RTL, not repeated on
  this branch's), with packet N following a short
  packet N-1 within a few cycles, far below the rated 1,000-cycle spacing,
  read latency_cycles 128 against the 60-cycle budget, which the
  specification states for the rated spacing.
- CI's own report gave 26.2 minutes (1,569 s) for b3b6a22, the last landed
  commit, and the local test ci-bde7c2b 25.4 minutes, against the 20-minute
  aim. ci-bc6a67d, loaded, took 48.9 minutes. Placement took 27 of ci-f4e8e38's 48.7 minutes on 8
  threads (runs/ci.rst); the stages of ci-bde7c2b were not read.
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
empty HOME it passed in 25.4 minutes at commit bde7c2b with nothing else
running, and in 48.9 minutes at bc6a67d at nice 19 beside a layout run for its
first half (runs/ci.rst) (32.7 at 45f4441, 48.7 at f4e8e38; the cause of the differences was
not traced).
`make` builds the routed GDS in build/flow; `make place FLOW_RUN=NAME` puts a
run in build/NAME (the stock placement, with the project's own detailed
placement, flow/detail_place.tcl, which legalizes again after
improve_placement), and `make cts`, `grt`, `route` and `final` continue it.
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
