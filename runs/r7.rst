r7: clean build from the frozen RTL, new supply stacks
======================================================

Run r7 is the first run that ``make`` built from synthesis to GDS in one go,
on the frozen RTL (commit 10d7708) and the fixed outline, on 8 threads. The
stages up to detailed routing ran with the flow files of commit 8b8a43f; the
final stage ran with def_path_ends.py of the commit that adds this record. It
carries three changes against r4: the supply via stacks are drawn by the flow
instead of pdngen, each reset synchronizer's first stage is placed beside its
second stage, and leaf clock buffers that stand far from their registers are
moved to them. ``signoff run signoff/mse.toml`` then ran whole on it and the
own checks ran on its final database.

.. image:: r7/layout.png

The final database without filler and tap cells: the six history banks along
the north edge, the background SRAM on the west side, logic below.

Supply stacks
-------------

On r4 every DRC miss (13 rule items) sat on the columns of the M9 straps,
where pdngen's single-column stacks came down to the rails. Its M6 and M7
parts jogged to M6 tracks while the V7 cut stayed at the rail, which left V7
without M7 enclosure; its V8 cuts at every rail overlapped the V8 columns that
join the M8 straps; and the moves that took stacks off the reserved tracks
bent M5 and stacked cuts. pdn_stacks.tcl now removes pdngen's stacks and draws
each one as plain rectangles: the fixed vias of the technology, M3 to M7 bars
extended to the enclosure and minimum area of their layer, a jog on M5 to the
nearest free M6 track and a jog on M7 to a landing 140 nm clear of any M8
strap. Before the flow ran, the kit's deck on 40 windows of 10 um of the new
grid (floorplan stage, no routing) found no marker outside the rules that
stock blocks break. The floorplan stage reports::

    [INFO FLW-0921] Drew 26469 via stacks in 94 columns: 23790 M8 landings, 5526 stacks jogged on M7.
    [INFO FLW-0923] Joined 1316 M8 and M9 strap crossings.

Clock slew
----------

On r4 the typical-corner clock slew limit (60 ps) failed on 28 pins. The worst
(138 ps) was the fabric reset synchronizer's first stage, which the placer had
pulled 130 um toward its port, away from the second stage; a wire buffer then
drove both. The others were leaves of the history banks' gated clocks, whose
buffers the tree builder had left up to 68 um from their registers. In r7 the
first stage is moved beside the second after global placement, and 183 leaf
buffers were moved to the middle of their registers after the tree. The
remaining misses are all on one leaf net of the register tree
(clknet_leaf_126_core_clk_regs), whose 30 registers span 69 x 24 um in the
first lane's stages 2 and 3.

Stages
------

