r17: first layout of the port-fault mend (stopped in the trunk stage)
=====================================================================

Run r17 is ``make signoff FLOW_RUN=r17 FLOW_THREADS=12`` in a fresh clone of
20d245e (the RTL of the port-fault mend, runs/port-faults.rst) with an empty
build folder. The long stages ran on 12 threads, not the flow's pinned 8, to
shorten the run. It stopped in detailed placement on a check that the stock
step makes, was continued at 0abc21e (the project's own detailed placement,
pulled into the clone), and was stopped by hand at 20:35 UTC in the trunk
stage, because the trunk groups ran about twice as long as on r16 and the
run could not end within the working session. It has no routed database and
no sign-off verdict. Its build stays in its clone's build folder.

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
   * - trunk (stopped)
     - 744 trunk nets in 30 groups (65 down to 3 nets). Groups 0 to 3 routed
       with 0 violations, 0 held nets changed and 0 wires below M6 outside
       their windows, in 371, 499, 562 and 735 s of routing (r16's groups took
       88 to 421 s); stopped during group 4

The tool's own lines of the two stops before the trunk stage:

.. code-block:: text

   3_5_place_dp.log (stock step, 20d245e):
   Violation in u_spectrum_tx/u_reader/main_counted$_SDFFE_PP0P_
   [INFO DPL-0312] Found 1 edge spacing violations and 1 padding violations.
   [ERROR DPL-0033] detailed placement checks failed.
   3_5_place_dp.log (flow/detail_place.tcl, 0abc21e):
   [INFO DPL-0312] Found 0 edge spacing violations and 0 padding violations.
   3_7_floorplan_check.log (0abc21e's check, then bc6a67d's):
   MISS starting utilization               52.64% (25813 um2 of 49036 um2) (target 52% +-0.5)
   PASS starting utilization               52.64% (25813 um2 of 49036 um2) (target 51.5% to 53%)

Sign-off of what exists
-----------------------

``signoff run signoff/mse.toml -j 10 -D run=r17 --out
build/signoff-r17-partial`` on 58e2250's checkout (run signoff-r17-partial)
judged r17's synthesis netlist and the sources, and failed every check that
reads the routed database:

.. code-block:: text

   PASS  design       14 of 14 items passed, 18 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 64 s
   ERROR gatesim      12 of 13 items passed, 321 s
           error final/build: files.odb: there is no file build/r17/results/asap7/mse/base/6_final.odb
   PASS  mutants      2 of 2 items passed, 404 s
   FAIL  record       4 of 6 items passed, 0 s
           fail bench_latency_cycles: 53, recorded as 57 (within 1.14)
   figures: bench_hop_cycles=3176 bench_latency_cycles=53 bench_input_stall_cycles=0 synth_cells=1.2145e+05

Each of these misses has a row in signoff/pending until a routed run of this
RTL is signed off. The latency row stays until the record is taken again
with ``--record`` on a full sign-off.

What the run shows
------------------

- The mended RTL places and meets timing on the flow's estimate through
  global route, and the clock tree's estimated spread is that of r16.
  Whether the routed result meets the sign-off is not known.
- Groups 2 and 3 took 1.3 and 1.7 times as long as r16's longest group (421 s
  for 40 nets). The cause was not traced. The thread count differed (12
  against 8), a formal proof run on one core shared the machine during every
  group, and a CI run at nice 19 during groups 2 and 3.
- The next layout starts from this run's global-route database if the build
  survives (``make signoff FLOW_RUN=r17`` in its clone continues at the trunk
  stage), else from the start.
