Clock tree insertion delay and skew: trials at global route
===========================================================

core_clk reaches its sinks through two trees that the tree builder balances
against each other. The register tree takes the 5,140 ungated register clock
pins and, after the tree is built, the seven SRAM clock pins. It runs from the
west-edge port through a root chain to an H-tree whose root stands near the
middle of the block. The tree for clock gates feeds the 172 clock gates, whose
subtrees hold the other 15,126 sinks. On r11 the clock report reads 348.7 ps
of insertion delay and 71.4 ps of skew at the slow corner on extracted
parasitics. Both are within the specification's limits of 350 and 80 ps, but
over the design targets of 335 and 70 ps (the plan, Floorplan section).

Cause
-----

We read the clock paths of r11's saved global-route database on a new global
route and its estimate, which is the estimate that the clock balance step
works on (analysis script outside the repository, not kept). Arrivals below
are the balance step's own where its log prints them.

After the balance step the sinks arrive from 294.2 to 377.6 ps (``FLW-1007``
of r11's global-route log), so the estimate reads 28.9 ps more insertion delay
and 12.0 ps more spread than extraction did on the same tree. On that reading
the design targets stand at about 364 ps and 82 ps at global route. This
calibration comes from one run and holds only as long as the tree keeps its
shape.

Four groups of sinks make up the top of the distribution:

* The north-east corner. ``clkbuf_3_7_0_core_clk_regs`` stands at (158.8,
  48.5) um and drives four loads 40 to 197 um away, since the register tree's
  branch points down to its third level all stand west of x = 160 um. The
  input of ``clkbuf_4_15__f_core_clk_regs_split``, which the balance step's
  split placed at (251.0, 109.2) um, sees 131 ps of slew, and the registers and
  bank 5's SRAM behind it are the latest sinks (up to 377.6 ps).
* The window's sample gate of lane 1. ``u_sample_gate/u_icg`` drives the root
  buffer of its subtree 43 um away and takes 53 ps, where the other 171 gates
  take 17 to 21 ps. Its 44 registers arrive at up to 368.7 ps.
* The SRAM clock buffers of banks 2 and 3, 86 and 112 um from their driver
  ``clkbuf_4_14__f_core_clk_regs``, with 91 and 92 ps of slew at their inputs
  (369.2 and 370.4 ps).
* Gated subtrees behind up to four delay buffers, led by the hop scheduler's
  queue gate (365.1 ps) and the slot gates of lane 1's stage 4 (about
  360 ps).

.. code-block:: text

   [INFO FLW-1007] core_clk after taking out 1 buffers: sinks from 294.2 to 377.6 ps (spread 83.4 ps).
   [INFO FLW-1008] Late leaf net clknet_leaf_113_core_clk_regs: 377.6 ps.
   [INFO FLW-1008] Late leaf net clknet_leaf_114_core_clk_regs: 375.1 ps.
   [INFO FLW-1008] Late leaf net sram_clock_7: 374.1 ps.
   [INFO FLW-1008] Late leaf net clknet_leaf_126_core_clk_regs_split: 370.5 ps.
   [INFO FLW-1008] Late leaf net sram_clock_5: 370.4 ps.
   [INFO FLW-1008] Late leaf net sram_clock_4: 369.2 ps.
   [INFO FLW-1008] Late leaf net clknet_2_3__leaf_g_lane\[1\].u_lane\/u_window\/sample_clk: 368.4 ps.

Because the groups lie within 13 ps of each other behind different
branches, a change to any one branch moves the latest sink by 9 ps at most, and the balance step takes out only one delay buffer
(it keeps a buffer unless the spread narrows, and the latest sink sits in
the register tree, whose only delay buffers stand ahead of all its 5,147
sinks).

How the trials ran
------------------

Each trial runs the global-route stage again on a copy of r11's clock-tree
database (``4_cts.odb`` and ``4_cts.sdc``), in its own folder
``build/clock-trial-NAME``, with ``flow/clock_trial.tcl`` as the hook before
and after the global route::

   make clock-trial FLOW_RUN=r11 CLOCK_TRIAL="parents gates takeout"

