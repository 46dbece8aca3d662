Runs
====

Each row is one run of the flow on the commit named. Slack is at SS
(0.63 V, 100 C) with 5% OCV and the SDC's uncertainty, one corner a session; placed timing has ideal clocks. Overflow is at the end of global route, DRC is the router's count after detailed route.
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
   * - 3
     - f544149
     - billow_slice
     - GDS
     - +23.5
     - 0
     - +34.0 SS, +10.3 FF
     - 0
     - 0
     - 3,915.9 cells
     - first-route
   * - 3
     - f544149
     - billow_top
     - GDS, assembled
     - -16.8
     - -311
     - +27.0 SS, +4.1 FF
     - 0
     - 0
     - 3,300.9 cells, 81,906 die
     - first-route
   * - 4
     - e321399
     - billow_slice
     - GDS
     - +18.8
     - 0
     - +33.5 SS, +11.1 FF
     - 0
     - 0
     - 9,584 with macros
     - final-route
   * - 4
     - e321399
     - billow_top
     - GDS, assembled
     - -1.3
     - -1.3
     - +28.1 SS, +8.8 FF
     - 0
     - 0
     - 81,906 die
     - final-route
   * - 5
     - 434da33
     - billow_top
     - GDS, assembled
     - +5.3 (flat -6.8)
     - 0 (flat -14.4)
     - +29.8 SS, +9.5 FF
     - 0
     - 0
     - 81,906 die
     - clock-root
   * - 6
     - bad0662
     - billow_slice
     - GDS, signed off
     - +19.5
     - 0
     - +33.4 SS, +10.5 FF
     - 0
     - 0
     - 3,906.7 cells, 17,636 die
     - signoff
   * - 6
     - bad0662
     - billow_top
     - GDS after ECO, assembled
     - +13.7 (flat +0.06)
     - 0 (flat 0)
     - +36.1 SS, +9.5 FF (flat +5.6 FF)
     - 0
     - 0
     - 81,906 die
     - signoff, clock-root
