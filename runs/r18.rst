r18: layout of the port-fault and packet-end mends
==================================================

Run r18 is ``make final FLOW_RUN=r18 FLOW_THREADS=12`` in a fresh clone of
b5b6144 with an empty build folder. The long stages run on 12 threads, as
r17's did, and not on the flow's pinned 8. A first start on 0d0af14 was
stopped in global placement when b5b6144 changed the background again, and
its build folder was emptied.

The RTL differs from r17's (20d245e) in three ways: a packet end held by
rule 3 makes the background serve the older zero run alone
(runs/end-wait.rst), ``source_q`` carries ``fsm_encoding = "none"`` so that
synthesis keeps its two-bit code (r17's RTL match failed on its re-encoding,
runs/r17.rst), and two constructs that Icarus rejects are written plainly.
The flow and its scripts are r17's.

Stages
------

Logs of build/r18/logs/asap7/mse/base.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 25,585.3 um2 with the SRAMs (synth_stat.txt); ``source_q`` stays two
       registers (1_2_yosys.v)
   * - floorplan
     - 25,706 um2, 52.4% starting utilization in the frozen outline
       (2_1_floorplan.log)
   * - placement
     - global placement 14 min; flow/detail_place.tcl, 0 edge-spacing and 0
       padding violations; place check pass. The floorplan check (``make
       floorplan-check FLOW_RUN=r18``, from the project's checkout at
       a4842e1) meets every target (16 scan chains, 21,299 registers), and
       the early sign-off on 3_place.odb (signoff-early-r18) passes lock,
       placement, exceptions, constrained and sdc
   * - clock tree (15 min 30 s)
     - 11,197 hold buffers; -0.3 ps setup, +4.1 ps hold on the flow's
       estimate (r17: 10,821, +2.1 ps and +1.8 ps)

   * - global route (56 min)
     - estimated sinks 321.6 to 388.7 ps (spread 67.1 ps) after 41 leaf
       drivers from SL to R (FLW-1048; r17 299.2 to 366.1 ps); 558 hold
       buffers; -5.7 ps setup, +9.7 ps hold on the estimate (r17 +0.5 and
       +9.5 ps); 28,645 um2, 58% utilization
   * - trunk (flow/trunk_stage.tcl)
     - 756 trunk nets in 31 groups (73 nets down to 1); groups 0 to 16
       in a first session, each 0 violations, route 368 to 717 s a group
       (process 376 to 724 s), stopped by hand in group 17; then
       ``TRUNK_STAGE_RESUME=pass1_group16`` for groups 17 to 30 (route 44
       to 367 s, 0 violations each) and a second pass of one group of 2
       nets (0 violations); the resumed part took 3,106 s. 2 trunk wires
       below M6 outside their own windows, on M2 at the pins of
       ``clkload11`` and ``clkload17`` (5_1_trunk/remaining.txt)
   * - trunk rule check (flow/trunk_check.tcl)
     - 25 markers in one round, all on trunk nets and none marked again
       in a box around it; 0 trunk nets routed again (271 s)
   * - detailed route (48 min)
     - 0 violations after the 3rd optimization iteration; 660,150 um of
       wire, 1,333,111 vias (5_2_route.log)
   * - ECO (flow/eco.tcl at a898013, 8 min)
     - before: -3.2 ps hold, +3.3 ps setup on its extraction; clock step:
       sinks 295.2 to 373.3 ps, 38 clock gates to SLVT (295.2 to
       367.7 ps), ``delaybuf_40_core_clk`` kept (the sinks would read
       273.1 to 359.7 ps, a spread over 75 ps); 36 late leaf buffers to
       BUFx16f, one leaf net split, 33 hold buffers; 72 cells changed,
       129 nets routed again, 20 of 756 trunk nets routed again by the
       trunk stage's rule (6 groups, 0 violations, 1,269 s; trunk rule
       check 0 markers)
   * - ECO route (16 min)
     - 0 violations; after the ECO +0.2 ps setup and +2.6 ps hold on its
       extraction
   * - final
     - 28,651 um2 design area, 58% utilization (6_report.log), GDS at
       00:34 UTC

The run went on from the trunk stage at a898013's flow files (``git pull``
in the clone before the ECO started): the stages up to detailed route ran
b5b6144's scripts, and the ECO and the stages after it a898013's, whose
ECO has the clock step (flow/eco_clock.tcl). Nothing else in the flow
differs between the two commits.

Own checks (``make -k checks FLOW_RUN=r18 CHECK_THREADS=4`` in the clone,
849 s, checks-r18):

