Closure of the 1,200 MHz grade
==============================

The trial (runs/release-1.2-trial.rst) left every group with setup at SS after the tree,
once SLVT cells were allowed, and left hold at FF on the fabric inputs open. These runs
took both levels through routing, the top's ECO and flat timing of both levels
(``make grade-own-checks``). Figures are flat over both levels with the flow's
extraction, setup at SS and hold at FF, unless a line says otherwise.

Slice budgets
-------------

The slice's first budgets were the middle of each window of release 1.1's flat timing
less the 76 ps of the shorter period. They were rebudgeted once, from the grade's own
flat timing of run 2 (``make GRADE=1200 slice-budgets``):

.. list-table:: Slice budgets, ps from the mean clock arrival (input, output)
   :header-rows: 1

   * - ports
     - first
     - rebudgeted
   * - ``enc_pix_*``
     - 464, 576
     - 450, 565
   * - ``enc_cw_*``
     - 542, 604
     - 510, 605
   * - ``cfg_*``
     - 624, 464
     - 600, 455
   * - ``ti_req_*``
     - 418, 628
     - 400, 570
   * - ``ti_rsp_*``
     - 488, -
     - 490, -
   * - ``dec_cw_*``
     - 542, 578
     - 555, 565
   * - ``dec_pix_*``
     - 498, 587
     - 495, 555
   * - ``rst_n``
     - 530, -
     - 545, -
   * - ``scan_*``
     - 630, 633
     - 633, 630

No budget fits the scan inputs with both levels' margins: the spine takes 637 ps and the
slice leaves 629. The budget lies between them, and flat timing judges that group
(+14.2 ps). The least outside delay stays at -3 ps, and the shift budget is 7,910 ps.
The slice alone then had +9.2 ps of setup at SS and +8.8 ps of hold at FF, and its
sign-off passed every check but the record of its figures.

Runs of the top
---------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - latest sink
     - what limited it
   * - 1
     - SLVT allowed, synthesis at medium effort, release 1.0's timing ECO
     - -14.0
     - 0.6
     - 598.5
     - ``bl_in_valid`` into ``bl_in_ready`` (-14.0), ``fab_wready`` into
       ``fab_wdata`` (-4.2), ``rst_n`` (-4.7); a memory clocked late
   * - 2
     - synthesis at high effort, new ECO (below)
     - -4.6 to 10.0
     - -0.5 to 3.4
     - 561.7
     - the fabric inputs, and the fabric outputs until their hold buffers were swapped
   * - 3
     - slice rebudgeted, ECO sizes each memory's clock buffer
     - 10.03
     - 3.15
     - 588.3
     - hold of the fabric inputs
   * - 4
     - fabric registers moved to the net above their last buffer
     - -6.3
     - -3.6
     - 640.6
     - the moved loads slowed that net's other branches, skew 121.8 ps
   * - 5
     - fabric registers on early buffers of their own
     - -2.9
     - -6.3 (SS)
     - 595.6
     - the tree came out later as a whole, and outputs and hold at SS missed

Synthesis at high effort rebuilt the ``bl_in_ready`` logic behind the late
``bl_in_valid``, which closed the blender inputs (+24.5 ps in run 3). The setup repair
had then swapped capture registers to SLVT flip-flops, whose larger hold time left the
routed top at -18.7 ps of hold at FF and -18.0 ps at SS before the ECO.

The grade's ECO
---------------

The routed top's ECO (``flow/eco_grade.tcl``) replaces release 1.0's timing ECO for the
grade. It times both corners on the extracted wires and works in two rounds, each routed
and extracted again:

* Each memory's own clock buffer had taken the size of the nearest last tree buffer, a
  BUFx4 in most cases, and clocked ``u_axi_write.u_upper`` at 603.2 ps over a 25 fF
  wire (78 ps in that one buffer). The ECO sizes each to bring its memory nearest the
  registers' mean, BUFx12f or BUFx16f, and the latest sink came down to 588.3 ps.
* Hold buffers on each output's path are swapped to their SLVT twins, nearest the port
  first, while the output keeps 20 ps of hold at FF. The fabric outputs went from -4.6
  to +21.9 ps.
* Hold at FF is padded on each register's own short branch. The fan-outs of
  ``fab_wready`` reach each ``fab_wdata`` register through several inputs of its
  AO32 cell, and the earlier padding at the data pin cost the long branch what only the
  short one needed. The ECO puts each pad ahead of the input on the shortest path that
  has the most setup to spare, and keeps it only if 12 ps of setup remain there.
* The pads are SLVT buffers. On ``fab_wdata[56]``, one buffer gave:

  .. list-table::
     :header-rows: 1

     * - cell
       - hold gained at FF
       - setup lost at SS
       - ratio
     * - BUFx2 RVT
       - 11.1
       - 25.0
       - 2.26
     * - BUFx2 LVT
       - 9.3
       - 19.2
       - 2.06
     * - BUFx2 SLVT
       - 8.4
       - 15.8
       - 1.89
     * - HB1xp67 RVT
       - 11.7
       - 28.0
       - 2.39

* Setup is repaired with every register held, so that no capture register changes its
  threshold again.

The ECO's targets for the top alone are 12 ps of setup and 6 ps of hold. Other targets
were tried on run 3's layout, and each moved the fabric inputs' miss from one check to
the other:

.. list-table:: Fabric inputs over both levels, by the ECO's targets (ps)
   :header-rows: 1

   * - targets for the top alone
     - setup
     - hold
   * - setup 12, hold 6 (kept)
     - 10.03
     - 3.15
   * - setup 12, hold 10
     - -1.25
     - 6.43
   * - setup 8, hold 10
     - -0.52
     - 5.28
   * - inputs setup 8, hold 9
     - -1.39
     - 4.48
   * - inputs with up to four loads, setup 12, hold 9
     - 9.33
     - 3.39

Result and what stays open
--------------------------

With run 3 and the kept targets, every own check of the grade passes but one margin:
hold at FF over both levels is +3.15 ps on ``fab_rdata[5]`` into
``u_axi_read.beat_data[5]``, against the project's 5 ps. Sign-off of the top alone has
+2.7 ps of setup at SS and +7.1 ps of hold at FF. The miss is listed in
``signoff/own_misses`` with a floor of 3 ps, and flat timing fails if it falls below.

Three different changes were made for it: SLVT pads on the short branches (run 3),
registers clocked one tree level early (runs 4 and 5), and targets of their own for the
port inputs (the table above). Each hold at FF gained on these ports cost about twice
as much setup at SS, and the two checks together are about 3 ps short. A fabric input
at 833 ps has about 76 ps less than at 909 ps, and the grade recovered 73 of them.

Not checked: the miss on silicon, and flat timing with the sign-off command's own
extraction (flat timing uses the flow's).
