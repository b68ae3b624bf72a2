r16: clean run of b4fc87f
=========================

Run r16 is ``make signoff FLOW_RUN=r16`` in a fresh clone of b4fc87f with
an empty build folder, run once with nothing changed in the clone: long
stages on 8 threads (the flow's pinned count), the plain sign-off on 8 jobs
and the own checks on 4 threads, all inside that one ``make signoff``. It
started at 03:41 UTC and the final stage ended at 08:40 UTC. b4fc87f's flow
is that of 7a8b554 (the trunk stage, the trunk rule check and the ECO's split
of slow clock leaves); between the two, only a probe script
(flow/clock_slew_probe.tcl, which no stage runs), records and
signoff/pending changed. The commits after b4fc87f that carry this record
change records and documents only.

Every figure of r16 up to the ECO's result, run times aside, equals
r15's (runs/r15.rst), which ran the same scripts in another clone on the machine that was then
replaced: global-route estimate, hold buffers, trunk groups, trunk-check
markers, detailed-route violations, ECO changes and slacks.

.. image:: r16/layout.png

The final database of r16 (``make image FLOW_RUN=r16``).

Stages
------

Logs of build/r16/logs/asap7/mse/base; times are the logs' own or their
files' times.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to detailed placement
     - 03:41 to 04:09 UTC
   * - clock tree
     - to 04:24 UTC
   * - global route (flow/global_route_stage.tcl)
     - to 05:10 UTC; estimated sinks 292.3 to 359.3 ps after 18 leaf drivers
       from SL to R (FLW-1048), 848 hold buffers
   * - trunk (flow/trunk_stage.tcl)
     - 752 trunk nets in 33 groups (77 down to 1 net), each group a process
       of its own with the groups before it held; every group 0 violations,
       held nets changed 0, 0 wires below M6 outside own windows;
       connections 864,947 lines, equal to the input's but the wire type of
       the 752 routed nets; 8,179 s, group processes from 88 s (1 net) to
       421 s (40 nets), peak 11.7 GB
   * - trunk check (flow/trunk_check.tcl)
     - round 1: 16 markers, 1 confirmed (the M5 corner spacing between
       ``clknet_0_u_history/u_bank4/tail_clk`` and
       ``u_history/u_bank4/tail_clk``), tail_clk routed again with 0
       violations; round 2: 15 markers naming a trunk net, none marked
       again in a box around it; 401 s in 2 rounds
   * - detailed route (flow/detail_route.tcl)
     - violations 34,176, 2,834, 1,246, 11, 4, 4, 0 in 27 min 52 s, peak
       20.4 GB; ``Wiring of all 752 trunk nets unchanged by the detailed
       route`` (FLW-1331); antenna 0 nets, 0 pins
   * - ECO (flow/eco.tcl)
     - before: +5.3 ps setup, -2.6 ps hold on the ECO's extraction; three
       leaf nets split (``clknet_leaf_110_core_clk_regs`` at 66.2 ps, 2 of
       30 registers; ``clknet_leaf_129_core_clk_regs`` at 66.1 ps, 3 of 30;
       ``clknet_leaf_1_u_front_end/u_background/queue_gclk[1]`` at 56.3 ps,
       25 of 30); 7 slew violations (6 buffers), 2 cells resized for 3
       setup endpoints under the 12 ps margin, 7 hold buffers; 21 cells and
       43 nets changed
   * - ECO trunk route and check
     - 3 of 752 held trunk nets routed again by the trunk stage (route
       239 s, 0 violations, 0 wires below M6; 859,563 obstructions stood for
       the other nets' wiring); connections 865,027 lines; the trunk check
       of their boxes 0 markers in 36 s
   * - ECO route (flow/eco_route.tcl)
     - attempt 1: 267, 4, 2, 0 violations in 10 min 5 s; after: +11.3 ps
       setup and +3.2 ps hold on the ECO's extraction
   * - final
     - 6_final.odb and GDS at 08:40 UTC; design area 28,306 um2 with the
       SRAMs, 58% utilization (6_report.log)

Sign-off
--------

The plain sign-off inside ``make signoff``
(``signoff run signoff/mse.toml -j 8 -D run=r16 --out build/signoff-r16``,
1,594 s; the clone has no lock to compare, so its lock check is N/A; the
lock is compared in the release run below):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 717 s
   PASS  clocks       16 of 16 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  rtl          7 of 7 items passed, 1548 s
   PASS  routing      6 of 6 items passed, 1594 s
   SIGNOFF PASS mse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures from its report.json:

.. list-table::
   :header-rows: 1

   * - figure
     - r16
   * - setup slack, slow corner (func)
     - +11.3 ps, ``g_lane[0].u_lane/g_stage[2].u_stage/out_position[2]`` to
       ``g_lane[0].u_lane/g_stage[3].g_general.u_twiddle/first_i[17]``
   * - hold slack, fast corner
     - +3.2 ps, ``u_front_end/u_background/g_entry[1].stored[83]`` to the
       scan input of ``u_front_end/u_background/iss_x_re[10]`` (both modes)
   * - port-register skew
     - 21.3 ps (core_clk, slow corner; limit 45.5 ps)
   * - clock-pin slew, typical corner
     - 45.8 ps at ``u_front_end/u_background/g_entry[0].stored[40]``, 0 of
       20,817 pins over 60 ps
   * - routing
     - 0 opens of 129,770 signal nets, 0 shorts, 0 rule violations
   * - DRC deck
     - 0 judged markers on 108 of the die's 540 windows (36,100 markers in
       13 rules that stock blocks break too, not judged)
   * - LVS
     - pass (metal and vias traced to the cells' pins; the kit has no LVS
       deck)
   * - IR drop
     - 1.00% on VSS (6.99 mV), 0.83% on VDD
   * - power on the workload
     - 89.1 mW at the typical corner
   * - placed cells, cell area, utilization
     - 129,835; 19,013.3 um2; 57.7%
   * - wire length
     - 637,766 um, of which M6 52,801 um and M7 8,403 um
   * - RTL match
     - pass; 21,133 of 21,234 registers' next states proved, 101 of 64,166
       compare points rest on 64 random runs of 20,000 cycles
   * - bench
     - hop 3,169 cycles, latency 57 cycles, input stall 0; lines 99.8%,
       branches 99.8%; mutants 90% and 90% in control logic

The worst setup path is no longer the staging read pointer's (r14) but a
lane 0 stage 2 to stage 3 twiddle path. The 11.3 ps covers the 5.9 ps by
which a rebuild of the same commit differed on another machine, but is
0.7 ps under the 12 ps aimed at. The ECO's setup repair found 3 endpoints
under its 12 ps margin and ended at +13.3 ps on its own estimate (2 cells
resized, 5_4_eco.log); after its hold buffers, the new wires and the
extraction of the routed result it read +11.3 ps, as the sign-off does. The
loss of 2.0 ps between the repair's estimate and extraction was not traced.

Own checks
----------

``make -k checks`` inside the same ``make signoff`` (4 threads) passed all
four; ``make signoff`` ended with exit 0 after 20,095 s (03:41 to
09:16 UTC):

.. code-block:: text

   PASS database routed                        129752 nets with detailed wiring (target a routed database)
   PASS shapes on reserved M6 and M7 tracks    0 (signal 0, clock 0, supply 0) (target 0)
   PASS clock trunk wiring below M6            0 wires, 0.000 um, on 752 trunk nets (target 0 outside pin access)
   PASS unpadded cells with 5+ signal pins     0 of 34559 (target 0, one free site each side)
   SCAN SHIFT: all 16 chains shift, every scan register on a chain
   FOUR STATE: all control outputs known
   PASS SLVT share of cells            23.7% (30748 of 129772) (target at most 35%)
   PASS core_clk skew                  70.5 ps (target at most 80 ps)
   PASS core_clk insertion delay       336.8 ps (target at most 350 ps)
   CLOCK REPORT: all targets met

The clock report reads the earliest of 20,337 core_clk sinks at 266.3 ps
(``g_lane[0].u_lane/u_stage0/g_slot[0].value_i[7]``) and the latest at
336.8 ps (``g_lane[0].u_lane/u_staging/g_entry[5].data[7]``), from the
port's net. The limits are met; the design targets of 335 ps and 70 ps are
missed by 1.8 ps and 0.5 ps. The global-route stage ended at 292.3 to
359.3 ps on its estimate, so extraction reads the routed tree 26.0 ps below
the estimate at the earliest sink and 22.5 ps at the latest (r14: 16.3 and
16.9 ps; dev16: 25.0 and 22.3 ps).

Analyses on the final database
------------------------------

Both ran beside the plain sign-off on 2 threads each, with b4fc87f's
scripts, on 6_final.odb and 6_final.spef (run analysis-r16). Both sessions
reported 1,068 unannotated drivers in that SPEF; which drivers they are
was not read.

**ECO input hold margin** (scripts/reference_pick.tcl). The ECO times the
inputs against a reference register picked with both corners loaded; the
sign-off picks one at each corner alone:

.. code-block:: text

   core_clk   both corners less slow alone, early arrival at the slow corner: +0.010 ps
   core_clk   both corners less fast alone, early arrival at the fast corner: -0.729 ps
   fabric_clk both corners less slow alone, early arrival at the slow corner: -0.027 ps
   fabric_clk both corners less fast alone, early arrival at the fast corner: +1.287 ps
   REFERENCE PICK: largest difference at the fast corner +1.287 ps

So on r16 the ECO's 1 ps input hold margin does not cover the fabric
clock's pick at the fast corner by 0.287 ps (on r14 it covered every
difference, the largest 0.507 ps). The sign-off's worst hold at the fast
corner, inputs included, is +3.2 ps on a register path, so no input came
near zero; the margin was not changed.

