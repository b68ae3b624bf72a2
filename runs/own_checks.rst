Own checks on damaged inputs
============================

Besides the sign-off, the block has six scripts of its own: the yield-rule
counts, the scan shift through every chain, the four-state reset run, the clock
report, and the placement and floorplan checks that CI runs. Each of them has
now been seen to fail on a bad input. ``make checks-bad FLOW_RUN=r4`` builds
the bad inputs from run r4 into build/checks-bad, with one script per fault in
tests/cases, and runs every check first on r4 itself and then on each damaged
copy. A case counts as caught only if the check exits with a failure, prints
the miss of the item that the fault breaks, and does not miss that item on r4
already. The target fails if any case is not caught.

The routed cases start from r4's final database (6_final.odb). The placement
and floorplan cases start from r4's placed database, which is r2's placement
(record of run r4). We ran the target twice, on 4 threads, one job after
another, with flow/checks.mk and tests/cases as they are here. The first run
(checks-bad-r4, checkout of commit 8b8a43f, 36 minutes) caught nine of the ten
cases and ended::

    not caught  unreset_valid: exit status 0, no line matching '^MISS m_spec_tvalid '
    CHECKS BAD: 1 of 10 damaged inputs not caught

The four-state testbench then got the fix described below, and the second run
(checks-bad-r4b, commit 34f1a38 with that testbench) caught all ten::

    caught      unreset_valid: MISS m_spec_tvalid    39 unknown samples
    CHECKS BAD: all 10 damaged inputs caught

Cases
-----

.. list-table:: Check output on r4 and on the damaged copy (runs checks-bad-r4 and checks-bad-r4b)
   :header-rows: 1

   * - check
     - fault (script in tests/cases)
     - r4
     - damaged copy
   * - yield rules
     - a 2 um M7 wire on the reserved track nearest the middle of the core
       (x 146.128 um), added to the routed signal net whose driver is closest
       (reserved_track_wire.tcl)
     - ``PASS shapes on reserved M6 and M7 tracks 0``
     - ``MISS shapes on reserved M6 and M7 tracks 1 (signal 1, clock 0, supply 0)``
   * - yield rules
     - a 5 um M3 wire on the trunk net delaynet_31_core_clk, two levels below
       the core_clk port, more than 10 um from every pin of the net
       (trunk_wire_m3.tcl)
     - ``MISS clock trunk wiring below M6 1355 wires, 583.534 um``
     - ``MISS clock trunk wiring below M6 1356 wires, 588.552 um``
   * - yield rules
     - an AND4x1 with one free site on its east side moved 0.054 um east to
       abut its neighbour (unpadded_cell.tcl)
     - ``PASS unpadded cells with 5+ signal pins 0 of 34515``
     - ``MISS unpadded cells with 5+ signal pins 1 of 34515``
   * - scan shift
     - the SI pin of the 100th register of chain 3 taken off the chain and
       tied to a tie-low net (broken_scan_chain.tcl)
     - ``PASS chain 3 pattern back after 1351 shifts, inverted``
     - ``MISS chain 3 pattern never came back in 1447 shifts (traced 99
       registers, trace incomplete)``
   * - four-state reset
     - the reset of the m_spec_tlast and m_spec_tuser output register removed
       from a copy of the RTL (unreset_register.tcl)
     - ``PASS m_spec_tlast 0 unknown samples``
     - ``MISS m_spec_tlast 30 unknown samples``
   * - four-state reset
     - the reset of main_valid, the register behind m_spec_tvalid, removed
       from a copy of the RTL (unreset_register.tcl)
     - ``PASS m_spec_tvalid 0 unknown samples``
     - ``MISS m_spec_tvalid 39 unknown samples`` (checks-bad-r4b); the first
       run passed it
   * - clock report
     - RVT and LVT cells swapped to their SLVT twins until 40% of the logic
       cells are SLVT (slvt_swap.tcl)
     - ``PASS SLVT share of cells 24.8% (32272 of 130273)``
     - ``MISS SLVT share of cells 40.0% (52110 of 130273)``
   * - placement check
     - the VDD pin of one inverter taken off its net (unconnected_supply.tcl)
     - ``PLACE CHECK PASS``
     - ``PLACE CHECK FAIL: 1 supply pins on no net``
   * - placement check
     - the scan_en bound of the flow SDC written on a port named scan_enable
       (unmatched_constraint.tcl)
     - ``PLACE CHECK PASS``
     - ``PLACE CHECK FAIL: the SDC gave 2 warnings``
   * - floorplan check
     - history bank 0 turned from MY to R0 in the same place, so its pins face
       away from its channel (flipped_bank.tcl)
     - ``PASS bank0 orientation MY``
     - ``MISS bank0 orientation R0 (target MY (pins east))``

Spaces in the lines are shortened. The logs are in build/checks-bad, the r4
lines in build/checks-bad/good.

The missed reset
----------------

The four-state testbench held m_spec_tready at 1 from time zero. While
m_spec_tready is high, main_valid reloads every cycle from the read and skid
registers, which the reset clears, so it was known before the reset ended even
without a reset of its own, and the first run passed the damaged copy. The
testbench now keeps m_spec_tready low through the resets and for 40 fabric
cycles after them. With that, the damaged copy gives::

    unknown m_spec_tvalid at 13.340 ns
    MISS m_spec_tvalid    39 unknown samples

and the RTL as it stands still passes every item of the four-state run.

Notes
-----

- The trunk count already misses on r4, so its failure alone says nothing
  about the fault. The case is judged on the count, which rose by exactly the
  added wire (one wire, 5.018 um). The check was the working tree's
  yield_rules.tcl, which does not count a buffer that drives no net (a dummy
  load of the tree builder) as a tree cell; r4's own record counted 11,586
  trunk wires without that rule.
- The clock report misses skew (119.1 ps) and insertion delay (394.3 ps) on r4
  as well, so only its SLVT item could be seen to go from pass to miss. On the
  swapped copy the skew read 130.3 ps, because some tree buffers were swapped
  too.
- The broken chain fails both halves of the scan check: the trace from the
  database stops after 99 registers (1,252 of 20,753 scan registers on no
  chain) and the simulation of the netlist written from it never sees the
  pattern return.
- The four-state script takes its design list as an argument and reads the
  files relative to that list, so the case copies the list with the rtl
  folder. The four-state target now takes FOUR_STATE_JSON and
  FOUR_STATE_WORK for this.
- The floorplan check reads the first synthesis (1_synth.odb) from the folder
  of the database that it checks, so the target links r4's next to the
  damaged copy. Without it the check misses starting utilization on any copy.
- The place-check and floorplan-check targets log into the run's own log
  folder on the flow's 8 threads, so checks-bad calls the same scripts
  through the flow's run target with its own log folder and 4 threads.

Not checked
-----------

- Each check was seen to fail on one fault per item named above. Items not
  listed (for example the macro, pin and scan items of the floorplan check,
  check_setup and check_placement in the placement check, and the s_csi_tready
  and scan_out watches of the four-state run) were not given a bad input here.
- The scan simulation was not given a broken netlist with an intact database
  (SCAN_SHIFT_NETLIST), where only the simulation would see the break.
