r2: global route without overflow, and a scan reorder that broke equivalence
============================================================================

Run r2 placed the frozen RTL (commit 10d7708) on the frozen outline and took it
through the clock tree and global route. Detailed routing was started and then
stopped, because the equivalence check on the clock-tree database failed. The
placement of r2 was reused by r3. Every stage ran on 8 threads.

Global route
------------

route-r1 had two causes of its failed global route, and probes on its clock-tree
database separated them (global route alone, 3 threads):

.. list-table:: Probes on the clock-tree database of route-r1
   :header-rows: 1

   * - settings
     - overflow, first pass
     - end
   * - trunk on M6/M7, NDR kept, 0.25 on M6/M7 (route-r1 as run)
     - 1,916
     - not converged
   * - trunk on M6/M7, NDR cleared
     - 363
     - not run
   * - NDR cleared, no adjustment on M6/M7
     - \-
     - first extra iteration over 10 minutes, stopped
   * - as above, nets of more than 5,000 pins left out
     - \-
     - 0 overflow, 25 s

The clock tree's double-spacing rule multiplied the trunk's demand in the dense
gated-clock regions, and the one net of 20,926 pins, scan_en, made every
extra iteration of the router take minutes. scan_en was unbuffered because the
flow SDC held it at 0 by case analysis, so the resizer left its net alone. The
same case analysis also left the scan shift paths without hold repair.

Fixes in r2: the flow SDC leaves scan_en free and bounds it at 7 ns
(constraints/mse_flow.sdc); the tree is built with -apply_ndr none; M6 and M7
take no global-route adjustment, because their reserved tracks are obstructions
already. Placement then buffered scan_en (1,036 buffers in 31 nets at
3_4_place_resized), and global route of r2 ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1166894         91090            7.81%             0 /  0 /  0
    M7              985977         14769            1.50%             0 /  0 /  0
    Total          6927822       1095595           15.81%             0 /  0 /  0

Clock tree and hold
-------------------

After global placement the chains are stitched by location, so that most scan
links joined registers on different leaf clock nets; in route-r1 the hold repair
put 11,805 buffers on those links. r2 reorders each chain after the tree so that
neighbours share a leaf net where they can (flow/scan_reorder.tcl), with SLVT
buffers in the tree and leaf clusters of 30 registers within 60 um.

.. list-table:: After the tree and its repair (placement parasitics)
   :header-rows: 1

   * - figure
     - route-r1
     - r2
   * - scan links within one leaf clock net
     - 3,208 of 20,737
     - 17,837 of 20,737
   * - endpoints failing hold before repair
     - 16,080
     - 3,820
   * - hold buffers
     - 18,238
     - 12,282
   * - setup WNS, hold WNS (ps)
     - +0.7, -71.2
     - +5.5, +5.8
   * - core_clk network latency, least and greatest (ps)
     - 322.5, 530.2
     - 290.1, 474.7
   * - after global route: setup WNS, hold WNS (ps)
     - \-
     - +0.4, +9.9

The remaining hold buffers sit mostly on SRAM inputs, whose Liberty asks for
about 50 ps of hold, and the clock targets are still missed (the own clock
report on r2's tree reads 267 ps of skew and 612 ps of insertion delay with
the platform's clock wire values, 141 and 432 ps with those of M6 and M7).

Equivalence
-----------

``signoff run --only equiv`` passed on the placed database and failed on the
clock-tree database::

    fail registers: 12 of 20753 registers' next states differ from the
    synthesised netlist: u_history.u_bank2.commit_count[2], ...

The twelve registers are count bits of history banks 2 and 3. The reorder moved
each chain's end to its new last register by moving the load that led to
scan_out. Where that load was a buffer that also fed the old last register's
functional loads, those loads went to the new last register too. The chains
run north, so their ends lay among the history banks.

The first fix (run r3) moved the scan_out port itself to the new last register.
Equivalence then passed, but the ports hung unbuffered on registers up to
290 um from the west edge, and setup missed by 150.9 ps (scan_out[12]). The
reorder now keeps each chain's first and last register and reorders only the
registers between them, so the buffered paths from scan_in and to scan_out stay
as placement left them (run r4).

Not done or not checked
-----------------------

- Detailed routing was stopped after its first pass (37,666 violations after
  14 minutes, 20 GB), since the netlist was wrong.
- The placement of r2 read the SDC with scan_en held at 0 in global placement
  and without scan_en's bound in the resizer, because the constraints changed
  while it ran. A run from a clean checkout places with constraints/mse_flow.sdc
  throughout.
