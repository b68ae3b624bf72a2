r5: repair margins and scan input buffers, stopped at global route
==================================================================

Run r5 repeated r4 from the same placement with three changes aimed at r4's
sign-off misses, and was stopped during the repair after global routing,
because its hold repair did not converge. Every stage ran on 8 threads.

Changes
-------

- Scan input buffers: after the tree, every input port whose net reaches a
  non-buffer load gets a BUFx2 beside the port (flow/clock_tree_repair.tcl).
  The stock flow buffers the ports before the chains are stitched, when the
  scan inputs drive nothing, so in r4 three scan inputs reached their first
  register directly and the others only through hold buffers. r5 buffered all
  16 scan inputs.
- Slew margin of 20% in the repair after global routing
  (flow/global_route_setup.tcl). It found and buffered 24 nets::

      [INFO RSZ-0034] Found 24 slew violations.
      [INFO RSZ-0038] Inserted 49 buffers in 24 nets.

- Hold margin raised from 10 to 25 ps, because sign-off read hold 19 ps lower
  than the flow's repair in r4.

Result
------

.. list-table:: After the tree and its repair (placement parasitics)
   :header-rows: 1

   * - figure
     - r4 (margin 10 ps)
     - r5 (margin 25 ps)
   * - endpoints below the margin before repair
     - 3,828
     - 22,830
   * - hold buffers
     - 12,292
     - 12,237
   * - hold WNS, TNS (ps)
     - +5.8, 0
     - -89.2, -23,768

The repair stopped with ``[WARNING RSZ-0064] Unable to repair all hold checks
within margin.`` The worst endpoints are SRAM inputs of history bank 5, which
already need about 50 ps of hold, so 25 ps more asks for several buffers on
each of them. The repair after global routing had reached -72.8 ps
(TNS -13,718 ps) when the run was stopped. The hold margin is back at 10 ps.
The other two changes stay in the flow; they have not yet been carried through
detailed routing and sign-off.

r6
--

Run r6 repeats r4 from the same placement with the flow of commit f631be6
(hold margin 10 ps, scan input buffers, 20% slew margin after global route).
After the tree it read setup +5.5 ps and hold +5.8 ps, and after global route
setup +0.2 ps and hold +10.0 ps with no overflow, the slew repair buffering 27
nets. Its detailed routing had 4,010 violations after the second pass and had
not finished when this record was written, so r6 has no GDS or sign-off yet.
