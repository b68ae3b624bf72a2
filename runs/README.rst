Runs
====

One row per run that decided something. Slacks are at the slow corner
(setup) and the fast corner (hold), in ps; a dash is a figure that the stage
does not give yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-l1, -l2, -l3
     - b18a9cb
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,799 / 16,160 / 20,520
     - synth_lanes.rst
   * - flow-rtl0
     - uncommitted RTL of the first integration
     - detailed placement
     - +4.7
     - 0
     - \-
     - \-
     - \-
     - 16,346 at synthesis
     - superseded by place-r1
   * - place-r1
     - 601303f
     - detailed placement
     - -26.3
     - -26.3
     - -12 (before the tree)
     - \-
     - \-
     - 17,592
     - place-r1.rst
   * - route-r1
     - 9fe2a21 with the uncommitted flow files of the later stages
     - clock tree; global route not converged
     - +0.7
     - 0
     - -71.2
     - 1,916 after the first pass
     - \-
     - 19,706
     - route-r1.rst

   * - r2
     - 3042031
     - global route; detailed route stopped
     - +0.4
     - 0
     - +9.9
     - 0
     - \-
     - 19,406 after the tree
     - r2.rst
   * - r3
     - r2's placement, reorder moving the scan_out ports (not committed)
     - global route
     - +0.4
     - 0
     - +10.0
     - 0
     - \-
     - \-
     - r2.rst
   * - r4
     - 25c306f on r2's placement
     - GDS and whole sign-off (FAIL: drc, slack, clocks, electrical)
     - +1.2
     - 0
     - -9.2
     - 0
     - 0 router violations; deck: 13 rule items in the supply grid
     - 19,257
     - r4.rst
   * - r5
     - r4's placement, hold margin 25 ps, slew margin, scan input buffers
     - global route repair, stopped
     - +5.7 (after the tree)
     - 0
     - -89.2 (after the tree)
     - \-
     - \-
     - \-
     - r5.rst
   * - r6
     - f631be6 on r4's placement
     - GDS (no whole sign-off: r4's supply grid)
     - +1.8 (final report)
     - 0
     - -9.2 (final report)
     - 0
     - 0 router violations
     - \-
     - r5.rst, r7.rst
   * - r6eco
     - ECO stage of 34f1a38 on r6's routed database
     - GDS; sign-off of slack, clocks, electrical
     - +1.9
     - 0
     - +2.3
     - 0
     - 0 router violations
     - \-
     - r7.rst
   * - r7
     - make from scratch with the flow of r7.rst
     - GDS and whole sign-off (OPEN: clocks)
     - +19.2
     - 0
     - +1.2
     - 0
     - 0 router violations; deck: 0 items
     - 19,017
     - r7.rst
   * - r8
     - 2681027 on r7's placement
     - GDS and whole sign-off (FAIL: hold by 0.56 ps on one endpoint)
     - +16.3
     - 0
     - -0.6
     - 0
     - 0 router violations; deck: 0 items
     - 18,824
     - r8.rst
   * - r8eco
     - ECO stage of 935bc32 on r8's routed database
     - GDS and whole sign-off (PASS)
     - +16.3
     - 0
     - +3.1
     - 0
     - 0 router violations; deck: 0 items
     - 18,825
     - r8.rst
   * - r9
     - a32641c and 7b31784 on r8's clock tree
     - GDS and whole sign-off (PASS)
     - +14.2
     - 0
     - +5.0
     - 0
     - 0 router violations; deck: 0 items
     - 18,862
     - r9.rst
   * - r10
     - ECO stage of 6759d47 on r9's detailed route
     - GDS and whole sign-off (PASS)
     - +14.2
     - 0
     - +5.0
     - 0
     - 0 router violations; deck: 0 items
     - 18,863
     - r9.rst
   * - r11, first try
     - b30be55, clean ``make signoff`` from an empty build folder
     - killed for memory in the detailed route's first iteration
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - r11.rst
   * - r11
     - b30be55, clean ``make signoff`` from an empty build folder
     - GDS and whole sign-off (PASS); identical to r10
     - +14.2
     - 0
     - +5.0
     - 0
     - 0 router violations; deck: 0 items
     - 18,863
     - r11.rst
   * - trunk-trial-*
     - 8cde066 on r10's global route, trunk nets alone
     - detailed route of the 794 trunk nets
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - trunk-trials.rst
   * - proofs-r1
     - mutant proofs as committed in b60b7d5
     - 14 SBY tasks, each as expected
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - clock-trial-*
     - flow/clock_trial.tcl on a9cc7b8, working tree (committed with the record)
     - global route of r11's clock tree, five trials
     - +0.3
     - \-
     - +9.7 to +10.0
     - 0
     - \-
     - \-
     - clock-trials.rst
   * - clock-refine-r12
     - c03d693 (clock refinement in the flow), ``make clock-trial`` on 4 threads
     - global route of r12's clock tree with trial 4's list, as the flow now runs it
     - +0.3
     - \-
     - +9.7
     - 0
     - \-
     - \-
     - clock-trials.rst
   * - views-r11 tries 1 to 6
     - views scripts of the working tree, committed in 0bf0af2
     - hand-off views and view check of r11's database (tries 1 to 5 miss)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - views-fit.rst
   * - r12
     - a9cc7b8 to the GDS, 0bf0af2 from the sign-off on, clean ``make signoff`` from an empty build folder
     - GDS, whole sign-off (PASS), release run (first FAIL on rtl, second PASS), views (check passes); identical to r11
     - +14.2
     - 0
     - +5.0
     - 0
     - 0 router violations; deck: 0 items
     - 18,863
     - r12.rst
   * - views-refactor-r12
     - 3faf392 (views scripts), ``make views`` and ``make views-bad`` on r12's database
     - hand-off views and view check of r12 (pass, files equal to r12's views), views-bad (all 4 caught)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - views-fit.rst
   * - r13, first sign-off
     - c03d693 to the detailed route, 3faf392 from the detailed route on, clean ``make signoff`` from an empty build folder
     - GDS, sign-off stopped after 21 checks (slack FAIL: hold -0.1 ps at scan_in[1])
     - +9.5
     - 0
     - -0.1
     - 0
     - not run
     - \-
     - r13.rst
   * - r13
     - r13's databases to the detailed route, fill, ECO and all after it at 478a6ff (``make signoff`` again in the same clone)
     - GDS, whole sign-off (PASS), own checks (yield rules miss)
     - +9.5
     - 0
     - +5.1
     - 0
     - 0 router violations; deck: 0 items
     - 18,838
     - r13.rst
   * - clock-refine2-r13
     - b64bf7e with an earlier form of the upsize item (not committed), ``make clock-trial`` on r13's tree, 8 threads
     - global route (upsize gained at most 0.4 ps, lift took the spread from 76.0 to 67.1 ps)
     - +0.3
     - \-
     - +9.7
     - \-
     - \-
     - \-
     - clock-trials.rst
   * - clock-refine3-r13
     - b64bf7e, ``make clock-trial`` on r13's tree, 4 threads
     - stopped after the gates item (log lines equal to r13's)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - clock-trials.rst
   * - clock-refine4-r13
     - ec66745's list, ``make clock-trial`` on r13's tree, 4 threads
     - global route (sinks 279.4 to 346.4 ps on the estimate)
     - +0.3
     - \-
     - +8.4
     - \-
     - \-
     - \-
     - clock-trials.rst
   * - ref-pick-r13
     - sessions on r13's routed database with sign-off's parasitics (scripts then not kept, repeated by scripts/reference_pick.tcl with the same figures)
     - reference registers of the port budgets, both corners against each alone (0.6 ps at the fast corner)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r14.rst
   * - eco-test-r13
     - 79898f4's ECO on r13's routed database before its ECO, 4 threads
     - ECO (13 hold buffers)
     - +9.5
     - \-
     - +5.1
     - \-
     - \-
     - \-
     - r14.rst
   * - r14, two stopped starts
     - b64bf7e (stopped in the clock-tree stage), ec66745 (stopped in global routing)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r14.rst
   * - r14
     - 79898f4, clean ``make signoff`` from an empty build folder, one pass
     - GDS, whole sign-off (PASS), own checks (yield rules miss); clock design targets met
     - +9.3
     - 0
     - +5.4
     - 0
     - 0 router violations; deck: 0 items
     - 18,836
     - r14.rst
   * - views-r14
     - 79898f4, ``make views FLOW_RUN=r14`` in r14's clone after its sign-off, 3 threads
     - hand-off views and view check of r14 (pass, 0 of 34 rows off at each corner)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r14.rst
   * - analysis-r14
     - 55ed67b, on r14's databases, 2 threads
     - scripts/clock_path.tcl, reference_pick.tcl and db_compare.py on r14 (ECO input margin 0.43 ps of 1 ps used; r13 and r14 clock-tree databases equal in content)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r14.rst
   * - rtl-repeat-r14
     - 51f5e23, ``signoff run --only rtl -D run=r14 -j 1`` beside five probes (load 12 to 15)
     - RTL match of r14 (pass in 441 s, 100 of 63,974 points on random cycles)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r12.rst
   * - clock-refactor-r14
     - 0a3d498's clock_refine.tcl without the guard item, ``make clock-trial`` on r14's tree, 3 threads
     - global route; every FLW line and the database hash equal r14's
     - +0.3
     - \-
     - +8.4
     - \-
     - \-
     - \-
     - clock-trials.rst
   * - clock-guard-r14
     - 0a3d498's clock_refine.tcl with the guard always on, ``make clock-trial`` on r14's tree, 3 threads
     - global route (sinks 295.6 to 362.6 ps on the estimate, 638 hold buffers); guard left out of the flow
     - +0.3
     - \-
     - +10.0
     - \-
     - \-
     - \-
     - clock-trials.rst
   * - trunk-hold-r14
     - c94608c's probe scripts on r14's global route, 4 threads
     - trunk nets alone, held FIXED, full detailed route and an ECO (shapes unchanged; 2,364 trunk wires); sign-off LVS 7 of 7
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - trunk-trials.rst
   * - trunk-draw-r14
     - a62755c's probe script on r14's global route, 2 threads
     - trunk drawn by script: 3,289 stacks, 703 of 787 nets joined, 53 checker violations
     - \-
     - \-
     - \-
     - \-
     - 53 (check_drc)
     - \-
     - trunk-trials.rst
   * - trunk-groups-r14
     - cda3df5's probe script (an earlier revision with the same groups) on r14's global route, 4 threads
     - trunk nets routed in 11 groups with their own windows (137 trunk wires below M6, 2 h 43 min)
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - trunk-trials.rst
   * - trunk-speed-r14-*
     - flow/trunk_route_speed.tcl (committed with this row) on trunk-groups-r14's database, 4 threads
     - groups 10 and 9 routed again under four holds of the other trunk nets (14 s to 798 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - trunk-trials.rst
   * - dev15
     - a0c3107 (RTL) to 0a3d498 and 08d765e (ECO) in the working checkout, 8 threads, not a clean rebuild
     - ECO stopped on DRT-1231 twice (a register's SI pin without access; removing nearby wires did not cure it); clock 340.3 / 71.7 ps before the ECO
     - +0.1 (ECO's extraction)
     - \-
     - \-
     - 0
     - 0 router violations at route
     - 28,304 (design area)
     - dev15.rst
   * - eco-test-dev15-1, -2
     - ECO of this change's first draft (setup margin 12 ps, route retries in one session) on a copy of dev15's routed database, 6 threads
     - ECO: 4 cells resized for setup, 3 hold buffers, 29 nets routed again; DRT-1231 on the same SI pin, then 16 violations that stayed after the wires of 598 and then all 129,744 nets were removed in the same session (-2)
     - +13.1 (ECO's extraction, -1)
     - \-
     - +5.0 (-1)
     - \-
     - 16 router violations
     - \-
     - dev15.rst
   * - dev16 trunk stage, first start
     - dev16's global route, the trunk stage of 285023b's draft, 8 threads
     - groups 0 to 4 routed (0 violations); group 5 stopped on one 4 nm M2 short against obstructions (FLW-1319); resumed from group 4's database
     - \-
     - \-
     - \-
     - \-
     - 1 router violation
     - \-
     - trunk-trials.rst
   * - dev16
     - dev15 to global routing, then the route stage of 285023b in the working checkout, 8 to 13 threads, not a clean rebuild
     - trunk stage (752 nets, 33 groups), detailed route with the trunk held, ECO, final; SIGNOFF FAIL (routing: 1 M5 corner spacing between two trunk nets; clocks: clock-pin slew 67.9 ps at 21 pins); own checks pass, yield rules all zero, clock 337.0 / 69.7 ps
     - +16.1
     - \-
     - +5.3
     - 0
     - 0 router violations; 1 sign-off routing rule
     - 19,012
     - dev16.rst
   * - leaf-slew-dev16, leaf-slew-r14
     - flow/pin_net_probe.tcl of this change on the final databases of dev16 and r14, 1 thread
     - leaf net of the register with dev16's worst clock-pin slew: 30 sinks on a BUFx12 on both; routed 82.3 um on dev16 against 75.2 um on r14
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - dev16.rst
   * - eco-route-check
     - ce8a4db's flow/eco_route.tcl (the clearing test as one procedure) on a copy of dev16's placed ECO database, 12 threads
     - ECO route: attempt 1, 0 violations (222, 2, 1, 0), as in dev16
     - +16.1 (ECO's extraction)
     - \-
     - +5.4
     - \-
     - 0 router violations
     - \-
     - dev16.rst
   * - eco-access-dev15
     - flow/eco_access.tcl of this change on a copy of dev15's routed database, 3 threads
     - ECO to its incremental global route: 12 changed cells, none beside the register whose SI pin had no access point (nearest 28.4 um away)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - dev15.rst
   * - eco-test-dev15-3
     - flow/eco_route.tcl of this change (each attempt a process of its own) on eco-test-dev15's ECO database, 2 threads
     - ECO route: attempt 1 stopped on DRT-1231 and removed the wires of 166 nets; attempt 2 in a new process ended with 0 violations (764, 45, 13, 0) in 38 min 40 s
     - +13.1 (ECO's extraction)
     - \-
     - +5.0
     - \-
     - 0 router violations
     - \-
     - dev15.rst
   * - signoff-bench-copies
     - a0c3107, ``signoff run --only lock,design,bench,coverage,mutants -j 4``
     - bench, coverage and mutants of the read pointer copies (pass; 27 of 30 and 18 of 20 mutants caught, the same five survivors)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - dev15.rst
   * - staging-copies
     - a0c3107, ``make synth`` on 4 threads
     - synthesis (36 read pointer registers a lane kept; 119,748 cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25,340.5 at synthesis
     - dev15.rst
   * - xp-tail
     - 285023b's trunk_stage.tcl (route of given nets) on a copy of dev16's trunk database, u_history/u_bank4/tail_clk alone, 4 threads
     - trunk stage, one net: 0 violations counted, the same M5 corner spacing drawn (shape-xp-tail, flow/shape_probe.tcl)
     - \-
     - \-
     - \-
     - \-
     - 0 router violations, 1 rule-check marker
     - \-
     - dev16.rst
   * - xp-check
     - efee0fa's flow/trunk_check.tcl on a copy of dev16's trunk database, 4 threads
     - trunk rule check: 16 markers, 1 confirmed, tail_clk routed again, second round none confirmed (541 s)
     - \-
     - \-
     - \-
     - \-
     - 0 confirmed markers
     - \-
     - dev16.rst
   * - eco-split-dev16
     - 7a8b554's ECO (split of slow clock leaves, trunk check of the ECO's trunk route) on a copy of dev16's database before the ECO, 3-4 threads
     - ECO and ECO route: 3 leaf nets split, 3 trunk nets routed again, route 0 violations; slowest register clock pin 49.5 ps (clock-slew-eco-split) against 70.4
     - +10.3 (ECO's extraction)
     - \-
     - +3.3
     - \-
     - 0 router violations
     - \-
     - dev16.rst
   * - r15
     - 662c271 in a fresh clone to global routing, then 7a8b554 (pulled during the run), 8 threads
     - final database and own checks (all pass, yield counts 0); no sign-off verdict: the machine and the build were lost during the plain sign-off
     - +11.3 (ECO's extraction)
     - \-
     - +3.2
     - \-
     - 0 router violations
     - 19,177
     - r15.rst
   * - r16
     - b4fc87f, ``make signoff`` in a fresh clone with an empty build folder, nothing changed, 8 threads
     - sign-off (SIGNOFF PASS, 28 passed, lock N/A in the clone), own checks (all pass, yield counts 0)
     - +11.3
     - 0
     - +3.2
     - \-
     - 0
     - 19,013
     - r16.rst
   * - r16 release
     - c439667 (b4fc87f's flow and checks), ``signoff run signoff/mse.toml -j 8 -D run=r16 --release``, nothing else running
     - release sign-off of r16: SIGNOFF PASS, 29 passed (lock passed), 1,422 s, first run; views (check passes), views-bad (4 of 4 caught), integration figures
     - +11.3
     - 0
     - +3.2
     - \-
     - 0
     - 19,013
     - r16.rst
   * - analysis-r16
     - b4fc87f's scripts/reference_pick.tcl and clock_path.tcl on r16's final database and SPEF, 2 threads
     - reference pick: largest difference +0.010 ps slow, +1.287 ps fast (fabric_clk), over the ECO's 1 ps input margin; latest sink 336.8 ps behind lane 0's staging entry 5 gate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r16.rst
   * - bench-pre-7bfe40a
     - 7bfe40a's bench with rtl/ of b3b6a22, ``signoff run --only design,bench``, 3 jobs
     - bench: 7 of 12 runs pass; workload worst 3,254 / 129 / 209 (hop, latency, input stall)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - port-faults.rst
   * - bench-7bfe40a
     - 7bfe40a (RTL of 20d245e), ``signoff run --only lock,design,bench,coverage,mutants``, 3 jobs
     - bench 12 of 12, workload worst 3,176 / 53 / 0; coverage 99.7% / 99.7%; mutants 27 of 30, 19 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - port-faults.rst
   * - r17
     - 20d245e, ``make signoff FLOW_RUN=r17 FLOW_THREADS=12`` in a fresh clone; continued at 0abc21e after DPL-0033 in the stock detailed placement; stopped in the trunk stage and continued after group 3 at 5a7a4a5 (no flow file changed), then ``make final``
     - final database; own checks (yield counts 0) in the clone; sign-off in r17-signoff
     - +12.1 (ECO's extraction)
     - \-
     - +0.9 (ECO's extraction)
     - \-
     - 0 router violations
     - 28,652 design area with the SRAMs (6_report)
     - r17.rst
   * - r17-signoff
     - abcd09c with signoff/pending emptied, ``signoff run signoff/mse.toml -j 10 -D run=r17 --record`` on r17's build, beside the own checks
     - SIGNOFF FAIL: 25 passed; lvs and routing fail on one M2 short, rtl on 168 registers
     - +12.1
     - 0
     - +0.9
     - \-
     - drc pass; 1 short (routing, lvs)
     - \-
     - r17.rst
   * - bench-20d245e
     - 20d245e with b3b6a22's bench, ``signoff run --only lock,design,bench,coverage,mutants``, 4 jobs
     - the earlier bench passes on the mended RTL: 11 of 11 runs, hop 3,168, latency 52, stall 0; mutants pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - port-faults.rst
   * - gatesim-r17-synth
     - 7bfe40a, ``signoff run --only gatesim -D run=r17``, 3 jobs
     - r17's synthesis netlist: 12 of 12 runs pass from every start (446 s); the final netlist did not exist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r17.rst
   * - signoff-r17-partial
     - 58e2250, ``signoff run -j 10 -D run=r17``
     - design, size, bench, coverage, mutants pass; every check that reads 6_final.odb fails (none exists); record fails on latency 53 against 57; all listed in signoff/pending
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r17.rst
   * - proofs-r2
     - e15a3ca's tests/equivalence on 20d245e's RTL, ``make mutant-proofs``, 1 thread
     - 14 of 14 tasks as expected, 65.7 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - proofs-entry-order
     - 3222811 (20d245e's RTL), ``make mutant-proofs MUTANT_PROOFS=entry_order``, 1 thread
     - the packers' entry order proved by induction on front_end; 4 of 4 tasks as expected, 4.2 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - bench-b5b6144
     - b5b6144, ``signoff run --only lock,design,bench,coverage,mutants``, 3 jobs
     - 12 of 12 runs pass with short_ends; hop 3,175, latency 53, stall 0; coverage 99.67% and 99.69%; mutants 90% and 95%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - end-wait.rst
   * - sb-short-ends-b3b6a22, -f304937, sb-short-ends, sb-headhold
     - 6d2aca2's bench on the RTL of b3b6a22, f304937, 0d0af14 and b5b6144, ``signoff run --only lock,design,bench``
     - short_ends longest wait 383, 769, 397 and 391 cycles (limit 392)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - end-wait.rst
   * - proofs-b5b6144
     - tests/equivalence on b5b6144's RTL, ``make mutant-proofs``, 1 thread
     - 18 of 18 tasks as expected, 82 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - end-wait.rst
   * - r18
     - b5b6144, ``make final FLOW_RUN=r18 FLOW_THREADS=12``, fresh clone
     - trunk stage, 17 of 31 groups (stopped); early sign-off and floorplan check pass on its placement
     - -5.7 (GRT estimate)
     - \-
     - +9.7 (GRT estimate)
     - \-
     - \-
     - \-
     - r18.rst
   * - clock-trial-r18-noparents
     - a4842e1, ``make clock-trial FLOW_RUN=r18``, refinement without parents, 3 threads
     - global route: sinks 321.6 to 388.7 ps (FLW-1048), latest 434.0 ps with the port against r18's 441.0
     - +0.1 (estimate)
     - \-
     - +9.8 (estimate)
     - \-
     - \-
     - \-
     - r18.rst
   * - gatesim-r18-synth
     - b5b6144, ``signoff run --only gatesim -D run=r18``, 3 jobs
     - r18's synthesis netlist: 12 of 12 runs pass from every start, short_ends included; error on the final netlist, which does not exist yet
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r18.rst
   * - short-trial-r17
     - b5b6144, ``make probe FLOW_RUN=r17 PROBE_SCRIPT=flow/trunk_stage.tcl`` on r17's 5_route.odb, 3 threads
     - clknet_leaf_32_core_clk routed again with the signal wiring in place: 0 violations, its M2 segment clear of the shorted via; sign-off not run on it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r17.rst
   * - clock-probe-r18
     - 46606f7's scripts/clock_probe.tcl on r18's 5_1_grt.odb, 3 threads
     - global-route estimate: latest sink 398.4 ps as stored, 374.2 ps with the gates in SLVT, leaf 98 on clknet_4_7 and delaybuf_40 bypassed; nothing written back
     - -5.7 to +1.3
     - \-
     - \-
     - \-
     - \-
     - \-
     - r18.rst
   * - r18
     - b5b6144 to detailed route, a898013 from the ECO on, ``make final FLOW_RUN=r18 FLOW_THREADS=12`` in a fresh clone; trunk stage resumed after group 16
     - final database; trunk, detailed route and ECO route 0 violations; ECO clock step 38 gates to SLVT
     - +0.2 (ECO's extraction)
     - \-
     - +2.6 (ECO's extraction)
     - \-
     - 0 router violations
     - 28,651 design area with the SRAMs (6_report)
     - r18.rst
   * - checks-r18
     - a898013, ``make -k checks FLOW_RUN=r18 CHECK_THREADS=4`` in the clone
     - scan shift 16 of 16 chains, four-state pass, skew 64.4 ps, SLVT 26.0%; misses: insertion delay 359.6 ps (limit 350), trunk wiring below M6 2 wires (1.5 um)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r18.rst
   * - eco-test-r17, eco-test2-r17, bypass-test
     - a898013's flow/eco.tcl (eco-test-r17: a first, uncommitted form with the gate swap inside the incremental route) and flow/eco_clock_trial.tcl on r17's routed database, ``make probe``, 3 threads, ECO_CLOCK_AIM 330, 315 and 250 ps
     - eco-test-r17: 14 gates to SLVT, latest sink 343.0 to 329.7 ps, but 21 trunk nets lost their wires (gates swapped inside the incremental route), so the swap moved ahead of it; eco-test2-r17: 34 gates, 2 trunk nets routed again as in r17's own ECO; bypass-test: two delay buffers taken out, no error
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r18.rst
   * - signoff-r18 (first start)
     - 57ce3da, the same command at 00:39 UTC, with the checkout's build folder a plain folder and not the link to the run folders
     - failed: every check that reads r18's files ended in an error (no file build/r18/.../6_final.odb), 297 s; the image and integration-figure runs failed the same way; all ran again after the link was made, and the runs/signoff.csv that it wrote was restored
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r18.rst
   * - signoff-r18
     - 57ce3da with signoff/pending emptied, ``signoff run signoff/mse.toml -j 12 -D run=r18 --record`` on r18's build
     - SIGNOFF PASS, 28 passed (lvs, routing and rtl pass; gatesim 24 of 24)
     - +0.2
     - 0
     - +2.6
     - \-
     - drc pass; no short
     - 19,358 cell area
     - r18.rst
   * - ci-f935736, ci-f4e8e38, ci-45f4441, ci-bde7c2b, ci-bc6a67d
     - .ci/run in a fresh clone, empty HOME
     - placement, early sign-off, floorplan check (pass)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ci.rst

Slacks of r4, r6eco, r7, r8, r8eco, r9, r10, r11, r12, r13, r14, dev16 and r16 are the sign-off's (extracted, 5% OCV); the others are the flow's.
Bench and mutant runs are recorded in mutants.rst, and the figures of r10's
whole sign-off with ``--record`` (equal to r12's) in signoff.csv.
