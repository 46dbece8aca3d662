Release 1.0
===========

Release 1.0 is commit c0737d9. The tag v1.0 was set only in a working copy and is not
in the landed repository, so the README and this record name the commit. It was cloned
into an empty folder under ``/var/cache``, with an empty build folder, and built and
judged by one command:

.. code-block:: text

   make signoff handoff SIGNOFF_FLAGS=--release

This rebuilt both levels from synthesis to GDS, the top's ECO included, ran the sign-off
command with ``--release`` on the slice and then on the top, ran the project's own checks
and wrote the hand-off views. It took 39 minutes 50 seconds, while continuous
integration ran on another clone of the same commit (it passed in 12 minutes 41
seconds). signoff/pending was empty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS billow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS billow_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of the two reports:

.. code-block:: text

   billow_slice slack setup/func/SS   0.019497 ns, scan_in[2] to response_q[3]$_DFF_P_/SI
   billow_slice slack hold/func/FF    0.010542 ns, u_encoder.header6[0]$_DFF_P_/QN to u_pixel_in.spare_data[4]$_DFFE_PP_/SI
   billow_slice ir    drop/VSS        0.35841 % (at most 0.6)
   billow_slice goals die_area_um2    17636 (at most 17650)
   billow_slice lvs   opens           0 of 24722 nets open
   billow_top   slack setup/func/SS   0.022484 ns, scan_in[6] to u_slice1/scan_in[2]
   billow_top   slack output_setup/func/SS 0.084472 ns, u_axi_write.fab_wdata[15]$_DFFE_PP_/QN to fab_wdata[15]
   billow_top   slack hold/func/FF    0.004905 ns, fab_wready to u_axi_write.fab_wdata[11]$_DFFE_PP_/D
   billow_top   ir    drop/VDD        2.2148 % (at most 2.4)
   billow_top   goals die_area_um2    99656 (at most 99700)
   billow_top   lvs   opens           0 of 25608 nets open

The project's own checks:

.. code-block:: text

   PASS: setup at SS and hold at SS and FF in both modes
   PASS: latest sink within 590 ps at SS and skew within 100 ps at every placement
   PASS: SLVT within 32% of the cells
   PASS: all 4 chains of billow_slice shift a pattern and its complement (1 s)
   PASS: all 20 chains of billow_top shift a pattern and its complement (2 s)
   PASS: reset X check of the RTL of billow_slice (1 s simulated, 1 s in all)
   PASS: reset X check of the netlist of billow_slice (2 s simulated, 2 s in all)
   PASS: reset X check of the RTL of billow_top (2 s simulated, 2 s in all)
   PASS: reset X check of the netlist of billow_top (10 s simulated, 10 s in all)

The sign-off command's record check compared every main figure of both levels with
runs/signoff.csv, written by run 7, and found each equal. The layout is the one of
run 7: ``scripts/compare_builds.py`` found every stage file of both levels identical,
so this is the third identical build of these inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - billow_slice
     - billow_top
   * - setup, sign-off, worst mode and corner
     - +19.5 ps (``scan_in[2]`` into a scan input, SS)
     - +22.5 ps (``scan_in[6]`` into ``u_slice1``, SS)
   * - hold, sign-off, worst mode and corner
     - +10.5 ps (FF)
     - +4.9 ps (FF, ``fab_wready`` into the write data registers)
   * - flat over both levels, function mode
     - setup +19.5 ps at SS, hold +30.9 ps at SS and +8.6 ps at FF
     -
   * - flat over both levels, shift mode
     - setup +3,579.6 ps at SS, hold +30.9 ps at SS and +8.6 ps at FF
     -
   * - clock insertion, latest sink and skew, SS
     - 550.9 ps and 32.1 ps over both levels
     -
   * - die area, goal
     - 17,636 um2, at most 17,650
     - 99,656 um2, at most 99,700
   * - cells, ceiling
     - 20,756 of 42,000
     - 14,797 of 28,000
   * - static IR drop, limit
     - 0.36% (VSS), 0.31% (VDD), at most 0.6%
     - 2.21% (VDD), 2.19% (VSS), at most 2.4%
   * - power at SS on ``test=workload``
     - 31.7 mW
     - 182.6 mW with the four slices
   * - bench, in and out
     - 4,400.4 Mpixel/s
     - 4,400.4 Mpixel/s
   * - coverage, lines and branches
     - 99.7% and 99.2%
     - 100% and 99.8%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 18 of 20

The limits' ``lock``, ``size`` and ``goals`` were also run alone on run 7's layout, the
slice with ``placement`` and the top with ``placement`` and ``bench``, because the goals
judge figures that those checks measure. Both gave PASS on all three.

Hand-off
--------

``make handoff`` wrote 19 views, a README and their manifest into ``build/handoff/``, every one
made at the release commit from a clean checkout: the assembled top GDS and the slice
GDS, the routed netlists, the SPEF of both levels, the slice LEF and its three Liberty
views, the six constraint files, the slice's 39 port budgets, its 257 pins for R0 and MY,
and the SRAM power estimates. None is committed.

Not run or left open
--------------------

- The open items of the README stand: the neighbours' fast-corner insertion is scaled
  from this block's tree, memory timing is typical-only, and two top mutants survive.
- The release was built on one machine at 8 threads. No build at another thread count or
  with other tool versions was compared.
