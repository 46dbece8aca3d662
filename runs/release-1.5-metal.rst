Release 1.5: a read error takes the reference away, on metal alone
==================================================================

Release 1.5 changes one rule of release 1.4: after a read error in frame *n*, frame
*n+1* is applied without a reference, as after a write error (specification, section
Release 1.5). It is made as a late change to a chip in production would be, on release
1.4's final top, the database after its timing ECO that ``billow_top_spare`` signs off,
with release 1.4's slice unchanged. This record is closure run 40 (commit 91b1788 and
the records after it)::

   make metal-layout metal-synth
   signoff run signoff/billow_top_metal.toml -j 8 --record
   make metal-own_checks metal-unit

The change
----------

The netlist of release 1.4 reads the true bit 0 of ``bl_stat_err`` on pin C of the
parser's OR5 ``_21680_``, in the cone of ``u_parser.cfg_ref``. The status registers are
the kit's scan flip-flops with only QN, so the OR of both bits is one NAND2 of the two QN
nets, and pin C moves to its output. ``eco/metal/reference_error.tcl`` names that change
for ``flow/spare_change.tcl``, which runs in the ``metal`` variant of release 1.4's top,
reads ``7_eco``, takes the nearest free NAND2 to the status register of bit 0, clears its
dont_touch, takes it off its tie, wires it, removes the wires of the nets whose pins
changed and routes them again. From its log (``8_metal``)::

   spare spare_00_nand2_0 (NAND2x1_ASAP7_75t_L) for either, 9.18 um from u_dist.bl_stat_err[0]$_SDFF_PP0_
     spare_00_nand2_0/A on _00053_: inverted, from QN of u_dist.bl_stat_err\[0\]$_SDFF_PP0_
     spare_00_nand2_0/B on _00054_: inverted, from QN of u_dist.bl_stat_err\[1\]$_SDFF_PP0_
     spare_00_nand2_0/Y drives reference_error
   rewired _21680_/C from net712 (true, from QN of u_dist.bl_stat_err\[0\]$_SDFF_PP0_, through _14108_ (INVx2_ASAP7_75t_R)) to reference_error (output Y of spare_00_nand2_0 (NAND2x1_ASAP7_75t_L))
   distance from spare_00_nand2_0 to _21680_: 22.19 um
   distance from spare_00_nand2_0 to u_dist.bl_stat_err\[0\]$_SDFF_PP0_: 9.18 um
   distance from spare_00_nand2_0 to u_dist.bl_stat_err\[1\]$_SDFF_PP0_: 15.53 um
   distance from spare_00_nand2_0 to u_parser.cfg_ref$_DFFE_PP_: 27.14 um
   nets whose pins changed: 5
   cells: all 86437 as they were; spares used: spare_00_nand2_0

The route from the gate to the OR5 is 22 um, so the gate's own output drives it and no
spare buffer is needed as a repeater. The status registers take stubs of 9 and 16 um.

Before detailed routing, on global-route wires in the top's own session with the
slice's timing views, the new path had +514.3 ps of setup at SS (from ``bl_stat_err[1]``
to ``cfg_ref``) and +78.1 ps of hold at FF. The ``bl_*`` outputs, read before and after
the change on the same wires, kept their least hold margin at FF (+47.0 ps on
``bl_in_ready[3]``), and their least setup margin at SS went from +110.8 ps
(``bl_stat_frame[9]``) to +93.3 ps (``bl_stat_err[1]``), the stub's cost that the flat
timing below confirms. The path is in the top alone, so these readings were not repeated
flat before routing. The router then left 0 violations after its second pass (2 on M2
after the first).

Checks
------

.. list-table:: Release 1.5's checks (run 40)
   :header-rows: 1

   * - check
     - result
   * - change list against ``7_eco.def`` (``make metal-changes``)
     - 0 cells added, removed, resized or moved of 86,437, fill and taps included; 0 ports
       changed; 2 cells reconnected (the spare and the OR5); 1 net added, 4 reconnected
       and routed again: 5 of release 1.4's 24,611 nets (0.02%, goal at most 123)
   * - GDS layers below the first metal against release 1.4's top (``make metal-layers``)
     - pass: 39 layers compared, no base layer differs, M1 unchanged
   * - the same against release 1.3's top
     - fails, as it should: 8 base layers differ (7, 10, 11, 16, 17, 18, 88 and 98)
   * - proof against release 1.5's RTL (``make metal-equiv``)
     - equivalent (exit 0, 3 s), hints of the changed RTL's synthesis, ``scan_out`` left out
   * - proof against release 1.4's RTL (``make metal-equiv_before``)
     - no answer in four jobs (tools/equiv/README.rst); a listed miss, see below
   * - spare check with the change list (``make metal-spare_check``)
     - pass: 576 spares and 48 ties, ``spare_00_nand2_0`` in use, the rest free and placed
       as recorded; the same check fails on a copy with ``spare_01_nand2_1`` input A on a
       register's D net (``metal-spare_check_fault``)
   * - flat timing over both levels, both modes
     - +19.74 ps setup at SS and +9.93 ps hold at FF, release 1.4's figures
   * - clock insertion and skew, memory clock pins included
     - 572.3 ps latest at SS, skew 85.8 ps at SS and 54.0 ps at FF, release 1.4's figures
   * - SLVT share, scan and reset
     - no SLVT cell; all 20 chains shift through the slices; reset X check passes on the
       changed RTL and its synthesis
   * - status register unit test (``make metal-unit``)
     - seeds 1 to 3 pass; the mutant whose clear beats the set fails on each seed

