r4: first routed GDS and the first whole sign-off
=================================================

Run r4 took r2's placement of the frozen RTL (commit 10d7708, outline
288.738 x 169.830 um) through the clock tree, global and detailed routing, fill
and GDS with the flow of commit 25c306f, on 8 threads. ``signoff run
signoff/mse.toml`` then ran whole on it, both modes and all check groups, and
the own checks ran on the final database.

.. image:: r4/layout.png

The final database without filler and tap cells: the six history banks along
the north edge, the background SRAM on the west side, logic below.

Stages
------

.. list-table:: Figures at each stage (slow corner for setup, fast for hold)
   :header-rows: 1

   * - stage
     - time
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - clock tree and repair
     - 9 min
     - +5.5
     - +5.8
     - 3,828 endpoints failed hold before repair, 12,292 hold buffers
   * - global route and repair
     - 12 min
     - +0.2
     - +10.0
     - no overflow, 189 more hold buffers
   * - detailed route
     - 39 min, 21 GB
     - \-
     - \-
     - 37,068 violations after the first pass, 0 at the end
   * - final report (extracted, one RC set at both corners)
     - 13 min
     - +1.2
     - -9.2 (TNS -77.4)
     - 58.2% utilization, 130,336 placed cells

Detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Sign-off
--------

The whole run took 35 minutes (drc 31 of them) and ended::

    SIGNOFF FAIL mse (not signed off): 24 passed; failed: drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, placement, structure, design, bench, crossings, coverage
(99.8% of lines, 99.8% of branches), equiv, grid, lvs, parasitics, corners,
macros, power (89.0 mW on the workload), exceptions, constrained, sdc, gatesim,
mutants (90% and 90%), routing (0 router violations), ir (1.07%, 7.5 mV),
rtl and goals. The record check wrote runs/signoff.csv.

The four failures, each in signoff/pending:

- drc: 13 rule items in the 108 of 540 windows that the deck ran on, for
  example ``3699 of 'Min. enclosure of V7 by M7 on at least two opposite
  sides : 11nm'``. Every marker lies on the columns of the M9 supply straps
  (every 3.07 um), where the grid's single-column via stacks run down to the
  rails, so the cause is the grid's via arrays and not the signal routing. The
  fix needs a wider cut pitch and M7 enclosure in flow/pdn.tcl and a new
  floorplan stage, which did not fit this run.
- slack: hold only, ``-0.009227 ns ... u_history/u_bank2/head_seq[6]$_DFF_P_/QN
  to u_history/u_bank2/commit_seq[6]$_SDFFE_PN1P_/D; 15 of 42502 endpoints
  miss`` at the fast corner, and one scan input by 1.1 ps at the slow and
  typical corners. Setup is met in both modes at all three corners.
- clocks: two port registers 49.4 ps from the mean arrival against 45.5 ps
  allowed (u_history/u_packer1/word_count[3]), and a clock slew of 138.1 ps
  against 60 ps at the typical corner on 28 pins (u_fabric_reset/stage1 the
  worst).
- electrical: slews up to 0.368 ns against 0.32 ns on 64 to 90 pins, the loads
  of one BUFx24 that drives 140 pins in u_background, and three scan inputs
  (scan_in[6], [7] and [15]) that reach a register with no input buffer.

Own checks
----------

.. list-table:: make checks on the final database
   :header-rows: 1

   * - check
     - result
   * - yield rules
     - shapes on reserved tracks 0, unpadded cells 0, clock trunk wiring below
       M6: 11,586 wires (22,487 um), missed
   * - scan shift
     - all 16 chains return their pattern, 20,753 of 20,753 scan registers on a
       chain
   * - four-state reset
     - no control output unknown after reset
   * - clock report
     - core_clk skew 119.1 ps, insertion delay 394.3 ps (targets 80 and 350),
       missed; SLVT 24.8% of cells

Of the 11,586 trunk wires below M6, 10,239 are on the 1,032 trunk nets that
also clock registers or SRAMs. The check counts a net as trunk when it drives
any buffer or clock gate, but the global router holds a clock net to M6 and M7
only when it clocks no register, so those nets were routed as leaves. The
other 1,347 are on nets that the router held to M6 and M7; the examples in the
log are M4 and M5 pieces under 0.4 um long (core_clk on M5 at 67.5, 62.2 um),
and where they lie against the pins has not been traced. The tree has to be built without
mixed nets, or those nets given M6 and M7 by hand, for the count to reach 0.

The first clock report on the routed database read 62.8 ps of skew and
268.9 ps of insertion delay and passed. It had extracted the parasitics without
handing them to the timer, so the tree was timed without wires. With the
extraction written to a SPEF and read back the figures above follow; the
sign-off's own clock figures are close (114.4 ps of skew).

ECO attempt
-----------

A scripted ECO on the filled database (port buffers, repair_design and hold
repair at a 5 ps margin, then incremental global and detailed routing) buffered
the three scan inputs, fixed 3 slews and inserted 38 hold buffers, and then
crashed in detailed_route with a segmentation fault after printing the
definitions of VIA12 and VIA23 at several points. Its database was not written,
the stage is not in the flow, and r4's final database is the one judged above.

Not done or not checked
-----------------------

- The deck ran on 108 of the die's 540 windows, so the DRC counts are not those
  of the whole die.
- SRAM paths rest on the typical-only fakeram views (estimates).
- r4's placement is r2's, whose global placement read the earlier SDC (scan_en
  held at 0); a run from a clean checkout places with constraints/mse_flow.sdc.
- The hand-off views (make views) were not built for r4.
