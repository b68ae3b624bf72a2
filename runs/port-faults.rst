Port faults of release 1.1: bench before and after the mend
===========================================================

Release 1.1 (RTL of b3b6a22) broke three rules at the CSI and spectrum ports,
each on legal input:

- At G = 32 and 64 a short final packet after a 996-tone packet waited at its
  tlast behind that packet's zero run, because the run's zero closes were
  issued ahead of every later close and a packet end was held while more than
  15 zero closes were queued.
- A configuration beat was accepted while the status beat of the one before
  was pending, because the status rule was applied to the beat inside the
  input buffer and not to the beat at the port. A configuration beat that
  waited there also held the CSI beats behind it in mid-packet.
- A status beat that left on m_spec at the edge where a fabric reset arrived
  was written again after the reset, because the clear request reached the
  core in the same cycle as the read pointer that showed the beat as sent,
  and the clear was tested first.

We mended them in 20d245e. The background now keeps two zero runs, an older
and a newer, and the next packet's closes and zero run go ahead of the older
run below its current group. The history packers keep an open word, and the
banks a commit record, per sequence parity, so two packets can write a bank
at once. A packet end waits while two runs are open. The status rule acts on
the offered beat at the port, and a written status beat is tested against
the crossed read pointer through a clear until the reader's acknowledge
arrives (doc/plan.rst, Flow control and stall rules).

The bench of 7bfe40a runs the rated case at G = 8, 16, 32 and 64 with three
hops of 996, 996, 996 and N tones (N = 1, G, 242 and 996) every 1,000 cycles,
and adds the run test=status_beats for the other two faults.

Runs
----

bench-pre-7bfe40a is ``signoff run signoff/mse.toml -j 3 --only
design,bench`` on 7bfe40a with rtl/ taken from b3b6a22. bench-7bfe40a is
``signoff run signoff/mse.toml -j 3 --only lock,design,bench,coverage,mutants``
on 7bfe40a (the RTL of 20d245e).

.. list-table::
   :header-rows: 1

   * - figure or check
     - bench-pre-7bfe40a (RTL of b3b6a22)
     - bench-7bfe40a (RTL of 20d245e)
   * - runs passed
     - 7 of 12
     - 12 of 12
   * - worst hop_cycles
     - 3,254 (G = 32, N = 1)
     - 3,176 (G = 64, N = 1)
   * - worst latency_cycles
     - 129 (G = 32, N = 1)
     - 53 (G = 64, N = 64)
   * - worst input_stall_cycles
     - 209 (G = 64, N = 1)
     - 0
   * - lines, branches
     - not run
     - 99.7%, 99.7%
   * - mutants caught
     - not run
     - 27 of 30, 19 of 20 in control logic

The earlier bench (b3b6a22's) also passes on the mended RTL: run
bench-20d245e gave 11 of 11 runs, hop 3,168, latency 52 and stall 0 at G = 16,
and its mutants passed.

The failing lines of bench-pre-7bfe40a:

.. code-block:: text

   workload limit missed at G = 32, N = 1: hop_cycles 3254 (limit 3200), latency_cycles 129 (limit 60), input_stall_cycles 115 (limit 0)
   workload limit missed at G = 32, N = 32: hop_cycles 3254 (limit 3200), latency_cycles 129 (limit 60), input_stall_cycles 84 (limit 0)
   workload limit missed at G = 64, N = 1: hop_cycles 3253 (limit 3200), latency_cycles 129 (limit 60), input_stall_cycles 209 (limit 0)
   workload limit missed at G = 64, N = 64: hop_cycles 3253 (limit 3200), latency_cycles 129 (limit 60), input_stall_cycles 146 (limit 0)
   workload limit missed at G = 64, N = 242: hop_cycles 3221 (limit 3200), latency_cycles 97 (limit 60), input_stall_cycles 0 (limit 0)
   status_beats: configuration beat with tag 2 accepted while 1 status beat(s) pending
   status_beats: configuration beat with tag 4 accepted while 1 status beat(s) pending
   status_beats: 2 configuration beats accepted while m_spec_tready was low, 1 expected
   status_beats: 3040 stall cycles inside the packet behind the configuration beats
   status_beats: status beat with tag 29 sent a second time
   status_beats: status beat with tag 37 sent a second time
   packets, exponents, config: configuration beat with tag 3 (8 in config) accepted while 1 status beat(s) pending

In test=status_beats the fabric reset is swept over 28 cases (8 to 20 cycles
long, four phases around the transfer). On the RTL of b3b6a22 8 cases put the
status beat's transfer on the reset's entry edge and 2 of them repeated it; on
20d245e 8 cases hit the edge and none repeated it.

The workload's per-case worst figures on bench-7bfe40a:

.. list-table::
   :header-rows: 1

   * - G
     - N = 1
     - N = G
     - N = 242
     - N = 996
   * - 8
     - 3,172 / 49 / 0
     - 3,172 / 49 / 0
     - 2,941 / -185 / 0
     - 2,188 / -939 / 0
   * - 16
     - 3,169 / 52 / 0
     - 3,167 / 49 / 0
     - 2,943 / -177 / 0
     - 2,191 / -931 / 0
   * - 32
     - 3,173 / 52 / 0
     - 3,175 / 51 / 0
     - 2,967 / -159 / 0
     - 2,211 / -913 / 0
   * - 64
     - 3,176 / 50 / 0
     - 3,175 / 53 / 0
     - 3,037 / -125 / 0
     - 2,456 / -879 / 0

Each cell gives hop_cycles / latency_cycles / input_stall_cycles.

Not checked here: the workload is now about 290,000 core cycles (43,000
before), a quarter of it short fill packets, and the sign-off takes power from
the whole workload run, so the power figure of a run on this bench averages
over a lighter load than release 1.1's did. Four mutants survive, the same
four families as before the mend (lane 1's descriptor count, the history's
issued register reset, the background SRAM's read capture, the hop
scheduler's c0_local load).
