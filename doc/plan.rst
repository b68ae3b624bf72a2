Woadwaxen-MSE motion engine
===========================

The motion engine `mse` takes channel state information (CSI) from the modem's
channel estimator, one tone per beat, and forms the conjugate product of each
antenna with a reference antenna. It sums tones into 64 groups, which gives 192
streams per packet, removes each stream's background with an exponential
average, keeps a 36-packet history of every stream and turns the last 32 packets
of each stream into a 32-bin Doppler spectrum once per hop. Spectra leave on a
second AXI4-Stream in the fabric clock domain.

We build it as one flat hardened block on ASAP7 at 1.1 GHz with seven SRAMs.
Every unit touches the history banks, so a partition would only add a boundary
across the busiest wires. The ports, registers and beat formats are specified in
the mse interface specification. This document is the
specification of the function, the microarchitecture, the floorplan and the
clocking, and the reference model follows it bit for bit.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core_clk
     - 1.1 GHz (909 ps), CSI input, all processing, FIFO write side
   * - fabric_clk
     - 750 MHz (1,333 ps), asynchronous, FIFO read side and m_spec only
   * - scan shift
     - 100 MHz on both clocks (mode `shift`)
   * - LANES
     - Doppler lanes, 1 to 3 legal, 2 rated
   * - planned size
     - about 119,000 synthesized cells at LANES = 2, the seven SRAMs included
   * - history
     - six fakeram_256x128 banks, 36 slots x 7 words each
   * - background
     - one fakeram_256x64, one stream per word (192 of 256)