**Latest sink** (scripts/clock_path.tcl): core_clk has 20,337 sinks, and the
latest is ``g_lane[0].u_lane/u_staging/g_entry[5].data[7]`` at 336.8 ps from
the port's net. Its clock runs through the register tree to
``delaybuf_18_core_clk`` (204.5 ps) and ``clkbuf_leaf_37_core_clk``
(242.1 ps), the entry's clock gate (GCLK at 262.0 ps) and three BUFx12
levels of the gated tree (29.0, 34.9 and 32.9 ps), then 8.1 ps of leaf wire
at 34.0 ps of slew.

Views, integration figures and pictures
---------------------------------------

These ran from the project's checkout (c439667, whose flow, scripts and
checks are b4fc87f's) on r16's build folder.

* ``make views FLOW_RUN=r16 VIEWS_SIGNOFF_REPORT=build/signoff-r16-release/report.json``
  (3 threads) ran beside the plain sign-off and wrote every view. Its
  status step then stopped, as it must, because neither the release run's
  report nor the own checks' yield log existed yet
  (``views status: no sign-off report at ...``), so the target did not
  reach its view check. ``make views-check FLOW_RUN=r16`` ran the check
  on the written views at once: ``VIEWS CHECK: all steps pass`` (layout,
  route, block and timing at both corners; 0 of 34 port rows off at each
  corner, the largest difference 8.6 ps on scan_out at 40 fF).
  status.txt was written after the release run by the status step alone
  (scripts/views_status.py with the make target's arguments), see below.
* ``make views-bad FLOW_RUN=r16`` (3 threads): ``VIEWS BAD: all 4 damaged
  views caught``.
* ``make integration-figures FLOW_RUN=r16`` (2 threads), the figures of
  the integration notes, which now name r16.
* ``make image FLOW_RUN=r16`` and ``make unit-image FLOW_RUN=r16``, the
  pictures in runs/r16.

Release run
-----------

With the own checks, the views, views-bad and the figures finished and
nothing else running, ``signoff run signoff/mse.toml -j 8 -D run=r16
--release --out build/signoff-r16-release`` ran once from the project's
checkout at c439667 with a clean work tree, where the lock is compared
(1,422 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1405 s
   PASS  routing      6 of 6 items passed, 1411 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the plain run's (setup +11.3 ps, hold +3.2 ps, clock-pin
slew 45.8 ps, port skew 21.3 ps, IR drop 1.00%, 89.1 mW, 129,835 placed
cells). The RTL match passed in both runs, with 101 compare points on
random runs. The views' status step then ran alone with the make target's
arguments and the release report::

   python3 scripts/views_status.py --database build/r16/results/asap7/mse/base/6_final.odb \
     --gds build/r16/results/asap7/mse/base/6_final.gds --yield-log build/checks-r16/logs/yield_rules.log \
     --signoff-report build/signoff-r16-release/report.json --out build/r16/views/status.txt

and wrote ``Sign-off PASS (build/signoff-r16-release/report.json, on this
database and GDS)`` with the three yield-rule counts at 0 (PASS each).

What is open
------------

* The clock design targets: 336.8 ps and 70.5 ps against 335 ps and 70 ps
  (limits 350 ps and 80 ps met). The global-route stage does not aim at the
  22.5 to 26.0 ps by which extraction reads the held trunk's tree below its
  estimate.
* Setup slack +11.3 ps against the 12 ps aim; the 2.0 ps lost between the
  ECO's repair estimate (+13.3 ps) and the routed extraction was not traced.
* The ECO's 1 ps input hold margin is 0.287 ps short of r16's reference
  pick difference at the fast corner (fabric_clk); the worst hold is +3.2
  ps on a register path.
* The trunk stage ran 8,179 s of the 20,095 s of ``make signoff`` on 8
  threads.
* The DRC deck ran on 108 of the die's 540 windows.
* A local ``.ci/run`` of bde7c2b in a fresh clone with an empty HOME passed
  in 1,526 s (ci-bde7c2b, runs/ci.rst), over the 20-minute aim.
