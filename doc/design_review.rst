Design review of the plan
=========================

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. Each row gives the failing
case, its severity, the fix now in the plan or the reason for none, and the
bench run or flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Block exponents make the group sum wrap. Four tones of 2^29 wrap a
       32-bit accumulator at G = 16, and the worst legal group needs 61 bits.
     - serious
     - The conj lanes accumulate in 61 bits. The background stage reduces the
       sum with round(S, 12) and sat32, and saturation is flagged and counted.
       The plan states the exponent window carried without saturation.
     - test=exponents
   * - A tlast closes up to 49 groups at once (294 port cycles at G = 64), and
       the next packet's closes have nowhere to wait.
     - serious
     - A close queue of six, and a zero run per packet made by a counter. The
       background keeps two runs, and a later packet's closes go ahead of an
       earlier run below its current group.
     - test=group_size, test=packets (one-beat packets back to back)
   * - At G = 32 and 64 with 996-tone packets every 1,000 cycles, the first-beat
       stall rule holds every packet for 160 to 230 cycles, and the rated run at
       G = 16 hides it.
     - serious
     - The next packet is accepted while the zero run drains. Input waits only
       when the queue is full or a packet ends while two zero runs are open.
     - test=group_size (G = 32 and 64 at 1,000-cycle spacing, no input wait)
   * - Worst-case latency is 64 cycles when the hop's final packet has at most
       G tones, because the first word waits for four more groups.
     - serious
     - For a closing packet every entry is written through to its bank at once,
       and the read interlock counts entries per bank.
     - test=workload (latency_cycles)
   * - A change of G or reference antenna mixes settings inside a window.
     - serious
     - Such a change is a restart at the next CSI packet, and the settings
       travel with each packet. A restart before packet N cancels an armed
       pass.
     - test=config
   * - A single-domain reset moves a Gray pointer while the other side samples
       it, so the read side can see a false word.
     - serious
     - The FIFO is emptied by request and acknowledge, and the reset side holds
       its clear state until the acknowledge returns.
     - test=core_reset, test=fabric_reset, test=both_resets, test=reset_sweep
   * - A fabric reset loses a queued status beat, and output resumes in
       mid-spectrum.
     - serious
     - Status beats stay in the core until they have left on m_spec and are
       sent again. Output resumes at the first beat of a spectrum, and a
       configuration beat waits while a status beat is pending.
     - test=fabric_reset, test=status_beats
   * - With async-assert reset synchronizers, s_csi_tready is still high at the
       edge where the core logic enters reset, so a beat is handed over and
       thrown away, and flip-flops may leave reset a cycle apart.
     - serious
     - Both reset edges pass a plain three-stage synchronizer. Its second stage
       clears s_csi_tready, its third stage resets the logic one cycle later,
       and tready stays low until the third stage releases.
     - test=core_reset (reset with s_csi_tvalid high, edge by edge), test=fabric_reset
   * - After a core reset in mid-packet, the rest of the CSI packet is taken as
       a new packet and loaded into every average.
     - serious
     - After a core reset, CSI beats are discarded up to and including the first
       tlast. A configuration beat ends the discarding and is processed.
     - test=core_reset (mid-packet reset, then the rest of the packet)
   * - The history has no room for the saturation flag, so a window with one
       clipped entry is sent unflagged.
     - serious
     - Each entry's saturation bit is stored in word bits [124:120]. The lane ORs
       the bits of its 32 entries into tuser[14].
     - test=exponents (one saturated packet in mid-window)
   * - When H changes from 1, the lanes stay armed for a hop that no longer
       closes, or the two readings of "next hop boundary" differ.
     - serious
     - A new H applies to every hop whose first CSI beat has not been accepted.
       An armed pass is cancelled when the change moves its closing packet.
     - test=stall (an armed pass cancelled when H changes from 1), test=config
   * - Three lanes overrun the bank ports and the output port.
     - moderate
     - A full write buffer stalls every lane for one cycle. The plan rates
       LANES = 2 only and gives the output port as the bound at LANES = 3.
     - Not covered; the bench runs LANES = 2.
   * - The budget rows did not follow the schedule, and a first hop could
       leave before its window was full.
     - moderate
     - Both final-packet cases are budgeted, the figures are defined on named
       beats, and a hop gives spectra only with a full window after a restart.
     - test=workload
   * - At G = 32 and 64 a short final packet after a 996-tone packet waits
       behind that packet's zero run. Its tlast is held for up to 209 cycles,
       and latency and hop time reach 129 and 3,254 cycles.
     - serious
     - The next packet's closes and zero run go ahead of the earlier run below
       its current group. Packers and banks keep a word and a commit record per
       sequence parity, and a packet end waits only while two runs are open.
     - test=workload (G = 8 to 64, final packets of 1, G, 242 and 996 tones)
   * - A configuration beat is accepted while the status beat of the one before
       is pending, and one that waits inside the block holds the CSI beats
       behind it in mid-packet.
     - serious
     - The status rule acts on the offered beat at the port. A status beat is
       pending until it has left on m_spec.
     - test=status_beats
   * - A status beat that left at the edge where a fabric reset arrives is sent
       again after the reset.
     - serious
     - The core tests the beat against the crossed read pointer through the
       clear until the reader's acknowledge arrives, since the reader holds its
       pointer until then.
     - test=status_beats (fabric resets swept around the transfer edge)
   * - After the fix for the short final packet at G = 32 and 64, one-beat
       packets back to back waited at their tlast for 769 cycles, twice the
       385 of release 1.1, because the newer zero run advanced beside the
       older one while the end waited for the older run to end.
     - moderate
     - While a packet end waits at the port for the older run, the newer run
       and the head of the close queue wait too, so the older run is served
       alone and the end waits one run (384 port cycles) and the path to the
       port.
     - test=stall +then=short_ends (31 one-beat packets back to back; two
       one-beat packets and a packet of 2 to 5 tones, ended by tlast or cut
       by a configuration beat)
   * - The packer split words across the bank boundary at group 31.
     - moderate
     - A word also closes at local group 31.
     - the history write address check and every spectrum comparison
   * - The banks do not fit in the north half of a 144 um core.
     - moderate
     - The bank row runs flush with the north edge from y = 56 um, and the logic
       strip below is planned from that.
     - the first placement and the CI floorplan check

