r13: clock refinement in the flow
=================================

Run r13 is the first clean rebuild with the clock refinement of trial 4
(runs/clock-trials.rst) in the global-route stage. A fresh clone of c03d693
got a new, empty build folder, and ``make signoff FLOW_RUN=r13`` started on 8
threads at 12:17. The clone was fast-forwarded to 3faf392 at 14:00, during
the detailed route (that commit changes only the views' scripts, which no
flow stage reads), and later to the two ECO changes below (1ea84dc at 15:47,
478a6ff at 16:14), after each of which ``make signoff FLOW_RUN=r13`` ran
again in the same clone. The databases up to the detailed route are those of
the first pass, and every stage from the ECO on ran at 478a6ff on a clean
work tree.

.. image:: r13/units.png

The routed block of r13, cells coloured by unit (``make unit-image
FLOW_RUN=r13``).

.. image:: r13/layout.png

The routed block of r13 (``make image FLOW_RUN=r13``).

Clock tree
----------

Placement and the clock tree came out as r12's, and the global-route stage
ran trial 4's changes with the same log lines as the trial (``FLW-10xx``):
seven delay buffers taken out, five loads moved to nearer parents, one
driver moved, two drivers upsized and lane 1's sample-gate root moved. On
the global route's estimate the sinks arrive from 277.8 to 352.4 ps, and 271
hold buffers went in at global route (636 on r12).

The clock report on the routed, extracted database reads:

.. code-block:: text

   info extracted (rcx_patterns.rules): earliest 261.5 ps at u_front_end/u_conj0/s2_ia_irl[18]$_DFF_P_/CLK
   info extracted (rcx_patterns.rules): latest 336.1 ps at g_lane[0].u_lane/g_stage[2].u_stage/g_slot[2].value_q[20]$_DFF_P_/CLK
   PASS core_clk skew                  74.6 ps (target at most 80 ps)
   PASS core_clk insertion delay       336.1 ps (target at most 350 ps)

.. list-table::
   :header-rows: 1

   * - core_clk at the slow corner
     - r12
     - r13
   * - insertion delay, extracted (ps)
     - 348.7
     - 336.1
   * - skew, extracted (ps)
     - 71.4
     - 74.6
   * - earliest / latest sink on the global route's estimate (ps)
     - 294.2 / 377.6
     - 277.8 / 352.4
   * - estimate less extraction, earliest / latest sink (ps)
     - 16.9 / 28.9
     - 16.3 / 16.3

The insertion delay came down by 12.6 ps and now meets the 350 ps limit by
13.9 ps, but it misses the 335 ps design target by 1.1 ps, and the skew
grew by 3.2 ps, so it misses the 70 ps target by 4.6 ps. The prediction of
323.5 ps and 62.6 ps assumed that extraction would again read the latest
sinks 28.9 ps earlier than the estimate. On r11 and r12 the latest sinks
were the north-east corner's, behind wires of 150 to 200 um whose slew the
estimate overstates. The refinement moved exactly those sinks to nearer
nets. The new latest sinks (lane 0's stage-2 slot gate) sit on short
wires, and we take it that the estimate is off there by the same 16 ps as
at the earliest sinks, though we did not read their wires. The take-out of the register tree's root-chain buffer
(``delaybuf_36_core_clk``) brought the earliest sinks down as far as the
latest, so the spread did not narrow. A calibration by sink group, or a
spread limit of 70 ps on the estimate in the take-out, would have to follow.

First sign-off: hold miss at an input port
------------------------------------------

The ECO stage reported +9.5 ps of setup and +5.1 ps of hold after its
repairs. ``signoff run signoff/mse.toml -D run=r13`` then failed on one hold
endpoint:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 432 s
           fail hold/func/FF: -0.000134 ns (at least 0), scan_in[1] to u_front_end/u_conj1/s2_qa_qrl[13]$_DFF_P_/SI; 1 of 42502 endpoints miss, by 0.000134 ns in all
           fail hold/shift/FF: -0.000134 ns (at least 0), scan_in[1] to u_front_end/u_conj1/s2_qa_qrl[13]$_DFF_P_/SI; 1 of 42502 endpoints miss, by 0.000134 ns in all

Port budgets count from the clock pin of a reference register, which the
SDC picks nearest the mean clock arrival when it is read. Sign-off reads the
SDC on the final routes and picked u_history/u_bank3/tail_data[38], with an
early arrival of 185.5 ps at the fast corner. The flow last read it in the
global-route stage, before the clock refinement moved the tree, and every
later stage, the ECO too, kept that stage's pick in its SDC:
u_history/u_packer2/field_data[2][19]. On r13's routes that register's late
arrival at the slow corner is 349.5 ps against 328.5 ps on r12 (``make
integration-figures FLOW_RUN=r13`` on this database), so the flow saw input
data arrive later than sign-off does and found more hold slack on input
paths. The conj lanes' registers are among the earliest sinks (u_conj0's at
261.5 ps at the slow corner), which gives their input paths the least hold
slack. The twenty
other checks that had ended passed, with setup +9.5 ps at the slow corner and
+104.9 ps at the fast corner. The run was stopped before gatesim, ir,
routing, mutants, drc and rtl had ended, and its report folder was kept
(build/signoff-r13-first of the clone).

