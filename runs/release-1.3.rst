Release 1.3
===========

Release 1.3, the power recovery of the 1,100 MHz grade, is commit b00106e. It was cloned
into an empty folder with an empty build folder under ``/var/cache``, and built and judged
by one command (run 27):

.. code-block:: text

   make signoff handoff SIGNOFF_FLAGS=--release

This rebuilt both levels of release 1.0, the release 1.1 ECO, both levels of the
1,200 MHz grade and both levels of release 1.3 from the committed files, ran the sign-off
command with ``--release`` on all seven configurations and the project's own checks on
each release, then wrote the hand-off views of releases 1.1, 1.2 and 1.3. It took
2 hours 30 minutes 40 seconds. signoff/pending was empty. The commits after b00106e change documents,
records, the power breakdown script's count of the ECO's hold pads and the tools notes
only.

A first start of the same command, in a clone where the sign-off command's lock check
found no locked files to compare, was stopped after its first sign-off run, and the run
was started again in a clone where the lock check applies. Every configuration below
passed its lock check.

Continuous integration (``.ci/run``) passed on a clean clone of commit 5db1d8a, which
differs from b00106e only in documents and records, in 19 minutes 57 seconds while a
sign-off run of ``billow_top_lp`` used 8 of the 15 cores.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS billow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS billow_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS billow_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS billow_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS billow_top_1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS billow_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS billow_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

Items of release 1.3's reports:

.. code-block:: text

   billow_slice_lp
   slack    setup/func/SS            0.011854 ns (at least 0), cfg_start to cfg_dec_busy$_SDFF_PP0_/D
   slack    hold/func/FF             0.008875 ns (at least 0), u_packer.held[1][10]$_DFFE_PP_/QN to u_packer.value1[3][0]$_DFFE_PP_/SI
   ir       drop/VSS                 0.24873 % (at most 0.6), 1.57 mV at clkbuf_leaf_11_clk (52.488, 152.28)
   frozen   outline                  0 changes
   frozen   pins                     0 changes
   frozen   pin_order                0 changes
   goals    power_mw                 19.164 (at most 28.5)
   record   power_mw                 19.164, recorded as 19.163 (within 0.383)
   lock     files                    0 of 58 locked files are missing or changed

   billow_top_lp
   slack    setup/func/SS            0.028506 ns (at least 0), rst_n to u_dist.bl_in_ready[0]$_SDFF_PP0_/D
   slack    hold/func/FF             0.011723 ns (at least 0), u_axi_read.recorded[18]$_DFFE_PP_/QN to u_axi_write.word_count[64]$_DFFE_PP_/SI
   ir       drop/VDD                 0.95603 % (at most 2.4), 6.02 mV at u_slice2 (216, 281.157)
   frozen   outline                  0 changes
   frozen   pins                     0 changes
   frozen   pin_order                0 changes
   levels   billow_slice             build/signoff/billow_slice_lp/report.json says PASS
   goals    power_mw                 103.12 (at most 164.3)
   record   power_mw                 103.12, recorded as 103.12 (within 2.06)

Release 1.3's own checks:

.. code-block:: text

   PASS  starting utilization: 52.8% of the core in cells and macros without tap cells, target 54 +/- 2%
   PASS  scan chains: 4 of 4 stitched, 5961 of 5961 scan flops
   PASS: setup at SS and hold at SS and FF in both modes
   PASS: latest sink within 590 ps at SS and skew within 100 ps at every placement
   PASS: SLVT within 32% of the cells
   PASS: all 20 chains of billow_top shift a pattern and its complement (2 s)
   PASS: reset X check of the netlist of billow_top (12 s simulated, 12 s in all)
   PASS: none of the 1498 changed cells is a register or in the clock network
   PASS: none of the 2801 changed cells is a register or in the clock network
   == the planted clock buffer was found

Releases 1.0, 1.1 and 1.2 passed their own checks in the same run, as in their release
records. Release 1.3's slice and top DEF are identical, byte for byte, to those of run
26, and the sign-off record check found every main figure equal to runs/signoff.csv.
The flat figures below are those of this run's own checks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - billow_slice_lp
     - billow_top_lp
   * - power at SS on the workload (goal)
     - 19.16 mW (at most 28.5)
     - 103.12 mW (at most 164.3)
   * - setup and hold, level alone (sign-off)
     - +11.9 ps SS, +8.9 ps FF
     - +28.5 ps SS, +11.7 ps FF
   * - flat over both levels
     - \-
     - +14.91 ps setup SS, +33.44 ps hold SS, +9.04 ps hold FF
   * - clock, flat over both levels
     - \-
     - latest sink 549.7 ps, mean 531.7 ps, skew 31.8 ps SS and 31.9 ps FF
   * - SLVT share, both levels
     - \-
     - 0% (8.5% LVT)
   * - IR drop
     - 0.25%
     - 0.96%
   * - cells synthesized, routed; cell area
     - 17,930, 21,141; 3,694.8 um2
     - 13,476, 24,710; 3,187.6 um2
   * - throughput, bench at 909 ps
     - 4,400.4 Mpixel/s in and out
     - 4,400.4 Mpixel/s in and out

Hand-off
--------

``build/handoff/release-1.1/``, ``build/handoff/release-1.2/`` and
``build/handoff/release-1.3/`` each hold 34 files listed in their ``manifest.csv``, among
them 12 resolved constraint files. Each resolved file gave the same worst slack, and the
same slack at every port, as the constraints that sign-off reads, on the sign-off run's
extracted wires. Release 1.3's top and slice were held against release 1.1's top DEF and
slice LEF: the same outline and every pin in place and in order. Its README gives both
revisions' power from the sign-off runs of this run: 19.16 against 31.69 mW for the
slice and 103.12 against 182.64 mW for the top.

The power breakdown of release 1.3 beside release 1.1, made from this run's sign-off
runs, is runs/release-1.3-power.rst.

Not checked in this run: power on silicon or with the memories' own power views, flat
timing with the sign-off command's own extraction, and builds at another thread count.
