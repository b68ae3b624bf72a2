dev16: the trunk stage through sign-off
=======================================

Run dev16 is a development run in the working checkout, not a clean
rebuild. It is a copy of dev15 up to global routing (the RTL of a0c3107
with the staging read pointer in copies, the global-route stage of 0a3d498),
taken on through the route stage of 285023b: the trunk stage, the detailed
route with the trunk held, the ECO with its route in separate processes,
and the final stage, then the whole sign-off and the own checks. Its
purpose was to see whether the trunk stage brings the yield-rule count to
zero on a routed, filled and signed database. Stages ran from copies of the
scripts, so that no edit reached a running session.

.. image:: dev16/layout.png

The final database of dev16 (``make image FLOW_RUN=dev16``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - result
   * - trunk (flow/trunk_stage.tcl)
     - 8, then 10 and 13 after a resume
     - 752 trunk nets in 33 groups, every group 0 violations; 0 trunk wires
       below M6 outside their own windows; connections equal to the input's
       (864,947 lines); group processes 6,039 s in all
       (runs/trunk-trials.rst)
   * - detailed route (flow/detail_route.tcl)
     - 12
     - 0 violations after five iterations (34,394, 3,138, 1,440, 10, 0) in
       21 min 54 s, peak 20.9 GB; ``Wiring of all 752 trunk nets unchanged
       by the detailed route`` (FLW-1331)
   * - ECO (flow/eco.tcl)
     - 12
     - before: +0.3 ps setup, -1.8 ps hold and 64 slew violations on the
       ECO's extraction; 4 slew buffers, 2 cells resized for setup (5
       endpoints under the 12 ps margin), 6 hold buffers, 12 cells and 28
       nets changed, no trunk net among them (``0 of 752 held trunk nets
       are routed again by the trunk stage``)
   * - ECO route (flow/eco_route.tcl)
     - 12
     - attempt 1 ended with 0 violations (222, 2, 1, 0) in 8 min 15 s;
       after: +16.1 ps setup and +5.4 ps hold on the ECO's extraction, no
       slew or capacitance violation listed
   * - final
     - 12
     - 6_final.odb and GDS

Sign-off
--------