Two changes to the ECO followed:

* 1ea84dc repairs input paths for hold with their data 10 ps early and
  restores the budgets afterwards. Its ECO stopped at once
  (``can't read "core_outside": no such variable``), because the ECO had
  never read the flow's SDC, only the stage's written one, which we had
  taken the other way round.
* 478a6ff reads the flow SDC again in the ECO once the extracted parasitics
  are in, so that the reference is picked on the routed tree, keeps the 10 ps
  for inputs, since with both corners loaded the pick is still made at both
  corners at once where sign-off makes it at each alone, and writes the
  stage's SDC from the new pick.

With the new pick the ECO read the hold at the fast corner as sign-off had:

.. code-block:: text

   [INFO FLW-0985] Before the ECO:
   worst slack max 9.5
   worst slack min -0.0
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 71 hold buffers.

The clone was fast-forwarded to each commit, and ``make signoff
FLOW_RUN=r13`` ran again each time. It rebuilt the route stage (fill and ECO)
and everything after it, since flow/eco.tcl was newer than the stage's
result, and kept the databases up to the detailed route.

Result
------

The ECO inserted 71 hold buffers (12 in the first run) and ended with +9.5 ps
of setup and +5.1 ps of hold on its own extraction. The stage's SDC now names
a reference register whose late arrival at the slow corner is 324.3 ps (349.5
ps in the first run, 328.5 ps on r12). ``signoff run signoff/mse.toml -D
run=r13`` inside ``make signoff``::

    PASS  slack        36 of 36 items passed, 520 s
    PASS  drc          3 of 3 items passed, 1604 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1798 s
            note: not a full proof: 100 of 63974 compare points rest on 20000 random cycles (...)
    SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r12
     - r13
   * - setup WNS, slow / fast corner (ps)
     - +14.2 / +105.2
     - +9.5 / +103.4
   * - hold WNS, fast / typical / slow corner (ps)
     - +5.0 / +10.0 / +19.0
     - +5.1 / +12.9 / +21.4
   * - port-register skew (ps)
     - 29.3
     - 28.6
   * - clock-pin slew, typical corner (ps)
     - 47.3
     - 45.7
   * - placed cells, cell area (um2)
     - 127,590, 18,863
     - 127,272, 18,838
   * - power on the workload, of it clock (mW)
     - 88.9, 10.1
     - 88.8, 10.0
   * - IR drop
     - 0.79%
     - 0.79%
   * - DRC (108 of 540 windows), router violations
     - 0, 0
     - 0, 0

Setup lost 4.7 ps at the slow corner. The worst setup paths of r13 were not
read against r12's in this record.

The own checks ran as ``make -k checks FLOW_RUN=r13`` in the same clone
beside the sign-off, on the same database, and again inside ``make
signoff`` after it:

.. code-block:: text

   MISS clock trunk wiring below M6            2370 wires, 1090.752 um, on 787 trunk nets (target 0 outside pin access)
   YIELD RULES: 1 misses
   SCAN SHIFT: all 16 chains shift, every scan register on a chain
   FOUR STATE: all control outputs known
   PASS core_clk skew                  74.6 ps (target at most 80 ps)
   PASS core_clk insertion delay       336.1 ps (target at most 350 ps)
   CLOCK REPORT: all targets met

The yield rules' other two counts are 0. The trunk wiring is counted by
cause as 662 M5 steps between M6 tracks, 1,446 landing jogs of pin via
stacks, 243 runs within 10 um of a pin and 19 farther (2,408 wires on r12).
The trunk-wiring miss is the one row of signoff/pending, so ``make signoff``
ended with exit status 1 after running every check, as r12's did.


Unchecked and open
------------------

* The global-route stage still reads the SDC before the clock refinement,
  so its repairs after the refinement time the ports against the old pick.
  The ECO now mends the result, but the stage should read the SDC again
  after the refinement.
* No views, ``--release`` run or ``--record`` run were made from r13's final
  database, so the hand-off stays release 1.0 (r12) and runs/signoff.csv
  still holds r10's figures (equal to r12's). ``make integration-figures
  FLOW_RUN=r13`` was run (the reference arrivals above come from it), but
  the integration notes keep release 1.0's figures.
* The design targets of 335 ps and 70 ps are not met.