The hop time sets the size. The first synthesis of the full RTL gave 87,137,
118,589 and 149,895 cells for LANES = 1, 2 and 3 (run record "First synthesis
and the lane count"). One lane needs 6,144 cycles for a transform pass, so a
four-packet hop at 1,000-cycle spacing cannot finish within its 3,200 cycles.
We therefore plan LANES = 2, the smallest count that meets the hop time, and
about 119,000 cells. Only LANES = 2 is rated. A third lane does not shorten the
hop in proportion, because the output port at 750 MHz bounds the pass at about
2,253 core cycles (1,536 beats, estimated from the beat count) and the
background port and the six-entry close queue do not scale with the lane count.
Each further lane adds about 31,500 cells. The first estimate of about 51,000
placed instances was made before any synthesis and is superseded.

Normal operation
----------------

Settings
~~~~~~~~

Four settings control the engine. They are written by configuration beats and
read back in status beats.

.. list-table::
   :header-rows: 1

   * - setting
     - legal values
     - after a core reset
     - takes effect
   * - group size G
     - 8, 16, 32, 64 tones
     - 16
     - next CSI packet, as a restart
   * - reference antenna
     - 0 to 3
     - 0
     - next CSI packet, as a restart
   * - background constant k
     - 1 to 15
     - 4
     - next CSI packet
   * - hop H
     - 1 to 32 packets
     - 4
     - every hop whose first CSI beat has not been accepted

A restart starts the background averages and the history fill count again.
A core reset, or a change of G or of the reference antenna, causes one. Each
configuration beat is compared with the settings left by the one before, and a
restart that is due stays due.

Tone products and groups
~~~~~~~~~~~~~~~~~~~~~~~~

A CSI beat carries, for antenna a, the signed 12-bit mantissas I_a and Q_a and
an unsigned 4-bit block exponent e_a. The antenna's value is
(I_a + jQ_a) x 2^e_a. The three non-reference antennas in ascending order form
pairs p = 0, 1, 2 (with reference antenna 1, the pairs use antennas 0, 2 and 3).
For pair p with antenna a and reference r, each tone gives

* re = I_a x I_r + Q_a x Q_r
* im = Q_a x I_r - I_a x Q_r
* P = (re + j im) x 2^(e_a + e_r)

re and im fit in 25 signed bits (at most 2^23 in magnitude) and the exponent sum
is 0 to 30.

The tones of a packet are numbered t = 0, 1, 2 ... in arrival order (the tone
index field is not used for grouping). Tone t belongs to group g = t / G
(integer division). Tones with t >= 64G are dropped and counted in the tone drop
counter. The group sum S(p, g) is the exact sum of P over the group's tones; it
is at most 64 x 2^23 x 2^30 = 2^59 in magnitude, so the conj lanes accumulate in
61 bits (or more) and never wrap.

A group closes at its last tone (t = Gg + G - 1). At the packet's last beat the
group of that beat closes with its partial sum, and every later group up to 63
closes with a zero sum. Every packet therefore closes all 64 groups of all three
pairs, in group order. Stream s = 64p + g.

Background
~~~~~~~~~~

Each closed group updates the stream's average A (32-bit signed I and Q) and
gives a history entry. With round(v, n) = (v + 2^(n-1)) >> n (arithmetic shift),
sat32 and sat12 clamping to the signed range, for I and Q alike:

#. X = sat32(round(S, 12)).
#. On the first packet after a restart, A_old = X. Otherwise A_old is the stored
   average.
#. d = X - A_old (33 bits).
#. entry = sat12(round(d, 6)).
#. A_new = X on the first packet after a restart, else A_old + round(d, k).
   A_new always lies between A_old and X, so it never overflows.
#. The entry's saturation bit is set when sat32 or sat12 clamped I or Q. Each
   set bit adds one to the saturation counter.

A full-scale group (every product 2^23 in magnitude) is carried by the 32-bit
format without saturation while e_a + e_r + log2(G) <= 19, which is an exponent
sum of 15 at G = 16 and 13 at G = 64.

History
~~~~~~~

The history keeps a ring of 36 packet slots for every stream. Packet sequence
numbers count CSI packets from the last core reset (8 bits, wrapping), and the
slot counter counts them modulo 36. Neither restarts at a restart.

An entry is 24 bits: I in [11:0], Q in [23:12]. A 128-bit word holds five
entries of one pair at one slot, entry j in [24j+23:24j] and its saturation bit
in bit 120+j; bits [127:125] are zero. Bank 2p holds pair p's groups 0 to 31 and
bank 2p+1 its groups 32 to 63. With the local group l = g mod 32, word
w = l / 5 holds entry l mod 5 (word 6 holds groups 30 and 31 only, the other
three entries zero), at address 7 x slot + w. Thirty-six slots use 252 of the
256 words.

A word is written when its last entry (l = 5w + 4, or l = 31) has been added.
For the closing packet of a hop that gives spectra, a word is also written after
every entry added to it, so that the first streams of the pass never wait for
four more groups. Entries that are not yet known are written as zero.

Hops and spectra
~~~~~~~~~~~~~~~~

Hops are counted per packet. At the first beat of a CSI packet that starts a hop,
the hop length H is taken from the setting and held for that hop. The packet
with the hop's H-th packet closes it. A restart starts a new hop at the next
packet. A restart abandons an open hop, which is neither counted nor numbered.
Hops are numbered from 0 after a core reset, and the hop number on the spectra
is taken modulo 64.

A hop that closes at packet N gives spectra only if all 32 packets N-31 to N
follow the last restart (the fill count has reached 32). Its window is packets
N-31 to N. For each stream the lane reads the 32 entries in bit-reversed time
order: read i (0 to 31) takes time index n = bitrev5(i), which is packet
N-31+n. Streams are transformed in write order k = 3g + p, stream k on lane
k mod LANES, and spectra leave in that order.

Each lane computes, for I and Q alike,

* y(n) = round(x(n) x w(n), 11), 16 bits signed, with the Hann window

  w = 0, 315, 1247, 2761, 4799, 7282, 10114, 13188, 16384, 19580, 22654, 25486,
  27969, 30007, 31521, 32453, 32767, 32453, 31521, 30007, 27969, 25486, 22654,
  19580, 16384, 13188, 10114, 7282, 4799, 2761, 1247, 315
  (round(16384(1 - cos(2 pi n / 32))), with 32768 clamped to 32767).

* a 32-point radix-2 decimation-in-time transform. The input array is
  x0[i] = y(bitrev5(i)). Stage s = 0 to 4 has span h = 2^s. For every block
  start b (a multiple of 2h) and i = 0 to h-1, with A = x[b+i],
  B = x[b+i+h] and twiddle W = W32(i x 16 / h):

  - tI = round(BI x WR - BQ x WQ, 14), tQ = round(BI x WQ + BQ x WR, 14)
  - x[b+i] = A + t, x[b+i+h] = A - t

  The twiddles W32(q) = WR + j WQ for q = 0 to 15 are
  (16384, 0), (16069, -3196), (15137, -6270), (13623, -9102), (11585, -11585),
  (9102, -13623), (6270, -15137), (3196, -16069), (0, -16384),
  (-3196, -16069), (-6270, -15137), (-9102, -13623), (-11585, -11585),
  (-13623, -9102), (-15137, -6270), (-16069, -3196)
  (round(16384 cos(2 pi q / 32)) and -round(16384 sin(2 pi q / 32))).
  Twiddles 0 and 8 (1 and -j) give exactly B and -jB, so stages 0 and 1 need
  no multiplier.

* bin m = round(x[m], 5), in natural order, 16 bits.

Every sample y is at most 32,767 in magnitude and the window sums to 524,287, so
no intermediate value reaches 2^20 and the final result always fits 16 bits. The
transform therefore needs 21 signed bits and no saturation. The spectrum flag is
the OR of the saturation bits of the stream's 32 entries, so it is known before
the first beat leaves and is the same on all eight beats of a spectrum that no
core reset cuts.

Status beats
~~~~~~~~~~~~

Every configuration beat is answered by one status beat. The beat travels behind
the closes of every earlier packet, and the status beat is formed when the
background stage has finished with all of them. Its counters are therefore exact
for all earlier packets. The layout is in the interface specification.

Counters
~~~~~~~~

All counters are cleared by a core reset and wrap.

.. list-table::
   :header-rows: 1

   * - counter
     - bits
     - counts
   * - packets
     - 16
     - CSI packets ended (by tlast or by a configuration beat)
   * - hops
     - 16
     - hops closed, with or without spectra
   * - tone drops
     - 16
     - tones at t >= 64G
   * - format errors
     - 16
     - CSI beats with reserved bits set, CSI packets cut by a configuration
       beat, configuration beats without tlast
   * - saturations
     - 16
     - entries with the saturation bit set
   * - spectrum drops
     - 8
     - spectra dropped at the FIFO write side while the fabric side is in reset
       or the FIFO is cleared; spectra emptied from the FIFO and the one cut on
       m_spec are not counted

Flow control and stall rules
----------------------------

The engine accepts a beat every cycle in the rated case, which is a CSI packet
every 1,000 core cycles or more, first beat to first beat, of 1 to 996 tones at
any G, with H of 4 or more and m_spec_tready high. The latency and hop-time
figures are judged in the rated case. The rules act on the beat offered at the
port, so s_csi_tready depends on that beat's s_csi_tlast and s_csi_tuser in the
same cycle. s_csi_tready is low only in these cases:

#. The core is in reset, the reset synchronizer's second stage is low, or it is
   the first cycle after the third stage releases. s_csi_tready can rise in the
   second cycle, so a beat offered in the first cycle is taken in the second.
#. The close queue is full (six entries).
#. The beat ends a packet (tlast, or a configuration beat that would end a CSI
   packet) while the zero runs of two earlier packets are still open, or while
   another packet end is still buffered at the port.
