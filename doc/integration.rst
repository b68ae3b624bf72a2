Integration notes
=================

``mse`` is one flat hardened block, 292.410 x 171.990 um (die), with its seven
SRAMs inside. These notes are for the SoC floorplan and timing owners.

Every figure in these notes is of run r16, the run of release 1.1: commit
b4fc87f by ``make signoff`` from an empty build folder in a fresh clone
(runs/r16.rst), unless a row names another source. Figures marked "script"
come from ``make integration-figures FLOW_RUN=r16``
(scripts/integration_figures.tcl), which reads the run's final database, SPEF
and SDC, times one corner per OpenROAD session and writes
build/integration-r16/integration_figures_r16.txt. Release 1.0's notes
(run r12) are in the history of this file at commit 0bf0af2.
It takes about four minutes on two threads.

Views
-----

``make views FLOW_RUN=NAME`` writes the hand-off views of a run to
build/NAME/views. Each timing model is written in an OpenROAD session with
only its own corner loaded, because with both corners loaded the fast model
took the slow clock-to-output and hid hold misses at the top.

write_timing_model alone gives a model that leaves out the 5% derates, keeps
only the longest clock-to-output of each output and counts the clock latency
into the resets' and scan_en's bounded arcs. On r10 that made the model up to
33 ps optimistic at the inputs and 150 ps optimistic for hold at s_csi_tready.
The raw model is therefore fitted to the block. The block's port paths are
timed on the final database with its own SDC and SPEF
(scripts/views_block.tcl), the raw model is timed in a small top with the
hand-off SDC, both at the SDC's 10 fF output load and at each load of the
model's output tables up to 92 fF, and scripts/views_model.py moves each arc
by the difference of the two slacks, interpolated between those loads. Setup
differences go into the max model (mse_slow.lib, mse_fast.lib) and hold
differences into the min model (mse_slow_min.lib, mse_fast_min.lib), which
carries the shortest clock-to-output. A top reads both for each corner:

.. code-block:: tcl

   read_liberty -corner slow -max mse_slow.lib
   read_liberty -corner slow -min mse_slow_min.lib

The fit holds for the hand-off SDC's BUFx4 input drivers, with the hand-off
SDC's derates applied to the model's arcs. The constraint arcs are scalars, so
a top that drives the inputs with a much slower slew sees setup and hold
figures that the model does not follow. Output loads above 92 fF are
extrapolated along the last segment of the fit. The scan_out port nets are
long inside the block: at 80 fF the slow corner's clock-to-output of
scan_out grows by several hundred ps, which the model now carries.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - mse.gds
     - the final layout, filler and taps included
   * - mse.lef
     - abstract (pins on M4, M5 and M9; obstructions over every occupied
       layer except the reserved M6 and M7 tracks)
   * - mse_slow.lib, mse_fast.lib
     - max timing models at the slow and fast corners, from extracted
       parasitics, fitted to the block's setup timing at its ports
   * - mse_slow_min.lib, mse_fast_min.lib
     - min timing models, fitted to the block's hold timing at its ports
   * - fit/
     - the raw models, both sets of port figures and the fit's table of
       differences (fit_slow.txt, fit_fast.txt)
   * - mse.v, mse.spef
     - final netlist and its parasitics, for flat timing at the top
   * - mse.sdc, mse_model.sdc
     - the block's constraints, and the copy without set_driving_cell that the
       models were written from
   * - mse_handoff_slow.sdc, mse_handoff_fast.sdc
     - port constraints for the SoC, one file per corner, every port delay a
       number with a comment naming the clock arrival it counts from; they
       read in a plain OpenSTA session with nothing sourced
   * - status.txt
     - the sign-off verdict and the three yield-rule counts of the same
       database, written by scripts/views_status.py from the checks' own
       reports

``make views`` then runs the view check (scripts/views_check.tcl). It places
the abstract in a small top, compares its pins with the netlist and with the
pin plan, routes six top nets across the block on reserved M6 and M7 tracks,
and times the port paths with each model against the block's own timing of
the same paths. ``make views-bad`` runs it on three damaged abstracts (a pin
off its edge, a reserved track closed, openings one wire wide), each of which
it catches.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south, from the south-west corner toward the middle
     - M5
     - s_csi_tdata[127:0], s_csi_tvalid, s_csi_tlast, s_csi_tuser, s_csi_tready
   * - south, from the south-east corner toward the middle
     - M5
     - m_spec_tdata[127:0], m_spec_tvalid, m_spec_tlast, m_spec_tuser[15:0],
       m_spec_tready
   * - west, middle of the logic strip below the SRAM row
     - M4
     - scan_in[15:0], scan_en, core_rst_n, core_clk, fabric_clk, fabric_rst_n,
       scan_out[15:0]
   * - whole area
     - M9
     - VDD and VSS straps (see Power)

Clocks and port budgets
-----------------------

