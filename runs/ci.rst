CI with the bench beside the flow
=================================

CI took 39 minutes at 5f7d504, with the bench, coverage and mutants run
before synthesis and placement. ``make test`` now starts the sign-off's
bench, coverage and mutants (6 jobs) beside the flow to placement (8 threads)
and waits for both. Two local runs of .ci/run in a fresh clone with an empty
HOME, with the target's own last line:

.. code-block:: text

   ci-f935736 (beside r11's sign-off on 8 threads):
   test: bench side exit 0, flow side exit 0, 2930 s
   ci-f4e8e38 (nothing else running):
   test: bench side exit 0, flow side exit 0, 2924 s
   ci-45f4441 (nothing else running, 2026-12-28):
   test: bench side exit 0, flow side exit 0, 1964 s
   ci-bde7c2b (nothing else running, 2026-12-29, env -i with PATH and an empty HOME):
   test: bench side exit 0, flow side exit 0, 1526 s
   ci-bc6a67d (at nice 19 beside r17's trunk stage on 12 threads until 20:35 UTC, about the
   first 25 minutes, and a one-core formal proof run throughout; HOME unset, 2026-12-29):
   test: bench side exit 0, flow side exit 0, 2934 s

.. list-table::
   :header-rows: 1

   * - run
     - total
     - bench side
   * - 5f7d504, serial
     - 39 min
     - in series
   * - ci-f4e8e38, parallel
     - 48.7 min
     - 7 min
   * - ci-45f4441, parallel
     - 32.7 min
     - not read
   * - ci-bde7c2b, parallel
     - 25.4 min
     - not read
   * - ci-bc6a67d, parallel, loaded
     - 48.9 min
     - about 10 min (mutants 459 s)

CI itself, on a clean checkout of 611e3f3 after that commit landed, passed in
1,507 s (25.1 minutes) by its own report, so the local runs above were about
twice as slow as the CI host. The 20-minute aim is still missed there by about
five minutes.

ci-bc6a67d is the first run with the extended workload (about 290,000 core
cycles) and the status-beat run. Its bench side (bench 74 s, coverage 86 s,
mutants 459 s) still ended long before the flow, whose global placement took
13.5 minutes under the load of r17 at normal priority. It gives no clean
time for the commit.

The bench side now ends long before the flow, but the whole run took about
ten minutes longer than the serial one, so the flow side alone grew. We did
not trace why. Up to placement, the flow changed between the two only by the
supply-stack option, whose default draws the same stacks by reading of the
code (not run). The
20-minute aim is not met.

Where the time goes
-------------------

The stage logs of ci-f4e8e38 (build/flow of that clone) give the flow side
stage by stage. The bench side ended after 7 minutes, during synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 7.6
   * - floorplan, macros, taps, grid
     - 4.7
   * - global placement without and with I/O
     - 14.3
   * - resizing
     - 5.7
   * - detailed placement
     - 7.1
   * - placement check
     - 4.9
   * - early sign-off
     - 3.3
   * - floorplan check
     - 1.0

Placement alone takes 27 minutes on 8 threads, and the three checks after it
run one after another. The placement check runs check_placement, so the
checks need the legal placement and cannot start from global placement.