.. code-block:: text

   PASS shapes on reserved M6 and M7 tracks    0 (signal 0, clock 0, supply 0) (target 0)
   MISS clock trunk wiring below M6            2 wires, 1.548 um, on 756 trunk nets (target 0 outside pin access)
   PASS unpadded cells with 5+ signal pins     0 of 35065 (target 0, one free site each side)
   PASS scan registers on a chain  21299 of 21299
   PASS SLVT share of cells            26.0% (34317 of 131926) (target at most 35%)
   PASS core_clk skew                  64.4 ps (target at most 80 ps)
   MISS core_clk insertion delay       359.6 ps (target at most 350 ps)

All 16 scan chains return their pattern, and the four-state run reads no
unknown control output. The two trunk wires below M6 are landing jogs of a
pin's via stack on M2 at the pins of ``clkload11`` (``clknet_leaf_18_core_clk``)
and ``clkload17`` (``clknet_4_9__leaf_core_clk_regs``), 1.5 um in all;
the trunk stage itself reported them (5_1_trunk/remaining.txt), and the
yield-rule count of them is 2, not 0. The insertion delay misses the limit
by 9.6 ps: the ECO's clock step took the latest sink from 373.3 to
367.7 ps on its extraction, and after the late leaf buffers and the ECO
route the clock report reads 359.6 ps; the step kept the delay buffer,
whose removal would have widened the spread to 86.6 ps.

The gate-level runs of the synthesis netlist (gatesim-r18-synth,
``signoff run --only gatesim -D run=r18``, 3 jobs) pass 12 of 12 runs from
every start, short_ends included; the final netlist does not exist yet, so
the check ends in an error on it.

The tool's lines, from 5_1_grt.log and the trunk stage's log:

.. code-block:: text

   [INFO FLW-1003] core_clk on the first global route: 20819 sinks from 309.7 to 404.5 ps (spread 94.8 ps).
   [INFO FLW-1005] 40 delay buffers in core_clk's tree.
   [INFO FLW-1048] core_clk after 41 leaf drivers from SL to R: sinks from 321.6 to 388.7 ps (spread 67.1 ps).
   [INFO RSZ-0032] Inserted 558 hold buffers.
   FIGURES setup (slow)
   worst slack max -5.7
   FIGURES hold (fast)
   worst slack min 9.7
   [INFO FLW-1313] Pass 1 group 16: 17 nets, 620 held (252 near as FIXED wiring, 4394 obstructions), route 368 s, 0 violations, held nets changed 0, 0 wires below M6 outside own windows, process 376 s, peak 8.4 GB.

The clock tree came out about 20 ps later than r17's throughout. The first
global route read 309.7 to 404.5 ps (r17 296.7 to 370.9 ps), and 40 delay
buffers stood in the tree (r17 31). The latest sinks sit behind the gated
subtree of ``u_history/u_bank0/head_clk``, and scripts/clock_path.tcl on
5_1_grt.odb reads the latest sink, ``u_history/u_bank3/commit_seq[5]``, at
398.4 ps from the port's net, behind ``clkbuf_leaf_98_core_clk_regs`` (30
sinks, 96.5 ps in that buffer alone), which the refinement had moved to
``clknet_4_6__leaf_core_clk_regs``. On r16 and r17 the routed, extracted
tree read 22.5 to 26 ps below the global route's estimate, so r18's
insertion delay is expected near 365 ps, over the 350 ps limit. The run
went on, so that the layout of the mended RTL can be judged by the whole
sign-off; the clock report on the routed database decides the figure.

``clkbuf_leaf_98_core_clk_regs`` stands at 107.1, 164.7 um among its 30
sinks (x 101.6 to 113.6 um, y 150.9 to 169.8 um). The refinement's parents
step moved it from ``clknet_4_7__leaf_core_clk_regs``, whose driver stands
at 83.4, 155.5 um, to ``clknet_4_6__leaf_core_clk_regs``, whose driver
stands at 56.3, 108.3 um and whose 13 loads spread over 104 x 87 um. The
step estimated that move at -4.6 ps. FLW-1048 still read the latest sink at
388.7 ps, so the 10 ps by which clock_path.tcl reads later come from a step
after the refinement, which was not traced. The ECO's leaf split may mend
this leaf; the shift of the whole tree would need a clock trial on r18's
clock-tree database.