core_clk runs at 909 ps and fabric_clk at 1,333 ps. The two are asynchronous.
The port budgets count from the clock arrival at the block's port registers,
so the top must deliver each clock to the block's pin that much earlier than
to its own registers on the same interface. The run's SDC gives each budget
relative to the clock pin of one reference register, which the constraints
pick at the mean clock arrival (at_mean_arrival in constraints/mse_func.sdc).

.. list-table:: Port budgets (external delay, relative to the reference register's clock arrival)
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - s_csi_tdata, s_csi_tvalid, s_csi_tlast, s_csi_tuser (in)
     - core_clk
     - 320 ps outside, minimum 0
   * - s_csi_tready (out)
     - core_clk
     - 360 ps outside, minimum 0
   * - m_spec_* (out), m_spec_tready (in)
     - fabric_clk
     - 600 ps outside, minimum 0
   * - scan_in[14:0], scan_out[14:0]
     - core_clk
     - 320 ps in, 360 ps out
   * - scan_in[15], scan_out[15]
     - fabric_clk
     - 600 ps
   * - core_rst_n, fabric_rst_n
     - none
     - synchronized inside; at most 800 ps to the first stage

Inputs are timed with a BUFx4 driver and outputs with a 10 fF load. A port
register captures from an input port or launches to an output port on a timed
path. The arrivals below count from the block's clock pin, with the driver
model on the clock port included. The earliest is the early (hold) arrival and the latest
the late (setup) arrival, both with the 5% derates.

.. list-table:: Clock arrival at the port registers (r16, script)
   :header-rows: 1

   * - clock
     - port registers
     - corner
     - earliest
     - latest
     - reference register
   * - core_clk
     - 252
     - slow
     - 275.6 ps
     - 350.1 ps
     - 330.7 ps
   * - core_clk
     - 252
     - fast
     - 179.0 ps
     - 229.6 ps
     - 215.2 ps
   * - fabric_clk
     - 158
     - slow
     - 187.1 ps
     - 227.4 ps
     - 227.4 ps
   * - fabric_clk
     - 158
     - fast
     - 125.4 ps
     - 154.8 ps
     - 154.8 ps

Sign-off reports the mean clock arrival at the port registers in its own
terms (r16): core_clk 309 ps slow, 239 ps typical and 202 ps fast, fabric_clk
214 ps, 169 ps and 144 ps. Port-register skew is 21.3 ps at the slow corner
against 45.5 ps allowed (sign-off).

The 172 clock gates are ICGx1_ASAP7_75t_R in the RTL. The flow gives them the
SLVT cell of the same layout (ICGx1_ASAP7_75t_SL) before global routing, to
bring the gated registers' clocks earlier, so the netlist in the views names
the SLVT cell.

CSI ready path
--------------

s_csi_tready depends combinationally on the offered beat's s_csi_tlast and
s_csi_tuser, as the interface specification states. It does not depend on
s_csi_tvalid, and the timer finds no path from s_csi_tvalid to s_csi_tready,
constrained or not. The SoC's 320 ps before the block, the arc and its
360 ps after the block must fit one 909 ps core cycle. The arc below is taken
from pin to pin, so the driver into s_csi_tlast belongs to the 320 ps.

.. list-table:: s_csi arc to s_csi_tready (r16, script)
   :header-rows: 1

   * - from
     - corner
     - arc, late
     - arc, early
     - margin in the cycle
     - setup slack
     - hold slack
   * - s_csi_tlast
     - slow
     - 179.0 ps
     - 144.6 ps
     - 50.0 ps
     - 23.0 ps
     - 136.6 ps
   * - s_csi_tuser
     - slow
     - 185.3 ps
     - 139.0 ps
     - 43.7 ps
     - 16.7 ps
     - 131.0 ps
   * - s_csi_tlast
     - fast
     - 96.7 ps
     - 79.5 ps
     - 132.3 ps
     - 105.3 ps
     - 71.5 ps
   * - s_csi_tuser
     - fast
     - 103.1 ps
     - 79.1 ps
     - 125.9 ps
     - 98.9 ps
     - 71.1 ps

The margin is 909 ps less 320 ps, the late arc and 360 ps. The setup slack is
smaller because the timer also takes off the 27 ps setup uncertainty and
applies the derates. At the slow corner the top can therefore exceed its
320 ps and 360 ps by at most 16 ps together before the arc fails setup.

Resets
------

Each reset pin is sampled by a three-stage synchronizer in its own domain, so
the block sees both edges synchronously. The clocks must run during a reset. The minimum lengths are the specification's (motion engine plan,
section Resets and clock domains).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - held low meanwhile
   * - core_rst_n
     - 8 core_clk cycles
     - s_csi_tready
   * - fabric_rst_n
     - 8 fabric_clk cycles
     - m_spec_tvalid

After a core reset the block accepts and discards CSI beats up to and
including the first beat with s_csi_tlast, because the modem does not share
this reset.

Power
-----

VDD and VSS come in on M9 straps that run over the full height of the block,
every one a pin. M8 straps join them across the core, and single-column via
stacks reach the M1 and M2 cell rails and the SRAMs' M4 pins. Below M8 there
are no supply straps, only the rails and the stacks. Positions are strap
centres from the die origin.