The hook runs the flow's routing settings and the clock balance step
unchanged, then the changes that ``CLOCK_TRIAL`` lists, each on the global
route's estimate with the changed nets routed again. The stage's own repairs
follow, and the make target ends with the clock report on the result. A change
is kept only where the measured arrivals show the gain that it was made for,
and taken back otherwise. The trials run on 4 threads (r11 ran on 8), one at a
time, and none of them changes the clock-tree stage, so all start from r11's
own tree. A reference trial with an empty list repeats r11's stage on 4
threads.

The scripts were uncommitted working-tree files (``flow/clock_trial.tcl``
and the clock-trial target of ``flow/flow.mk``) on top of commit a9cc7b8
while the trials ran, and are committed with this record as they stood after
the last trial. Items were added to the hook
between trials and the code of an item already run was not changed, except
that the take-out's list of candidates moved into a procedure with the same
code after the second trial. Trials 2 to 4 keep a copy of the hook as they
started in their folders. After trial 4 started, long lines of the hook
were wrapped and the make target's closing summary took in the later message
numbers, without a change to what the trials run.

Attempts
--------

Trial 1, ``repeaters drivers gates takeout`` (folder
``build/clock-trial-repeaters-drivers-gates-takeout``):

* A new BUFx12 halfway from the driver of each clock net above the leaves to
  those of its loads with over 70 ps of slew, where some loads see less. Six
  nets had such loads and four of them qualified. Every repeater made the
  sinks behind it 16.5 to 17.9 ps later, and all four were taken out again.
  We take it that one more buffer stage costs more than the shorter wire
  saves at these lengths.
* BUFx24 in place of the BUFx12 driver where every load sees over 70 ps.
  ``clkbuf_3_7_0_core_clk_regs`` brought the north-east corner from 377.6 to
  374.7 ps and ``clkbuf_4_7__f_core_clk_regs`` its sinks from 347.4 to
  343.7 ps. The wire to the north-east corner, not the driver, sets most
  of that delay.
* The root buffer of a gated subtree moved beside its clock gate where the
  two stood more than 10 um apart. Only lane 1's sample gate qualified, and
  its 44 registers came from 368.7 to 315.8 ps.
* Delay buffers and single-load buffers ahead of the latest sinks taken out
  where the latest sink comes earlier and the spread stays within 82 ps. None
  qualified, because the latest sinks (north-east corner) have only the
  register tree's root chain ahead of them, and taking a buffer out there
  moves all 5,147 ungated sinks and widens the spread beyond 82 ps.

Trial 2, ``parents gates takeout`` (folder
``build/clock-trial-parents-gates-takeout``):

* A load with over 70 ps of slew moved to an ungated net of core_clk within
  40 um that reaches it earlier, chosen so that no sink behind it is
  estimated to come before the tree's earliest sink. At most ten loads were
  tried, latest sinks first. The tree for clock gates
  runs ungated nets through the north-east corner about 40 ps ahead of the
  register tree there. ``clkbuf_4_15__f_core_clk_regs_split`` moved to
  ``clknet_leaf_14_core_clk``, and the latest of the sinks behind it, which
  include bank 5's SRAM, came from 377.6 to 318.6 ps. Four leaf buffers of
  ``clknet_4_14__leaf_core_clk_regs`` moved one level up, to
  ``clknet_3_7_0_core_clk_regs``, and came 40 to 54 ps earlier. Two moves
  were taken back, one because the spread grew to 82.8 ps and one because
  the tree's latest sink came later (371.5 ps). The clock buffers of banks 2
  and 3 found no net within 40 um that passed the estimate.
* The gate move of trial 1, with the same result.
* The take-out of trial 1, which again took nothing. The latest sinks were
  now the SRAMs of banks 3 and 2 (367.8 and 366.6 ps), and the next group the
  hop scheduler's queue gate (365.1 ps), behind different buffers.

.. code-block:: text

   [INFO FLW-1035] Moved clkbuf_4_15__f_core_clk_regs_split from clknet_3_7_0_core_clk_regs to clknet_leaf_14_core_clk (estimated -41.4 ps): latest sink behind it 377.6 ps, 318.6 ps moved; sinks from 294.2 to 368.7 ps.
   [INFO FLW-1036] core_clk after moving 5 loads to nearer parents: sinks from 293.8 to 368.6 ps (spread 74.8 ps).
   [INFO FLW-1025] Moved clkbuf_0_g_lane\[1\].u_lane\/u_window\/sample_clk beside g_lane\[1\].u_lane/u_window/u_sample_gate/u_icg (44 sinks): latest sink behind the gate 368.6 ps, 315.7 ps moved.
   [INFO FLW-1029] core_clk after taking out 0 more buffers: sinks from 293.8 to 367.8 ps (spread 74.0 ps).