.. list-table:: Figures at each stage (flow's view: slow corner for setup, fast for hold)
   :header-rows: 1

   * - stage
     - time
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - synthesis to detailed placement
     - 31 min
     - \-
     - \-
     - 119,206 cells after synthesis, 20,753 scan registers in 16 chains
   * - clock tree and repair
     - 11 min
     - +2.3
     - -5.3
     - 3,638 endpoints failed hold before repair, 11,662 hold buffers
   * - global route and repair
     - 15 min
     - 0.0
     - +7.0
     - no overflow, 165 more hold buffers
   * - detailed route
     - 39 min
     - \-
     - \-
     - 0 violations at the end
   * - final report (extracted, one RC set at both corners)
     - 10 min
     - +19.2
     - +2.5
     - 57.7% utilization

ECO stage
---------

eco.tcl repairs hold, slew and port buffers on extracted parasitics after
routing. A detailed route on the routed database with the old wires in place
crashed on r4, so the stage removes every wire and routes again. On r6's
database it took hold at the fast corner from -9.2 ps to +2.3 ps with 34
buffers, and sign-off's slack and electrical checks then passed there
(setup +1.9 ps, hold +2.3 ps at sign-off). On r7 it added 10 cells (3 slew
buffers, 7 hold buffers) and ended at setup +13.8 ps and hold +4.4 ps, but a
whole sign-off on that database (signoff-r7eco) found its new route breaking
rules near the cell pins that the route stage's had not::

    fail rule/V1.M2.EN.2: 31881 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 2409 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail rules/Corner_Spacing/M3: 9833 in .../routing/violations.txt

So make no longer runs the ECO stage on the way to the GDS (``make eco``
runs it on request), and r7 is the route stage's database, which needed no
repair at sign-off.
The cause, the ECO's own extraction rewriting the routed wires, was found
afterwards; runs/r8.rst has it and the fixed stage.

GDS
---

The same sign-off found 20 M2 wire ends of the database missing from the GDS
(6 nm each). The router ends some wires with a last segment shorter than half
the wire width and extension 0; OpenDB draws that wire to half a width beyond
the point before, KLayout to the last point. def_path_ends.py now moves such
end points to where OpenDB ends the wire before the GDS is streamed (7 ends in
r7's final DEF), and LVS passed.

Sign-off
--------

``signoff run signoff/mse.toml -D run=r7`` took 34 minutes on 8 jobs and
ended::

    SIGNOFF OPEN mse (not signed off): 27 passed; open: clocks; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Every check passed except clocks, whose one miss stands in signoff/pending::

    fail slew/func/TT: 92.982 ps (at most 60), g_lane[0].u_lane/g_stage[3].u_stage/read_select[4]$_SDFFE_PP0P_/CLK; 21 of 20753 pins over
    fail slew/shift/TT: (the same)

.. list-table:: Sign-off figures, r4 against r7
   :header-rows: 1

   * - figure
     - r4
     - r7
   * - setup slack, slow corner
     - +1.2 ps
     - +19.2 ps
   * - hold slack, fast corner
     - -9.2 ps (15 endpoints)
     - +1.2 ps
   * - DRC items beyond stock blocks (108 of 540 windows)
     - 13
     - 0
   * - slew over the limit
     - 64 to 90 pins
     - 0
   * - port-register skew, slow corner
     - 49.4 ps (limit 45.5)
     - 35.5 ps
   * - clock-pin slew, typical corner
     - 138.1 ps on 28 pins
     - 93.0 ps on 21 pins
   * - IR drop
     - 1.07%
     - 0.79% (5.6 mV)
   * - power on the workload
     - 89.0 mW
     - 88.8 mW
   * - placed cells
     - 130,336
     - 129,773

The DRC deck ran on 108 of the die's 540 windows, as the sign-off draws them.
A second draw (``--only drc --seed 2``, 108 windows, signoff-r7-drc-seed2)
passed as well; windows in neither draw were not checked. Equivalence rests on random simulation for
95 of 63,974 compare points, as on r4.

Own checks
----------

.. list-table:: Own checks on r7's final database
   :header-rows: 1

   * - check
     - result
   * - yield rules
     - reserved-track shapes 0, unpadded cells 0 of 34,515; trunk wiring
       below M6 842 wires (489.4 um) on 792 trunk nets, miss
   * - scan shift
     - all 16 chains shift, 20,753 of 20,753 scan registers on a chain
   * - four-state reset (RTL)
     - no control output unknown
   * - clock report
     - utilization 57.7%, SLVT share 24.9%; core_clk skew 121.5 ps and
       insertion delay 402.2 ps at the slow corner (targets 80 and 350 ps),
       miss

Open
----

- Clock slew at the typical corner on the one wide leaf net above. Leaf nets
  whose registers span more than the tree builder's cluster diameter need a
  second leaf buffer.
- core_clk skew and insertion delay over target.
- Trunk wiring below M6: the detailed router leaves trunk nets on M2 to M5
  near their pins, up to 10 um away, although the global router kept them on
  M6 and M7.
- The ECO stage's route, as above.
