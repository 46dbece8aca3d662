Port margins over both levels
=============================

Run 6 passed flat timing with +0.06 ps of setup at SS, and only after the top's ECO.
Before the ECO five fabric outputs missed (``fab_wdata[118]``, ``[58]``, ``[75]``,
``[79]`` and ``fab_araddr[31]``), although each comes straight from a register. Flat
hold at FF had +5.6 ps.

Cause
-----

The 50 worst flat setup paths to the ``bl_*`` and ``fab_*`` outputs all had the same
shape. The worst of run 6, at SS:

.. code-block:: text

   549.8 ^ u_axi_read.fab_araddr[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    94.5   644.3 ^ .../QN (SDFHx1_ASAP7_75t_R)
    34.7   679.1 v _15556_/Y (INVx1_ASAP7_75t_R)
    49.8   729.5 v hold11344/Y (BUFx4_ASAP7_75t_R)
    29.9   759.5 v hold5602/Y (BUFx2_ASAP7_75t_R)
    39.4   798.9 v hold5603/Y (BUFx4_ASAP7_75t_R)
    40.7   839.7 v hold5604/Y (BUFx4_ASAP7_75t_R)
    40.7   880.5 v hold12281/Y (BUFx4_ASAP7_75t_R)
    49.7   930.2 v output599/Y (BUFx2_ASAP7_75t_R)
           933.8   data arrival time, 933.9 required, slack 0.1

Five hold buffers took 200 ps, and the wire from the register to the pin took under
5 ps, so neither distance nor the tree was the cause. At FF the same ports had 72 to
78 ps of hold margin, about 60 ps more than the repair's margin of 10 ps asked for.

The layout sessions from the clock tree on load the slow and fast corners together, and
the top's constraints then took the larger of the two neighbour offsets for every check
(83 ps in the tree step and 79 ps at global route, both from the slow corner). The
output hold at FF was therefore repaired against 83 ps, where the fast corner owes
55 ps (389 ps less the spine's fast mean of 334 ps). Every picosecond of hold buffering
at FF costs about two at SS, so the extra 28 ps of hold became about 60 ps of setup.
Sign-off and flat timing load one corner a session and never saw the stricter figure.

A second, smaller cause is the mean that the budgets count from. Flat timing counts
them from the mean over both levels' registers, which lies about 11 ps earlier at SS and
12 ps earlier at FF than the spine's own mean that the top is closed against, so the top
alone reads its port paths about that much better than flat timing does.

Fix
---

The top's function-mode constraints now take the slow corner's offset for setup (input
and output max) and the fast corner's for hold (input and output min) when a session
loads both. A session of one corner is unchanged. The top also repairs with a setup
margin of 20 ps and a hold margin of 15 ps, which cover the difference between the two
means. Nothing else changed: not the floorplan, the pin placement, the tree or the RTL.

Before and after
----------------

Both columns are flat timing of the final netlists of both levels with the flow's
extraction (``make flat-timing``). Run 6 is the layout of commit 8d0c579 after its ECO,
run 7 the clean build of commit 7f80072, whose ECO found no port under its margin and
changed nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - flat setup at SS, function mode
     - +0.06 ps (-6.8 ps before the ECO)
     - +19.5 ps, from ``scan_in[6]`` into ``u_slice1``
   * - flat hold at FF, both modes
     - +5.6 ps
     - +8.6 ps
   * - ``fab_*`` outputs, setup at SS
     - +0.06 ps
     - +68.5 ps
   * - ``fab_*`` inputs, setup at SS
     - +16.4 ps
     - +33.3 ps
   * - ``bl_*`` outputs, setup at SS
     - +55.5 ps
     - +129.5 ps
   * - ``bl_*`` inputs, setup at SS
     - +12.5 ps
     - +36.6 ps
   * - ``fab_*`` outputs, hold at FF
     - +52.6 ps
     - +32.0 ps
   * - ``fab_*`` inputs, hold at FF
     - +5.6 ps
     - +8.6 ps
   * - hold buffers in the top
     - 3,074
     - 2,663
   * - ports that the ECO changed
     - 5
     - none
   * - latest clock sink, SS, late derate
     - 570.0 ps
     - 550.9 ps
   * - skew over both levels, SS and FF
     - 36.9 and 27.0 ps
     - 32.1 and 35.2 ps

The least margin of every port group in both modes is in the flat timing report
(``build/flat/flat_timing.rpt``), which now fails below 10 ps of setup or 5 ps of hold.

Attempts that failed
--------------------

Before this fix the thin margin was attacked at the clock root (the clock-root record).
Raising the root delay narrowed the hold window, but the latest sink then crossed the
590 ps cap at every spacing from 150 um on, and 145 um left five fabric outputs short by
6.8 ps. The ECO of run 6 then swapped hold buffers on those five paths to LVT, which
passed by 0.06 ps. Neither touched the cause, which was the offset used for hold in the
layout sessions.

Not checked
-----------

The offset for the typical corner is not used by any layout session, and the
neighbours' insertion at FF is still scaled from this block's tree (the timing
constraints, section Neighbours' clock insertion).
