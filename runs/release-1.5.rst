Release 1.5
===========

Release 1.5, release 1.4's top changed on metal alone so that a read error takes the next
frame's reference away, is commit 9a03d7e. It was cloned into an empty folder with an
empty build folder under ``/var/cache``, and built and judged by one command (run 41):

.. code-block:: text

   make signoff handoff SIGNOFF_FLAGS=--release

This rebuilt every level of releases 1.0 to 1.4 from the committed files, made release
1.5's change on release 1.4's top built in the same run, ran the sign-off command with
``--release`` on all ten configurations and the project's own checks on each release,
then wrote the hand-off views of releases 1.1 to 1.5 and ran the hand-off's run check and
spare table check on their planted mismatches. It took 3 hours 26 minutes 31 seconds on
15 cores, with continuous integration on a clean clone of 91b1788 beside it for its first
19 minutes. signoff/pending was empty. The commits after 9a03d7e change documents,
records and the whole-top picture's script only.

Continuous integration (``.ci/run``) passed on a clean clone of 91b1788, whose code is
9a03d7e's, in 18 minutes 40 seconds.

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
   SIGNOFF PASS billow_top_metal: 32 passed; not applicable: antenna, rebuilt

Items of release 1.5's report (``report.json`` of ``billow_top_metal``):

.. code-block:: text

   slack    setup/func/SS            0.026635 ns (at least 0), scan_in[2] to u_slice0/scan_in[2]
   slack    hold/func/SS             0.033646 ns (at least 0), u_dist.gen_stream[3].u_out_slice.in_ready$_SDFF_PP0_/QN to u_dist.gen_stream[3].u_out_slice.skid_data[3]$_DFFE_PP_/SI
   ir       drop/VDD                 0.96 % (at most 2.4), 6.05 mV at u_slice2 (216, 281.157)
   frozen   base_layers              0 changes
   frozen   clock_tree               0 changes
   frozen   outline                  0 changes
   frozen   pins                     0 changes
   frozen   pin_order                0 changes
   levels   billow_slice             build/signoff/billow_slice_spare/report.json says PASS
   goals    power_mw                 103.76 (at most 104.28)
   goals    cells_added              0 (at most 0)
   goals    cells_removed            0 (at most 0)
   goals    cells_moved              0 (at most 0)
   goals    cells_resized            0 (at most 0)
   goals    nets_rerouted            5 (at most 123)
   faults   release14_on_readerror_case  caught by bench:run/test=readerror: record 2 applied with reference 1, expected 0
   faults   read_error_dropped       caught by bench:run/test=reads,...: record 2 applied with ...
   faults   release15_on_errors_case caught by bench:run/test=errors: record 2 applied with reference 0, expected 1
   bench    run/test=reads,cases=referrors,readerror,readwrite,firstbeat,readreset,readbadpacket  BENCH PASS
   record   hold_slack_ns            0.009671, recorded as 0.009671 (within 0.0182)
   lock     files                    0 of 59 locked files are missing or changed

Release 1.5's own checks (``make metal-own_checks metal-unit``):

.. code-block:: text

   metal-only: all 86437 cells, fill and taps included, and all 591 ports as they were
   PASS: every base layer is as it was; only metal and via layers differ
   FAIL: base layers differ: 7/0, 10/0, 11/0, 16/0, 17/0, 18/0, 88/0, 98/0   (against release 1.3's top, as it should)
   PASS: setup at SS and hold at SS and FF in both modes
   through reference_error: slack 510.46 ps
   through reference_error: slack 80.28 ps
   PASS: latest sink within 590 ps at SS and skew within 100 ps at every placement
   PASS: SLVT within 32% of the cells
   PASS: all 20 chains of billow_top shift a pattern and its complement (3 s)
   PASS: reset X check of the RTL of billow_top (3 s simulated, 3 s in all)
   PASS: the netlist of billow_top is equivalent to its RTL
   PASS: billow_top: 576 spares and 48 ties in 48 clusters, 1 in use by the change list and the rest free and placed as recorded, 3659 registers within 20 um (largest 19.50 um)
   FAIL: spare_01_nand2_1 input A is on functional net _03659_   (the planted fault, as it should)

The proof against release 1.4's RTL (``make metal-equiv_before``) is not part of the
release run: it gives no answer, a listed miss (README, section Closed and open).

Layouts
-------

Release 1.5's DEF and netlist equal those of closure run 40 byte for byte, and release
1.4's final top (``7_eco.def``) equals closure run 37's, which release 1.4's release run
rebuilt. The GDS files differ from run 40's in their digest only, as every rebuilt GDS
here does. The figures of the README's release 1.5 table are therefore this run's.

Hand-off
--------

``build/handoff/release-1.5`` holds the top's netlist, DEF, GDS, parasitics and resolved
constraints for both modes at SS, TT and FF, release 1.4's slice views, and the spare
tables with ``spare_00_nand2_0`` marked as used. Its run check passed on both levels
(``billow_slice_spare`` and ``billow_top_metal`` read the handed DEF and GDS), the change
list counts no cell or port changed, the run check failed on both planted mismatches, and
the spare table check failed on release 1.4's top read with release 1.5's change list,
as it should.