#. The beat is the first beat of a CSI packet whose slot is still in the window of
   a hop that has closed or is armed but whose pass has not read all its entries
   (packet M waits while M > N + 4 for the oldest such hop N).
#. The beat is a configuration beat and a status beat is pending. A status beat
   is pending from the acceptance of its configuration beat until it has left
   on m_spec, so at most one configuration beat is accepted while m_spec_tready
   is low.

The background SRAM has one port. Each stream update costs one read and one
write, so a group close (three streams) takes six port cycles and G >= 8 keeps
the port at 75% or less. A packet shorter than 64G closes its remaining groups
at once with a zero run. Its last close carries the start group, and a run
counter makes the zero closes in group order. The close queue holds up to six
real closes, and the background keeps two zero runs, an older and a newer.

The next packet's closes, and then its own zero run, go ahead of the older run
for every group below the run's current group, because those streams have
already had their zero close. At that group they wait. Every stream is
therefore updated in packet order, and at most two packets write the history at
a time. Each history packer keeps an open word, and each bank a commit record,
per sequence parity, so the two packets never share one. A queue entry of a
third packet waits until the older run ends, and while it waits the background
serves the older run first. A packet without a zero run closes group 63, so no
later entry can pass a run through it.

At 1,000-cycle spacing the zero run of a 996-tone packet (32 groups and 192 port
cycles at G = 32, 48 groups and 288 port cycles at G = 64) ends long before the
next packet does, and the closes of a short final packet go ahead of it. No beat
waits, and the hop's first entries are written at once. A packet end waits only
while two zero runs are open (rule 3), which bounds the backlog at two runs
(126 groups, 756 port cycles). While a packet end waits, the newer run and
the head of the close queue wait too, so the older run is served alone. One-beat packets back to back are
therefore held at their tlast until the older run ends, at most one run (384
port cycles) plus the few cycles from the background to the port.

