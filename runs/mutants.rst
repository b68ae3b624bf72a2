Mutant draw and the bench
=========================

signoff's mutants check draws 30 mutants over all modules and 20 more in
control logic. The first draw on the passing bench (commit bf4f5dc) caught 24 of
30 and 18 of 20, short of the 26 that the bar needs.

We answered the survivors with three new checks in the bench, each written from
the specification and each seen to fail on its mutant:

.. list-table::
   :header-rows: 1

   * - survivor
     - behaviour it breaks
     - new check
   * - csi_rx port_ends, discard flag stuck
     - the packet tail discarded after a core reset is counted, so the slot
       rule holds packets one early
     - test=stall sends a 20-beat packet tail after power-up
   * - spectrum_tx status_distance, bit 3 stuck
     - a status beat is released while beats are still ahead of it, so a fabric
       reset loses it
     - test=fabric_reset stops the sink with beats inside, then resets
   * - history packer word_count bit 1 stuck
     - write-through of the closing packet under-reports, so reads wait for
       later groups
     - test=group_size checks the pace of spectra behind a 4,096-tone packet

After the change the draw caught 27 of 30 and 18 of 20 (run mutants-r2). The
whole sign-off run signoff-r10 gave the same figures with the same five
survivors, which were first left alone on reasoning. We have now settled
each of them with a proof in SBY, and where the proof shows a difference we
looked for a test that the specification supports.

Survivors of signoff-r10
------------------------

Three survivors are equivalent at the smallest scope whose outputs do not
differ. The other two only move the cycle at which a read or a pass starts,
by a bounded amount that the specification leaves open. They stay
survivors. Proof figures are from ``make mutant-proofs`` on the work tree of
b30be55 (run proofs-r1, in build/mutant-proofs: summary.txt and one SBY
folder per task). Bench figures for a mutant come from the bench built on
signoff-r10's mutated design, which selects the mutant with
+signoff_mutant, and the probes from scratch copies of the bench in
build/mutant-proofs/bench, which are not kept.

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - scope of the proof
     - result of proofs-r1
     - engine, time
     - failing input of the proof
   * - 3: lane 1 descriptor_count counts in every cycle
     - reasoning
     - doppler_lane
     - not equivalent: busy differs at step 2 after a reset; every other
       output of the lane is proved equal. Stays a survivor
     - abc pdr, unbounded, 10 s; abc bmc3 for the trace
     - mutant 26 of the draw, which the bench catches: fails at step 1
   * - 8: history issued[1] loses its reset
     - reasoning
     - history and both Doppler lanes
     - equivalent
     - abc pdr, unbounded, 76 s
     - a lane input register skipped: fails at step 2
   * - 14: avg_ram read_q also set after a write
     - reasoning
     - background and the three history packers
     - equivalent
     - smtbmc z3, induction of depth 2, 13 s
     - the read word never captured: fails at step 8
   * - 104: hop_scheduler lane 0 c0_local loaded in every cycle
     - reasoning
     - hop_scheduler
     - not equivalent: rd_en differs at step 71 after a reset. Stays a
       survivor
     - abc bmc3, 1,105 s
     - (two unchanged copies pass, abc pdr, 144 s)
   * - 105: packer1 field_sat[4] cleared at positions 1 to 3
     - reasoning
     - history_packer and the two banks it feeds
     - equivalent under the group order of the entries
     - abc pdr, unbounded, 124 s
     - the order not assumed: fails at step 1

From build/mutant-proofs/summary.txt::

    ok   avg_ram_read_capture         equivalent     expected PASS got PASS       12.8 s  (0 12)
    ok   history_issued_reset         equivalent     expected PASS got PASS       76.0 s  (0 77)
    ok   lane_descriptor_count        lane_outputs   expected PASS got PASS       10.4 s  (0 10)
    ok   packer_field_sat             equivalent     expected PASS got PASS      123.8 s  (0 124)
    ok   packer_field_sat             unordered      expected FAIL got FAIL        4.0 s  (2 4)
    ok   scheduler_c0_local           outputs        expected FAIL got FAIL     1105.0 s  (2 1103)

How the proofs are built
~~~~~~~~~~~~~~~~~~~~~~~~

