Release 1.4 trial: spares, chains behind the tree and memory branches
=====================================================================

The trial built release 1.3 again with the three changes of release 1.4 (architecture
plan, section Release 1.4): spare clusters placed after global placement and fixed once
legalized, scan chains reordered by clock leaf after the tree, and each gated memory
clocked from a branch three tree levels above its leaf. Its first builds, at commits
17f8adf and 520d346, ran in a build folder that was not kept; their figures stand only in
those commit messages (the slice's hold buffers from 1,713 to 641 with scan shift from
852 to 12, the top's from 3,332 to 2,742, and the slice's input class from 231 to 43 with
the least input delays). This record starts from run 28, the first build of 8e5d123 in a
new build folder::

   make GRADE=spare final eco-top
   make GRADE=spare own-checks

Spares
------

Each level's clusters come from a greedy cover of its registers' places after global
placement (``flow/spare_sites.py``), kept off the memories' pins by 5 um, with the sites
left over spent where they shorten the registers' distances most, so they follow the
registers' density. A cluster is two rows around its site: two each of NAND2, NOR2 and
inverter, one each of XOR2, AOI22 and OAI22, a BUFx4 and two SDFHx1, with the buffer and
one NAND2 in LVT, and a TIELO of its own that ties every input low. The spine's clusters
stand only where the spine's units place registers (``SPARE_UNITS``); none stands in a
macro keep-out or in the channels between slices, where no register stands.

.. list-table:: Spare check on the release's layouts (closure run 34, ``make GRADE=spare spare-check``)
   :header-rows: 1

   * - level
     - clusters
     - spares
     - farthest register from a cluster
   * - ``billow_slice``
     - 35
     - 420 (2.08% of 20,210 placed standard cells)
     - 16.05 um
   * - ``billow_top`` (spine)
     - 48
     - 576 (2.38% of 24,160)
     - 19.50 um

With 40 clusters in the top, registers stood up to 30 um from the nearest; the spine's
rows run in narrow strips between the memories and the slices. The planted fault, a
spare NAND2 input moved onto a functional net in a copy of the slice's DEF, fails the
check (``FAIL: spare_00_nand2_1 input A is on functional net _01912_``).

Spare flip-flops (T1)
---------------------

Every script that lists register clock pins leaves out the spare flip-flops by name and
says how many, on closure run 34::

   check_setup: 70 items of spare flip-flops left out      (the slice's placement stage)
   check_setup: 96 items of spare flip-flops left out      (the top's placement stage)
   Root trim: 96 spare flip-flops left out                 (the top's root trim)
   sinks_spare 376                                         (flat timing's summary: 4 x 70 + 96)

Chains behind the tree (T2)
---------------------------

After the tree, ``flow/scan_reorder.tcl`` exchanges flip-flops between the chains of a
level one for one, so that consecutive flip-flops sit on one leaf or a neighbouring one,
and keeps each chain's first and last flip-flop and its ``scan_out`` buffer. It traces
every chain again and stops the flow on any change of length or ends. Run 28::

   Reorder: 5211 scan inputs moved, 12 repeaters removed, leaf changes 3397 before and 304 after, over 297 leaves
   Reorder: chain scan_in[3] keeps 1491 flip-flops and its ends
   Reorder: 2982 scan inputs moved, 22 repeaters removed, leaf changes 1441 before and 305 after, over 298 leaves
   Reorder: chain scan_in[19] keeps 915 flip-flops and its ends

The first two lines are the slice's, the last two the top's. All 20 chains shift a
pattern and its complement through the routed netlists (``make GRADE=spare
scan-check-slice scan-check-top``).

Run 28: clock and port groups
-----------------------------

Flat timing of both levels (the slice's four copies in the top, extracted wires), at
SS and FF in function mode. Memory clock pins count in the insertion and skew.

.. list-table:: Insertion over both levels, run 28 (ps)
   :header-rows: 1

   * - corner
     - earliest
     - mean
     - latest
     - skew
   * - SS
     - 445.3
     - 512.2
     - 545.5
     - 100.2
   * - FF
     - 287.4
     - 337.3
     - 357.3
     - 69.9

.. list-table:: Least margin of each port group over both levels, run 28 (ps)
   :header-rows: 1

   * - group
     - setup SS
     - hold FF
   * - ``bl_*`` inputs
     - 21.97
     - 21.16
   * - ``bl_*`` outputs
     - 88.78
     - 55.90
   * - ``fab_*`` inputs
     - 20.71
     - 6.12
   * - ``fab_*`` outputs
     - 15.19
     - 29.33
   * - ``rst_n``
     - 36.03
     - 11.32
   * - ``scan_*`` inputs
     - 40.70
     - 14.50
   * - ``scan_*`` outputs
     - 35.46
     - 41.95

Flat setup held +15.19 ps at SS and hold +6.12 ps at FF, but the skew check failed:
``FAIL: SS: skew 100.2 ps over both levels, over 100``. The earliest sinks were the
slices' decoder line stores at 445.3 ps, 45 ps ahead of the slice's registers: three
levels up, the branch led its leaf by 55.8 to 59.1 ps at SS. The closure runs
(``runs/release-1.4-closure.rst``) bound that lead.