``signoff run signoff/mse.toml -j 8 -D run=dev16`` (2,097 s):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1371 s
           fail slew/func/TT: 67.904 ps (at most 60), g_lane[0].u_lane/u_stage1/out_valid$_SDFFE_PP0P_/CLK; 21 of 20817 pins over
           fail slew/shift/TT: 67.904 ps (at most 60), g_lane[0].u_lane/u_stage1/out_valid$_SDFFE_PP0P_/CLK; 21 of 20817 pins over
   FAIL  routing      5 of 6 items passed, 2097 s
           fail rules/Corner_Spacing/M5: 1 in .../signoff-dev16/routing/violations.txt: clknet_0_u_history/u_bank4/tail_clk and u_history/u_bank4/tail_clk at 164.820 143.039 um
   SIGNOFF FAIL mse (not signed off): 27 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them LVS, DRC, slack (setup +16.1 ps,
hold +5.3 ps, from the run's figures line) and the RTL match. The two
misses:

* **Corner spacing on M5 between two trunk nets.** Both nets are trunk
  nets of u_history's bank 4 tail clock: ``clknet_0_...`` was routed in
  group 0 and ``u_history/u_bank4/tail_clk`` in group 8 (the stage's
  pass1.groups). In group 8 the held net was FIXED wiring if its wiring
  came within 2 um of the group's guides and obstruction shapes otherwise;
  the two nets meet at the root buffer's pins, but whether the violation
  lies there, and so which hold applied at its place, was not read. The
  trunk-speed probes had found that the router does not check corner
  spacing against obstructions (runs/trunk-trials.rst, "Holding a group
  more cheaply"). The router's own count was 0 at every step, so only the
  sign-off's deck finds it.
* **Clock-pin slew at the typical corner.** r14 read 45.8 ps as its worst
  clock-pin slew. Probes leaf-slew-dev16 and leaf-slew-r14
  (flow/pin_net_probe.tcl through ``make probe``, 1 thread, on each final
  database, PROBE_PIN the worst pin's register clock) read the register's
  leaf net:

  .. code-block:: text

     dev16: net clknet_leaf_110_core_clk_regs, wire type ROUTED, trunk net 0
     dev16: driver clkbuf_leaf_110_core_clk_regs BUFx12_ASAP7_75t_SL, 30 sinks
     dev16: wire length (um): M2 23.9, M3 39.2, M4 19.2
     dev16: pins' half-perimeter: 53.6 um
     r14:   net clknet_leaf_114_core_clk_regs, wire type ROUTED, trunk net 0
     r14:   driver clkbuf_leaf_114_core_clk_regs BUFx12_ASAP7_75t_SL, 30 sinks
     r14:   wire length (um): M2 9.1, M3 39.4, M4 26.7
     r14:   pins' half-perimeter: 55.2 um

  So the leaf net is of the same size and driver on both, not a trunk net,
  and dev16's route is 7 um longer with 14.8 um more on M2. Whether that
  accounts for the slew, whether the 21 pins are all on this net, and
  whether the held trunk or dev15's different tree made the route longer,
  was not read; dev15 itself never reached sign-off. The probe stopped once
  on a bad input, a pin name that the shell had cut (FLW-1095).

Own checks
----------

``make -k checks FLOW_RUN=dev16 CHECK_THREADS=3`` passed all four:

.. code-block:: text

   PASS database routed                        129746 nets with detailed wiring (target a routed database)
   PASS shapes on reserved M6 and M7 tracks    0 (signal 0, clock 0, supply 0) (target 0)
   PASS clock trunk wiring below M6            0 wires, 0.000 um, on 752 trunk nets (target 0 outside pin access)
   PASS unpadded cells with 5+ signal pins     0 of 34559 (target 0, one free site each side)
   YIELD RULES: all counts zero
   SCAN SHIFT: all 16 chains shift, every scan register on a chain
   FOUR STATE: all control outputs known
   PASS core_clk skew                  69.7 ps (target at most 80 ps)
   PASS core_clk insertion delay       337.0 ps (target at most 350 ps)
   CLOCK REPORT: all targets met

So the three yield-rule counts are zero on a routed, filled database for
the first time, and the trunk stays where the stage put it through the
detailed route, the ECO and the final stage. The clock meets its limits;
against the design targets the skew is within 70 ps (69.7) and the
insertion delay misses 335 ps by 2.0 ps. The global-route stage (dev15's,
5_1_grt.log) ended on its estimate at sinks from 292.3 to 359.3 ps
(FLW-1048); the clock report on the extracted final database reads 267.3
and 337.0 ps, so the estimate was 25.0 ps (earliest) and 22.3 ps (latest)
over extraction, against 16.3 and 16.3 ps on r14 (read after the stop from
the two logs).

The ECO route of ce8a4db, whose only change is that the test for a wire
that may be cleared became one procedure, was run again on a copy of
dev16's placed ECO database (eco-route-check, 12 threads): the same
iterations (222, 2, 1, 0) and +16.1 / +5.4 ps on the ECO's extraction. Its
retry paths were not exercised there.

Tracing the two misses
----------------------

These probes ran after dev16's sign-off, on dev16's databases, with the
commits named.

**Corner spacing.** flow/shape_probe.tcl (efee0fa, ``make probe``, 2
threads) lists the shapes in a box and runs the router's rule check there.
On 6_final.odb, box 164.3 142.5 to 165.3 143.5 um (shape-dev16), the M5
corner spacing lies between the M5 enclosures of
``clknet_0_u_history/u_bank4/tail_clk``'s via stack at the root buffer's
output (164.821 to 164.867 um) and ``u_history/u_bank4/tail_clk``'s via
stack from the clock gate's GCLK pin up to M6 (164.773 to 164.819 um). The check
marks it with the nets FIXED as read and with them set ROUTED (1 marker
each). On a copy of dev16's trunk database, ``u_history/u_bank4/tail_clk``
was routed again alone by the trunk stage's own route of given nets
(xp-tail, 285023b's trunk_stage.tcl, 4 threads, 86 s): 9 held nets near it
as FIXED wiring, ``clknet_0_...`` among them, the router counted 0
violations, and the probe found the same shapes and the same marker
(shape-xp-tail). So the router misses this break against FIXED wiring that
it sees, and only a rule check after the route finds it.

A check of the whole trunk database (drt::check_drc, 4 threads, 179 s,
16 GB) gave 16 markers: this corner spacing, a corner spacing on M4
between ``clknet_0_...g_entry[6].entry_clk`` and ``...g_entry[0]...`` at
167.401 37.896 um, and 14 on single trunk nets (end of line, metal
spacing). A check of a 1 x 1 um box around the M4 one gave 0 markers on
the trunk database, on 5_2_route.odb and on 6_final.odb
(shape-dev16-e6-*), and the sign-off did not report it. flow/trunk_check.tcl
(efee0fa) therefore takes a marker only when a check of the box 0.5 um
around it gives it again. Run on the trunk database (xp-check, 4 threads,
541 s) it confirmed only the sign-off's corner spacing, routed
``u_history/u_bank4/tail_clk`` again with an obstruction on the marker's
box (its M5 stack moved 72 nm east, 0 violations, 0 wires below M6), and
its second round confirmed none. The probe on its output found 0 markers
in the box (shape-xp-check).

**Clock-pin slew.** flow/clock_slew_probe.tcl (``make probe``, 2 threads,
clock-slew-dev16) read 6_final.odb with the sign-off's SS and FF SPEF. Its
figures equal the sign-off's slow-corner ones (70.4 ps at
``g_lane[0].u_lane/u_stage1/out_valid$_SDFFE_PP0P_/CLK``):

.. code-block:: text

   net clknet_leaf_110_core_clk_regs: driver clkbuf_leaf_110_core_clk_regs BUFx12_ASAP7_75t_SL, 30 sinks, wire (um) M2 23.9, M3 39.2, M4 19.2; driver slew (ps) A 25.8, Y 30.0
   net clknet_leaf_129_core_clk_regs: driver clkbuf_leaf_129_core_clk_regs BUFx12_ASAP7_75t_SL, 30 sinks, wire (um) M2 19.4, M3 41.4, M4 23.4; driver slew (ps) A 39.0, Y 34.9

All 21 pins over 60 ps at the typical corner are on clknet_leaf_110 (18
history bank 4 read-data registers and 3 of lane 0's stage 1); the 30
slowest pins at the slow corner are on that net and on clknet_leaf_129
(up to 60.3 ps). The buffer's output reads 30 ps and its far registers up
to 70 ps, so the leaf net's wire makes the slew, not the buffer or the
tree above it. The probe's first form printed the same figures for both
corners: switching the command corner with sta::set_cmd_scene did not
change them, and that column was taken out.

7a8b554's ECO splits such a leaf net (over 55 ps on the ECO's extraction)
by the clock-tree stage's two-means rule. On a copy of dev16's database
before the ECO (eco-split-dev16, 3 to 4 threads) it split three nets:

.. code-block:: text

   [INFO FLW-1352] Split clknet_leaf_110_core_clk_regs (70.4 ps; 26.9 x 26.5 um): 2 of 30 registers onto clknet_leaf_110_core_clk_regs_split.
   [INFO FLW-1352] Split clknet_leaf_129_core_clk_regs (60.3 ps; 35.7 x 19.7 um): 3 of 30 registers onto clknet_leaf_129_core_clk_regs_split.
   [INFO FLW-1352] Split clknet_leaf_1_u_front_end\/u_background\/queue_gclk\[1\] (57.7 ps; 24.5 x 33.8 um): 25 of 30 registers onto clknet_leaf_1_u_front_end\/u_background\/queue_gclk\[1\]_split.
   [INFO FLW-0987] 3 of 752 held trunk nets are routed again by the trunk stage.

The trunk stage routed the three feeding trunk nets in 605 s (0
violations, 0 wires below M6; 861,751 obstructions stood for the other
nets' wiring) and the trunk check of their boxes found 0 markers in 62 s.
The ECO route then ended with 0 violations in its first attempt (267, 2,
2, 0; 18 min 55 s on 4 threads) at +10.3 ps setup and +3.3 ps hold on the
ECO's extraction, against dev16's +16.1 and +5.4 without the split. The
probe on that routed database with the ECO's extraction
(clock-slew-eco-split) read 49.5 ps at the slowest register clock pin
(``u_history/u_bank4/read_data[1]``, on clknet_leaf_112_core_clk_regs),
against 70.4 ps before. That database was not filled, finished or signed
off, so the typical-corner figure and the clock report on it were not
read.

What is open
------------

dev16 is not signed off and not a clean rebuild. Open from it: the M5
corner spacing between held and routed trunk wiring, the clock-pin slew on
one leaf net, the insertion-delay target, and the run time of the trunk
stage (about 1 h 40 min of group processes on 8 to 13 threads here, against
a whole flow of about 3 h 10 min for r14).
