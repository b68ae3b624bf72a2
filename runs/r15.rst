r15: a clean build through the trunk stage, own checks, no sign-off verdict
===========================================================================

Run r15 is a build of 662c271 in a fresh clone with an empty build folder
(``make signoff FLOW_RUN=r15``, long stages on 8 threads). It is **not**
the clean run that a release needs, for two reasons:

* The clone was moved on to 7a8b554 (``git pull``) while the global-route
  stage ran, before the trunk stage started, so that the route stage and
  the ECO ran 7a8b554's scripts (the trunk rule check of efee0fa and the
  ECO's split of slow clock leaves). The stages up to global routing ran
  662c271's scripts, which the later commits do not change. So r15's
  stages from the trunk stage on are those of 7a8b554, and the clone did
  not stay unchanged through the run.
* The machine that held r15's build was replaced while its plain
  sign-off ran (it had passed the placement and size checks). The build
  folder, the databases and the sign-off's report were lost with it, so
  r15 has **no sign-off verdict**, no layout picture, no reference-pick or
  latest-sink reading and no views.

What stands of r15 is what was read off its logs and its own checks
before the machine was replaced; those figures are below. Run r16 is the
clean run of the same flow.

Stages
------

Logs of the run's folder ``logs/asap7/mse/base``, read before the machine
was replaced.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - estimated sinks 292.3 to 359.3 ps (FLW-1048) and 848 hold buffers
       at global routing, both equal to dev15's and dev16's
   * - trunk (flow/trunk_stage.tcl)
     - 752 trunk nets in 33 groups, every group 0 violations, 0 trunk
       wires below M6; connections equal to the input's (864,947 lines);
       5,657 s
   * - trunk check (flow/trunk_check.tcl)
     - round 1: 16 markers, 1 confirmed (M5 corner spacing between
       ``clknet_0_u_history/u_bank4/tail_clk`` and
       ``u_history/u_bank4/tail_clk`` at 164.808 143.027 um, the one that
       dev16's sign-off failed on), tail_clk routed again with 0
       violations; round 2: 15 markers, none confirmed; 280 s
   * - detailed route
     - 0 violations after five iterations (1,246, 11, 4, 4, 0), 18 min
       57 s, peak 20.9 GB; FLW-1331: wiring of all trunk nets unchanged
   * - ECO (flow/eco.tcl)
     - before: +5.3 ps setup and -2.6 ps hold on the ECO's extraction;
       split ``clknet_leaf_110_core_clk_regs`` (66.2 ps, 2 of 30
       registers), ``clknet_leaf_129_core_clk_regs`` (66.1 ps, 3 of 30)
       and background ``queue_gclk[1]`` leaf 1 (56.3 ps, 25 of 30); 7 slew
       violations found, 7 hold buffers, 21 cells and 43 nets changed;
       3 trunk nets routed again by the trunk stage (249 s, 0 violations,
       0 wires below M6); the trunk check of their boxes 0 markers (36 s)
   * - ECO route (flow/eco_route.tcl)
     - 0 violations (267, 4, 2, 0); after: +11.3 ps setup and +3.2 ps hold
       on the ECO's extraction
   * - final
     - 6_final.odb and GDS

Own checks and clock report
---------------------------

The plain sign-off of ``make signoff`` was stopped and
``make -k checks FLOW_RUN=r15 CHECK_THREADS=3`` run alone; it ended with
exit 0:

.. code-block:: text

   PASS shapes on reserved M6 and M7 tracks    0 (target 0)
   PASS clock trunk wiring below M6            0 wires on 752 trunk nets (target 0 outside pin access)
   PASS unpadded cells with 5+ signal pins     0 of 34559 (target 0, one free site each side)
   YIELD RULES: all counts zero
   SCAN SHIFT: all 16 chains shift, every scan register on a chain (20817 scan registers)
   FOUR STATE: all control outputs known
   PASS core_clk skew                  70.5 ps (target at most 80 ps)
   PASS core_clk insertion delay       336.8 ps (target at most 350 ps)
   CLOCK REPORT: all targets met

The routed database had 129,752 routed nets. The earliest register clock
pin was ``g_lane[0].u_lane/u_stage0/g_slot[0].value_i[7]`` at 266.3 ps and
the latest ``g_lane[0].u_lane/u_staging/g_entry[5].data[7]`` at 336.8 ps.
Against the design targets the insertion delay misses 335 ps by 1.8 ps
and the skew misses 70 ps by 0.5 ps; the limits (350 and 80 ps) are met.
The global route's estimate was over extraction by 26.0 ps at the earliest
sink and 22.5 ps at the latest (dev16 25.0 / 22.3, r14 16.3 / 16.9). SLVT
cells were 23.7% (30,748 of 129,772) and the utilization 57.7% (cells
19,177 um2), from the run's final figures.

What is open
------------

r15 is neither signed off nor a clean run of one commit, and its build is
gone. Its figures show that a build of the flow in a fresh clone reaches
zero yield-rule counts and passes every own check, with the trunk check
removing the one M5 corner spacing that dev16 failed on and the ECO
splitting three slow clock leaf nets, two of them the ones that dev16's
slew miss was on. Whether the sign-off passes on such a build (its rule
deck and its clock-pin slew at the typical corner) was not read on r15;
it is read on r16.
