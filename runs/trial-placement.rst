Trial placement of both levels
==============================

The first full-size netlists of both levels were taken through detailed placement on
the designed floorplans, at SS with 5% OCV and the constraints of each level.

Run 1: 32 noise segments
------------------------

The slice synthesized to 17,963 cells and placed with +3.2 ps. The top, with the spine's
first RTL, placed with -39.6 ps and 45 failing endpoints, all from ``fab_awready`` and
``fab_arready`` into the AXI masters' counters. An earlier netlist of the slice failed by
35.6 ps from ``enc_pix_valid`` and ``dec_pix_ready`` into the slice's frame counters,
which were not behind port registers. The slice RTL was changed to register them before
this run.

Run 2: 64 noise segments, outline from the netlist
--------------------------------------------------

The slice grew to 20,743 cells with 64 table entries, and the hand-sized core of run 1
would have started at 57.3%. The floorplan now derives the core from the netlist
(every cell with each flip-flop at its scan twin's size, plus the four line stores) for
the specification's 54%:

.. code-block:: text

   20743 cells of 3630.9 um2 with 5961 flops at their scan twins' size,
   4 line stores of 5617.9 um2: 54.3% of the core

.. list-table::
   :header-rows: 1

   * - outline
     - slice die (um)
     - starting utilization
     - top die (um)
   * - hand-sized for 32 segments
     - 93.312 x 182.25
     - 57.3%, check fails
     - 259.2 x 374.49
   * - derived, 64 segments
     - 96.768 x 182.25
     - 54.3%
     - 266.112 x 374.49

Placed timing:

.. code-block:: text

   slack  depth  start               end                            unit
   +15.0  10     dec_pix_ready (in)  decoded_left[14]               slice frame counter
   +44.5  20     u_encoder.shifted_pixel5[0]  offset_residual6[15]  encoder
   -44.4   8     fab_arready (in)    u_axi_read.outstanding[11]     read master
   -43.8  10     fab_awready (in)    u_axi_write.pending[6]         write master
   -42.0  12     fab_arready (in)    u_axi_read.reserved[27]        read master
   -40.3  10     rst_n (in)          u_axi_write.fab_awvalid        write master

Both levels are within 5% of the period (-45 ps), the top with 0.6 ps to spare. Every
one of the top's 77 failing endpoints starts at an input port. The fabric ready inputs
arrive 545 ps after the mean clock edge (455 ps of budget and the 90 ps by which the
fabric bridge's clock lags this block's) and then pass an OR4 and three to five full
adders into the masters' counters. ``rst_n`` comes in at the north edge and reaches five
fabric handshake registers 250 to 310 um south through seven repeaters. No pin or
density setting serves both ends, so the fix belongs in the RTL: the counters should
update a cycle after the handshake from a registered transfer bit. That change is the
first item of the next pass.

Not run: the clock tree, routing, hold and the fast corner.
