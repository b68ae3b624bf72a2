Clock trunk wiring below M6: causes and three attempts
======================================================

The yield rules allow a trunk net (a clock net above the leaf buffers) below M6
only for pin access. Until now the script took every wire within 1 um of one of
the net's pins as access, and r10 had 929 wires (552.5 um) beyond that. The
specification now derives pin access from the technology LEF (Floorplan section:
the via stack from the pin to M6, with each landing reaching at most the third
track of the layer above), which gives the pin's box grown by 0.323 um in x and
0.417 um in y. The script derives these reaches when it runs and counts each
wire under one cause. On r10's routed database (``make yield-rules
FLOW_RUN=r10`` on the scripts of this change):

.. code-block:: text

   info pin access: the pin's box grown by 0.323 um in x and 0.417 um in y
   info trunk wires below M6 by cause: M5 step between M6 tracks 674 (162.6 um)
   info trunk wires below M6 by cause: landing jog of a pin's via stack 1466 (582.6 um)
   info trunk wires below M6 by cause: run more than 10 um from a pin 25 (136.8 um)
   info trunk wires below M6 by cause: run within 10 um of a pin 243 (207.1 um)
   MISS clock trunk wiring below M6  2408 wires, 1089.081 um, on 794 trunk nets (target 0 outside pin access)

The same script with the old 1 um box gives 929 wires on r10 (616 M5 steps,
185 landing jogs, 103 runs near a pin, 25 far runs), so the stricter definition
mainly adds landing jogs of 0.3 to 1 um.

What the wires are
------------------

We read the shapes of r10's trunk nets against the supply grid and the reserved
tracks (analysis scripts outside the repository, not kept):

- The M5 steps are 0.15 to 0.22 um long, between two V5 cuts, so the trunk
  leaves one M6 track for another two or three tracks away. 353 of the 674 lie
  within 0.25 um of a supply column (a third would be expected at random):
  each column puts an M6 pad on the track nearest every rail of its net, and
  the column's own M7 shape and the reserved M7 tracks (one in four) take the
  M7 track above, so the step goes down to M5. The rest are steps that the
  router takes on M5 where M7 would serve as well.
- The landing jogs are stacks that walk along M2 or M4 for 0.3 to 1 um before
  going up. 499 of the 1,734 wires that are not steps lie within 0.25 um of a
  supply column, 1.6 times the share at random.
- The global route keeps the trunks on M6 and M7 (``set_routing_layers -clock
  M6-M7``), but the detailed router does not hold a net to the layers of its
  guide, and it has no per-net layer range. Routed alone, the trunk nets give
  the same count as in the full route (reference below), so the wires come from
  the router's own choices and not from crowding by other nets.

Attempts
--------