The lanes arm for the hop that will close at packet N once they are free and
packet N-1 has begun, provided N is known to close a hop with spectra. Every read
waits until its entry has been written into the bank, so only the last read of
each stream waits on packet N. An armed pass is cancelled when, before packet
N's first beat, a configuration beat causes a restart, or changes H while packet
N would start a new hop. Nothing of a cancelled pass has left the lanes.

Budgets at LANES = 2 (core cycles):

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - transform pass, 96 streams x 32 entries per lane
     - 3,072
   * - hop time when the final packet is at most G tones
     - about 3,180 of 3,200
   * - hop time when the final packet has 996 tones
     - about 2,200 (2,460 at G = 64)
   * - latency when the final packet is at most G tones: input and
       accumulation 9, queue order behind the previous packet's last closes up
       to 9, background 6, word write and read 6, lane 18, staging and FIFO
       crossing about 10
     - about 57 of 60
   * - latency when the final packet has 996 tones
     - about -880 to -940
   * - output load, 16 beats per 32 core cycles against 750 Mbeat/s
     - 73%

The bench's workload runs the rated case at G = 8, 16, 32 and 64, each with
three hops of 996, 996, 996 and N tones (N = 1, G, 242 and 996), and reports
the worst of each figure with its case. On commit b5b6144 (run bench-b5b6144)
the worst hop time was 3,175 cycles (G = 32, N = 32), the worst latency 53
cycles (G = 64, N = 64) and the input stall 0.

latency_cycles is the core cycle of the hop's first m_spec beat minus that of
the hop's last s_csi beat, and may be negative. hop_cycles runs from the same
s_csi beat to the hop's last spectrum beat. Both assume m_spec_tready high. An
m_spec beat counts in the core cycle of the last core_clk edge at or before the
fabric_clk edge that transfers it.

Resets and clock domains
------------------------

Each reset pin goes through a plain three-stage synchronizer in its own domain.
The second stage clears the port's handshake output (s_csi_tready or
m_spec_tvalid) as soon as it falls, that is after the second clock edge that
samples the pin low, and the third stage drives the synchronous reset of all
other logic of that domain, which acts at the next edge. The ready output stays low until the third stage has released, so no
transfer is accepted or offered while the logic behind the port is in reset.
The clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - core_rst_n
     - 8 core_clk cycles
     - settings, counters, sequence and slot counters, fill count, hop state,
       close queue, lanes, the FIFO write side; s_csi_tready low
   * - fabric_rst_n
     - 8 fabric_clk cycles
     - the FIFO read side and the output register; m_spec_tvalid low

After a core reset the engine accepts and discards CSI beats up to and including
the first beat with tlast, because the modem does not share this reset and may
be in mid-packet. A configuration beat ends the discarding and is processed
normally. Discarded beats are not counted.

The FIFO is the only data crossing. Its Gray pointers and the clear handshake
cross through two-stage synchronizers. A reset of either domain empties the FIFO
by request and acknowledge, never by moving a pointer that the other side is
reading: the reset side raises its clear request, the live side stops using the
crossed pointer and acknowledges, both sides clear their pointers, and the live
side resumes once the cleared value has crossed. The reset side holds its clear
state until the acknowledge returns, so the minimum lengths above need not cover
the round trip.

While the fabric side is in reset or the FIFO is being cleared, spectra reaching
the FIFO's write side are dropped whole and counted, and a spectrum partly
written before the clear is dropped too. Writing resumes at the first beat of a
spectrum. A status beat stays in the core until it has left on m_spec, and is
written again after a fabric reset. If the core resets after the fabric side has
begun a spectrum, the fabric side completes that spectrum with zero data, the
same stream and hop number, and the flag bit set.

