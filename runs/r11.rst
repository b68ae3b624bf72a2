r11: clean rebuild
==================

r10 was put together from r7's placement, r8's clock tree and r9's detailed
route, each made by an earlier commit of the flow, so no run of the current
scripts had reached GDS from an empty build folder. Run r11 is that run: a
fresh clone of commit b30be55 (the locked limits copied, flow as at r10), its
build folder a new empty folder, and ``make signoff FLOW_RUN=r11`` on 8
threads, started at the beginning of the session.

.. image:: r11/units.png

The routed block of r11, cells coloured by unit, with the pin strips
(``make unit-image FLOW_RUN=r11``).

.. image:: r11/layout.png

The routed block of r11 (``make image FLOW_RUN=r11``).

Result
------

Every stage's database came out identical to the run it had been assembled
from (MD5 of the saved databases):

.. list-table::
   :header-rows: 1

   * - database
     - r11 against
     - result
   * - 3_place.odb
     - r7
     - identical
   * - 4_cts.odb
     - r8
     - identical
   * - 5_1_grt.odb
     - r9 and r10
     - differs in its bytes; every FLW line, the repair lines and all metrics
       of the stage are the same, and the detailed route from it is identical
   * - 5_2_route.odb
     - r9 and r10
     - identical
   * - 5_route_pre_eco.odb, 5_route.odb
     - r10
     - identical
   * - 6_final.odb
     - r10
     - identical

The ECO printed r10's lines (six leaf buffers to BUFx16f, 23 cells added or
changed), and the clock report, yield rules and scan shift read the same
figures as on r10. The flow therefore needs no file outside the repository and
no earlier run, and r10's figures are the design's own. A global-route
database that differs in its bytes between runs of the same scripts was also
seen by a scratch comparison of the clock scripts (two runs of the old
scripts); we did not trace which part of it varies.

The first try of the detailed route was killed by the kernel for memory
(``Out of memory: Killed process ... (openroad.bin)``, at 20% of the first
iteration) while two trunk trials of 14 GB each ran beside it. It was started
again from the saved global route with the same command; from then on only one
large job ran beside it.

Sign-off
--------

``signoff run signoff/mse.toml -D run=r11`` (inside ``make signoff``)::

    SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals r10's except the RTL simulation's run time:

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - setup slack, slow corner (func and shift)
     - +14.2 ps
     - +14.2 ps
   * - hold slack, fast corner
     - +5.0 ps
     - +5.0 ps
   * - port-register skew
     - 29.3 ps
     - 29.3 ps
   * - clock-pin slew (typical)
     - 47.3 ps
     - 47.3 ps
   * - IR drop
     - 0.79% (5.56 mV)
     - 0.79% (5.56 mV)
   * - power on the workload
     - 88.9 mW
     - 88.9 mW
   * - placed cells, cell area
     - 127,590, 18,863 um2
     - 127,590, 18,863 um2
   * - DRC (108 of 540 windows), router violations
     - 0, 0
     - 0, 0
   * - coverage, mutants
     - 99.8% / 99.8%, 90% / 90%
     - 99.8% / 99.8%, 90% / 90%

The own checks (``make checks`` of b30be55) stopped after the yield rules,
because make stops at the first target that fails: they read 929 trunk wires
beyond 1 um of a pin (the old pin-access rule), 0 shapes on reserved tracks
and 0 unpadded cells. The remaining checks were run with ``make -k checks
FLOW_RUN=r11`` in the same clone, and the signoff target now runs them all
whatever misses (``make -k``):

.. code-block:: text

   SCAN SHIFT: all 16 chains shift, every scan register on a chain
   FOUR STATE: all control outputs known
   PASS core_clk skew                  71.4 ps (target at most 80 ps)
   PASS core_clk insertion delay       348.7 ps (target at most 350 ps)
   CLOCK REPORT: all targets met

The yield-rules script of this commit, with pin access derived from the
technology LEF, reads 2,408 trunk wires (1,089.1 um) on r11's final database
(runs record "Clock trunk wiring below M6").

Times
-----

On 8 threads, with other jobs beside it (so longer than alone): synthesis
6.6 min, floorplan 3.8, placement 24.7, clock tree 15.0, global route 28.2,
detailed route 45.6 (second try), ECO 15.8 for its router, final report and
GDS 18.5, sign-off 47 (with the local CI test beside it). ``make signoff`` took
142 minutes from the restart of the detailed route; the own checks 20 more.
