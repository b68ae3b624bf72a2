r8: wide leaves split, delay chain trimmed, ECO in the chain
============================================================

Run r8 continues r7's placed database (same frozen RTL, same placement) from
the clock tree on, with the clock tree repair of commit 2681027, on 8 threads.
r8eco is r8 with the ECO stage of commit 935bc32, which ``make`` now runs
after fill. Both ran the whole sign-off.

.. image:: r8/layout.png

The final database of r8eco without filler and tap cells.

Clock-pin slew
--------------

On r7 the only sign-off miss was the clock-pin slew at the typical corner:
93.0 ps on the 21 far pins of clknet_leaf_126_core_clk_regs, whose 30
registers stood in two groups 50 um apart (7 at x 183 to 192 um, 23 at
x 234 to 252 um). The repair step had moved the leaf buffer to the middle of
their bounding box, where no register was. Typical-corner slews read on r7
with sign-off's parasitics put every other leaf net at 52 ps or below.

clock_tree_repair.tcl now cuts every leaf net whose registers span more than
60 um (half perimeter) in two, by a two-means partition of the register
locations, and gives the second half a copy of the leaf buffer on the same
parent net. On r8 that split 21 nets::

    [INFO FLW-0968] Split clknet_leaf_126_core_clk_regs (69.0 x 24.3 um): 23 of 30 registers onto clknet_leaf_126_core_clk_regs_split.
    [INFO FLW-0969] Split 21 wide leaf clock nets.

Sign-off's worst clock-pin slew fell to 48.5 ps, and the clocks check passed
at every corner and mode.

Delay chain
-----------

The tree builder balances each clock's register tree against its tree for
SRAMs and clock gates with a chain of delay buffers ahead of the register
tree's root. On r7 that chain held four BUFx12 and made the ungated
registers the latest sinks: read with sign-off's slow-corner parasitics, the
ungated registers of the front end arrived at 343 to 384 ps and those of the
history banks and lanes up to 432 ps, while gated registers arrived from
301 ps. The repair step now estimates all register clock arrivals from
placement and takes out the number of chain buffers that gives the least
spread, evenly along the chain::

    [INFO FLW-0971] core_clk_regs: 4 delay buffers of 24.0 ps each; sinks behind them 373.0 to 481.7 ps, others 340.0 to 427.5 ps; estimated spread 141.7 ps, 108.7 ps with 2 buffers taken out.