Microarchitecture
-----------------

Data moves from the south-west corner up through the input and product units,
across the north edge through the banks, and down to the south-east corner.
One module per file; SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - csi_rx
     - input register and skid buffer, beat decode, tready
   * - mse_control
     - settings, configuration parser, packet framing, sequence and slot
       counters, hop and fill counts, arming, stall rules, counters, status
       beats
   * - conj_lane (3)
     - reference select, product on mantissas, exponent alignment, group
       accumulation
   * - background
     - close queue with zero-run counter, average read, update and write back,
       quantization to the history format
   * - history
     - one packer per pair, six bank wrappers each with a two-word write buffer,
       read select, write commit counts
   * - hop_scheduler
     - hop queue, pass control, stream order, read addresses, entry interlock,
       lane stall
   * - doppler_lane (LANES)
     - input skid, window ROM and multiply, single-path delay feedback
       transform, rounding, beat packing, spectrum staging
   * - spectrum_tx
     - lane arbiter, status insertion and retention, asynchronous FIFO with
       clear handshake, output register, cut-spectrum completion
   * - wrappers
     - clock_gate (ICGx1 with scan_en as test enable), sync_2ff, reset_sync,
       bank and background SRAM wrappers

The conj lanes and the background stage keep their settings with each packet.
The history's per-bank commit count (packet sequence number and number of groups
of that packet in the SRAM) is the read interlock. When a bank's write buffer is
full, every lane skips a read for one cycle and the write goes in. At LANES = 2
the two lanes always read different banks, because consecutive streams in write
order belong to different pairs.

Each lane has a staging buffer of 12 beats. When it is full the lane pipeline
stops, and reads stop while any lane's input skid could overflow, so
back-pressure on m_spec reaches the reads without loss. The buffer's read
pointer is registered in eight copies, one per 16 bits of the beat, beside
the counter that selects the user and last bits. This is an RTL change after
the freeze: on r14's sign-off report the single pointer drove all 145 bits
of the beat multiplexer through four buffers in series and set the worst
setup path.

Floorplan
---------

