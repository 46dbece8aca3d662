Closure of release 1.3
======================

The trial's settings (``runs/release-1.3-trial.rst``) were taken to GDS on both levels,
with the top reading the new slice's abstract and timing views. Each run below is one
build of both levels from ``make GRADE=lp final eco-top`` on the working tree of its
commit, with flat timing over both levels (``make GRADE=lp level-checks``). Setup is at
SS and hold at FF, with the flat margins of +10 ps and +5 ps.

.. list-table:: Runs of release 1.3
   :header-rows: 1

   * - run
     - change
     - flat setup
     - flat hold
     - mean, latest sink
     - what limited it
   * - 1
     - the trial's settings, the grade's ECO with LVT output twins
     - 6.43
     - 7.75
     - 525.1, 547.0
     - ``fab_wdata[11]`` output, slowed by the ECO's last hold repair
   * - 2
     - the last hold repair keeps 25 ps of setup in the top's session
     - 10.87
     - 7.75
     - 525.1, 547.0
     - none; the slice was not yet rebudgeted
   * - 3
     - slice rebudgeted once, threshold recovery after routing on both levels
     - -0.70
     - 4.46
     - not kept, 562.1
     - ``rst_n`` into the fabric masters (-14.8 ps in the top's session),
       ``fab_awready`` hold
   * - 4
     - run 3 with the setup repair of the ECO free to remove buffers
     - -0.70
     - 4.46
     - not kept, 562.1
     - no change: the repair found no move on the reset chain
   * - 5
     - the reset's buffer tree on the clock layers, ECO hold floor 12 ps
     - 17.88
     - 9.04
     - 535.8, 562.4
     - none
   * - 6
     - hold margins of paths between registers: 10 ps in the flow, 8 ps in the ECO
     - 17.88
     - 9.04
     - 540.5, 568.4
     - none; 3,247 hold buffers in the top against 3,466
   * - 7
     - registers held by their cell in the recovery (below)
     - 6.74
     - -1.01
     - 509.0, 525.7
     - the whole tree 31 ps early, ``fab_wready`` hold and ``fab_araddr`` setup
   * - 8
     - the clock root trimmed to release 1.1's mean after the tree
     - 14.91
     - 9.04
     - 531.7, 549.7
     - none

Run 1: outputs against the wrong mean
-------------------------------------

The top's own session measures its port budgets from the spine's mean clock arrival,
535 ps at SS, while flat timing takes the mean over both levels, 525 ps. The top
therefore saw its outputs 10 ps better than they are. The ECO's last hold repair kept
only half the setup target (10 ps) and turned a hold buffer on ``fab_wdata[11]`` into
a slower cell:

.. code-block:: text

   u_axi_write.fab_wdata[11]$_DFFE_PP_/CLK   544.30   (late-derated, SS)
   hold5367/Y (BUFx4_ASAP7_75t_R)            760.53
   hold5368/Y (BUFx4_ASAP7_75t_R)            797.24
   hold5369/Y (HB1xp67_ASAP7_75t_R)          846.05
   fab_wdata[11] (out)                       909.48
   slack                                       6.43

The ECO now keeps 25 ps of setup through its last hold repair
(``ECO_HOLD_SETUP_MARGIN``), the 10 ps offset and the 10 ps flat margin with 5 ps to
spare.

Run 3: the reset across the top
-------------------------------

The slice was rebudgeted once from run 2's flat timing (``make GRADE=lp
slice-budgets``, table in the constraints document). No budget fits the scan outputs
with both levels' margins: the spine takes 696 ps and the slice leaves 694, so the
budget is 695 ps and flat timing judges the group. The new slice views moved the top's
placement, and the reset reached the fabric masters late. The ``rst_n`` pin is on the
north edge and ``u_axi_write`` on the south edge, 297 um apart, and repair laid eight
BUFx12f buffers on the lower layers between them:

