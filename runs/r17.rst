r17: layout of the port-fault mend
==================================

Run r17 is ``make signoff FLOW_RUN=r17 FLOW_THREADS=12`` in a fresh clone of
20d245e (the RTL of the port-fault mend, runs/port-faults.rst) with an empty
build folder. The long stages ran on 12 threads, not the flow's pinned 8, to
shorten the run. It stopped once in detailed placement on a check that the
stock step makes, and went on at 0abc21e (the project's own detailed
placement, pulled into the clone). On the first day it was stopped by hand
at 20:35 UTC in the trunk stage, during group 4 of 30. The build folder was
kept, and the next day the clone was moved to 5a7a4a5, which changes no file
that a flow stage reads, and the trunk stage went on after group 3 with
``TRUNK_STAGE_RESUME=pass1_group3`` (the groups' databases and lists of the
stopped run), followed by ``make final``. The sign-off and the own checks ran
from the project's checkout on r17's build, as listed below.

Stages
------

Logs of build/r17/logs/asap7/mse/base.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 121,461 cells, 25,627.9 um2 with the SRAMs (synth_stat.txt)
   * - floorplan
     - starting utilization 52.64% (25,813 um2 of the 49,036 um2 core), over
       the floorplan check's old bound of 52% +-0.5; the check now allows 53%
       after RTL freeze (bc6a67d)
   * - detailed placement, stock step (20d245e)
     - stopped: ``[ERROR DPL-0033] detailed placement checks failed`` with one
       padding and one edge-spacing violation at
       ``u_spectrum_tx/u_reader/main_counted``, left by improve_placement
   * - detailed placement, flow/detail_place.tcl (0abc21e)
     - a second legalization after improve_placement: 0 padding and 0
       edge-spacing violations; place check pass; the early sign-off
       (placement, constrained, exceptions, sdc) and the floorplan check pass
       on 3_place.odb
   * - clock tree (46 min)
     - 10,821 hold buffers; +2.1 ps setup, +1.8 ps hold on the flow's estimate
   * - global route (47 min)
     - estimated sinks 299.2 to 366.1 ps (spread 66.9 ps) after 29 leaf
       drivers from SL to R (FLW-1048; r16 292.3 to 359.3 ps); 461 hold
       buffers; +0.5 ps setup, +9.5 ps hold on the estimate; 131,794 cells
   * - trunk (flow/trunk_stage.tcl)
     - 744 trunk nets in 30 groups (65 down to 3 nets); every group 0
       violations, held nets changed 0, 0 wires below M6 outside own
       windows; connections 878,406 lines, equal to the input's but the wire
       type of the 744 routed nets. Groups 0 to 3 on the first day (route 371
       to 735 s), groups 4 to 29 and the restore in 9,786 s on the second
       (route 162 to 609 s), about 11,980 s in all against r16's 8,179 s
   * - trunk check (flow/trunk_check.tcl)
     - round 1: 15 markers, each naming a trunk net, none marked again in a
       box around it; 0 trunk nets routed again; 392 s
   * - detailed route (flow/detail_route.tcl)
     - violations 35,272 after iteration 0, 0 at the end, in 57 min 56 s,
       peak 21.5 GB; ``Wiring of all 744 trunk nets unchanged by the
       detailed route`` (FLW-1331); antenna 0 nets, 0 pins
   * - ECO (flow/eco.tcl)
     - before: +11.5 ps setup, -0.2 ps hold on the ECO's extraction; three
       leaf nets split (``clknet_leaf_134_core_clk_regs`` at 57.9 ps, 13 of 30
       registers; ``clknet_leaf_135_core_clk_regs_split`` at 62.8 ps, 3 of 28;
       ``clknet_leaf_105_core_clk_regs`` at 61.1 ps, 17 of 30); 3 slew
       buffers, 1 cell swapped to a faster Vt for 1 setup endpoint under the
       12 ps margin, 18 hold buffers; 28 cells changed, 52 nets routed again
   * - ECO trunk route and check
     - 2 of 744 held trunk nets routed again by the trunk stage (route 484 s,
       0 violations, 0 wires below M6); connections 878,526 lines
   * - ECO route (flow/eco_route.tcl)
     - attempt 1: 106, 2, 2, 1 (eleven iterations at 1), 0 violations in
       24 min 1 s; after: +12.1 ps setup and +0.9 ps hold on the ECO's
       extraction
   * - final
     - 6_final.odb and GDS at 07:23 UTC on the second day; design area
       28,652 um2 with the SRAMs, 58% utilization (6_report.log)

