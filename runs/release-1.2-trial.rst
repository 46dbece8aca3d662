Trial of the 1,200 MHz grade at placement and after the tree
============================================================

Both levels of release 1.1 were synthesized again for 833 ps and placed on release 1.1's
outlines, the slice with its scripted pin order and the top with every pin from release
1.1's pin table (``flow/billow_top_1200/pins.csv``). The pin check of the floorplan
against that table and the outline record passed. The slice's first budgets were the
middle of each window that release 1.1's flat timing leaves once the slice loses 76 ps.

Paths before
------------

Trial 1 used release 1.1's settings: RVT and LVT cells, synthesis at medium effort. The
top was placed around release 1.1's slice views, since the grade's slice was not yet
routed. Setup is at SS and hold at FF, from the same placement, one corner a session
(``make GRADE=1200 groups-top``, which lists every port group and unit). Clocks are ideal
at placement and propagated after the tree.

.. list-table:: Least margin by group, trial 1 (ps)
   :header-rows: 1

   * - group
     - placed, setup
     - placed, hold
     - after the tree, setup
     - after the tree, hold
   * - ``bl_*`` inputs
     - -57.2
     - 18.0
     - -66.7
     - 0.4
   * - ``fab_*`` inputs
     - 43.4
     - 6.6
     - -25.5
     - 1.1
   * - ``fab_*`` outputs
     - 22.2
     - -37.9
     - 28.0
     - 12.0
   * - ``rst_n``
     - -61.6
     - 53.3
     - -77.6
     - 7.2
   * - ``scan_*`` inputs, function mode
     - 52.3
     - 3.1
     - 11.2
     - 13.8
   * - ``u_axi_read`` registers
     - -13.4
     - -6.5
     - -66.2
     - 22.0
   * - ``u_axi_write`` registers
     - -4.1
     - 15.5
     - -39.2
     - 34.7

The slice placed at -26.0 ps, all on ``dec_pix_ready`` into the ``decoded_left``
counter, a budget that the grade's flat timing later set. Its own units kept +16.3 ps
(encoder recurrence) and +18.4 ps (decoder reconstruction). Its memory read paths had
over 400 ps to spare, and the top's over 170 ps.

Causes
------

* Blender inputs: ``bl_in_valid`` to ``bl_in_ready`` is ten levels of RVT and LVT
  logic (the word taken, then a 14-bit frame compare and a 24-bit count compare), 375 ps
  at SS.
* Fabric inputs: hold repair put two buffers (62 ps at SS) on the shared trunk of
  ``fab_wready``'s fan-out, so the long branches to ``fab_wdata`` paid for the hold
  that only the short ones needed.
* ``rst_n``: the pin is on the north edge, the fabric registers on the south edge, and
  the repair's chain of buffers spent up to 88 ps on one wire.
* The AXI address cones in ``u_axi_read`` and ``u_axi_write``: 22 levels, with hold
  buffers on internal paths.

Fixes and figures after
-----------------------

Trial 2 let synthesis and repair use SLVT cells (at most 32% are allowed, 0% was used).
After the tree, every group and unit met setup at SS:

.. list-table:: Least margin by group after the tree, trial 2 (ps)
   :header-rows: 1

   * - group
     - setup
     - hold
   * - ``bl_*`` inputs
     - 20.0
     - 3.9
   * - ``fab_*`` inputs
     - 15.6
     - -13.9
   * - ``fab_*`` outputs
     - 59.3
     - 10.7
   * - ``rst_n``
     - 18.5
     - -0.7
   * - ``scan_*`` inputs
     - 25.5
     - 14.4
   * - ``u_axi_read`` / ``u_axi_write`` registers
     - 22.5 / 35.0
     - 15.2 / 15.1

The paths inside the units that the architecture fixes kept their time. After the tree,
with SLVT cells allowed and the slice at its first budgets:

.. list-table:: Units and memory reads after the tree (ps)
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - encoder registers, the two-cycle recurrence among them (+16.3 placed)
     - 31.2
     - 10.1
   * - decoder: unpacker pointer and column into ``value_chunk`` ahead of the dequantizer
     - 23.2
     - 10.1
   * - packer and rate control
     - 20.8 and 40.6
     - 10.6 and 10.1
   * - tile index read-merge-write (``u_index``, registers)
     - 55.2
     - 15.3
   * - tile index memory reads into ``merge_data``
     - 495.1
     - 166.0
   * - line-store and staging memory reads
     - 172.8 and over
     - 166.0 and over

SLVT cells were 2.4% of the slice and 4.1% of the top. Hold of the fabric inputs was now
the open item: at FF ``fab_wready`` into ``fab_wdata[47]`` held -13.9 ps with +54.6 ps
of setup at SS on that register, so the time was there but on the wrong branch. The
grade's closure record (runs/release-1.2-closure.rst) takes it from here. No RTL
change was needed: every path closed by implementation.

Not checked in the trial: routing, flat timing of both levels, and the slice at the
grade's own budgets. The trial's top used release 1.1's slice views.