Trial 3, ``parents pull gates excess`` (folder
``build/clock-trial-parents-pull-gates-excess``):

* The moves of trial 2.
* A buffer with a single load and over 70 ps of slew at its input moved
  halfway toward its driver, aimed at the SRAM clock buffers. Four of five
  made their SRAMs 4 to 12.5 ps later and went back (bank 3's from 367.8 to
  380.3 ps). Only bank 0's came earlier (340.6 to 332.0 ps), which does not
  touch the latest sink. An SRAM clock buffer's own net clocks a sink, so the
  global router takes it on the signal layers and not only on M6 and M7. We
  take that to be why a longer output wire cost more than the shorter input
  saved, but we did not read its guides.
* The gate move of trial 1.
* A take-out judged by the excess of the sinks over 10 ps below the latest
  sink, so that a group close to the top comes down even while another group
  holds the latest sink. It took out ``delaybuf_24_core_clk`` (925 sinks, the
  hop scheduler's queue gate among them) and one of the two delay buffers
  ahead of two gates of lane 0's stage 2 (89 sinks). The latest sink stayed
  bank 3's SRAM at 367.8 ps.

Trial 4, ``parents centres drivers gates excess`` (folder
``build/clock-trial-parents-centres-drivers-gates-excess``):

* The moves of trial 2.
* The driver of a net with a slow load moved to the middle of its loads'
  bounding box, where it stood more than 20 um from it. Of three such
  drivers only ``clkbuf_4_7__f_core_clk_regs`` gained (347.4 to 334.6 ps).
  ``clkbuf_3_7_0_core_clk_regs`` made its sinks 25.6 ps later and
  ``clkbuf_2_2_0_core_clk`` 6.0 ps later, and both went back.
  ``clkbuf_4_14__f_core_clk_regs``, the driver of the two late SRAM clock
  buffers, was not among them.
* BUFx24 for the two drivers whose loads were all slow, as in trial 1. This
  brought the latest sink behind ``clkbuf_3_7_0_core_clk_regs`` from 367.6
  to 364.9 ps.
* The gate move of trial 1, after which the hop scheduler's queue gate held
  the latest sink (365.1 ps).
* The take-out by excess of trial 3. It took out seven buffers. Six stood
  ahead of gated subtrees (``delaybuf_33_core_clk`` and
  ``delaybuf_18_core_clk`` alone ahead of 12,009 sinks), and the seventh was
  ``delaybuf_36_core_clk`` in the register tree's root chain, which brought
  the latest sink from 364.9 to 352.8 ps. Two take-outs were put back, since
  one made the latest sink 368.7 ps and the other raised the excess.

.. code-block:: text

   [INFO FLW-1041] Took out delaybuf_33_core_clk (24.6 ps, 5794 sinks behind it): excess over 355.1 ps estimated 1791 ps less, read 2146 to 766 ps; sinks from 289.3 to 364.9 ps (spread 75.6 ps).
   [INFO FLW-1041] Took out delaybuf_18_core_clk (23.7 ps, 6215 sinks behind it): excess over 354.9 ps estimated 377 ps less, read 846 to 499 ps; sinks from 289.3 to 364.9 ps (spread 75.6 ps).
   [INFO FLW-1041] Took out delaybuf_36_core_clk (24.4 ps, 5050 sinks behind it): excess over 354.9 ps estimated 200 ps less, read 200 to 0 ps; sinks from 277.8 to 352.8 ps (spread 75.0 ps).
   [INFO FLW-1041] Took out delaybuf_6_core_clk (35.5 ps, 645 sinks behind it): excess over 342.8 ps estimated 2428 ps less, read 2557 to 2043 ps; sinks from 277.8 to 352.2 ps (spread 74.5 ps).
   [INFO FLW-1042] core_clk after taking out 7 buffers by excess: sinks from 277.8 to 352.4 ps (spread 74.6 ps).
   [INFO FLW-1030] Late leaf net clknet_4_2__leaf_g_lane\[0\].u_lane\/g_stage\[2\].g_octant.u_twiddle\/pair_clk: 352.4 ps.

Figures
-------

The first column is r11's own global-route stage (``build/r11``, commit
b30be55, 8 threads), with the clock report run on a copy of its database
(``build/clock-trial-r11``). The reference column is the same stage run by
the make target with an empty list on 4 threads
(``build/clock-trial-reference``), which also prints the slacks at the other
two corners. Arrivals are at the slow corner, counted from the pins on the
core_clk port's net. The first row is the global route's estimate that the
balance step and the hook print once the clock changes are made, ahead of the
stage's repairs. The predicted row takes r11's differences to extraction
(28.9 ps of insertion delay, 12.0 ps of spread) off that row. The clock
report runs on the saved database, which has no wires yet, so it reads
placement estimates and gives the worse of two. Its line with M6 and M7
clock wires is shown as well. Slacks are the worst over the path groups.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - reference
     - trial 1
     - trial 2
     - trial 3
     - trial 4
   * - latest / earliest sink, global route's estimate (ps)
     - 377.6 / 294.2
     - 377.6 / 294.2
     - 374.7 / 294.2
     - 367.8 / 293.8
     - 367.8 / 293.8
     - 352.4 / 277.8
   * - spread on that estimate (ps)
     - 83.4
     - 83.4
     - 80.6
     - 74.0
     - 74.0
     - 74.6
   * - predicted insertion delay / skew once extracted (ps)
     - 348.7 / 71.4 (measured)
     - 348.7 / 71.4
     - 345.8 / 68.6
     - 338.9 / 62.0
     - 338.9 / 62.0
     - 323.5 / 62.6
   * - clock report: insertion delay / skew (ps)
     - 527.2 / 200.4
     - 527.2 / 200.4
     - 526.0 / 199.2
     - 488.0 / 161.1
     - 488.0 / 161.1
     - 474.7 / 160.6
   * - clock report, M6 and M7 clock wires: latest / spread (ps)
     - 369.8 / 80.9
     - 369.8 / 80.9
     - 366.3 / 77.4
     - 360.8 / 71.9
     - 360.8 / 71.9
     - 343.7 / 70.6
   * - setup WNS, slow / fast corner (ps)
     - +0.3 / not printed
     - +0.3 / +93.1
     - +0.3 / +93.1
     - +0.3 / +93.1
     - +0.3 / +93.1
     - +0.3 / +93.1
   * - hold WNS, slow / fast corner (ps)
     - not printed / +10.0
     - +24.3 / +10.0
     - +21.1 / +9.9
     - +24.3 / +10.0
     - +28.6 / +10.0
     - +24.6 / +9.7
   * - core_clk tree buffers and inverters
     - 3,193
     - 3,193
     - 3,193
     - 3,193
     - 3,191
     - 3,186
   * - hold buffers inserted at global route / in the database
     - 636 / 3,703
     - 636 / 3,703
     - 611 / 3,707
     - 645 / 3,706
     - 844 / 3,760
     - 271 / 3,537
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - stage run time (min), peak memory (million KB in the log)
     - 28.2 on 8 threads, 4.6
     - 30.3, 4.6
     - 35.7, 4.7
     - 39.6, 4.7
     - 46.6, 4.7
     - 40.2, 4.7

