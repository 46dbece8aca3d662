Clock root of the top and the flat port paths
=============================================

Run 4 rebudgeted the slice ports from flat timing and scaled the neighbours' insertion
at FF by the routed tree (389 ps). The top then met setup at SS in its own per-corner
report (-1.3 ps on one fabric output), but flat timing of both levels failed:

.. code-block:: text

   mode  corner check    WNS (ps)    TNS (ps)  failing
   func  SS     setup      -23.60     -461.23       97   (all top output ports)
   func  FF     hold        10.17        0.00        0

Flat timing counts port budgets from the mean clock arrival over both levels' registers
(488 ps), which lies earlier than the spine's own (499 ps). The worst path, from
``u_axi_read.fab_arvalid`` to its port, carried four hold buffers (about 160 ps at SS)
that the outputs need at FF, because the neighbours' registers are clocked later than
this block's: 102 ps at SS and 67 ps at FF. Raising this block's insertion towards the
neighbours' 590 ps narrows that hold window, within the cap of 590 ps on the latest
sink with the late derate.

The root delay of five ``BUFx12f`` stages going back and forth from the clock pin was
changed in stage count and spacing. The tree builder rebuilds its trunk below the root
for each spacing, so the latest sink does not follow the spacing smoothly. The same
inputs give the same tree: two clean builds of one commit are identical (the
repeatable-build record).

.. list-table::
   :header-rows: 1

   * - root delay
     - latest sink, SS, derated
     - skew over both levels
     - flat setup at SS
     - flat hold at FF
   * - 5 stages, 135 um (run 4)
     - 547.5 ps
     - 30 ps
     - -23.6 ps, 97 ports
     - +10.2 ps
   * - 6 stages, 135 um
     - 625.4 ps (over the cap)
     - 26 ps
     - +6.2 ps
     - +11.1 ps
   * - 5 stages, 175 um
     - 630.4 ps (over the cap)
     - 28 ps
     - +12.0 ps
     - +9.2 ps
   * - 5 stages, 150 um
     - 595.7 ps (over the cap)
     - 26 ps
     - +19.9 ps
     - +10.3 ps
   * - 5 stages, 145 um (run 5)
     - 539.3 ps
     - 22 ps
     - -6.8 ps, 5 ports
     - +9.5 ps

Run 5 keeps 145 um: the insertion cap is met with 51 ps to spare, skew is 22 ps, and
flat setup misses by 6.8 ps on five fabric outputs (``fab_wdata[118]``, ``[58]``,
``[75]``, ``[79]`` and ``fab_araddr[31]``). These are left to an ECO on the routed
database. SLVT stays at 0%.