Each attempt routes the 794 trunk nets of a copy of r10's global-routed
database alone, with every other net's pins taken off, and counts them with
the yield-rules script: ``make trunk-trial FLOW_RUN=r10 TRUNK_TRIAL="..."``
(flow/trunk_trial.tcl of 8cde066), 4 threads, 64 router iterations, every
run ending with no violation. The windows run used a draft of the stage that
differs only in the place trial's code; it stopped with a Tcl error
(``wrong # args``) after writing its database, so the yield-rules script was
run on that database by hand. The other runs counted within the target.

.. list-table::
   :header-rows: 1

   * - trial
     - change before the route
     - wires (um)
     - M5 steps
     - landing jogs
     - runs near / far
   * - reference
     - none
     - 2,409 (1,115.4)
     - 687
     - 1,473
     - 226 / 23
   * - ``pads``
     - supply stacks drawn again with their M6 pads only beside the reserved
       tracks (MSE_SUPPLY_M6_TRACKS = beside_reserved), so six M6 tracks in
       eight hold no supply shape anywhere
     - 2,319 (1,108.4)
     - 550
     - 1,496
     - 247 / 26
   * - ``windows``
     - M2 to M5 closed to every net outside the pin-access box of each trunk
       pin
     - 982 (435.7)
     - 174
     - 648
     - 158 / 2
   * - ``place``
     - trunk cells with a clock pin within 0.5 um of a supply column moved
       along their row (997 moved, 1,072 pins still near a column after
       legalization)
     - 2,395 (1,126.5)
     - 658
     - 1,465
     - 247 / 25

A run of both changes together (``pads windows``) was stopped in its first
router iteration, because the clean rebuild's detailed route beside it had
been killed for memory once already (run r11), so it gave no figure.

Two side trials with a scratch copy of the same route and uniform windows
(before the windows took the derived reaches) gave 1,587 wires with windows of
0.5 um and 716 with windows of 0.25 um.

Findings
--------

- Moving the supply pads off the trunks' tracks removes a fifth of the M5
  steps and nothing else, so the pads are one cause of the steps but not the
  main one.
- Moving trunk cells off the supply columns changes nothing, so the columns'
  effect on the landing jogs comes through the tracks and not through the pins'
  places. The place trial legalized without the padding rule on its first run
  (268 unpadded cells in its database); the stage now sources the padding
  first.
- Closing M2 to M5 outside the pin-access windows cuts the count by 60%.
  What is left lies inside the windows of other trunk pins, mostly the
  neighbouring pin of the same buffer, since the obstructions are shared by
  every net and the router has no per-net layer rule.
- None of the attempts reaches zero. The windows attempt is also not a flow
  yet: it would need the trunk wiring held while the other nets are routed,
  which the router does not do on a routed database (it moves the trunks of
  untouched nets), so it was judged on the trunk nets alone and not carried
  into a full run.

The yield-rules row stays in signoff/pending with r11's figure and this cause.

Routing and holding the trunk (probes on r14)
---------------------------------------------

The attempts above changed what the router sees around the trunk and then
let it route the trunk nets like any other net. The next probes change how
the trunk is routed and how it is held. Each ran on a copy of r14's
global-routed database with ``make probe FLOW_RUN=r14`` on 4 threads (2 for
the drawn trunk), with the scripts kept under flow/.

Holding (run trunk-hold-r14, flow/trunk_hold*.tcl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 787 trunk nets were routed alone. The ports of every other net moved to
one special placeholder net, which the router does not route and sees as
obstructions, and every other instance pin was disconnected. Afterwards each
pin went back to its net and a dump of every connection, port pin and guide
(851,889 lines) equalled the one before. The trunk wiring was then encoded
again with wire type FIXED. ``$net setWireType FIXED`` alone is not enough,
because the detailed router reads the wire type of the first path of each
net's wiring, so the stage decodes every path and writes it back with
``newPath LAYER FIXED``.

.. code-block:: text

   [INFO FLW-1049] Wire type set on 787 trunk nets, 0 failed the opcode check. Paths by type: FIXED 44881.

A full detailed route of every other net (the stock stage's script and
settings) then ended with 0 violations after five iterations (34,086,
2,997, 1,239, 26, 0), without pin-access errors, and left every shape of the
787 trunk nets where it was. The trunk route rewrites the access points of
connected pins only, so the full route must run its own pin access again,
as the stock stage does. Extraction with the flow's settings gives the same
SPEF for the trunk wiring marked FIXED as for the same wiring marked
ROUTED (3.249 pF on the trunk nets both ways). The sign-off's LVS, run on
the probe's database after fill and GDS, passed 7 of 7 items (0 opens, 0
shorts).

An ECO on the routed result (a leaf buffer on a trunk net swapped to
BUFx16f, three hold buffers, ``global_route -start_incremental`` and
``-end_incremental``, the touched nets' wiring removed, detailed route)
left the 786 untouched trunk nets unchanged; the incremental global route
removed no FIXED wiring. The touched trunk net lost its FIXED wiring, as it
must, and the detailed router routed it again as an ordinary net, with
wires on M3 to M5. The ECO must therefore route a changed trunk net by the
trunk stage's rule before the other nets. The ECO's repairs
(``repair_design`` and ``repair_timing``) were not part of this probe.

The trunk route itself used no windows, so the count did not change:
2,364 wires (1,057.1 um) after the trunk route and after the full route.

Drawn trunk (run trunk-draw-r14, flow/trunk_draw.tcl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script draws each trunk net itself: a via stack above each pin on the
block's track grid, every landing inside the pin-access box and clear of
supply pads, reserved tracks, SRAM shapes and other trunks, then M6 and M7
runs found by a search along the global route's guides. All 3,289 trunk
pins got a stack, but the search joined only 703 of the 787 nets (it fails
in dense rows of clock gates, for example the staging buffers, and has no
rip-up), and the detailed router's checker (``check_drc``) finds 53
violations on the drawn shapes, mostly M6 line ends and minimum area between
two trunk nets. The yield-rules script counts zero trunk wires below M6 on
that database, but that zero includes the 84 open nets, since the script
asks only whether a trunk net has wiring and leaves opens to the sign-off's
routing and LVS checks. The search is Tcl on one thread and took 52
minutes. Drawing is therefore not a flow yet.

Windows per net (run trunk-groups-r14, flow/trunk_route.tcl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The windows trial failed because the obstructions are shared by every net,
so a trunk net used the open window of its neighbour's pin. Here the trunk
nets are split into groups in which no two nets have touching windows (a
greedy colouring of the window-overlap graph, most conflicts first, then by
name, so it repeats), and each group routes alone with only its own windows
open on M2 to M5. A routed group is held FIXED while the next routes. The
other nets lose their pins and their ports are destroyed, as in the older
trials, so the database is for counting only. Each group routes in an
OpenROAD process of its own, because a second ``detailed_route`` in one
session keeps the router's old view of the design (it failed with
DRT-0104 on a port made again).

The 787 nets took 11 groups (171, 147, 124, 100, 72, 60, 54, 39, 14, 4 and 2
nets). Every group ended with 0 violations and changed none of the held
nets. The obstructions took at most 2,159 rectangles a layer, against
68,128 in the windows trial.

.. code-block:: text

   info trunk wires below M6 by cause: M5 step between M6 tracks 52 (11.0 um)
   info trunk wires below M6 by cause: landing jog of a pin's via stack 47 (26.3 um)
   info trunk wires below M6 by cause: run within 10 um of a pin 38 (25.8 um)
   MISS clock trunk wiring below M6            137 wires, 63.080 um, on 787 trunk nets

Of the 137 wires on 104 nets, 125 come down from M6 into the window of
another net of the same group (the colouring only keeps windows apart, not
a window and another net's route above it), and 12 join two windows of one
net that lie 0.45 um or so apart (a leaf buffer's output and a dummy load
beside it) with one M2 run that no single window holds. flow/trunk_route.tcl
now also cuts two windows of one net back at the midpoint between their
pins and can route a list of nets again with the others held, but that was
not run.

The groups cost 2 hours 43 minutes on 4 threads: every group took 752 to
975 s whatever its size, in two full-die router iterations of 6 to 8.5
minutes. Groups of 2 and 4 nets routed in 21 s and 33 s with only 2 held
nets, so the held FIXED wiring across the die, not the group, sets the
time. A colouring that also keeps a window out of other nets' guides needs
29 groups. So the method brings the count from 2,387 to 137 but is not a
flow stage until a group routes in minutes; how the router can hold the
routed trunk more cheaply is the next probe.

Holding a group more cheaply (runs trunk-speed-r14-*, flow/trunk_route_speed.tcl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Groups 10 and 9 of trunk-groups-r14 (2 and 4 nets) were routed again on its
database with the other trunk nets held in other ways, with the same
windows and router arguments (4 threads, other runs beside). The router's
first iteration runs every worker of the die that holds any net shape, and
any FIXED net switches the first iterations to incremental rip-up, so
held wiring across the die costs a full sweep.

.. list-table::
   :header-rows: 1

   * - hold of the other trunk nets
     - group 10 route (s)
     - group 9 route (s)
     - group's wiring
   * - FIXED wiring (as in trunk-groups-r14)
     - 798
     - \-
     - as before
   * - obstructions made from their shapes, wiring detached and put back
     - 14
     - 32
     - of the same kind, one corner-spacing violation on M5 against a held net (group 9)
   * - FIXED within 2 um of the group's guides, obstructions elsewhere
     - 129
     - 267
     - exactly as before, 0 violations by check_drc
   * - ROUTED wiring with its pins taken off
     - stopped (22,503 violations)
     - \-
     - rejected
   * - FIXED wiring with its pins and guides taken off
     - 383
     - \-
     - of the same kind

Held nets came back exactly in every case. The router does not check every
rule against obstruction shapes (corner spacing at least), so the near
hold, with FIXED wiring where the group routes, is the safe one. The large
groups stay slow under any hold, because their own nets reach most of the
die (group 0 took 6 minutes 53 seconds for its first iteration with every
other net as obstructions). The whole stage under the near hold was not
measured.

The trunk stage on dev16 (flow/trunk_stage.tcl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group method with the near hold became the route stage's first step
(``make trunk``). It routes all trunk nets of the global-routed database,
takes every other net's pins off the route (459,701 pins and ports) and
puts them back at the end, and colours the nets so that no net of a group
has a window touching a window or a guide (grown by 1 um) of another net of
the group. Two windows of one net whose pins lie more than 0.3 um apart are
cut back 0.1 um apart at their midpoint. Each group routes in an OpenROAD
process of its own; held trunk nets within 2 um of the group's guides stay
FIXED wiring and the others become obstructions within 10 um of the guides.
A group net named in a violation, or left with a wire outside its own
windows, goes to a second pass with every other trunk net held.

On dev16 (a copy of dev15 up to global routing, the RTL with the read
pointer copies) the 752 trunk nets took 33 groups, from 77 nets down to 1.
The first start, on 8 threads, routed groups 0 to 4 with no violation and
stopped in group 5 on one 4 nm M2 short against obstructions beside a pin
of ``clknet_0_u_history/u_bank3/tail_clk``; the obstructions named in the
report were not found among the stage's closed areas or held wiring at that
place (a query on group 4's database), so their source is not known. The
stage then learned to resume from a kept group database
(TRUNK_STAGE_RESUME) and to send a violating net to the second pass
instead of stopping. Resumed at group 5, on 10 threads, group 5 routed with
no violation (285 s against 530 s on 8 threads, with other wiring), and
groups 6 to 32 on 13 threads. Every group ended with 0 violations, no held
net changed and no wire below M6 outside its own windows, so no second pass
ran:

.. code-block:: text

   [INFO FLW-1314] Pass 1 group 0: 77 nets, 0 held (0 near as FIXED wiring, 0 obstructions), route 283 s, 0 violations, held nets changed 0, 0 wires below M6 outside own windows, process 288 s (stopped run).
   [INFO FLW-1314] Pass 1 group 6: 36 nets, 346 held (221 near as FIXED wiring, 6240 obstructions), route 227 s, 0 violations, held nets changed 0, 0 wires below M6 outside own windows, process 231 s, peak 10.9 GB.
   [INFO FLW-1314] Pass 1 group 32: 1 nets, 751 held (55 near as FIXED wiring, 3586 obstructions), route 57 s, 0 violations, held nets changed 0, 0 wires below M6 outside own windows, process 61 s, peak 4.4 GB.
   [INFO FLW-1315] Connections: 864947 lines, equal to the input's but the wire type of 752 routed nets.
   [INFO FLW-1315] Trunk wires below M6 outside their own windows: 0 on 0 of 752 trunk nets (list in 5_1_trunk/remaining.txt).

The group processes took 6,039 s in all (groups 0 to 4: 2,093 s on 8
threads; groups 6 to 32: 57 to 231 s each on 13 threads). The yield-rules
script on the stage's database (``make yield-rules
YIELD_RULES_ODB=.../5_1_trunk.odb``, 1 thread), where only the trunk nets
are routed:

.. code-block:: text

   PASS database routed                        752 nets with detailed wiring (target a routed database)
   PASS clock trunk wiring below M6            0 wires, 0.000 um, on 752 trunk nets (target 0 outside pin access)

So the trunk is at zero before the other nets route. Whether it stays at
zero through the detailed route, the ECO and the final stage is the
question of the rest of dev16 (runs/dev16.rst).

The trunk stage on the clean runs r15 and r16
---------------------------------------------

r16 (``make signoff`` of b4fc87f in a fresh clone, 8 threads) routed the
752 trunk nets in the same 33 groups as dev16, every group with 0
violations and 0 wires below M6 outside its own windows, in 8,179 s of
group processes (88 s to 421 s a group). r15, with the same scripts and
groups, logged 5,657 s; why its stage was faster was not read. The trunk check that follows the
stage (flow/trunk_check.tcl) confirmed dev16's M5 corner spacing and routed
the net again; the detailed route left the wiring of all 752 nets
unchanged, the ECO routed its 3 changed trunk nets again by the stage's
rule, and the yield-rules script counts 0 trunk wires below M6 outside
pin access on the final database, which the sign-off passed
(runs/r16.rst).
