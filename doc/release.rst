Release 1.1
===========

Release 1.1 of ``mse`` is the layout of run r16, a clean run by
``make signoff`` in a fresh clone of commit b4fc87f with an empty build
folder, run once with nothing changed in the clone (runs/r16.rst). The
commits after b4fc87f carry r16's records, the documents and these notes,
and change no file that a flow stage, an own check or the sign-off reads.
The sign-off passed and the three yield-rule counts are zero, so the design
is signed off.

Changes since 1.0: the staging read pointer is registered in eight copies
(RTL); the route stage routes the clock trunk first, in groups whose
pin-access windows do not touch, holds it with wire type FIXED, checks its
rules and routes a broken pair again (flow/trunk_stage.tcl,
flow/trunk_check.tcl); the ECO splits slow clock leaf nets, repairs setup to
a 12 ps margin, routes the trunk nets that it changes by the trunk rule and
runs each detailed-route attempt in a process of its own; the sign-off's
patience is 8.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff FLOW_RUN=r16`` (sign-off of r16, 8 jobs, in the
       clone, which has no lock to compare)
     - SIGNOFF PASS, 28 checks passed, none open; lock not applicable
   * - own checks in ``make signoff`` (``make -k checks``)
     - all four pass: yield rules (all counts zero), scan shift (16 chains), four-state reset, clock report (336.8 ps, 70.5 ps)
   * - ``signoff run signoff/mse.toml -j 8 -D run=r16 --release``, first and
       only run, nothing else running, from the project's checkout at
       c439667 with a clean work tree (with its lock)
     - SIGNOFF PASS, 29 checks passed (release bars; lock passed), 1,422 s
   * - ``make views FLOW_RUN=r16`` with the view check
     - every view written; its status step stopped for the release report, which did not exist yet; ``make views-check FLOW_RUN=r16`` then passed all steps (0 of 34 port rows off at each corner, largest difference 8.6 ps), and status.txt was written after the release run (runs/r16.rst)
   * - ``make views-bad FLOW_RUN=r16``
     - all 4 damaged views caught

Yield rules
-----------

Counted on r16's final database by the yield-rules script inside
``make signoff``:

.. list-table::
   :header-rows: 1

   * - rule
     - count
   * - shapes on reserved M6 and M7 tracks
     - 0
   * - unpadded cells with five or more signal pins
     - 0 of 34,559
   * - clock trunk wiring below M6 outside pin access
     - 0 wires on 752 trunk nets

Views
-----

``make views FLOW_RUN=r16`` writes the hand-off views to build/r16/views, as
for release 1.0: mse.gds, mse.lef, mse.v, mse.spef, mse.sdc, the max and min
timing models mse_slow.lib, mse_slow_min.lib, mse_fast.lib and
mse_fast_min.lib, the hand-off SDCs mse_handoff_slow.sdc and
mse_handoff_fast.sdc, and status.txt. status.txt gives SIGNOFF PASS from the release run's report, checked against this database and GDS, and the three yield-rule counts at zero. The integration notes give r16's figures (``make integration-figures FLOW_RUN=r16``).

Open items
----------

- core_clk insertion delay 336.8 ps and skew 70.5 ps meet the limits of
  350 ps and 80 ps; the design targets of 335 ps and 70 ps are missed by
  1.8 ps and 0.5 ps.
- Setup slack +11.3 ps, 0.7 ps under the 12 ps aim; hold +3.2 ps at the
  fast corner.
- The DRC deck ran on 108 of the die's 540 windows.
- Two mutant survivors delay a pass start or some reads by amounts that the
  specification does not bound (runs/mutants.rst).
- The timing models are fitted at the hand-off SDC's input drivers, and their
  constraint arcs do not follow a slower input slew.
- The views have not been read into an SoC-level run.

Release 1.0
===========

