dev15: the read pointer in copies, routed without the trunk stage
==================================================================

Run dev15 is a development run in the working checkout, not a clean
rebuild. It took the RTL of a0c3107 (the staging read pointer registered in
eight copies, one per 16 bits of the beat) through synthesis, placement and
the clock tree on 8 threads, the global-route stage of 0a3d498 (the clock
refinement with the judging procedures merged and the guard left out), and
the route stage and ECO of 0a3d498, then the ECO again with 08d765e's
retry. Its purpose was to see what the RTL
change does to the worst setup path and to the clock tree before the
trunk stage exists.

.. image:: dev15/layout.png

The routed block of dev15 before fill and the ECO (``make image
FLOW_RUN=dev15 IMAGE_ODB=.../5_2_route.odb``), the newest routed database.

Placement and the tree
----------------------

Before the run, the sign-off's bench, coverage and mutants passed on the new
RTL (signoff-bench-copies: 27 of 30 and 18 of 20 mutants caught, the same
five survivors as before, none in the staging buffer), and synthesis alone
(staging-copies) kept the copies: 119,748 cells and 25,340.5 um2 against
r14's 119,213 and 25,314.7 um2. Synthesis keeps 36 read pointer registers a lane, and the placed design
passes the placement check, the early sign-off (lock, placement,
constrained, exceptions, sdc) and the floorplan check, at 52.06% starting
utilization against the frozen core. The clock tree came out different and
later than r14's, although only 64 registers were added:

.. list-table::
   :header-rows: 1

   * - core_clk on the global route's estimate (ps)
     - r14
     - dev15
   * - first global route, earliest / latest sink
     - 296.3 / 396.6
     - 303.0 / 431.1
   * - after the balance step
     - 294.2 / 377.6
     - 289.9 / 402.3
   * - after the refinement
     - 279.4 / 346.4
     - 292.3 / 359.3
   * - hold buffers at global route
     - 298
     - 848

The refinement took out ten delay buffers by excess (r14: seven), upsized
three buffers ahead of the latest sinks (r14: one) and slowed 18 leaf drivers (r14: two) to bring
the spread to 67.0 ps, but the latest sink stayed at 359.3 ps. With r14's
difference between the estimate and extraction (16.9 ps at the latest
sinks) that predicts about 342 ps of insertion delay, which would meet the
350 ps limit and miss the 335 ps design target. The clock report on the
routed database before the ECO (``make clock-report`` on 5_2_route.odb, 2
threads) reads it so:

.. code-block:: text

   PASS core_clk skew                  71.7 ps (target at most 80 ps)
   PASS core_clk insertion delay       340.3 ps (target at most 350 ps)

Both limits are met and both design targets (335 ps and 70 ps) are missed.
Extraction read the latest sinks 19.0 ps and the earliest 23.7 ps below the
estimate, where r14 read 16.9 and 16.3 ps, so the spread grew by 4.7 ps
once routed and the 3 ps that the lift item leaves under the skew target
did not cover it.

Route and ECO
-------------

Global routing had no overflow, and the detailed route ended with 0
violations after five iterations (34,000, 3,359, 1,585, 20, 0) in 31
minutes on 8 threads, peak 20.8 GB. On the ECO's own extraction the routed
design read -5.2 ps of setup and -1.3 ps of hold before the ECO, which
repaired setup to +0.1 ps (worst endpoint lane 0's stage 3 twiddle
first_q[10], no longer the read pointer's path) and hold with 3 buffers.

The ECO's detailed route then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spectrum_tx/u_fifo/g_entry\[3\].word\[108\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 217 DRT-1231

This is a pin of a net that the ECO did not touch, and the main route had
reached it. 08d765e made the ECO remove the wires of the nets on cells near
the nine changed cells and route again on this error, as the sign-off's
notes on closing suggest. The ECO was run again with it:

.. code-block:: text

   [WARNING FLW-0983] Detailed route stopped on a pin without access (DRT-1231); removed the wires of 2483 nets within 3 um of the changed cells, routing again.
   [ERROR DRT-1231] Pin u_spectrum_tx/u_fifo/g_entry\[3\].word\[108\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0983] Detailed route stopped on a pin without access (DRT-1231); removed the wires of 3857 nets within 6 um of the changed cells, routing again.

The same pin failed after each removal, so the wiring is not the cause; the
pin itself has no access point once the ECO's cells are legalized, which
points at a new or moved cell beside that register. The run was stopped
during the third attempt and the retry was reverted (2d3e4b0). Which of the
nine cells stands beside the register was not read. So dev15 has no final
database, sign-off or own checks, and the ECO's DRT-1231 is open.