Every proof holds two copies of its scope, the design and the mutant,
started from one free state. The mutant copy is written from rtl/ by
tests/equivalence/run_proofs.py at run time: the change of the draw is
applied as a text edit and the modules are renamed. Clock gates use the
project's ICG model (tests/models) and become clock enables, scan_en is 0 as
in functional mode, and a read past the end of an array gives zero in both
copies.

Submodules that the mutation cannot reach are replaced by boxes with free
outputs. The two copies of a box share their outputs, and the proof asserts
in every cycle that their inputs are equal, which is sound because every
boxed output is a register. The SRAM macros are boxed the same way: the read
word is shared, and the proof asserts that the copies agree on ce_in, on
we_in and addr_in whenever ce_in is high, and on wd_in whenever both are
high. One macro gives the same word for the same pin history, whatever the
word is in a cycle without a read. The background's proof runs on z3
because it holds the 61-bit group sums.

Mutant 8
~~~~~~~~

The mutant keeps issued[1] through a reset. The history's own port does
differ (task history_port): after a reset at step 0, hist_valid of lane 1 is
high at step 2 in the mutant only. hist_valid goes only to the Doppler
lanes, which take a sample only when their own issue pipe, cleared by the
same reset, expects one. With both lanes in the scope every output is equal,
for resets of any length, and the proof needs no assumption on the reset.

Mutant 14
~~~~~~~~~

The mutant also captures the SRAM word in the cycle after a write. The
background uses a read word only in the stage that issued the read three
cycles earlier, and a read and a write never share a port cycle, so the
extra capture is overwritten before it is used. The background's own entry
port does differ while no entry is valid (task background_port: ent_data at
step 12, after a write at step 10). The packers ignore it, because their
word registers load only with a valid entry. The proof starts with a reset,
the only defined start of the block (Woadwaxen-MSE motion engine, section
Resets and clock domains). The invariants that make it inductive in two
steps are proved with it: the copies agree in every register except the
read word and what is computed from it, and those agree wherever they are
used.

Mutant 105
~~~~~~~~~~

Field 4's saturation bit is cleared at position 0 of every word already, and
within a word the positions come in order, so clearing it again at positions
1 to 3 changes nothing. The proof assumes what makes that true: after a
reset the entries of a pair come with groups 0, 1, 2 ... 63, 0 in order,
because every packet closes all 64 groups of all three pairs in group order
(Woadwaxen-MSE motion engine, section Tone products and groups) and a core
reset abandons the packet in progress. An entry in a reset cycle is left
free, since the background can still hold one at the reset edge. The packer
drives its word in every cycle, but a bank takes it only with push. The
two banks of pair 1 are therefore in the scope. Without the order assumption the proof
fails in two steps: field_sat[4] is set, an entry of group 33 (position 1)
of a closing packet arrives without its word's position 0, and the
write-through word for bank 3 differs in bit 124.

Mutant 3
~~~~~~~~

In lane 1 the descriptor count runs freely and holds busy high in seven
cycles of eight. Every other output of the lane is proved equal, and busy differs
two cycles after a reset (task busy). busy is used only by the hop scheduler,
which waits for both lanes to be free before it starts the pass of a hop
whose closing packet has not begun. The mutant therefore delays that start
by at most seven cycles. At the rated spacing the pass starts about 1,000
cycles before packet N and then waits on packet N, so the delay never
reaches an output. In all eleven bench runs every accepted CSI beat and
every m_spec beat is at the same cycle as with the design, and the workload
prints hop_cycles 3169, latency_cycles 57 and input_stall_cycles 0 either
way.

The mutant can also report lane 1 free while the original is busy (task
busy_low, step 9: two streams in the transform and the staging buffer
empty). If lane 0 were idle in such a cycle and a restart then cancelled the
early pass, the flush could cut the last spectrum of the previous hop. We
have not proved that this cannot happen in the whole design. A probe of the
design in all eleven bench runs and in 120 pass ends under back-pressure
never found lane 1 with a stream in its transform, its staging buffer empty
and lane 0 idle. At best lane 1 wrote its last beat in the cycle where lane
0 became idle. The spectrum arbiter's lane order is the reason we expect,
since lane 0's last spectrum leaves only after lane 1's previous one.