One trial ran beside the trunk stage: ``make clock-trial FLOW_RUN=r18
CLOCK_TRIAL="centres drivers gates excess upsize lift" CLOCK_TRIAL_CORES=3``
(clock-trial-r18-noparents), the flow's refinement without the parents
step. FLW-1048 read the same 321.6 to 388.7 ps, and the stage's own report
read the latest sink at 434.0 ps against r18's 441.0 ps (both including the
port's 42.6 ps), with -5.7 ps setup on r18 and +0.1 ps on the trial, and
hold +9.8 ps. The clock report's figures on that unrouted database (508 ps,
163 ps) rest on the estimate and were not compared. r18 itself keeps the
parents step, since its trunk stage had run for two hours by then.


Clock tree on the global route's estimate (clock-probe-r18)
-----------------------------------------------------------

scripts/clock_probe.tcl reads core_clk's sinks on 5_1_grt.odb with the
global route's estimate and reads them again after each listed change,
writing nothing back (``CLOCK_PROBE_CHANGES="gates
parent:clkbuf_leaf_98_core_clk_regs:clknet_4_7__leaf_core_clk_regs
bypass:delaybuf_40_core_clk"``, 3 threads, 427 s, run clock-probe-r18 on
the project's checkout). Its figures are estimates; the routed, extracted
tree read 22.5 to 26 ps below such figures on r15 to r17. An empty
incremental route changed no figure.

.. list-table::
   :header-rows: 1

   * - state
     - gated sinks (15,501)
     - other sinks (5,318)
     - sinks at or over 373 ps
     - worst setup slack
   * - as stored
     - 322.7 to 388.1 ps
     - 321.5 to 398.4 ps
     - 1,639
     - -5.72 ps
   * - the 175 clock gates in SLVT (ICGx1_ASAP7_75t_SL, same layout)
     - 310.0 to 374.2 ps
     - 321.5 to 398.4 ps
     - 225
     - +1.33 ps
   * - and ``clkbuf_leaf_98_core_clk_regs`` back on
       ``clknet_4_7__leaf_core_clk_regs``
     - 310.0 to 374.2 ps
     - 321.5 to 389.4 ps
     - 187
     - +1.33 ps
   * - and ``delaybuf_40_core_clk`` bypassed (one of the three delay
       buffers at the root of the register tree)
     - 310.0 to 374.2 ps
     - 303.5 to 371.4 ps
     - 10
     - +1.34 ps

The latest ungated sinks all hang on ``clknet_4_6__leaf_core_clk_regs``:
its BUFx12 drives 13 leaf buffers (57.7 fF, 61 ps of slew), and six of
them (``clkbuf_leaf_98`` to ``_105``) read 386 to 398 ps as stored. The
refinement's late-leaf list at its end (FLW-1030) did not name them, so
the net became slower after the refinement, in the stock steps of the
stage (repair and the final global route); which step did it was not
traced. The gated sinks' latest, behind ``u_history/u_bank0/head_clk``,
moves 14 ps earlier with the gates in SLVT. The refinement's own gate step
(FLW-1004) judges the swap by the spread alone, which narrowed by 0.5 ps
only, and so kept the gates in RVT although the latest sink moved 13.1 ps
earlier. With all three changes the estimate spans 303.5 to 374.2 ps
(70.7 ps), 24 ps earlier at the latest sink than as stored, and setup
rises from -5.7 to +1.3 ps; routed, that would be near 350 ps, still at
the limit. None of these changes is in r18; they are the candidates for a
clock ECO on its routed database.

Sign-off (signoff-r18)
----------------------

``signoff run signoff/mse.toml -j 12 -D run=r18 --record`` on the project's
checkout at 57ce3da, with signoff/pending emptied for the run, 2,511 s
(a first start at 00:39 found no database, because the checkout's build
folder was not yet the link to the run folders, and ended in errors; it
was run again):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 733 s
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  rtl          7 of 7 items passed, 1713 s
   PASS  routing      6 of 6 items passed, 2507 s
   figures: bench_hop_cycles=3175 bench_latency_cycles=53 bench_input_stall_cycles=0 synth_cells=1.2117e+05 die_area_um2=50292 core_area_um2=49036 cell_area_um2=19358 wire_length_um=6.6026e+05 power_mw=89.103 period_ns=0.909 setup_slack_ns=0.000208 hold_slack_ns=0.00263 timed_endpoints=87550 exceptions=14 excepted_endpoints=708 max_delays_ns=0.8
   SIGNOFF PASS mse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

r17's misses are gone: no short (lvs, routing), and every register's next
state matches the RTL. The gate-level runs pass on the final netlist,
short_ends included. Setup slack is +0.2 ps, under the 12 ps aim, and hold
+2.6 ps. The sign-off's figures are recorded in runs/signoff.csv. The two
own-check misses above (insertion delay 359.6 ps, two trunk wires below M6)
stand beside this verdict. No release run and no views were made of r18.