On the second day the stages after global route ran from 02:13 to 07:23 UTC.
Of that time the trunk stage took 2 h 43 min, the detailed route
58 min and the ECO's route 24 min, against 28 and 10 min on r16 at 8
threads. The cause of the longer routing was not traced. Each router
iteration on this run swept the whole die (iterations 0 and 1 of the
detailed route took 24 and about 20 minutes), and the machine's load stayed
near 12 during the stages.

Own checks
----------

``make -k checks FLOW_RUN=r17 CHECK_THREADS=4`` in the clone, beside the
sign-off:

.. code-block:: text

   PASS shapes on reserved M6 and M7 tracks    0 (signal 0, clock 0, supply 0) (target 0)
   PASS clock trunk wiring below M6            0 wires, 0.000 um, on 744 trunk nets (target 0 outside pin access)
   PASS unpadded cells with 5+ signal pins     0 of 35167 (target 0, one free site each side)
   SCAN SHIFT: all 16 chains shift, every scan register on a chain
   MISS iverilog failed, see .../checks-four-state/compile.log
   FOUR STATE: cannot run
   PASS core_clk skew                  68.7 ps (target at most 80 ps)
   PASS core_clk insertion delay       343.0 ps (target at most 350 ps)
   PASS SLVT share of cells            25.3% (33375 of 131755) (target at most 35%)

The scan chains hold 21,299 registers (chains 0 to 14 of 1,387 each, chain
15 of 494). The four-state check did not run: Icarus stops at line 173 of
rtl/background.sv (``syntax error``, ``Syntax error in continuous
assignment``), the named assignment pattern that builds head_desc, which the
port-fault mend added. Verilator and Yosys's read_slang, which the bench and the sign-off use,
read it.
The clock report meets the limits and the specification's design targets of
70 ps skew (68.7 ps); the insertion delay is 8.0 ps over the 335 ps design
target.

Sign-off
--------

``signoff run signoff/mse.toml -j 10 -D run=r17 --record --out
build/signoff-r17`` (run r17-signoff) ran from the project's checkout at
abcd09c, with signoff/pending emptied, on r17's build, in 3,594 s. lock,
design, size, placement, structure, bench, coverage, crossings, equiv,
mutants, grid, macros, gatesim (24 of 24, final netlist included),
electrical, parasitics, slack (36 of 36), corners, power, ir, drc,
exceptions, constrained, clocks, sdc and goals passed. The tool's lines of
the three failures and the verdict:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1023 s
           fail shorts: 1 shorts: clknet_leaf_32_core_clk to g_lane[0].u_lane/g_stage[4].u_stage/_1210_
   FAIL  rtl          5 of 6 items passed, 2077 s
           fail registers: 168 of 21726 registers' next states differ from the RTL: u_front_end.u_background.count[0], u_front_end.u_background.count[1], u_front_end.u_background.count[2], u_front_end.u_background.entry_free, u_front_end.u_background.iss_closing and 163 more
   FAIL  routing      4 of 6 items passed, 3594 s
           fail rules/Short/M2: 1 in .../signoff-r17/routing/violations.txt: clknet_leaf_32_core_clk and g_lane[0].u_lane/g_stage[4].u_stage/_1210_ at 268.529 34.209 um
           fail shorts: 1 shorts: clknet_leaf_32_core_clk to g_lane[0].u_lane/g_stage[4].u_stage/_1210_ on M2 at 268.522 34.209 um
   SIGNOFF FAIL mse (not signed off): 25 passed; failed: rtl, routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

LVS finds one short between the clock leaf net ``clknet_leaf_32_core_clk``
and ``g_lane[0].u_lane/g_stage[4].u_stage/_1210_``. The detailed route, the
ECO route and the trunk check reported 0 violations, so the router's own
check does not see it. The routing check places it on M2 at 268.522,
34.209 um. Its cause was not traced. The next step is to read the two nets'
shapes there in the final database, route them again in an ECO stage on the
routed database, and run the sign-off again.

