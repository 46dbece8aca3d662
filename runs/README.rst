Runs
====

Each row is one run of the flow on a clean build of the commit named. Slack is at SS
(0.63 V, 100 C) with 5% OCV and the SDC's uncertainty; placed timing has ideal clocks.
A record beside this table explains each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - 2722d5a, RTL not yet committed
     - billow_slice
     - detailed placement
     - +3.2
     - 0
     - not run
     - not run
     - not run
     - 17,963 cells
     - trial-placement
   * - 1
     - 2722d5a, RTL not yet committed
     - billow_top
     - detailed placement
     - -39.6
     - -973
     - not run
     - not run
     - not run
     - 16,547 cells
     - trial-placement
   * - 2
     - dbceab6
     - billow_slice
     - detailed placement
     - +15.0
     - 0
     - not run
     - not run
     - not run
     - 3,746.5 cells, 5,617.9 macros
     - trial-placement
   * - 2
     - dbceab6
     - billow_top
     - detailed placement
     - -44.4
     - -1,619.4
     - not run
     - not run
     - not run
     - 2,714.2 cells, 81,358 die
     - trial-placement