The masks that a chip would make again are the metal and via layers that differ: V1,
M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 (GDS layers 21, 20, 25, 30, 35, 40, 45,
50, 55, 60, 65 and 70). M5 to M7 change only because ``net712`` lost its load on the
OR5 and was routed again whole: release 1.4 had routed it up to M7, and its new route
stays on M4 and below.

Timing of the change
--------------------

Flat timing over both levels on the extracted wires (``make metal-level_checks``, with
``FLAT_THROUGH`` and ``FLAT_TO_PORTS``), and release 1.4's top in the same sessions
(``make metal-ports_before``):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.4
     - release 1.5
   * - through ``reference_error`` into ``u_parser.cfg_ref``, setup at SS
     - (no such path)
     - +510.46 ps
   * - the same, hold at FF
     - (no such path)
     - +80.28 ps
   * - ``bl_stat_err[1]`` output, setup at SS
     - +135.27 ps
     - +95.15 ps
   * - ``bl_stat_err[0]`` output, setup at SS
     - +131.66 ps
     - +126.52 ps
   * - ``bl_stat_err[1]`` and ``[0]`` outputs, hold at FF
     - +53.00 and +59.08 ps
     - +66.16 and +60.33 ps
   * - least ``bl_*`` output, setup at SS
     - +114.68 ps (``bl_stat_frame[9]``)
     - +95.15 ps (``bl_stat_err[1]``)
   * - least ``bl_*`` output, hold at FF
     - +47.64 ps (``bl_in_ready[3]``)
     - +47.64 ps (``bl_in_ready[3]``)

The 16 um stub and the NAND2's input on the QN of ``bl_stat_err[1]``'s SDFHx1 cost that
pin 40 ps at SS. It keeps 85 ps over the project's 10 ps margin. No cluster lies nearer
to both registers: cluster 35 is 11 um from the register of bit 1 and 17 um from that of
bit 0.

Sign-off
--------

The build folder held closure run 37's layouts of release 1.4, which its release run 38
rebuilt byte for byte. ``billow_top_metal`` is ``billow_top_spare``'s configuration on the
changed layout and RTL, with the [frozen] start at ``7_eco.def`` and ``base_layers``,
``clock_tree``, ``outline``, ``pins`` and ``pin_order`` kept, the goals of release 1.5, and
three planted faults of its function. With ``--record`` it gave (21 min on 8 cores, beside the own checks)::

   PASS  frozen       5 of 5 items passed, 71 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  gatesim      24 of 24 items passed, 659 s
   PASS  drc          3 of 3 items passed, 1112 s
           note: the deck ran on 206 of the die's 1026 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1129 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 115 s
   SIGNOFF PASS billow_top_metal: 31 passed; not applicable: antenna, rebuilt, record

The goals read 103.76 mW (at most 104.28), 0 cells added, removed, moved or resized, and 5
nets routed again (at most 123). The faults are release 1.5's RTL on ``errors.hex``,
release 1.4's RTL on ``readerror.hex`` and a mutant without bit 1 in the condition, each
failing the bench. The top alone has +26.6 ps of setup at SS and +9.7 ps of hold at FF,
against release 1.4's +28.2 and +10.0 ps: the worst setup path is the same
(``scan_in[2]`` into ``u_slice0``), and its input budget counts from a clock arrival that
the sign-off command took 1.6 ps later than in release 1.4's run, at another spine
register. Whether the drawn DRC windows hold the change was not looked at.

``make handoff-views-1.5`` on this build wrote ``build/handoff/release-1.5`` with both
levels' runs passed and read by digest, 12 resolved constraint files and the top's spare
table with ``spare_00_nand2_0`` marked as used.

.. image:: ../doc/images/billow_top_metal.png
   :width: 300
   :alt: the used NAND2, the rewired OR5 and the status registers highlighted, with the five nets routed again

.. list-table:: Open points of this run
   :header-rows: 1

   * - point
     - state
   * - the proof against release 1.4's RTL
     - no answer. The designs part only after a frame with a read error and the next
       packet's check, thousands of cycles from reset, and the checker found no relation
       between the registers in four jobs. The difference stands on the bench instead:
       release 1.4's RTL fails ``readerror.hex`` (the [[fault]]
       ``release14_on_readerror_case``), and release 1.5's routed netlist, proved equal to
       release 1.5's RTL, passes it at gate level.
   * - ``referrors.hex``
     - the stimulus of ``errors.hex`` with release 1.5's expectations, but record 2's read
       error has no beat to land on, because release 1.5 applies that frame without a
       reference; the model leaves it out and the case file says so
   * - the bench's window around a packet's check
     - starts at the check, as specified; a read beat one or two edges before it would
       also miss the reference register, and no run comes within 1,752 cycles of that
