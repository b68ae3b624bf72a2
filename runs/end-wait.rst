Packet-end wait behind two zero runs: bench before and after the mend
=====================================================================

The port-fault mend (20d245e) lets a packet end wait at the port while two
zero runs are open (rule 3), that is until the older run ends. While the end
waited, the background still let the newer run go ahead of the older one
below the older run's current group whenever the close queue was empty. The
two runs then advanced group by group in step, and the older one ended only
when both were nearly done. One-beat packets back to back were taken in
pairs, with the third packet's tlast held for 769 cycles, twice the 383 that
the same test reads on release 1.1's RTL and over the 384 port cycles (one
run) that release 1.1's plan stated.

We mended it in two steps. 0d0af14 registers, in csi_rx, that an offered
packet end is held by rule 3 (``end_waiting``), and the background then
holds the newer run back, so the older run goes first. The new bench case
short_ends still read 397 cycles on it: the next packet's group-0 close went
ahead of the older run for one group (six port cycles) after the end was
offered. b5b6144 also holds the head of the close queue while an end waits,
so the older run is served alone. In the rated case no packet end meets two
open runs, so neither hold acts there, and the workload figures are
unchanged.

The test is short_ends, a second test in the stall run
(``+test=stall +then=short_ends``, since the sign-off takes twelve runs at
most). It times every packet end (a tlast, or a configuration beat that cuts
a CSI packet) from its first offer to its acceptance, and fails a wait over
one run of 384 port cycles and 8 cycles of path from the background through
mse_control's run counter to csi_rx's ready (392). Its cases at G = 8 are 31
one-beat packets back to back after a configuration beat, and two one-beat
packets followed by a packet of 2 to 5 tones, ended by tlast or cut by a
configuration beat. The limit was set before the first measurement.

Runs
----

Each is ``signoff run signoff/mse.toml --only lock,design,bench`` (with
coverage and mutants where given) on the bench of 6d2aca2.

- sb-short-ends-b3b6a22: rtl/ of b3b6a22 (release 1.1), 2 jobs. Its
  workload, config, status_beats, exponents and packets runs fail on the
  port faults that 20d245e mends.
- sb-short-ends-f304937: rtl/ of f304937 (20d245e's RTL).
- sb-short-ends: rtl/ of 0d0af14.
- sb-headhold: rtl/ of b5b6144, 4 jobs.
- bench-b5b6144: b5b6144 with coverage and mutants, 3 jobs
  (build/signoff-bench-b5b6144).

.. list-table::
   :header-rows: 1

   * - figure
     - sb-short-ends-b3b6a22
     - sb-short-ends-f304937
     - sb-short-ends
     - sb-headhold
   * - third of 31 one-beat packets, longest wait
     - 383
     - 769
     - 397
     - 391
   * - two one-beat packets, then 2 / 3 / 4 / 5 tones
     - 382 / 381 / 380 / 379
     - 767 / 766 / 765 / 764
     - 395 / 394 / 393 / 392
     - 389 / 388 / 387 / 386
   * - the same, cut by a configuration beat
     - 381 / 380 / 379 / 378
     - 766 / 765 / 764 / 763
     - 394 / 393 / 392 / 391
     - 388 / 387 / 386 / 385
   * - short_ends cases over 392
     - 0 of 9
     - 9 of 9
     - 6 of 9
     - 0 of 9
   * - worst hop_cycles, latency_cycles, input_stall_cycles
     - 3,254, 129, 209 (the port faults)
     - 3,176, 53, 0
     - 3,175, 53, 0
     - 3,175, 53, 0
   * - runs passed
     - 7 of 12
     - 11 of 12
     - 11 of 12
     - 12 of 12

bench-b5b6144 passes lock, design, bench (12 of 12 runs), coverage (99.67%
of lines, 99.69% of branches) and mutants (27 of 30 caught, 90%; 19 of 20
in control logic, 95%). The four survivors are the ones listed in
runs/mutants.rst. ``make four-state`` passes on b5b6144 (all control outputs
known).

The mutant proofs of tests/equivalence (proofs-b5b6144, ``make
mutant-proofs`` on b5b6144, 1 thread, 82 min) end 18 of 18 tasks as
expected, the entry-order proof on front_end among them.

Not run on this RTL yet: the gate-level runs of the final netlist, which
need a layout (run r18).