The reference trial gave every figure that r11's stage prints, with the same
636 hold buffers and the same route demand, so the thread count did not change
the stage. Its database still differs from r11's in its bytes, as r11's record
notes for global-route databases. We also read r11's and trial 4's saved
databases again in the same way (a new global route and estimate on 4 threads,
analysis script outside the repository, not kept). This reading differs from
the stage's own by up to 9 ps, so only its two columns compare with each
other:

.. list-table::
   :header-rows: 1

   * - read again from the saved database
     - r11
     - trial 4
   * - core_clk sinks (ps)
     - 296.1 to 378.2
     - 278.5 to 352.7
   * - setup WNS, slow / fast corner (ps)
     - -9.1 / +81.7
     - -4.0 / +93.1
   * - hold WNS, slow / fast corner (ps)
     - +24.4 / +1.7
     - +16.8 / +0.6

Result
------

Trial 4 is the best. At global route its latest sink is 25.2 ps earlier than
r11's and its spread 8.8 ps narrower. Calibrated on r11, that predicts
323.5 ps of insertion delay and 62.6 ps of skew once extracted, within the
design targets of 335 and 70 ps by 11.5 and 7.4 ps. This is a prediction and
not a measurement. The tree was not routed in detail or extracted, and the
calibration comes from one tree (r11's), while trial 4 changes sixteen
places in it. The plan's 15 ps margin rests on the difference seen for one
change of the tree (13.9 ps), so the prediction's error can be larger.

Three changes carry the gain:

* Moving the north-east corner's loads to nearer ungated nets of the tree for
  clock gates (59 ps for the latest sink behind the split buffer, 40 to 54 ps
  for four leaf buffers).
* Moving lane 1's sample-gate root buffer beside its gate (53 ps for its 44
  registers).