.. code-block:: text

   rst_n (in)                              1083.77
   input636 ... rebuffer1886 (8 buffers)   1313.87   (230 ps)
   _21542_/Y (AND2x4_ASAP7_75t_L)          1343.54
   u_axi_write.fab_bready$_SDFF_PP0_/D     slack -0.70 (flat), -14.8 (top's session)

The ECO's setup repair found no move on that chain, with or without buffer removal
(run 4). The fabric registers were also clocked 33 ps before the mean, so the setup
of their outputs left no room to clock them later.

Run 5: the reset on the upper layers
------------------------------------

The reset's buffer tree now goes on M5 to M7 with the clock nets, set before global
routing from the reset port through its buffers (seven nets). The fabric paths from
``rst_n`` went from -0.70 to +27.5 ps. Flat hold at FF came out 3 to 4 ps below the
top's own session in runs 2 and 3, because the spine's mean at FF is later than the
mean over both levels, so the ECO's hold floor went from 8 to 12 ps. ``fab_*`` inputs
then held +10.4 ps at FF.

In run 5 the mean over both levels at SS was 535.8 ps and the latest sink 562.4 ps, a
read clock pin of ``u_axi_read`` on its gate, 26.6 ps after the mean.

Run 6: hold margins by path
---------------------------

The top's flow repairs hold to 15 ps and its ECO to 12 ps, above the shared 10 ps,
because the port budgets count from the spine's mean, which lies a few ps from the mean
over both levels. A path between two registers holds the same in both sessions, so
release 1.3's top repairs to 10 ps in the flow, and the ECO pads paths between registers
to 8 ps and paths from ports to 12 ps. The top's hold buffers went from 3,466 to 3,247
with the flat margins unchanged.

Run 7: the tree one level short
-------------------------------

The recovery's own check (``make GRADE=lp recover-check``) found 28 registers of the
slice among the cells swapped in runs 3 to 6. The script had held the registers by their
timing names, which lack the escaped brackets of the layout's names, so a register with
an index in its name was not held. It now holds every sequential cell of the layout. The
new slice views moved the top's tree again: the tree builder put the root's first buffer
straight over six branches, one level fewer, and the whole block was clocked 31 ps
earlier (mean 509.0 ps). The fabric inputs lost their hold and the fabric outputs their
setup.

Run 8: the root trimmed to release 1.1's arrival
------------------------------------------------

After the tree is built, ``flow/gates_after.tcl`` measures the mean midway arrival of the
top's registers at SS, with the estimates that the tree's report uses, and sizes the
stages of the root delay chain, the last first, to bring it nearest release 1.1's
489.7 ps at the same point of its flow (``CLOCK_ROOT_TARGET``). The slices' clock pins sit
behind the same chain and move with it.

.. code-block:: text

   register mean at slow: 465.4 ps over 3659 pins, target 490 ps
   clock_delay_4: BUFx4_ASAP7_75t_L, root moved by 22.4 ps
   register mean at slow after the root trim: about 487.8 ps

Over both levels at SS the mean is then 531.7 ps against release 1.1's 535.3, the latest
sink 549.7 ps against 550.9, and every sink lies within 18 ps of the mean (517.9 to
549.7 ps, skew 31.8 ps). At FF the mean is 340.6 ps and the skew 31.9 ps.

.. list-table:: Least margin of each port group over both levels, run 8 (ps)
   :header-rows: 1

   * - group
     - setup SS
     - hold FF
   * - ``bl_*`` inputs
     - 18.80
     - 26.37
   * - ``bl_*`` outputs
     - 62.01
     - 44.80
   * - ``fab_*`` inputs
     - 14.91
     - 13.05
   * - ``fab_*`` outputs
     - 17.58
     - 35.42
   * - ``rst_n``
     - 28.61
     - 21.45
   * - ``scan_*`` inputs
     - 38.83
     - 15.87
   * - ``scan_*`` outputs
     - 62.46
     - 28.59

The clock gates' enables had +39.5 ps of setup and +71.0 ps of hold in the slice (164
gates) and +30.4 and +56.5 ps in the top (143 gates), from ``make GRADE=lp groups-slice
GROUPS_STAGE=6_final`` and ``groups-top GROUPS_STAGE=7_eco``. Each unit's least margin is
in the same reports: the slice's encoder (+17.8 ps) and the top's parser (+25.8 ps) are
the least at SS, and the slice's packer (+9.0 ps) the least at FF.

Threshold recovery
------------------

After detailed routing, ``flow/recover_vt.tcl`` swaps data cells from LVT to their RVT
twins, the most setup slack first. A twin has the same footprint, pins and
obstructions, so the routed wires stay. The clock network (traced from ``clk`` through
buffers, inverters and gates) and every register are held. A swap is kept only where
the paths through the cell and through its drivers keep 20 ps of setup at SS and 10 ps
of hold at FF. In run 8 the slice swapped 1,498 of 1,900 LVT data cells and the top
2,801 of 3,256, and the change lists name no register and no clock network cell
(``make GRADE=lp recover-check``). The slice's worst setup stayed at +10.9 ps and its FF
hold at +9.0 ps. Insertion, skew and FF hold above are read after the recovery.

Size recovery after routing was not done: another size has other pin shapes, so each
change would need its nets routed again, and the breakdown bounds what it can save
below the combinational group's share.
