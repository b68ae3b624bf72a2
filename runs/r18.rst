r18: layout of the port-fault and packet-end mends
==================================================

Run r18 is ``make final FLOW_RUN=r18 FLOW_THREADS=12`` in a fresh clone of
b5b6144 with an empty build folder. The long stages run on 12 threads, as
r17's did, and not on the flow's pinned 8. A first start on 0d0af14 was
stopped in global placement when b5b6144 changed the background again, and
its build folder was emptied.

The RTL differs from r17's (20d245e) in three ways: a packet end held by
rule 3 makes the background serve the older zero run alone
(runs/end-wait.rst), ``source_q`` carries ``fsm_encoding = "none"`` so that
synthesis keeps its two-bit code (r17's RTL match failed on its re-encoding,
runs/r17.rst), and two constructs that Icarus rejects are written plainly.
The flow and its scripts are r17's.

Stages
------

Logs of build/r18/logs/asap7/mse/base.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 25,585.3 um2 with the SRAMs (synth_stat.txt); ``source_q`` stays two
       registers (1_2_yosys.v)
   * - floorplan
     - 25,706 um2, 52.4% starting utilization in the frozen outline
       (2_1_floorplan.log)
   * - placement
     - global placement 14 min; flow/detail_place.tcl, 0 edge-spacing and 0
       padding violations; place check pass. The floorplan check (``make
       floorplan-check FLOW_RUN=r18``, from the project's checkout at
       a4842e1) meets every target (16 scan chains, 21,299 registers), and
       the early sign-off on 3_place.odb (signoff-early-r18) passes lock,
       placement, exceptions, constrained and sdc
   * - clock tree (15 min 30 s)
     - 11,197 hold buffers; -0.3 ps setup, +4.1 ps hold on the flow's
       estimate (r17: 10,821, +2.1 ps and +1.8 ps)

The gate-level runs of the synthesis netlist (gatesim-r18-synth,
``signoff run --only gatesim -D run=r18``, 3 jobs) pass 12 of 12 runs from
every start, short_ends included; the final netlist does not exist yet, so
the check ends in an error on it.

The run was in global route when this record was written. Its later stages,
the sign-off and the own checks are not yet run.