Mutant 104
~~~~~~~~~~

Lane 0 checks the readiness of its last read of a stream against the group of
its next stream. For streams k = 6m + 2 (group 2m of pair 2) that is pair
2's next group, whose entry the background makes 4 cycles after pair 0's
entry of the same group, and lane 1 waits for pair 0's entry anyway. The
counterexample holds the inputs to one confirmed hop after a reset, with no
stall and every packet but the last one written. Both lanes wait on the last
reads of streams 2 and 3 at step 69. At step 70 bank 4 holds one group of the
last packet, so the design issues and the mutant waits, and rd_en differs at
step 71. The read, and the spectrum, only come later. In the bench only
test=group_size shows it, where the lanes wait on a 4,096-tone packet at
G = 64: 369 of its 10,755 m_spec beats leave 1 to 3 fabric cycles later, in
the same order and with the same data.

Where the next stream's group is lower (stream 94 to stream 96, group 31 to
group 32) the mutant would let a read go early. Lane 1's partner read there
waits for pair 2's entry of group 31, which comes after pair 1's, and the
early read therefore cannot issue. This is reasoning, not part of the proof. The
specification bounds only the latency to the first spectrum of a hop
(60 cycles) and the hop time (3,200 cycles). The first pair of streams
(both of group 0) is never held, so the latency cannot move. The hop time
comes near its bound only when the closing packet is short, and the lanes
then wait on the first stream alone: the workload prints the same
hop_cycles 3169 with the mutant.

Checks
------

``make mutant-proofs`` (tests/equivalence/proofs.mk) runs every task and
fails unless each ends as its mutants.toml expects. A time-out, an error or
an unreadable status counts as a miss. Run proofs-r1 took 34 minutes on one
thread, most of it in the searches for the counterexamples of
background_port (522 s) and of mutant 104 (1,105 s).

- The bench is unchanged and no new sign-off run was made. The draw's
  figures stay those of signoff-r10 (27 of 30, 18 of 20), because signoff
  replaces a mutant only by a proof of its own, and its proofs left these
  five undecided.
- Mutants 3 and 104 stay survivors for the reasons above. The early start of
  mutant 3 and the early read of mutant 104 are unreached and reasoned out,
  not proved impossible.
- The search for background_port's counterexample runs on ABC's BMC, with
  z3 checking its trace, because z3 itself had not passed step 11 after
  15 minutes. It is a search that must fail, not a proof.
- A probe below the rated spacing gave latency_cycles 128 when packet N
  followed a short packet N-1 within a few cycles (hop 8 of the probe: last
  CSI beat at cycle 22436, first spectrum at 22564). With packet N 1,000
  cycles after N-1 the same probe gave 48 and 49. The plan's 60-cycle budget
  assumes the pass is armed during packet N-1, which the rated spacing
  gives.

The port-fault mend (proofs-r2)
-------------------------------

The mend of 20d245e changed the background's run registers, the packers'
words (one per sequence parity) and the banks' commit records, so the
harnesses no longer matched: on 20d245e the history proof's miter failed at
step 1 on the bank box's pins, because the commit records widened the box's
free word from 40 to 54 bits. The harnesses under tests/equivalence now
follow the new RTL. The bank box is 54 bits, the packer compare covers both
parity words, the background compare uses the older and newer run
registers, and the packer's group-order assumption is kept per parity. The
avg_ram_read_capture miter also asserts that the three packers' stored words
agree, without which the induction ended undecided, and the counterexample
search of scheduler_c0_local has 4,800 s (it timed out at 1,800 s after
step 66). No expected result changed.

Run proofs-r2 (``make mutant-proofs`` on 20d245e's RTL with these
harnesses, one thread, 65.7 minutes, the machine shared with a layout run
for part of it) ended all 14 tasks as expected. The equivalent tasks
(signoff_14's read capture, the issued reset, the lane outputs, the packer
flag, the scheduler unchanged) passed, and every control mutant failed at the
step and for the reason given above, for example mutant 104 at step 71 on
rd_en.

