Release 1.4 spare trial: a metal-only change of the routed slice
================================================================

Release 1.4 carries spare clusters so that a late logic change can be made on metal
alone, but its release run made no such change. This trial (run 39) makes one on
release 1.4's routed slice and checks it: the layout of closure run 37, which the release
run rebuilt byte for byte, at commit 57eafc1::

   make spare-metal-trial

The change belongs to no release and never reaches the hand-off. It is written twice:
as an RTL patch on release 1.3's sources (``eco/spare_trial/response_start.patch``),
and as a change list for the layout (``eco/spare_trial/response_start.tcl``). A
tile-index response that arrives in the cycle of a start is not taken::

   response_valid <= ti_rsp_valid & ~start;

The scan flop of ``start`` has only QN, which is NOT start, so the register's new D is
INV(NAND2(old D, QN of start)): one NAND2 and one inverter.

The change
----------

``flow/spare_change.tcl`` reads the final database of the slice in a flow variant of its
own (``metal_trial``). It takes the nearest free spare of each function to the changed
register, takes its inputs off the cluster's tie-low net, wires it and the register's D
pin, and removes the wires of the nets whose pins changed. Then it routes them again
with the incremental global route and the detailed router. It stops if the router leaves
a violation, if any net breaks the antenna rule (a diode would be a new cell), or if any
cell is added, removed, moved or resized. The spares carry dont_touch to hold them
through repair, so the script clears it on the two cells that it uses.

From the log of ``7_spare_change``::

   spare spare_27_nand2_1 (NAND2x1_ASAP7_75t_R) for gate, 3.70 um from response_valid$_SDFF_PP0_
   spare spare_27_inv_1 (INVx2_ASAP7_75t_R) for invert, 1.92 um from response_valid$_SDFF_PP0_
   rewired response_valid$_SDFF_PP0_/D to spare_trial_d
   nets whose pins changed: 5
   cells: all 57158 as they were; spares used: spare_27_nand2_1 spare_27_inv_1

The first run stopped at the first reconnection, because a dont_touch cell's pins
cannot be changed (``ODB-0370``). The integration guide's rule, "take its inputs off the
cluster's tie-low net", holds once that mark is cleared.

Checks
------

.. list-table:: The trial's checks (run 39)
   :header-rows: 1

   * - check
     - result
   * - change list against release 1.4's DEF, every cell included (``eco_changes.py
       --metal-only``)
     - 0 cells added, removed, resized or moved of 57,158, fill and taps included; 0 ports
       changed; 2 nets added, 3 reconnected and routed again (5 of 20,650 nets, 0.02%)
   * - GDS layers below the first metal, polygon for polygon (``scripts/base_layers.py``)
     - pass: 33 layers compared, no base layer differs; M2 to M5 and V1 to V4 differ, M1
       does not
   * - the same comparison against release 1.3's slice, whose cells stand elsewhere
     - fails, as it should: 8 base layers differ (gate, gate cut, active, local
       interconnect, V0 and two others)
   * - proof of the trial's netlist against the changed RTL
     - equivalent (exit 0, 4 s), with the stages of the changed RTL's synthesis as hints
   * - the same netlist against release 1.4's RTL
     - different (exit 1, 20 s): the designs differ at a line-store write input in frame 133
   * - router
     - 0 violations; check_antennas reports none, but the kit's LEF has no antenna rules,
       so that step judges nothing here
   * - the sign-off command on the trial's layout and changed RTL
     - SIGNOFF PASS, 29 checks passed (see below)

A second run of ``make spare-metal-trial`` at cc28722, with the trial's folders removed first,
wrote the same DEF and netlist byte for byte, and its sign-off run passed all 30 checks,
``record`` against the first run's row included (20 min 53 s in all, release 1.3's slice
for the failing comparison rebuilt from its tree on).

The first proof against the changed RTL ran with the hints of release 1.4's own synthesis
and gave no answer after 382 s (no relation between the registers was found). The
target therefore synthesizes the changed RTL as the slice was synthesized, in a folder of
its own, only for its stages; the netlist that the proof reads is the trial's layout.

Sign-off
--------

``billow_slice_spare_trial`` is release 1.4's slice configuration with the trial's
layout, the changed RTL and its synthesis, and a frozen check that keeps the base
layers, outline, pins and pin order of release 1.4's slice. The first run failed only on
``record``, because runs/signoff.csv had no row for it; the second, with ``--record``,
gave (16 min 42 s on 8 cores)::

   PASS  frozen       4 of 4 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 110 s
   PASS  routing      6 of 6 items passed, 125 s
   PASS  bench        15 of 15 items passed, 224 s
   PASS  rtl          7 of 7 items passed, 648 s
   PASS  drc          3 of 3 items passed, 702 s
           note: the deck ran on 38 of the die's 190 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  mutants      2 of 2 items passed, 1027 s
   SIGNOFF PASS billow_slice_spare_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

One of the 38 windows that the deck ran on (``window34``, from x 1.1 to 95.7 um and y 95.3
to 106.1 um) holds the two spares and the register, at x 84.6 to 88.1 um and y 100.2 um.
Its figures equal release 1.4's slice: +25.3 ps of setup, +9.6 ps of hold, 19.24 mW on
the workload. The bench passed on the changed RTL as well; whether any of its runs has a
tile-index response in the cycle of a start was not looked at. The changed RTL's synthesis, which the proofs
read, has 17,859 cells against release 1.4's 17,930; the layout is release 1.4's netlist
with the two spares wired.

.. image:: ../doc/images/billow_slice_spare_trial.png
   :width: 300
   :alt: the trial's two spares and the changed register highlighted, with the nets whose pins changed

Timing
------

The slice's own session on the extracted wires (``6_report_final``), and the changed
register alone (``report_checks -to response_valid$_SDFF_PP0_/D`` on the corner
extractions):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 37)
     - trial (run 39)
   * - setup WNS at SS, slice
     - +19.7 ps
     - +19.7 ps
   * - hold WNS at FF, slice
     - +9.9 ps
     - +9.9 ps
   * - setup at SS, ``response_valid`` D
     - +189.8 ps
     - +150.8 ps
   * - hold at SS, ``response_valid`` D
     - +33.2 ps
     - +66.4 ps
   * - setup at FF, ``response_valid`` D
     - +254.5 ps
     - +236.5 ps
   * - hold at FF, ``response_valid`` D
     - +14.7 ps
     - +30.5 ps

The two gates and their 3.7 um of wire add about 40 ps at SS to a path that had 190 ps
to spare.

What it shows and what it does not
----------------------------------

A change of this kind, a gated condition at a register next to a cluster, goes in on
metal alone: the base layers stand, the router touched only the five nets, and the proof
ties the layout to the changed RTL. The trial does not show a change on a path short of
setup (the spares are RVT but for one NAND2 and the buffer), a change that needs a
spare flip-flop (its clock would join a tree leaf, and its scan input a chain), a change
in the top, or a change that needs cells of one kind from more than one cluster. Flat
timing over both levels was not run on the trial: the change lies inside the slice, on a
path from a register, and the slice's ports are as they were.
