Timing models fitted to the block
=================================

The view check of r10's views, with the scripts of 5f1f78c, missed on 12 of
17 port rows at each corner: write_timing_model leaves out the 5% derates,
keeps only the longest clock-to-output and counts the clock latency into the
resets' and scan_en's bounded arcs. We fitted the models to the block's own
port timing and tried the fit on r11's final database (identical to r10's
and r12's) in build/r11-views, with the working-tree scripts that 0bf0af2
committed. Each try is one ``make views FLOW_RUN=r11 VIEWS_DIR=build/r11-views``
or a run of its check steps.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - slow corner, port rows off (10 ps)
     - cause of what was left
   * - r10 views (before)
     - raw model
     - 12 of 17
     - no derate, no min clock-to-output, latency in bounded arcs
   * - 1
     - arcs moved by the slack difference to the block, max and min model
     - 4 of 17
     - the block figures were taken in the session that had just run
       write_timing_model, which leaves the port timing changed (scan_out[3]
       309.0 ps against 262.6 ps in a fresh session)
   * - 2 and 3
     - block figures in a session of their own; the check adds a 40 fF load
       (try 2 was stopped while its scripts were being changed)
     - 0 of 17 at 10 fF, 4 of 34 with 40 fF
     - OpenSTA dropped the port nets' parasitics when the load changed after
       timing (scan_out wire delay 109 ps at 10 fF, 0 at 40 fF); the SPEF is
       now read again after the new load
   * - 4
     - SPEF read again; fit at 10 fF and 80 fF, straight line between
     - 1 of 34 (scan_out at 40 fF, 126 ps)
     - the block's scan_out delay does not grow in a straight line with load
   * - 5
     - fit at the table loads 1.44 to 92.16 fF
     - 2 of 34 (scan_out, 128 ps pessimistic at 10 fF)
     - the table's load includes the output pin's own 25 fF, which the raw
       model gives the port net; the correction was taken at the wrong load
   * - 6 (after)
     - correction taken at the table's load less the pin capacitance
     - 0 of 34 at both corners
     - largest difference 8.5 ps (slow) and 8.8 ps (fast), scan_out at 40 fF

The check's own lines on try 6 at the slow corner (build/r11-views/check-t6),
and those of the release run r12's views, which are the same::

   PASS scan_out[*]                        189.3    187.3    189.3      132.2    131.9    132.2       2.0    0.00
   PASS scan_out[*] at 40 fF                50.1     41.8     50.1      170.7    170.0    170.7       8.5    0.00
   PASS port paths of the views against the block      0 of 34 rows off (target model within 10.0 ps, hand-off SDC within 0.5 ps, per port and side)

Try 6 was run by re-running scripts/views_model.py on try 5's figures; a whole
``make views`` of r11 with the committed scripts then passed every step
(51 minutes on 3 threads), and so did r12's (runs/r12.rst). ``make views-bad``
on r11's views caught the unfitted model on 27 of 34 rows, as on r12's.

Shared procedures (views-refactor-r12)
--------------------------------------

The heavy-load port timing was written three times (the block's load loop,
the check's block step and the check's netlist session) and the plain
OpenSTA sessions twice. 3faf392 made them one procedure each in
scripts/port_figures.tcl (load_figures, write_sta_session, read_final_block).
To see that nothing changed, r12's views were made again with the new
scripts on 3 threads into build/views-refactor-r12, and every file was
compared with r12's own views (compare script and list kept in that
folder's logs, not in the repository)::

    summary: 29 identical, 10 equal apart from folder paths, 1 logs with equal figure and verdict lines, 4 differ
    DIFFER ./check/netlist_fast.tcl
    DIFFER ./check/netlist_slow.tcl
    DIFFER ./fit/model_fast.tcl
    DIFFER ./fit/model_slow.tcl
    VIEWS CHECK: all steps pass (logs in /work/main/build/views-refactor-r12/check)
    VIEWS BAD: all 4 damaged views caught

The four that differ are the session scripts themselves, which now carry
load_figures in place of the written-out loads. Every model, SDC, abstract
and figure file is byte-identical, and views-bad gave the same verdicts as on
r12 (lib_unfitted 27 of 34 rows off). The run needed LOG_DIR and the two
status inputs pointed at r12's clone, because the views target's defaults
name folders of the checkout that ran it.
