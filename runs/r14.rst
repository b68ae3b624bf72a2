r14: clock design targets met in a clean rebuild
=================================================

Run r14 is a clean rebuild of 79898f4. A fresh clone got a new, empty build
folder, and ``make signoff FLOW_RUN=r14`` ran once on 8 threads, from 19:18
to the end of the own checks, with nothing changed in the clone. Against
r13 it adds the global-route stage's two new clock items (``upsize`` and
``lift``, runs/clock-trials.rst), reads the SDC again after the clock
refinement, and repairs input hold in the ECO with a 1 ps margin in place
of 10 ps.

.. image:: r14/units.png

The routed block of r14, cells coloured by unit (``make unit-image
FLOW_RUN=r14``).

.. image:: r14/layout.png

The routed block of r14 (``make image FLOW_RUN=r14``).

Two earlier starts were stopped and are not part of r14. The first, at
b64bf7e, was stopped during the clock-tree stage once the second form of
``upsize`` had shown its gain on r13's tree. The second, at ec66745, was
stopped during global routing. Reading its code then showed that the new
procedure for reading the flow SDC ran the SDC inside the procedure, which
left the SDC's port lists and reference words unset for the ECO's input
hold repair, so that stage would have stopped. 79898f4 runs the SDC in the
caller's frame again. The ECO of 79898f4 was then run on r13's routed
database (eco-test-r13, 4 threads) and ended at +9.5 ps of setup and +5.1 ps
of hold, as r13's ECO had.

Clock tree
----------

Placement is identical to r13's (MD5 of 3_place.odb). r14's clock-tree
database is identical to that of the second stopped start (MD5), which
differs from r13's in its MD5 but has the same instances, masters,
locations, orientations and net connections: scripts/db_compare.py finds
the same 132,519 instances, 722,633 pins and 318 ports in both with no
difference (the record first rested on a dump by a script that was not
kept). Two hold buffers of bank 5 (hold13118 and hold13119) and their nets
have swapped database ids, which fits the 76 bytes in which the files
differ. That this is the only cause was not shown. r14's global-route stage printed the
same ``FLW-10xx`` lines as trial clock-refine4-r13 and ended at the same
slacks:

.. code-block:: text

   [INFO FLW-1042] core_clk after taking out 7 buffers by excess: sinks from 277.8 to 352.4 ps (spread 74.6 ps).
   [INFO FLW-1045] Upsized delaybuf_8_core_clk (41.6 ps, 2399 sinks behind it): sinks from 277.8 to 346.4 ps in BUFx24.
   [INFO FLW-1046] core_clk after upsizing 1 buffers ahead of the latest sinks: sinks from 277.8 to 346.4 ps (spread 68.6 ps).
   [INFO FLW-1048] core_clk after 2 leaf drivers from SL to R: sinks from 279.4 to 346.4 ps (spread 67.0 ps).
   [INFO RSZ-0032] Inserted 298 hold buffers.

The clock report on the routed, extracted database reads:

.. code-block:: text

   info extracted (rcx_patterns.rules): earliest 263.1 ps at u_front_end/u_conj0/s3_im_high[7]$_DFF_P_/CLK
   info extracted (rcx_patterns.rules): latest 329.5 ps at g_lane[0].u_lane/g_stage[2].u_stage/g_slot[2].value_i[14]$_DFF_P_/CLK
   PASS core_clk skew                  66.4 ps (target at most 80 ps)
   PASS core_clk insertion delay       329.5 ps (target at most 350 ps)

.. list-table::
   :header-rows: 1

   * - core_clk at the slow corner
     - r13
     - r14
   * - insertion delay, extracted (ps)
     - 336.1
     - 329.5
   * - skew, extracted (ps)
     - 74.6
     - 66.4
   * - earliest / latest sink on the global route's estimate (ps)
     - 277.8 / 352.4
     - 279.4 / 346.4
   * - estimate less extraction, earliest / latest sink (ps)
     - 16.3 / 16.3
     - 16.3 / 16.9

Both design targets (335 ps and 70 ps) are now met, by 5.5 ps and 3.6 ps.
The prediction from r13's difference between the estimate and extraction
was 330.1 ps and 67.0 ps.

scripts/clock_path.tcl (run analysis-r14) reads the latest sink's clock
path on both ends. On the global-routed database, with a new estimate, the
latest sink is bank 3's SRAM clock pin at 348.0 ps, behind
clkbuf_4_14__f_core_clk_regs (8 loads, 40.0 fF, 64.4 ps) and
sram_clock_buffer_5 (63.6 ps). That is 1.6 ps later than the stage's own
last reading of the same net (FLW-1030, 346.4 ps), which was not traced. On
the final database with its SPEF the latest sink is lane 0's
g_stage[2] g_slot[2].value_i[14] at 329.5 ps, as in the clock report,
behind delaybuf_8_core_clk, now BUFx24 with 10 loads, 46.7 fF and a 42.0 ps
stage.

Port reference and ECO
----------------------

The global-route stage now reads the SDC again after the refinement, so its
repairs time the ports from g_lane[0].u_lane/g_stage[2].u_stage/g_slot[0].value_q[0]
(5_1_grt.sdc), picked on the refined tree, where r13's stage kept
u_history/u_packer2/field_data[2][19] from before the refinement.

