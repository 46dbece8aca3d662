Release 1.4
===========

Release 1.4, the tape-out base of the 1,100 MHz grade, is commit 82565f0. It was cloned
into an empty folder with an empty build folder under ``/var/cache``, and built and judged
by one command (run 38):

.. code-block:: text

   make signoff handoff SIGNOFF_FLAGS=--release

This rebuilt both levels of release 1.0, the release 1.1 ECO, both levels of the
1,200 MHz grade, both levels of release 1.3 and both levels of release 1.4 from the
committed files, ran the sign-off command with ``--release`` on all nine configurations
and the project's own checks on each release, then wrote the hand-off views of releases
1.1 to 1.4 and ran the hand-off's run check on its planted mismatch. It took 2 hours
49 minutes 54 seconds on 15 cores. signoff/pending was empty. The commits after 82565f0
change documents and records only.

Continuous integration (``.ci/run``) passed on 82565f0 when it landed, in 17 minutes
59 seconds.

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
   SIGNOFF PASS billow_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS billow_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

Items of release 1.4's reports (``report.json`` of each run):

.. code-block:: text

   billow_slice_spare
   slack    setup/func/SS            0.025325 ns (at least 0), dec_cw_valid to u_code_in.spare_data[24]$_DFFE_PP_/D
   slack    hold/func/FF             0.009608 ns (at least 0), scan_in[2] to reset_n$_DFF_P_/SI
   ir       drop/VDD                 0.25429 % (at most 0.6), 1.6 mV at clock_memory_branch_0 (65.178, 88.29)
   frozen   outline                  0 changes
   frozen   pins                     0 changes
   frozen   pin_order                0 changes
   goals    power_mw                 19.239 (at most 19.54)
   record   power_mw                 19.239, recorded as 19.239 (within 0.385)
   lock     files                    0 of 58 locked files are missing or changed

   billow_top_spare
   slack    setup/func/SS            0.02821 ns (at least 0), scan_in[2] to u_slice0/scan_in[2]
   slack    hold/func/FF             0.009978 ns (at least 0), fab_wready to u_axi_write.fab_wdata[15]$_DFFE_PP_/D
   ir       drop/VDD                 0.96 % (at most 2.4), 6.05 mV at u_slice2 (216, 281.157)
   frozen   outline                  0 changes
   frozen   pins                     0 changes
   frozen   pin_order                0 changes
   levels   billow_slice             build/signoff/billow_slice_spare/report.json says PASS
   goals    power_mw                 103.76 (at most 105.18)
   record   power_mw                 103.76, recorded as 103.76 (within 2.08)
   lock     files                    0 of 58 locked files are missing or changed

Release 1.4's own checks (``make GRADE=spare own-checks``):

.. code-block:: text

   PASS  starting utilization: 52.8% of the core in cells and macros without tap cells, target 54 +/- 2%
   INFO  placed utilization: 53.8% of the core with the 455 spare cells and ties, 53.4% without them
   PASS  scan chains: 4 of 4 stitched, 5961 of 5961 scan flops
   PASS: setup at SS and hold at SS and FF in both modes
   PASS: latest sink within 590 ps at SS and skew within 100 ps at every placement
   PASS: SLVT within 32% of the cells
   PASS: all 4 chains of billow_slice shift a pattern and its complement (1 s)
   PASS: all 20 chains of billow_top shift a pattern and its complement (2 s)
   PASS: reset X check of the netlist of billow_top (6 s simulated, 6 s in all)
   PASS: none of the 1659 changed cells is a register or in the clock network
   PASS: none of the 3828 changed cells is a register or in the clock network
   FAIL: 1 of the 1660 changes break the recovery's rules
   == the planted clock buffer was found
   PASS: billow_slice: 420 spares and 35 ties in 35 clusters, free and placed as recorded, 5961 registers within 20 um (largest 16.05 um)
   PASS: billow_top: 576 spares and 48 ties in 48 clusters, free and placed as recorded, 3659 registers within 20 um (largest 19.50 um)
   FAIL: spare_00_nand2_1 input A is on functional net _01912_
   FAIL: billow_slice: 1 problem with the spares of .../checks_spare/spares/planted.def

The two FAIL lines of each planted check are the checks seen to fail on their planted
faults (a clock buffer in the recovery list, a spare input wired into a functional net),
as the make rule expects. Releases 1.0 to 1.3 passed their own checks in the same run, as
in their release records, release 1.2 with its two listed misses of the flat margins.
Release 1.4's slice and top DEF and netlists are identical, byte for byte, to those of
closure run 37, and the sign-off record check found every main figure equal to
runs/signoff.csv. The flat figures below are those of this run's own checks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - billow_slice_spare
     - billow_top_spare
   * - power at SS on the workload (goal)
     - 19.24 mW (at most 19.54 and 28.5)
     - 103.76 mW (at most 105.18 and 164.3)
   * - setup and hold, level alone (sign-off)
     - +25.3 ps SS, +9.6 ps FF
     - +28.2 ps SS, +10.0 ps FF
   * - flat over both levels
     - \-
     - +19.74 ps setup SS, +31.18 ps hold SS, +9.93 ps hold FF
   * - clock, flat over both levels
     - \-
     - latest sink 572.3 ps, mean 553.5 ps, skew 85.8 ps SS and 54.0 ps FF
   * - SLVT share, both levels
     - \-
     - 0% (5.6% LVT)
   * - IR drop
     - 0.25%
     - 0.96%
   * - spares, farthest register
     - 420 in 35 clusters, 16.05 um
     - 576 in 48 clusters, 19.50 um
   * - cell area
     - 3,647.2 um2
     - 3,223.4 um2
   * - throughput, bench at 909 ps
     - 4,400.4 Mpixel/s in and out
     - 4,400.4 Mpixel/s in and out

Hand-off
--------

``build/handoff/release-1.1/`` to ``build/handoff/release-1.3/`` each hold 34 files listed
in their ``manifest.csv``, and ``build/handoff/release-1.4/`` 36, the two spare tables
(420 and 576 rows) among them; each release has 12 resolved constraint files, and each
resolved file gave the same worst slack as the constraints that sign-off reads on the
sign-off run's extracted wires. For every release and level, the run check found that the
sign-off run whose parasitics the constraints were resolved on passed and read the handed
DEF and GDS, by digest:

.. code-block:: text

   == billow_slice: the sign-off run .../signoff/billow_slice_spare passed and read the handed layout
   == billow_top: the sign-off run .../signoff/billow_top_spare passed and read the handed layout
   == 4 files checked against their runs, listed in .../release-1.4/runs.tsv

and, on its planted mismatches:

.. code-block:: text

   FAIL: the sign-off run .../signoff/billow_slice did not read the handed DEF of billow_slice: it
         recorded no digest for build/billow_slice_lp/.../6_final.def (sha256 2741aee3...), and its
         .def inputs are build/billow_slice/.../6_final.def (sha256 0ad8d0bb...)
   FAIL: the sign-off run .../check-fault/run read another DEF of billow_slice: it recorded
         sha256 0000...0000 for build/billow_slice_lp/.../6_final.def, where the handed file has
         sha256 2741aee3...
   == the run check failed on both mismatched runs

Release 1.4's top and slice were held against release 1.1's top DEF and slice LEF: the same
outline and every pin in place and in order. The power breakdown of release 1.4 beside
release 1.3, made again from this run's sign-off runs, gave the same tables as from closure
run 37 (runs/release-1.4-power.rst).

Not checked in this run: power on silicon or with the memories' own power views, flat
timing with the sign-off command's own extraction, a metal-only change made with the
spares, and builds at another thread count.
