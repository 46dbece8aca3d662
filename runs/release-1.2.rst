Release 1.2
===========

Release 1.2, the 1,200 MHz grade, is commit a15b80d. It was cloned into an empty folder
under ``/var/cache``, with an empty build folder, and built and judged by one command
(run 18):

.. code-block:: text

   make signoff handoff SIGNOFF_FLAGS=--release

This rebuilt both levels of release 1.0, the release 1.1 ECO and both levels of the
1,200 MHz grade from the committed files, ran the sign-off command with ``--release`` on
all five configurations and the project's own checks on each release, then wrote the
hand-off views of releases 1.1 and 1.2. It took 1 hour 16 minutes 25 seconds.
signoff/pending was empty. The commits after a15b80d change documents and records only.

Continuous integration (``.ci/run``) passed on a clean clone of commit 15e7709, the
first record of this run, in 12 minutes 12 seconds with the machine to itself, and on
commit 53f308b in 14 minutes 8 seconds while a sign-off run of the grade's top used 8 of
the 15 cores.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS billow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS billow_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS billow_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS billow_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS billow_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

Items of the grade's reports:

.. code-block:: text

   billow_slice_1200
   slack    setup/func/SS            0.009718 ns (at least 0), scan_in[1] to u_code_in.spare_data[11]$_DFFE_PP_/SI
   ir       drop/VSS                 0.37032 % (at most 0.5), 2.33 mV at clock_memory_buffer_2 (44.55, 180.9)
   frozen   outline                  0 changes
   frozen   pins                     0 changes
   frozen   pin_order                0 changes
   record   bench_mpixel_s_in        4801.9, recorded as 4801.9 (within 96)

   billow_top_1200
   slack    setup/func/SS            0.000767 ns (at least 0), scan_in[10] to u_slice2/scan_in[2]
   slack    hold/func/SS             0.028056 ns (at least 0), fab_wready to u_axi_write.fab_wvalid$_SDFFE_PP0P_/D
   ir       drop/VDD                 2.4198 % (at most 2.5), 15.2 mV at u_axi_read.gen_fetch[0].u_buffer.u_macro (122.876, 22.368)
   frozen   outline                  0 changes
   frozen   pins                     0 changes
   frozen   pin_order                0 changes
   levels   billow_slice             build/signoff/billow_slice_1200/report.json says PASS
   bench    run/test=latency         BENCH PASS

The project's own checks on the grade:

.. code-block:: text

   PASS  starting utilization: 54.4% of the core in cells and macros without tap cells, target 54 +/- 2%
   MISS (listed): func_FF hold: WNS 3.15 ps, under the margin of 5 ps and at least the listed 3 ps
   MISS (listed): shift_FF hold: WNS 3.15 ps, under the margin of 5 ps and at least the listed 3 ps
   PASS with 2 listed misses of the margins: setup at SS and hold at SS and FF in both modes
   PASS: latest sink within 590 ps at SS and skew within 100 ps at every placement
   PASS: SLVT within 32% of the cells
   PASS: all 20 chains of billow_top shift a pattern and its complement (1 s)
   PASS: reset X check of the netlist of billow_top (7 s simulated, 8 s in all)

Releases 1.0 and 1.1 passed their own checks in the same run, as in their release
records. The grade's slice and top DEF are identical, byte for byte, to those of run 15,
and the sign-off record check found every main figure equal to runs/signoff.csv.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - billow_slice_1200
     - billow_top_1200
   * - setup and hold, level alone (sign-off)
     - +9.7 ps SS, +9.6 ps FF
     - +0.8 ps SS, +5.3 ps FF
   * - flat over both levels
     - \-
     - +10.03 ps setup SS, +11.57 ps hold SS, +3.15 ps hold FF (listed miss)
   * - clock, flat over both levels
     - \-
     - latest sink 588.3 ps, mean 557.1 ps, skew 41.9 ps SS and 23.3 ps FF
   * - SLVT share, both levels
     - \-
     - 7.40% (4.22% of the cells as placed)
   * - IR drop, power at SS
     - 0.37%, 34.7 mW
     - 2.42%, 200.3 mW
   * - cells synthesized, placed; cell area
     - 20,834, 24,134; 3,941.4 um2
     - 14,323, 25,018; 3,207.5 um2
   * - throughput, bench at 833 ps
     - 4,801.9 Mpixel/s in and out
     - 4,801.9 Mpixel/s in and out

Hand-off
--------

``build/handoff/release-1.1/`` and ``build/handoff/release-1.2/`` each hold 34 files
listed in their ``manifest.csv``, among them 12 resolved constraint files. Each resolved
file gave the same worst slack, and the same slack at every port, as the constraints
that sign-off reads, on the sign-off run's extracted wires. Release 1.2's top and slice
were held against release 1.1's top DEF and slice LEF: the same outline and every pin in
place and in order.

Not checked in this run: the grade on silicon, flat timing with the sign-off command's
own extraction, and builds at another thread count.