Release 1.0 of ``mse`` is commit 0bf0af2. Its layout is that of run r12, a
clean rebuild by ``make signoff`` in a fresh clone with an empty build folder
(runs record "r12: release run"). The design is **not signed off**: one own
check, clock trunk wiring below M6, misses and stands in signoff/pending. The
release run of the sign-off passed on its second run; its first run failed
on the RTL match with the same files.

The clone was made from commit a9cc7b8 and moved to 0bf0af2 during the
detailed route. 0bf0af2 changes the views' scripts, the view check, its
damaged-input target, documents and signoff/pending, and no file that a flow
stage reads, so every stage ran the release's own scripts. The sign-off, the
own checks, the ``--release`` run and the views ran on a clean work tree at
0bf0af2. The final database is identical to those of r11 and r10.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff FLOW_RUN=r12`` (sign-off of r12)
     - SIGNOFF PASS, 29 checks passed, none open
   * - own checks in ``make signoff`` (``make -k checks``)
     - yield rules miss (trunk wiring below M6); scan shift, four-state reset and clock report pass
   * - ``signoff run signoff/mse.toml -D run=r12 --release``, first run (6
       jobs, beside the own checks and the views)
     - SIGNOFF FAIL: 28 passed, rtl failed (3,521 registers' next states and
       60 SRAM inputs not proved equal to the RTL)
   * - the same, second run (8 jobs, with less beside it)
     - SIGNOFF PASS, 29 checks passed (release bars)
   * - ``make views FLOW_RUN=r12`` with the view check
     - all steps pass; the fitted models are within 8.8 ps of the block

Yield rules
-----------

Counted on r12's final database by the yield-rules script of this commit:

.. list-table::
   :header-rows: 1

   * - rule
     - count
   * - shapes on reserved M6 and M7 tracks
     - 0
   * - unpadded cells with five or more signal pins
     - 0
   * - clock trunk wiring below M6 outside pin access
     - 2,408 wires, 1,089.1 um (target 0, in signoff/pending)

Views
-----

``make views FLOW_RUN=r12`` writes the hand-off views to build/r12/views:
mse.gds, mse.lef, mse.v, mse.spef, mse.sdc, the max and min timing models
mse_slow.lib, mse_slow_min.lib, mse_fast.lib and mse_fast_min.lib, the
hand-off SDCs mse_handoff_slow.sdc and mse_handoff_fast.sdc, and status.txt
with the sign-off verdict and the three yield-rule counts. The view check
passed every step at both corners, with the fitted models within 8.8 ps of
the block, and ``make views-bad FLOW_RUN=r12`` caught all four damaged views.
The integration notes describe each view and how a top reads it.

Open items
----------

- The sign-off's RTL match gave two results on the same files: the first
  release run left 3,512 registers unmatched (the ``issued`` counters, the
  hop scheduler's state and others whose names synthesis changed) and
  failed, and the second passed like the plain run, with 100 of 63,974
  compare points on random runs. The cause was not traced. Keeping the
  flip-flops' names through synthesis would let every register be matched
  by name (runs/r12.rst, Release verdict).
- Clock trunk wiring below M6: 2,408 wires (1,089.1 um) outside pin access,
  of which 674 are M5 steps between M6 tracks, 1,466 landing jogs of pin via
  stacks and 268 runs on M2 to M5. The detailed router does not hold a net to
  the layers of its global route and has no per-net layer range. Three
  attempts left between 982 and 2,395 wires (runs/trunk-trials.rst).
- core_clk insertion delay 348.7 ps and skew 71.4 ps meet the limits of
  350 ps and 80 ps but not the design targets of 335 ps and 70 ps, and hold
  is +5.0 ps. The best clock-tree trial predicts 323.5 ps and 62.6 ps from
  the global route's estimate, without a routed check
  (runs/clock-trials.rst).
- The DRC deck ran on 108 of the die's 540 windows.
- Two mutant survivors delay a pass start or some reads by amounts that the
  specification does not bound (runs/mutants.rst).
- The timing models are fitted at the hand-off SDC's input drivers, and their
  constraint arcs do not follow a slower input slew.
- The views have not been read into an SoC-level run.