* Taking out delay buffers by the excess near the top rather than by the
  spread. This lowers whole branches of both trees together, seven buffers
  in all, and needed 271 hold buffers at global route where r11 needed 636.

These did not work and were taken back by the hook itself: repeaters halfway
along slow nets (16.5 to 17.9 ps later), SRAM clock buffers pulled toward
their driver (4 to 12.5 ps later), and drivers moved to the middle of their
loads where the moved driver was ``clkbuf_3_7_0_core_clk_regs`` (25.6 ps
later) or ``clkbuf_2_2_0_core_clk`` (6.0 ps later). The take-out judged by
the latest sink alone took nothing in trials 1 and 2. BUFx24 drivers gained
only 2.7 to 3.8 ps.

Unchecked and open
------------------

* No trial was routed in detail or extracted, and the clock report, the
  yield-rules count (trunk wiring below M6), the scan shift and sign-off were
  not run on any trial database. The detailed route needs about 24 GB, more
  than these trials could take beside a full run in progress. The clock
  report's verdict on a global-routed database (MISS on r11's own as well)
  rests on placement estimates and says nothing about these trees.
* Moving a register-tree load to a net of the tree for clock gates keeps it
  on the same ungated clock, reached from the port through buffers alone, but
  no equivalence or clock-domain check was run on the result.
* The thresholds (70 ps of slew, 82 ps of spread, 40 um, 20 um, 10 ps) were
  set from r11's readings and the earlier trials, and were not varied.
* The rule that moves drivers to the middle of their loads skipped
  ``clkbuf_4_14__f_core_clk_regs``, the driver of the two late SRAM clock
  buffers, because its net also carries the builder's dummy load
  ``clkload19`` (CKINVDCx8), which the rule does not set aside. That driver
  was therefore never tried in that trial.
* The sink counts in the ``FLW-1032`` lines come from the slow nets as found
  before the other changes, so after loads had moved they include sinks that
  no longer sit behind that driver. Only the printed count is affected.
* Trial 4's fast-corner hold WNS at global route (+9.7 ps) is under the
  stage's 10 ps margin, and the second reading gives +0.6 ps against r11's
  +1.7 ps.
* The thresholds and the order of the items were not varied once trial 4
  went into the flow.

In the flow
-----------

Trial 4's list is now the global-route stage's own (c03d693). The changes
moved from the trial hook into flow/clock_refine.tcl, which the stage sources
after the balance step, and ``MSE_CLOCK_REFINE`` in flow/config.mk lists them.
``make clock-trial`` now runs the flow's own stage with its list in place of
the flow's, and flow/clock_trial.tcl is only the report after the route. The
sink walk of the trial became one procedure with the balance step's, and the
two take-outs share one procedure for the range of the arrivals.