The outline is 1.7:1 with the long side south, sized at 52% utilization of the
first synthesis, and fixed at RTL freeze. The RTL is frozen at commit 10d7708.
Its netlist (16,371 um2 of cells and 9,129 um2 of SRAMs) gives a core of
288.738 x 169.830 um and, with margins of four rows, a die of
292.410 x 171.990 um (50,291.6 um2). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and may take the starting
utilization up to 53% (the floorplan check's bound). The RTL of b5b6144, with
the port-fault and packet-end mends, starts at 52.4% (25,706 um2 on r18). The six history banks stand in a row
flush with the north edge as three facing pairs, one pair per conj lane pair,
with the pair's packer, write buffers and read select in the channel between.
The background SRAM sits on the west side above the conj lanes. The Doppler
lanes lie below the banks, spectrum_tx and the fabric domain in the south-east
corner, csi_rx and the conj lanes in the south-west.

Both streams use the south edge in the modem team's order, which the pin script
writes out. Clocks, resets and scan use the west edge. Signals route on M1 to M7
and the power grid uses M8 and M9 straps. Single-column via stacks join each
M9 strap to every M2 rail and SRAM M4 supply pin of its net that it crosses.
The flow draws them as plain rectangles sized to the kit's enclosure, area
and spacing rules; a stack jogs on M5 to a free M6 track and on M7 to a
landing clear of the other supply's M8 strap. The first stage of each reset
synchronizer is placed beside its second stage, in the domain that it serves,
so that the port's wire and not the synchronizer spans the distance.

One M7 track in four and one M6 track in eight are reserved for SoC routing,
every cell with five or more signal pins gets one site of padding on each side,
and clock nets above the leaf buffers use M6 and M7 only. The three rules are
derived from the kit when the flow runs.

A trunk net may still use M1 to M5 for pin access, which we take to be the
via stack from the pin up to M6 and the landing shapes that the stack needs.
Cell pins are on M1 and SRAM clock pins on M4. Each via of the stack stands on
a track of both its layers, so each landing on M2 to M5 runs from the via below
to the next via up, which sits on a track of the layer above (36 nm on M3,
48 nm on M4 and M5, 64 nm on M6). The nearest of those tracks may be reserved,
hold a supply pad or carry another trunk, so we allow the via above to reach the
third track, plus the extensions of the two vias along the landing (14 to
27 nm each in the kit's default vias). Summed over the horizontal landings
(M2, M4) and the vertical ones (M3, M5), pin access is the pin's box grown by
0.323 um in x and 0.417 um in y. The yield-rules script derives these reaches
from the technology LEF when it runs, and counts every trunk wire below M6
outside them.

Each such wire is counted under one of four causes:

* an M5 step between M6 tracks (a wire on M5 whose vias all go up to M6),
  where the trunk leaves an M6 track that a supply pad or another net blocks
  and the M7 track above is reserved or taken by a supply column,
* a landing jog of a pin's via stack (vias below and above), where the stack
  walks along M2 or M4 to a free column of tracks,
* a run within 10 um of a pin, and
* a run more than 10 um from any pin of the net.

The route stage therefore routes the trunk nets before every other net
(flow/trunk_stage.tcl). The detailed router has no layer range for one net:
left to itself it takes a trunk net down to M2 to M5 wherever its cost says
so, even inside the window of another trunk pin, and on a routed database it
moves trunks that nothing touched (runs/trunk-trials.rst). The stage takes
the pins of every other net off the route, closes M2 to M5 outside the
pin-access windows of the nets that it routes, and routes the trunk nets in
groups, so that no net of a group has a window that touches a window or a
guide of another net of the same group. Each group routes in an OpenROAD
process of its own with the groups before it held. A net that leaves a
violation or a wire outside its own windows is routed again in a second
pass, with every other trunk net held. The routed trunk nets are held with
wire type FIXED, which the detailed router and the incremental global route
leave alone and which extraction and LVS read as before. The detailed route
stage compares every trunk shape before and after, and stops if one moved.
When the ECO changes a trunk net (a late leaf buffer on it), the net loses
its wiring and the same stage routes it again on the ECO's database, before
the ECO's detailed route. On development run dev16 the trunk stayed as the
stage drew it through the detailed route, the ECO and the final stage, with
no trunk wire below M6 outside pin access on the final database, and the
sign-off found one M5 corner spacing between two trunk nets
(runs/dev16.rst), which the router does not see even against FIXED wiring.
A trunk rule check therefore follows the stage (flow/trunk_check.tcl): the
router's rule check over the trunk wiring, each marker on a trunk net
checked again in a box around it, and the net with fewer pins of each
confirmed marker routed again by the stage's rule with an obstruction on
the marker; the ECO's trunk route is checked on its nets' boxes the same
way. On the clean run r16 the check confirmed that same corner spacing and
removed it, and the final database has no trunk wire below M6 outside pin
access, with the sign-off passing (runs/r16.rst).

The clock trees are built from the west-edge roots with SLVT BUFx12 buffers and
leaf clusters of up to 30 registers within 60 um. The SRAM clock pins are taken
off before the tree is built and each gets a leaf buffer of its own afterwards.
The builder places the buffers of a gated clock's subtree at the branch points of
its own H-tree, so a leaf buffer that stands more than 10 um from the middle of
its registers is moved there before timing repair.

The limits on core_clk are 80 ps of skew and 350 ps of insertion delay at the
slow corner. We design the tree to 70 ps and 335 ps. The 15 ps of insertion
margin is the largest difference that we have seen between the arrival that
the global route's estimate gives for one change of the tree and the arrival
once routed (13.9 ps, when a delay buffer was taken out of r8's tree), and the
10 ps of skew margin covers the same effect on the earliest sinks, which move
less. A rebuild of the same scripts repeats the tree exactly (run r11), so the
margin is for a change of the netlist or the tree and not for the tools.

Two groups of sinks set the insertion delay. The ungated register tree
reaches most of its 5,140 sinks at 280 to 300 ps, and the gated tree its
15,126 sinks at 282 to 347 ps on r10, the latest behind the slot gates of
the Doppler lanes' transform stages and behind the long wires to the
north-east corner (history bank 5's SRAM and read registers). Upsizing
single trunk buffers moved the latest sink by 1.6 ps at most, because many
branches end within a few ps of it, so the margin has to come from the
structure of the top of the tree. The global-route stage therefore refines
the balanced tree (flow/clock_refine.tcl, trials on r11's and r13's trees
with ``make clock-trial``, runs/clock-trials.rst):

* slow loads of the north-east corner move to nearer ungated nets of the
  tree for clock gates,
* drivers of slow nets move to the middle of their loads or take BUFx24,
* gated subtree roots move beside their gates,
* delay buffers come out where the sinks near the latest come earlier,
* the slowest buffers ahead of the latest sinks try BUFx24 one at a time,
  and
* leaf buffers over the earliest sinks take the RVT cell of the same size
  until the spread on the estimate is within 67 ps, 3 ps under the skew
  target.

Each change stays only where the arrivals read again after an incremental
global route show its gain. On r14, whose trunk the detailed router
routed like any other net, extraction read the routed tree 16.3 ps below
the global route's estimate at the earliest sinks and 16.9 ps at the
latest, and the tree met both design targets (329.5 ps and 66.4 ps). With
the trunk routed first and held on M6 and M7, extraction reads it further
below the estimate: 26.0 ps at the earliest sinks and 22.5 ps at the latest
on r15 and r16, whose stage ended at 292.3 to 359.3 ps on the estimate
(the RTL with the read pointer's copies). r16's routed tree reads 336.8 ps
of insertion delay and 70.5 ps of skew (clock report), so the limits are
met with 13.2 ps and 9.5 ps to spare, and the design targets are missed by
1.8 ps and 0.5 ps. The latest sink is ``u_staging/g_entry[5].data[7]`` of
lane 0, behind the entry's clock gate (262.0 ps) and three BUFx12 levels
of its gated tree (scripts/clock_path.tcl, analysis-r16). To meet 335 ps
the stage would have to end at about 357 ps on the estimate (335 ps plus
the 22.5 ps offset), and since the earliest sinks fall 3.5 ps further than
the latest, extraction widens the spread by that much; the stage does not
yet aim at these offsets. The margin of 15 ps between the insertion
target and the limit is still the measure for one change of the tree; the
limit is met with 13.2 ps to spare.

The ECO reads the tree again on the extracted routes and moves late sinks
earlier where the routed figures still miss (flow/eco_clock.tcl). Every
clock gate with a sink at or over 347 ps behind it takes the SLVT cell of
the same size and layout (34 ps into 5.8 fF at the slow corner, against
52 ps in RVT). The swap moves no cell and routes no net again. While the
latest sink is still at or over 347 ps, the single-load delay buffer
nearest the sinks on its clock path comes out, provided that the spread,
read with the sinks behind it earlier by the buffer's delay, stays within
75 ps. The trunk stage's rule then routes the joined trunk net. On r18's
global route, the gates in SLVT read the gated sinks' latest 14 ps earlier
on the estimate, and one delay buffer taken out read the other sinks' 18 ps
earlier (clock-probe-r18, runs/r18.rst).

Routed figures of one commit are not repeated exactly on another machine.
A clean rebuild of 5a4f26f (the flow of r14) on another machine of 15
cores repeated every figure up to global routing, but after detailed
routing its setup slack differed from r14's by 5.9 ps (+3.4 against
+9.3 ps) and its trunk wires below M6 by 14 (2,373 against 2,387). We
therefore aim the worst setup slack at about twice that difference, 12 ps
or more. The ECO repairs setup on its own extraction up to a 12 ps margin
(flow/eco.tcl); before, it repaired only to zero. The global-route stage's
repair still aims at zero on the estimate. On r16 the ECO's repair ended at
+13.3 ps on its estimate and the routed result read +11.3 ps at sign-off,
0.7 ps under the aim and 5.4 ps over the rebuild difference. r15 and r16,
two clean builds of the same scripts in two clones on the same kind of
machine, gave the same figures, run times aside, at every stage that both
reached (r15 had no sign-off).

Test
----

Full scan with 16 chains, each within one clock domain, so no lockup latch is
needed. Clock gates take scan_en as their test enable. No chain ends on a
synchronizer's first stage. Scan ports stand in the RTL (scan_out driven low)
and are stitched by location after placement. After the clock tree is built,
the registers between each chain's ends are reordered so that neighbours share
a leaf clock net where they can, which keeps most shift paths free of hold
buffers.