The ECO's 1 ps input hold margin comes from a measurement on r13's routed
database with sign-off's own parasitics (sessions in
build/ref-pick, scripts then not kept; scripts/reference_pick.tcl now
repeats it and gives the same 0.6 ps and 1.8 ps on r13). With both corners
loaded, the reference register nearest the mean differs from the one that
sign-off picks at each corner alone, for both clocks at both corners, but
the early arrivals at the fast corner differ by 0.6 ps at most (core_clk,
186.1 against 185.5 ps), and the worst input hold slack at the fast corner
read 15.2 ps against sign-off's 14.6 ps. At the slow corner the difference
is 1.8 ps, where input hold has over 30 ps to spare.

.. code-block:: text

   [INFO FLW-0985] Before the ECO:
   worst slack max 9.3
   worst slack min -0.4
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0985] After the ECO:
   worst slack max 9.3
   worst slack min 5.4

Result
------

``signoff run signoff/mse.toml -D run=r14`` in ``make signoff``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 710 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  rtl          7 of 7 items passed, 1926 s
   SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup slack, slow corner (ps)
     - +9.5
     - +9.3
   * - hold slack, fast corner (ps)
     - +5.1
     - +5.4
   * - port skew (ps)
     - 28.6
     - 28.2
   * - clock-pin slew (ps)
     - 45.7
     - 45.8
   * - IR drop
     - 0.79%
     - 0.85% (5.9 mV)
   * - power (mW)
     - 88.8
     - 88.8
   * - placed cells
     - 127,272
     - 127,242
   * - cell area (um2)
     - 18,838
     - 18,836
   * - hold buffers, global route / ECO
     - 271 / 71
     - 298 / 13
   * - trunk wires below M6
     - 2,370 (1,090.8 um)
     - 2,387 (1,081.5 um)

The worst setup path is the same as r13's, lane 0's
u_staging/read_pointer[1] to u_spectrum_tx/beat_word[126]. On r13 it had
been fourth on r12's list at +18.2 ps. The refinement took a delay buffer
out of both its launch and its capture clock paths, and the capture side
came down 3.3 ps more than the launch side (17.2 against 13.9 ps). Its data
path, a read-select buffer chain with fanouts of 34 to 98, grew by 5.5 ps
after the new routing (reading of r12's and r13's sign-off reports, not
repeated on r14). r12's own worst path went from +14.2 to +29.7 ps.

A clean rebuild of 5a4f26f, whose flow equals 79898f4's, on another machine
of 15 cores repeated every figure up to global routing (the same FLW-104x
lines, 298 hold buffers, 127,242 placed cells, 18,836 um2), but its routed
figures differed:

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - rebuild of 5a4f26f
   * - setup slack, slow corner (ps)
     - +9.3
     - +3.4
   * - hold slack, fast corner (ps)
     - +5.4
     - +5.2
   * - trunk wires below M6
     - 2,387 (1,081.5 um)
     - 2,373 (1,082.5 um)
   * - core_clk insertion delay / skew (ps)
     - 329.5 / 66.4
     - 329.3 / 66.3
   * - clock-pin slew, sign-off (ps)
     - 45.8
     - 44.5

Its worst setup path is r14's. The read pointer's four buffers in series
(fanouts 55, 34, 98 and 71) take 345 ps from the register's clock pin to the
last buffer's output, and the launch clock on the ungated register tree
arrives at 334 ps against 273 ps for the capture clock behind the beat
clock gate. So the detailed route does not repeat across machines, and
r14's setup margin does not cover the difference.

The RTL match passed, with 100 of 63,974 compare points on 64 random runs
of 20,000 cycles, as on r13. The DRC deck ran on 108 of the die's 540
windows.

The own checks ran inside ``make signoff`` on the same database: yield
rules miss on the trunk wiring below M6 (2,387 wires: 647 M5 steps between
M6 tracks, 1,473 landing jogs, 245 runs within 10 um of a pin, 22 farther;
reserved-track shapes 0, unpadded cells 0), scan shift passes on all 16
chains (20,753 scan registers), and the four-state run and the clock report
pass. ``make signoff`` fails, from the pending yield-rule miss alone.

Not done
--------

* ``make views FLOW_RUN=r14`` ran after the own checks (3 threads, 37
  minutes) and its view check passes: layout, routes, and the port paths of
  the models and the netlist against the block at both corners, 0 of 34 rows
  off at each (``VIEWS CHECK: all steps pass``). The status file repeats the
  sign-off's PASS and the yield-rule miss. No integration figures,
  ``--release`` or ``--record`` run were made from r14, so the hand-off stays
  release 1.0. runs/signoff.csv keeps r10's figures, within the record
  check's tolerance of r14's.
* The 1 ps input margin was measured again on r14 with
  scripts/reference_pick.tcl (final database and SPEF, 2 threads). The
  two-corner pick's early arrival less the one-corner pick's is -0.463 ps
  (core_clk) and +0.432 ps (fabric_clk) at the fast corner, and +0.507 and
  -0.219 ps at the slow corner, so the margin covers it with 0.57 ps to
  spare. The sign-off's own final database and parasitics give the same
  figures. Input hold slacks were not read again.
* The setup margin of +9.3 ps is set by one path whose clock paths the
  refinement changed. No fix for it was tried.