Fewer buffers were then needed for hold after the tree (8,986 against
11,662 on r7). The clock report on the routed database shows the gain below.
The latest sinks are now gated registers of the first lane's stage 3
(384 ps in sign-off's parasitics) and two register-tree leaves at the
north-east bank (383 to 395 ps), and the earliest are gated registers at
305 ps, so the remaining skew is spread over the whole tree.

ECO
---

r8's own sign-off failed hold at the fast corner by 0.56 ps on one scan
link (g_lane[1].u_lane/descriptor[2][10] to a stage-2 slot register's SI).
The ECO stage could not be used on r7 because its database broke rules at
the cell pins. The cause was its own extraction: extract_parasitics rewrites
every wire of the database that it reads and drops the detailed router's
patches (220,332 on r7's routed database), and r7's ECO wrote its database
after extracting it. eco.tcl now extracts each database in an OpenROAD
session of its own and reads back only the SPEF, and routes again only the
nets whose pins or cells changed (global_route -start_incremental and
-end_incremental). On a copy of r7 it added 10 cells, and sign-off's drc and
routing checks passed there on two draws of windows. On r8 it ran for
20 minutes::

    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0981] The ECO added, resized or moved 8 cells.
    [INFO FLW-0982] Removed the wires of 8 nets.
    [INFO FLW-0985] After the ECO:
    worst slack max 16.3
    worst slack min 5.0

Stages
------

.. list-table:: Figures at each stage (flow's view: slow corner for setup, fast for hold)
   :header-rows: 1

   * - stage
     - time
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - clock tree and repair
     - 10 min
     - +2.3
     - +4.1
     - 21 leaf nets split, 2 delay buffers taken out, 8,986 hold buffers
   * - global route and repair
     - 11 min
     - +0.3
     - +10.0
     - no overflow
   * - detailed route
     - 36 min
     - \-
     - \-
     - 0 violations at the end
   * - final report (r8)
     - 14 min
     - +16.3
     - -0.6
     - 57.3% utilization
   * - ECO (r8eco)
     - 20 min
     - +16.3
     - +5.0
     - 8 cells added, 8 nets routed again

Sign-off
--------

``signoff run signoff/mse.toml -D run=r8`` failed on one item::

    fail hold/func/FF: -0.000564 ns (at least 0), g_lane[1].u_lane/descriptor[2][10]$_DFFE_PP_/QN to g_lane[1].u_lane/g_stage[2].u_stage/g_slot[3].value_q[6]$_DFF_P_/SI; 1 of 42502 endpoints miss, by 0.000564 ns in all
    fail hold/shift/FF: (the same)

Its clocks check also failed, but only on the old pending row for the
clock-pin slew, which no longer matched a miss. The first whole sign-off of
r8eco (signoff-r8eco) was started before that row was removed and failed on
it alone. A second whole run (signoff-r8eco-2) read the updated pending list
and ended::

    SIGNOFF PASS mse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, r7 against r8eco
   :header-rows: 1

   * - figure
     - r7
     - r8eco
   * - setup slack, slow corner
     - +19.2 ps
     - +16.3 ps
   * - hold slack, fast corner
     - +1.2 ps
     - +3.1 ps
   * - clock-pin slew, typical corner
     - 93.0 ps on 21 pins (60 allowed)
     - 48.5 ps worst
   * - port-register skew, slow corner
     - 35.5 ps
     - 39.9 ps (45.5 allowed)
   * - DRC items beyond stock blocks (108 of 540 windows)
     - 0
     - 0
   * - IR drop
     - 0.79%
     - 0.79% (5.5 mV)
   * - power on the workload
     - 88.8 mW
     - 88.8 mW
   * - placed cells
     - 129,773
     - 127,085

The DRC deck ran on 108 of the die's 540 windows, as the sign-off draws them;
the other windows were not checked on r8 or r8eco.

Own checks
----------

.. list-table:: Own checks on r8eco's final database
   :header-rows: 1

   * - check
     - r7
     - r8eco
   * - clock report: core_clk skew, slow corner (target 80 ps)
     - 121.5 ps
     - 93.7 ps, miss
   * - clock report: core_clk insertion delay (target 350 ps)
     - 402.2 ps
     - 370.6 ps, miss
   * - clock report: utilization, SLVT share
     - 57.7%, 24.9%
     - 57.3%, 25.4%
   * - yield rules: trunk wiring below M6
     - 842 wires, 489.4 um
     - 916 wires, 548.5 um, miss
   * - yield rules: reserved-track shapes, unpadded cells
     - 0, 0
     - 0, 0
   * - scan shift
     - all 16 chains
     - all 16 chains, 20,753 of 20,753 registers
   * - four-state reset (RTL)
     - no control output unknown
     - no control output unknown

The trunk wiring count rose by 74 wires on r8's tree; the cause of the rise
was not examined. In r7's net13041, the net from the core_clk port buffer
to the delay chain, the router left M6 at x 85.98 um and again at x 90.64 um
for 0.128 um M5 jogs between two M6 tracks, where the global route gave it
M6 only. The detailed router has no per-net layer floor, and these jogs stay.

Open
----

- core_clk skew and insertion delay, as above. A trial from r8's placement
  with -balance_levels added to the tree builder's arguments (x9, clock tree
  stage only, not kept) gave exactly r8's tree figures at the clock tree
  stage (latency 294.4 to 442.2 ps in the flow's estimate), so that option
  does not reach the separate trees of the clock gates.
- Trunk wiring below M6, as above.
