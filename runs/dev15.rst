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

The ECO again (eco-test-dev15-1 to -3)
--------------------------------------

The ECO was split in two: flow/eco.tcl repairs and places and ends after
the incremental global route, writing 5_4_eco_placed.odb, and
flow/eco_route.tcl does the detailed route, fill and the ECO's own
extraction. The ECO now also repairs setup to a 12 ps margin on its
extraction. Both were run on a copy of dev15's routed database
(5_route_pre_eco.odb), from a copy of the scripts so that no edit reached a
running session.

eco-test-dev15-1 (6 threads): before the ECO the extraction read -5.2 ps of
setup at 9 endpoints under the margin (worst lane 0's stage 4 twiddle
first_q[123]) and -1.3 ps of hold. The ECO resized 4 cells (1 up, 3 to a
faster threshold voltage), added 5 slew buffers and 3 hold buffers, and
routed 29 nets again. After the ECO its extraction read +13.1 ps of setup
and +5.0 ps of hold. The detailed route stopped on DRT-1231 at the same SI
pin as before; with the wires of 166 nets on cells within 2 um of that
register removed it routed on, but ended with 16 violations that stayed
from about iteration 20 to 64 (end-of-line keepout, spacing and one short
among lane 0's and lane 1's twiddle nets and a spectrum FIFO gate net).
That draft did not fail on them.

Probe eco-access-dev15 (flow/eco_access.tcl, ``make probe
PROBE_SCRIPT=flow/eco_access.tcl`` with the register's name as
ECO_ACCESS_INST, 3 threads, on a copy of the same database) runs the ECO up
to its incremental global route and lists the changed cells, the cells
beside each in its row and their distance from the register. It found the
same 12 changed cells, none of them in the register's row within 4 um, and
the nearest 28.4 um away in x and 1.6 um in y (a slew buffer in the FIFO's
entry 14 gate). So the cause is not a cell that the ECO put beside the
register, as the first reading of dev15 supposed.

eco-test-dev15-2 (6 threads, the route part alone) retried in the same
OpenROAD session: after the wires of 598 nets near the violations and then
of all 129,744 signal and clock nets were removed, the route ended with the
same 16 violations each time (the full route went 34,030, 3,459, 1,656, 37,
16 and stayed there), where dev15's own detailed route from the global route
had reached 0. A second detailed_route in one session keeps the router's
view of the design from the first, as the trunk probes had found
(DRT-0104), so flow/eco_route.tcl now runs each attempt in a process of its
own, and also removes the wires of every net that a violation names.

eco-test-dev15-3 (2 threads, the route part alone, on the same placed
database): attempt 1 stopped on DRT-1231 at the same pin and removed the
wires of 166 nets; attempt 2, in a new process, ended with 0 violations
(764, 45, 13, 0) in 38 min 40 s, 0 antenna violations, and the ECO's
extraction read +13.1 ps of setup and +5.0 ps of hold. Its slew report
still listed 22 pins in u_front_end/u_conj2 over the 320 ps limit, by up
to 19.2 ps. Before the ECO the same report listed 144 (64 and 57 in the two
lanes' staging buffers, these 22, and one in the FIFO's entry 14 gate), and
the ECO's slew repair, which found 6 violations on its own estimate, mended
all but the 22. Which net carries them was not read. On dev16 the report
after the ECO lists none. So the DRT-1231 of dev15 is worked around by
a new process after removing the wires around the pin; why the router's
pin access on the routed database finds no access point for that pin was
not traced. These figures are the ECO's own extraction, not the
sign-off's, and dev15 has no final database.