To see that the move changed nothing, the stage ran again with trial 4's list
on r12's clock-tree database, which is identical to r11's (MD5), on 4 threads
(``make clock-trial FLOW_RUN=r12 CLOCK_TRIAL="parents centres drivers gates
excess" CLOCK_TRIAL_WORK=build/clock-refine-r12``). Every ``FLW-10xx`` line of
its log equals trial 4's but the one that names the list, and so do the slacks
by corner and the 3,537 hold buffers in the database.

Run r13 made the change from an empty build folder and routed it. The
routed tree reads 336.1 ps of insertion delay and 74.6 ps of skew in the
clock report, against the predicted 323.5 ps and 62.6 ps. Extraction read
both ends of the spread 16.3 ps below the estimate, where r11's latest sinks
had come 28.9 ps below it, so the calibration from r11 did not carry over
(runs/r13.rst).

On r13's tree
-------------

On r13 the stage's estimate put the sinks at 277.8 to 352.4 ps, and the
routed tree read 336.1 ps and 74.6 ps, 1.1 ps and 4.6 ps over the design
targets. Two more items were written for the end of the list, and tried with
``make clock-trial FLOW_RUN=r13`` on r13's clock-tree database, which the
flow rebuilds exactly:

* ``lift`` gives the drivers of leaf nets whose earliest sink comes more
  than 67 ps before the latest the same cell at a slower threshold voltage
  (SLVT to RVT, then RVT to LVT). The swap needs no new placement. The 67 ps
  is the 70 ps target less 3 ps, since extraction read r13's spread exactly
  as the estimate did.
* ``upsize`` gives BUFx24 to tree buffers ahead of the latest sinks.

We read the clock path of the latest sink on the first trial's global-route
database (a short script then outside the repository; scripts/clock_path.tcl
now does the same reading). From the port it
runs through ``clkbuf_0_core_clk`` (46.7 ps), ``delaybuf_8_core_clk``
(50.4 ps, ten loads and 50.1 fF), a leaf buffer whose input sees its 58 ps of
slew (46.2 ps), the stage's own delay buffer, the slot gate and two levels of
the gated subtree. The delay buffer is a branch point of the tree for clock
gates and drives its ten loads alone.

.. list-table::
   :header-rows: 1

   * - trial
     - upsize
     - lift
     - sinks after the list (ps)
   * - clock-refine2-r13
     - BUFx12 of the late subtrees only (no sink behind more than 20 ps
       early), all swapped at once: none gained more than 0.4 ps, and undoing
       them left the legalizer's moves, so the latest sink went from 352.4 to
       353.8 ps
     - 20 register-tree leaf buffers to RVT, each 15.7 to 19.6 ps later
     - 286.7 to 353.8 (spread 67.1)
   * - clock-refine4-r13
     - every BUFx12 ahead of the sinks within 3 ps of the latest, slowest
       first, one at a time, each undone with every moved cell put back:
       ``delaybuf_8_core_clk`` took the latest from 352.4 to 346.4 ps, the
       next seven gained nothing
     - 2 leaf buffers to RVT
     - 279.4 to 346.4 (spread 67.0)

The first trial ran an earlier form of ``upsize`` that was never committed.
b64bf7e holds its selection with the undo mended, which did not run, and
ec66745 holds the second. A third trial (clock-refine3-r13, b64bf7e on 4
threads) was stopped after the ``gates`` item: its lines up to there equal
r13's, which checks that the judging of moves and swaps, now two procedures,
behaves as before.

After its repairs, the stage of clock-refine4-r13 ended at +0.3 ps of setup
slack at the slow corner and +8.4 ps of hold slack at the fast corner (r13:
+0.3 and +9.7 ps), with 298 hold buffers inserted (r13: 271). Its list is the
flow's from ec66745. Run r14 (79898f4) repeated these lines in its own stage
and, routed and extracted, reads 329.5 ps of insertion delay and 66.4 ps of
skew in the clock report, against the 330.1 ps and 67.0 ps that r13's
difference to extraction predicted (runs/r14.rst).

Refactor and setup guard (trials on r14's tree)
-----------------------------------------------

The take-out and excess items now share one judging procedure, and lift
prints the trial's earliest arrival for a swap that it puts back. Run with
the flow's list on r14's tree (clock-refactor-r14, 3 threads), the stage
printed every FLW line and every figure of its setup and hold report as
r14's stage did, and wrote a database with r14's hash.

A setup guard was added as the list item ``guard``. Before each item it
notes every setup endpoint within 100 ps of a 12 ps margin with the
arrivals of its launch and capture clock pins, and after each change it
puts back the changes ahead of either clock pin of an endpoint that ends
under the margin and more than 1 ps below its noted slack. With the guard
on (clock-guard-r14), it put back three parents moves, one driver move and
four delay buffers of the excess item, for three endpoints. The tree then
ended at 295.6 to 362.6 ps on the estimate (r14: 279.4 to 346.4 ps), and
hold repair took 638 buffers against 298. All three endpoints had ended
above the margin after repair without the guard (value_q[20] at 21.5 ps,
sample_window[8] at 15.5 ps, c1_entry[0] at 34.2 ps), because the guard
judges slack before the stage's repair. So the guard costs about 16 ps of
insertion delay for no gain here, and the flow's list leaves it out. The
worst path's data side is shortened in the RTL instead (the read pointer
in copies), which the next full run judges.