- The draw of bench-7bfe40a on 20d245e leaves four survivors, 27 of 30 and
  19 of 20 caught: the issued reset and the read capture, proved equivalent
  here, and lane 1's descriptor count and mutant 104, which stay survivors
  for the reasons above.

The entry order (proofs-entry-order)
------------------------------------

The packer harness assumes that a pair's entries of one sequence parity come
in group order, 0 to 63, and that the first entry of either parity after a
core reset has group 0. Until this run that rested on the background's issue
rule and on the bench. It is now proved in tests/equivalence/entry_order on
front_end, whose entry port drives the three packers directly: csi_rx,
mse_control, the three conj_lane units, the background and its SRAM wrapper,
all unchanged. Every input but the clock is free, including the CSI port,
hold_n apart from rst_n and the inputs from the hop scheduler and the status
path. scan_en is 0 and the background SRAM is the free-word box of the other
proofs. The harness asserts the order for all three pairs and that ent_pair
is never 3.

The order is not inductive on its own, because a zero run spans up to 63
groups. ABC's PDR on the bare property ran out of its 1,800 s, and SMTBMC's
k-induction, set to depth 40, was stopped undecided. The harness therefore
also asserts invariants on internal registers:

- at most one entry of a pair is in the background pipeline, and it is the
  next one of its pair and parity
- within a group, the pairs below issue_pair are one group ahead, and an
  issue in progress has a live source (a head close in progress is below the
  older run's group, and the newer run is never above the older one)
- the close queue's pointers agree with its count, and the control unit's
  entry count equals the queue, the close pipe and a pending release
- a walk over every close still pending, in issue order (older and newer zero
  runs, the queue from its head, the close pipe, the open packet), in which
  packets alternate in parity, each continues from the last group, and the
  first pending close of a parity is the next one the background issues for
  that parity

Task ordered checks one cycle from any state that meets all of these and the
entry order, or from any state with rst_n low. That is the induction step of
a proof of depth one, and the power-up reset is its base. It runs as a
two-step check on ABC's BMC. SMTBMC with yices did not finish the induction
with these invariants in the time we gave it (30 minutes at depth 2, and 4
minutes at depth 1 with the group sums cut to free values), and PDR with the
invariants was stopped at frame 25 after 3 minutes.

Both mutants are single edits of the background:

- newer_ignored: the queue head no longer waits for the newer zero run
  (``head.token || newer_active`` becomes ``head.token``), so packet M + 2
  can start before M's run ends
- run_kept: older_active loses its reset, so a zero run survives a core
  reset

Run proofs-entry-order (``make mutant-proofs MUTANT_PROOFS=entry_order`` on
3222811, whose RTL is 20d245e's, one thread, 4 min 15 s, the machine shared
with a layout run) ended all four tasks as expected:

.. list-table::
   :header-rows: 1

   * - task
     - design
     - check
     - result
   * - ordered
     - as is
     - induction step, two steps on abc bmc3
     - PASS, 214.5 s
   * - newer_step
     - newer_ignored
     - the same induction step
     - FAIL at step 1 (pipeline and issue invariants), 13.9 s
   * - newer_ignored
     - newer_ignored
     - entry order from the power-up reset, abc bmc3 to depth 48
     - FAIL at step 31, 15.9 s
   * - run_kept
     - run_kept
     - entry order from the power-up reset, abc bmc3 to depth 12
     - FAIL at step 6, 9.9 s

In newer_ignored's trace a configuration beat sets G = 8, two one-beat
packets (0 and 1) leave two zero runs open, and eight tones of packet 2 close
its group 0. The mutant issues that close past both runs, and at step 31
pair 0's entry of group 0 of packet 2 arrives while packet 0's run is at
group 1. In run_kept's trace the stale run goes on after a reset at step 0,
and pair 0's first entry (step 6) has group 1.

- The proof is a safety property. It says nothing about whether every entry
  arrives, so a background that stalled for ever would pass. The bench
  compares every spectrum of its own cases with the model, so a lost entry
  there fails it, but no proof covers liveness.
- The wiring from front_end's entry port to the packers, with the same core
  reset, is read from mse and history, not proved.
- packer_field_sat was not run again. Only the comment on its order
  assumption changed, which now names task ordered.