Findings of the first full pass
-------------------------------

The first full pass (runs r1 to r10) left these findings against the block as
built. Each row names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - finding
     - severity
     - fix
     - covered by
   * - r10 was put together from r7's placement, r8's clock tree and r9's
       route, so no run of the scripts from an empty build folder had reached
       GDS.
     - serious
     - ``make signoff`` ran from a clean checkout of b30be55 into an empty
       build folder. Placement, clock tree, detailed route and the database
       before the ECO came out identical to r7's, r8's, r9's and r10's
       (equal checksums), so the flow needs no input outside the repository.
     - run r11
   * - Clock trunk nets use M2 to M5 beyond pin access (929 wires beyond 1 um
       of a pin on r10, 2,408 beyond the pin access that the specification now
       derives from the technology LEF).
     - moderate
     - Not fixed. The wires are counted by cause, and three attempts on the
       trunk nets of r10's global route (supply pads beside the reserved
       tracks, pin-access windows, trunk cells off the supply columns) left
       between 982 and 2,395 wires. The item stays in signoff/pending.
     - yield rules on r11, runs record "Clock trunk wiring below M6"
   * - core_clk insertion delay meets its limit by 1.3 ps and hold by
       +5.0 ps, so a change of the netlist or tree can miss either.
     - moderate
     - Design targets of 335 ps and 70 ps are set in the specification, with
       the sinks that set the insertion delay. The best of five clock-tree
       trials at global route is part of the global-route stage, followed by
       BUFx24 for the slowest buffer ahead of the latest sinks and RVT leaf
       buffers over the earliest. The routed tree of r14 reads 329.5 ps and
       66.4 ps, within both design targets, and hold is +5.4 ps.
     - clock report on r14, runs/r14.rst, runs/clock-trials.rst
   * - The port budgets count from a reference register that the SDC picks
       at the mean clock arrival when it is read. The flow last read it in
       the global-route stage, before the clock refinement, so on r13 the
       ECO timed the ports against a register 21 ps late, and an input path
       that met hold by 5 ps there missed it by 0.1 ps in sign-off.
     - serious
     - The global-route stage reads the flow SDC again after the
       refinement, and the ECO again on the extracted routes, writing the
       stage's SDC from it. The ECO repairs input paths for hold with their
       data 1 ps early, since its two-corner pick differs from sign-off's
       one-corner picks by 0.6 ps at the fast corner (measured on r13).
     - sign-off of r13 (first run FAIL, rerun PASS) and of r14 (PASS),
       runs/r13.rst, runs/r14.rst
   * - Five mutants survived the bench on reasoning alone.
     - minor
     - Three are proved equivalent at the smallest scope whose outputs do not
       differ (history issued[1], avg_ram read_q, packer1 field_sat). Two are
       not equivalent and stay survivors, because they only delay a pass
       start (up to 7 cycles) or some reads (about 4 cycles), which the
       specification does not bound (runs/mutants.rst).
     - ``make mutant-proofs`` (run proofs-r1), signoff mutants
   * - A probe found latency_cycles 128 when packet N follows a short packet
       N-1 within a few cycles, far below the rated 1,000-cycle spacing.
     - minor
     - None. The 60-cycle latency is specified at the rated spacing, where
       the same probe read 48 to 49 cycles.
     - probe outside the bench, not kept (runs/mutants.rst)
   * - The timing models from write_timing_model miss the block's own port
       timing by up to 33 ps at the inputs, 150 ps for hold at s_csi_tready
       and 274 ps on the resets (check of r10's views), because they leave out
       the derates, keep only the longest clock-to-output and count the clock
       latency into bounded arcs. A top would read its hold at the outputs as
       met when it is not.
     - serious
     - Each model is fitted to the block's port timing at the hand-off SDC's
       drivers and at the table loads (scripts/views_model.py), with a min
       model for hold. The view check times every port again at 10 fF and at
       40 fF, a load that the fit did not use.
     - view check of the release run, ``make views-bad`` (unfitted model)
   * - The ECO stage logged that it removed the wires of 0 nets while it
       changed 17 to 23 cells.
     - minor
     - The incremental global router had already removed them during the
       repairs. The log now counts the nets by who removed their wires.
     - reproduction of r10's ECO (43 nets: 26 by the router, 17 new)
   * - The detailed router has no per-net layer range, so clock trunk nets
       take M2 to M5 beyond pin access wherever their cost says so, even
       inside another trunk pin's window (2,387 wires on r14, 982 at best
       with windows shared by every net).
     - serious
     - Trunk nets are routed alone before the other nets, in groups whose
       pin-access windows do not overlap, each group with only its own
       windows open on M2 to M5. Drawing the trunk by script was also tried
       and joined 703 of 787 nets.
     - probes trunk-groups-r14 and trunk-draw-r14 (runs/trunk-trials.rst);
       clean run r16: 0 trunk wires below M6 on 752 nets (runs/r16.rst)
   * - A trunk routed first is moved again by every later detailed route,
       the ECO's included, because the router treats its wiring as its own.
     - serious
     - The trunk wiring is encoded with wire type FIXED, which the router
       and the incremental global route leave alone and which extraction
       and LVS read as before. A trunk net that the ECO changes loses that
       wiring and must be routed again by the trunk rule before the rest.
     - probe trunk-hold-r14 (full route and an ECO, shapes compared, SPEF
       compared, sign-off LVS); r16: wiring of all 752 trunk nets unchanged
       by the detailed route, 3 changed by the ECO routed again by the trunk
       rule, sign-off LVS pass (runs/r16.rst)
   * - A drawn trunk placed on the technology LEF's track offsets misses the
       block's track grid by 9 to 16 nm.
     - minor
     - Tracks come from the block's track grid, as the reserved tracks do;
       only via definitions come from the LEF.
     - probe trunk-draw-r14
   * - The first release run of r12 failed the RTL match on the same files
       that passed before and after (3,512 registers unmatched).
     - serious
     - The failure did not repeat under load on r14. The sign-off's
       patience is 8, and a release runs with nothing else on the machine.
       Flip-flop names through synthesis stay as they are unless a repeat
       fails the same way.
     - rtl-repeat-r14; r16's sign-off and its release run (runs/r16.rst)
   * - The worst setup path (staging read pointer to spectrum_tx's beat
       register) ran through four buffers in series on one select bit, and
       the clock refinement brought its capture clock 3.3 ps forward of its
       launch clock (+9.3 ps on r14, +3.4 ps on a rebuild).
     - serious
     - The read pointer is registered in eight copies, one per 16 bits of
       the beat. A setup guard in the clock refinement was built and left
       out of the flow's list, because on r14's tree it cost 16 ps of
       insertion delay.
     - signoff-bench-copies (bench, coverage, mutants), trial
       clock-guard-r14, run dev15; on r16 the worst setup path is a twiddle
       path of lane 0 at +11.3 ps (runs/r16.rst)
   * - The routed result of one commit differs between machines (5.9 ps of
       setup slack and 14 trunk wires between r14 and a rebuild of
       5a4f26f), so a margin measured on one run does not hold on another.
     - moderate
     - Setup is aimed at 12 ps or more, twice the difference (plan,
       Floorplan). The ECO repairs setup on its own extraction up to a
       12 ps margin, where it stopped at zero before.
     - the ECO on dev15's routed database (eco-test-dev15-1: +13.1 ps on
       the ECO's extraction, not the sign-off's); clean run r16: +11.3 ps at
       sign-off, 0.7 ps under the aim (runs/r16.rst)
   * - The ECO's detailed route on a routed database stopped on a pin
       without an access point (DRT-1231 on a spectrum FIFO register's SI
       pin, 28 um from the nearest changed cell, dev15), and after the
       wires around it were removed it ended with 16 violations that stayed
       for 44 iterations and after every other wire was removed in the same
       session.
     - serious
     - Each attempt of the ECO's detailed route is an OpenROAD process of
       its own. An attempt that stops on DRT-1231 or ends with violations
       removes the wires of the nets that the violations name and of every
       net on a cell within 2 um, and the next attempt routes again; the
       third removes every wire that is not held, and a fourth failure
       stops the stage.
     - eco-test-dev15-2 (same session, 16 violations stayed);
       eco-test-dev15-3 (runs/README.rst)
   * - dev16's sign-off found one M5 corner spacing between two trunk nets
       of history bank 4's tail clock, routed in different groups of the
       trunk stage, with the router's count at 0. The stage holds trunk
       nets far from a group's guides as obstruction shapes, against which
       the router does not check corner spacing (trunk-speed probes);
       whether that hold applied at this place was not read.
     - serious
     - A trunk rule check between the trunk stage and the detailed route
       (flow/trunk_check.tcl): the router's rule check over the trunk
       wiring, each marker on a trunk net checked again in a box 0.5 um
       around it, and the net with fewer pins of each confirmed marker
       routed again by the trunk stage's rule with an obstruction on the
       marker; the ECO's trunk route is checked the same way on its nets'
       boxes. The router misses this break even against FIXED wiring that
       it sees (xp-tail).
     - xp-check on dev16's trunk database; r15 (the same marker confirmed
       and removed, runs/r15.rst); r16 (confirmed and removed again;
       sign-off routing 0 rule violations, runs/r16.rst)
   * - dev16's register clock pins reach 67.9 ps of slew at the typical
       corner (21 pins over the 60 ps limit; r14: 45.8 ps worst).
     - serious
     - The pins over 60 ps lie on two leaf nets whose wire makes the slew,
       not the buffer (clock-slew-dev16). The ECO splits a buffer-driven
       leaf net whose slowest register clock pin reads over 55 ps on its
       extraction: a copy of the driver on the same input net takes the
       farther of two register groups (flow/eco.tcl).
     - eco-split-dev16 (49.5 ps at the slowest pin against 70.4); r15 (three
       leaf nets split, runs/r15.rst); r16 (sign-off clock-pin slew 45.8 ps, 0 of
       20,817 pins over, runs/r16.rst)
