Release 1.1
===========

Release 1.1 is commit 0bd3a9e. It was cloned into an empty folder under ``/var/cache``,
with an empty build folder, and built and judged by one command:

.. code-block:: text

   make signoff handoff SIGNOFF_FLAGS=--release

This rebuilt both levels of release 1.0 from the frozen sources, synthesis to GDS with
the top's timing ECO, ran the sign-off command with ``--release`` on both and the
project's own checks, then synthesized the release 1.1 copy, ran the ECO on release
1.0's routed top, ran the sign-off command with ``--release`` on ``billow_top_eco`` and
the own checks on the ECO database, and wrote release 1.1's hand-off views. It took 1
hour 1 minute 29 seconds, half of it while continuous integration ran on a clone of
commit 1420e7e at low priority (it passed in 17 minutes 11 seconds). signoff/pending
was empty. The commits after 0bd3a9e change documents, CI targets and a make rule that
writes the change list a second time, and nothing that the release run builds.

The same command on a clean checkout of commit 88fffc9, the last commit before this
record, gave the same three verdicts, the same own checks and an ECO DEF identical to
this run's, in 58 minutes 54 seconds with the machine to itself (run 11). Continuous
integration passed on commit 390ab5c in 13 minutes 37 seconds, alone on the machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS billow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS billow_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS billow_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Items of the ECO's report:

.. code-block:: text

   slack    setup/func/SS            0.019776 ns (at least 0), scan_in[14] to u_slice3/scan_in[2]
   slack    hold/func/FF             0.00493 ns (at least 0), fab_wready to u_axi_write.fab_wdata[11]$_DFFE_PP_/D
   ir       drop/VDD                 2.2148 % (at most 2.4), 14 mV at u_axi_read.gen_fetch[0].u_buffer.u_macro
   goals    cells_moved              0 (at most 0)
   goals    cells_added              85 (at most 150)
   goals    cells_removed            12 (at most 50)
   goals    nets_rerouted            161 (at most 512)
   frozen   placement                0 changes
   frozen   pin_order                0 changes
   frozen   clock_tree               0 changes
   frozen   listed                   0 frozen.except names that match no change
   equiv    registers                3659 of 3659 registers' next states proved equal to the synthesised netlist
   lvs      opens                    0 of 25685 nets open
   bench    run/test=errors          BENCH PASS
   coverage lines                    100 % (at least 90), 1238 of 1238 covered
   mutants  control                  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   record   setup_slack_ns           0.019776, recorded as 0.019776 (within 0.0182)

The project's own checks on the ECO database:

.. code-block:: text

   [frozen] except in signoff/billow_top_eco.toml equals the change list (22 names)
   the slice's GDS, abstract and timing views equal release 1.0's
   PASS: setup at SS and hold at SS and FF in both modes
   PASS: latest sink within 590 ps at SS and skew within 100 ps at every placement
   PASS: SLVT within 32% of the cells
   PASS: all 20 chains of billow_top shift a pattern and its complement (2 s)
   PASS: reset X check of the RTL of billow_top (2 s simulated, 2 s in all)
   PASS: reset X check of the netlist of billow_top (12 s simulated, 13 s in all)

Release 1.0's own checks passed in the same run, as in its release record. The ECO's
DEF and SPEF are identical, byte for byte, to those of run 9, and the sign-off record
check found every main figure equal to runs/signoff.csv.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 8)
     - release 1.1 (this run)
   * - setup, sign-off of the top, worst mode and corner
     - +22.5 ps (``scan_in[6]`` into ``u_slice1``)
     - +19.8 ps (``scan_in[14]`` into ``u_slice3``)
   * - hold, sign-off of the top, worst mode and corner
     - +4.9 ps (FF, ``fab_wready``)
     - +4.9 ps (FF, ``fab_wready``)
   * - flat over both levels, function mode
     - setup +19.5 ps at SS, hold +30.9 ps at SS and +8.6 ps at FF
     - setup +20.0 ps at SS, hold +31.4 ps at SS and +8.6 ps at FF
   * - clock insertion, latest sink and skew, SS
     - 550.9 ps and 32.1 ps
     - 550.9 ps and 32.0 ps
   * - die area of the top, goal
     - 99,656 um2, at most 99,700
     - 99,656 um2, at most 99,700
   * - synthesized spine cells, ceiling
     - 14,817 of 28,000
     - 14,917 of 28,000
   * - static IR drop of the top, limit
     - 2.21% (VDD), at most 2.4%
     - 2.21% (VDD), at most 2.4%
   * - power at SS on ``test=workload``
     - 182.6 mW with the four slices
     - 182.6 mW with the four slices
   * - bench, in and out
     - 4,400.4 Mpixel/s
     - 4,400.4 Mpixel/s
   * - coverage of the top, lines and branches
     - 100% and 99.8%
     - 100% and 99.8% (1,238 lines, 637 branches)
   * - mutants of the top, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The slice's figures are release 1.0's, since its views are unchanged.

Hand-off
--------

``make handoff`` wrote 22 files into ``build/handoff/``: release 1.1's assembled top GDS,
routed netlist, DEF and SPEF, release 1.0's slice GDS, netlist, SPEF, LEF and three
Liberty views, the six constraint files, the slice's port budgets and pin order, the
top's pin table of 589 pins, the SRAM power estimates, a README and the manifest. None is
committed.

Not run or left open
--------------------

- The open items of the README stand: the neighbours' fast-corner insertion is scaled
  from this block's tree, memory timing is typical-only, and two top mutants survive.
- No run of the top bench reaches an error response on the cycle in which a status
  clears the bits. The unit test of the status register covers that case.
- The release was built on one machine at 8 threads.