Figures from its report.json, against r16's:

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - setup slack, slow corner
     - +11.3 ps
     - +12.1 ps
   * - hold slack, fast corner
     - +3.2 ps
     - +0.9 ps
   * - port-register skew, core_clk slow
     - 21.3 ps
     - 20.5 ps
   * - clock-pin slew, typical corner
     - 45.8 ps
     - 44.6 ps
   * - IR drop
     - 1.00% (6.99 mV)
     - 1.00% (6.98 mV)
   * - power on the workload
     - 89.1 mW
     - 88.8 mW (a longer, lighter workload)
   * - placed cells, cell area, utilization
     - 129,835; 19,013.3 um2; 57.7%
     - 131,818; 19,359.0 um2; 58.4%
   * - wire length
     - 637,766 um
     - 661,216 um, of which M6 56,434 um and M7 9,050 um
   * - DRC deck
     - 0 judged markers
     - 0 judged markers (36,926 stock markers, not judged)

The RTL match fails on 168 registers (the background's count, entry_free,
iss_closing and others), which the equivalence check (6 of 6) passes. The
cause was not diagnosed in this session. With ``--record`` the record check
is not applicable and the run writes runs/signoff.csv. That file was put
back to r16's figures, because a failed sign-off is not recorded. Each miss
has a row in signoff/pending, and so has the record check, which no run
has judged on r17.

The layout picture of r17's final database is runs/r17/layout.png
(``make image FLOW_RUN=r17`` on e84ff7b).

Diagnosis after the run
-----------------------

The three misses were read on r17's databases after the sign-off. r17 is not
carried further, because the next RTL change (a packet end waiting at the
port now holds the newer zero run, 0d0af14) needs a new layout anyway.

- **Short.** In 6_final.odb, and already in 5_2_route.odb, the trunk net
  ``clknet_leaf_32_core_clk`` (wire type FIXED, from the trunk stage) has an
  M2 segment from 268.173 to 268.713 um at y = 34.209 um, from the pin of
  ``g_lane[0].u_lane/g_stage[4].u_stage/g_slot[*].u_slot_gate/u_icg`` to its
  via up to M3. The signal net ``_1210_`` reaches its M1 pin at 268.533 um
  through a VIA12 and VIA23 stack whose M2 pad lies on the same track, inside
  that segment. The trunk stage routes with the pins of other nets taken off
  the route, so the M2 track over that pin was free when the trunk was
  routed, and the detailed route then put the pin's access via on it
  without reporting a violation. Why the router's own check misses a short
  against FIXED wiring was not traced.
- **RTL match.** Synthesis extracted ``u_background.source_q`` (a two-bit
  enum register, three states) as a state machine and re-encoded it in three
  bits, so ``source_q[1]`` had no counterpart in the netlist and
  ``source_q[2]`` no counterpart in the RTL. Every register whose next
  state depends on it was reported as different. The equivalence check,
  which does not match registers by name, passed. A synthesis of the
  background unit alone with Yosys showed the extraction ("Found FSM state
  register background.source_q", then recoding with the auto encoding), and
  none with ``fsm_encoding = "none"`` on the register, which 0d0af14 adds.
- **Four-state.** Icarus rejects the named assignment pattern that built
  ``head_desc`` and, once that is written per field, the enum ternary that
  set ``source_q`` ("This assignment requires an explicit cast"). 0d0af14
  writes both in plain form, and ``make four-state`` on it passes (all
  control outputs known).

A trial on r17's routed database (short-trial-r17, ``make probe
FLOW_RUN=r17 PROBE_SCRIPT=flow/trunk_stage.tcl`` with
``TRUNK_STAGE_INPUT`` set to 5_route.odb and ``TRUNK_STAGE_NETS`` naming
``clknet_leaf_32_core_clk``, 3 threads) routed that trunk net again by the
trunk stage's rule with every signal wire in place: 0 violations, 0 trunk
wires below M6 outside its windows, 312 s. Its new M2 segment runs from
268.029 to 268.353 um at y = 34.173 um and goes up there, clear of the
signal net's via pad at 268.510 to 268.533 um. The sign-off was not run on
the trial's database. flow/flow.mk now adds the trunk nets listed in
flow/eco_trunks_RUN.txt to the ECO's trunk route, so that a short of this
kind on a later run is mended in the ECO stage from committed files.