.. list-table:: Supply straps (r16, script)
   :header-rows: 1

   * - net
     - layer
     - direction
     - count
     - width
     - same-net pitch
     - first, last
   * - VDD
     - M9
     - vertical
     - 47
     - 1.600 um
     - 6.144 um
     - x = 5.936 um, 288.560 um
   * - VSS
     - M9
     - vertical
     - 47
     - 1.600 um
     - 6.144 um
     - x = 2.864 um, 285.488 um
   * - VDD
     - M8
     - horizontal
     - 14
     - 1.600 um
     - 12.000 um
     - y = 4.880 um, 160.880 um
   * - VSS
     - M8
     - horizontal
     - 14
     - 1.600 um
     - 12.000 um
     - y = 8.080 um, 164.080 um
   * - VDD, VSS
     - M1, M2
     - horizontal rails
     - 315 each
     - 0.018 um
     - 0.540 um
     - one rail per cell row edge

Every M9 strap is a pin of its net: 47 VDD pin shapes (28 of 1.600 x
169.879 um and 19 of 1.600 x 169.848 um) and 47 VSS pin shapes of 1.600 x
169.879 um.

Sign-off's static IR drop is 1.00% (6.99 mV) on VSS and 0.83% (5.78 mV) on
VDD, with the supplies ideal
at every M9 pin shape and the SRAMs at 4 mW per history bank and 2.5 mW for
the background SRAM. The requirement allows 2.5% per rail in all, and the
drops of the block and of the SoC grid above it add. The SoC grid must
therefore keep its own drop to the block's M9 pins within 1.50% on VSS and
1.67% on VDD.

Routing over the block
----------------------

One M7 track in four and one M6 track in eight are kept free of every shape
inside the block for SoC routing across it. Each is an obstruction of one wire
width (0.032 um) from die edge to die edge in the database, on the layer's own
track grid, and no shape of the block comes within 0.048 um of a track's
centre. The abstract LEF obstructs every other layer over the whole block, and
M6 and M7 everywhere except on these tracks. Each opening spans the track's
whole keep-out (0.096 um), and the M6 and M7 obstructions carry DESIGNRULEWIDTH
0.032, so a top wire of the layer's own width meets no spacing rule of wide
shapes there. An abstract with openings of one wire width made a top router
send every crossing net round the block, and the view check now fails on it.
OpenROAD's global router merges all obstructions of a block on one layer into
one box, so an OpenROAD top must enter the M6 and M7 obstructions as top-level
blockages for global routing, as the view check does.

.. list-table:: Reserved tracks (r16, script)
   :header-rows: 1

   * - layer
     - direction
     - reserved
     - centres
   * - M7
     - vertical
     - 1,142 of 4,569 tracks
     - x = 0.208 um + k x 0.256 um, k = 0 to 1,141
   * - M6
     - horizontal
     - 335 of 2,687 tracks
     - y = 0.464 um + k x 0.512 um, k = 0 to 334

Yield rule counts
-----------------

.. list-table:: Own yield-rule check on r16's routed database
   :header-rows: 1

   * - rule
     - count
   * - shapes on reserved M6 and M7 tracks
     - 0
   * - unpadded cells with five or more signal pins
     - 0 of 34,559
   * - clock trunk wiring below M6 outside pin access
     - 0 wires on 752 trunk nets

Pin access is the via stack from a pin up to M6 and its landings, which the
specification bounds by the pin's box grown by 0.323 um in x and 0.417 um in
y. The route stage routes the 752 trunk nets first and holds them, so above
pin access the trunk runs on M6 and M7 only (plan, Floorplan).

Test
----

Sixteen scan chains share scan_en, each within one clock domain. Shift mode
runs at 100 MHz on both clocks. The chains were traced in the database from
each scan_in through buffers, inverters and SI pins to its scan_out. Chains 0
to 14 return their pattern inverted, because SDFH has only QN, and chain 15
returns it as shifted in.

.. list-table:: Scan chains (r16, script)
   :header-rows: 1

   * - chains
     - clock
     - registers each
   * - 0 to 13
     - core_clk
     - 1,355
   * - 14
     - core_clk
     - 1,353
   * - 15
     - fabric_clk
     - 494

The 16 chains hold 20,817 scan registers.

Open items at hand-off
----------------------

- core_clk insertion delay is 336.8 ps at the slow corner against 350 ps
  (own clock report), 13.2 ps to spare, and skew 70.5 ps against 80 ps.
  The specification's design targets of 335 ps and 70 ps are missed by
  1.8 ps and 0.5 ps.
- The s_csi arc leaves 43.7 ps of the core cycle at the slow corner, and
  the timer's setup slack on it is 16.7 ps (s_csi_tuser).
- The timing models follow the block's port timing within the view check's
  10 ps at 10 fF and 40 fF on both corners; the largest difference is 8.6 ps,
  on scan_out at 40 fF at both corners (view check of r16).
- The SoC grid's share of the IR-drop limit (1.50% on VSS) has not been
  checked at the top.
- The views have not been read into an SoC-level run.
