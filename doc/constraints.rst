Billow-RFC timing constraints
=============================

Both levels are timed in two modes. Function mode runs ``clk`` at 1.1 GHz with scan
held off, and shift mode runs it at the tester's 100 MHz with scan held on. Each level
and mode has its own constraint file in ``constraints/``, and the port budgets that are
expected to move later are kept apart in a budgets file beside them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``billow_slice.func.sdc``, ``billow_slice.shift.sdc``
     - the slice in function and shift mode
   * - ``billow_slice.budgets.tcl``
     - the slice's port budgets, by port group
   * - ``billow_top.func.sdc``, ``billow_top.shift.sdc``
     - the top in function and shift mode
   * - ``billow_top.budgets.tcl``
     - the top's port budgets and the neighbours' clock insertion

Times are in ps and capacitances in fF, the units of the kit's Liberty files. Every
file is arranged in the same order: clock, uncertainty, derates, scan enable, drivers
and loads, port budgets. The budgets must come last, because they are counted from the
mean clock arrival, which depends on everything above them.

Clock and uncertainty
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - function
     - shift
     - derivation
   * - period
     - 909 ps
     - 10,000 ps
     - 1 / 1.1 GHz, and 1 / 100 MHz
   * - setup uncertainty
     - 27 ps
     - 27 ps
     - the least that the project's timing limits allow
   * - hold uncertainty
     - 8 ps
     - 8 ps
     - likewise

Shift mode keeps the function mode's uncertainty. Hold is checked against the same
edge in both modes, so the hold margin does not depend on the period.

Derates
-------

Every cell and net delay is derated by 5% early and late (0.95 and 1.05). The SRAM
views of the kit have a typical corner only, so their cell delays get 10% (0.90 and
1.10) at every corner:

.. list-table::
   :header-rows: 1

   * - level
     - SRAM views derated 10%
   * - slice
     - ``fakeram_256x128`` (line stores)
   * - top
     - ``fakeram7_2048x39`` (tile index), ``fakeregfile_128x64`` (staging buffers)

The slice itself is placed at the top by its own timing views, which are written at
the slow, typical and fast corners, so ``u_slice0`` to ``u_slice3`` take the 5% derate.
If you time the top with a typical slice view alone, it needs the 10% derate as well.

Scan enable
-----------

``scan_en`` is the only exception in the constraints. It is held at 0 by case analysis
in function mode, so the scan muxes and the test enables of the clock gates are not
timed. It is held at 1 in shift mode, where the chains are timed as they shift. No
false or multicycle path is set, and ``rst_n`` is a synchronous input that is timed
like data at both levels.

OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so
in shift mode it reports the registers behind the clock gates as unconstrained. The
sign-off timer times them, and you should expect that report in a session of your own.

The flow reads the function-mode file with the Tcl variable ``scan_en_free`` set to 1,
which leaves ``scan_en`` free. The shift paths then get hold repair during layout,
which sign-off's shift mode would otherwise find missing.

Drivers and loads
-----------------

Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``, and every output
drives 5 fF, as the project's port limits state. When you write a level's timing views
for the level above, set the Tcl variable ``port_drivers`` to 0 before reading the file.
The timing model would otherwise count the clock port's driver (about 25 ps) into every
arc. Write each view in a session with one corner loaded, because a view written with
several corners loaded takes the slow corner's clock-to-output.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival at the
block's own registers. Before the clock tree is built the mean is taken as zero. After
it, you must read the file again with ``clock_tree_built`` set to 1, and every delay is
then counted from the register that is closest to the mean at each corner.

Slice
~~~~~

Every slice port except ``clk`` has a budget, including ``rst_n``, ``scan_en``,
``scan_in`` and ``scan_out``. The function-mode budgets start at 60% of the period,
which leaves 40% inside the slice for a port that is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - mode
     - input and output max
     - input and output min
     - derivation
   * - function, start
     - 545 ps
     - 0
     - 0.6 × 909 ps
   * - shift, start
     - 6,000 ps
     - 0
     - 0.6 × 10,000 ps

The figures stand in ``billow_slice.budgets.tcl`` for each port group. They were
rebudgeted once from flat timing of the first routed run of both levels (make
slice-budgets): for each group, the latest outside delay that the spine gives at any of
the four placements and the most that the slice leaves, both counted from that slice's
mean clock arrival, and the budget is the middle of that window, rounded to 5 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - input max, before and after
     - output max, before and after
     - least margin at any placement
   * - ``enc_pix_*``
     - 545, 515 ps
     - 545, 595 ps
     - 89, 60 ps
   * - ``enc_cw_*``
     - 545, 575 ps
     - 545, 595 ps
     - 61, 53 ps
   * - ``cfg_*``
     - 545, 660 ps
     - 545, 515 ps
     - 17, 155 ps
   * - ``ti_req_*``
     - 545, 470 ps
     - 545, 635 ps
     - 196, 29 ps
   * - ``ti_rsp_*``
     - 545, 540 ps
     -
     - 192 ps
   * - ``dec_cw_*``
     - 545, 555 ps
     - 545, 615 ps
     - 50, 39 ps
   * - ``dec_pix_*``
     - 545, 560 ps
     - 545, 605 ps
     - 59, 27 ps
   * - ``rst_n``
     - 545, 625 ps
     -
     - 120 ps
   * - ``scan_*``
     - 545, 690 ps
     - 545, 655 ps
     - 12, 1 ps
   * - every port, min
     - 0, -3 ps
     - 0, -3 ps
     - 1 ps (``scan_*``)
   * - every port, shift mode
     - 6,000, 7,915 ps
     - 6,000, 7,915 ps
     - 1,780 ps

The minimum fell to -3 ps because the spine reaches some ``scan_*`` pins 2 ps before the
mean, and the shift budget rose because the spine's own 6,000 ps input budget already
reaches the slice's ``scan_in`` pins at 6,133 ps.

Top
~~~

.. list-table::
   :header-rows: 1

   * - ports
     - input max
     - input min
     - output max
     - output min
   * - ``bl_*``
     - 450 ps
     - 0
     - 360 ps
     - -90 ps
   * - ``fab_*``
     - 545 ps
     - 0
     - 455 ps
     - -90 ps
   * - ``rst_n``, ``scan_*``
     - 545 ps
     - 0
     - 545 ps
     - 0

The project's port limits give 360 ps for the blender ports and 455 ps for the fabric
ports, with a minimum of 0. ``rst_n`` and the scan ports have no figure there, so they
get 60% of the period, as at the slice. In shift mode every port gets 6,000 ps and a
minimum of 0.

The budgets name port groups by pattern, so the ports that release 1.1 adds
(``fab_bresp``, ``fab_rresp`` and ``bl_stat_err``) take the budgets of their groups
without a change to the constraints. Release 1.1 reads the copy of these files that
``make eco-src`` writes, which no patch changes.

Neighbours' clock insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The blender and the fabric bridge clock their registers at 590 ps of insertion at the
slow corner, while this block's mean is planned at 500 ps. Their data therefore reaches
the top's inputs 90 ps later than the limits assume, and they need the top's outputs
held 90 ps longer. The top adds this offset to the ``bl_*`` and ``fab_*`` input max and
subtracts it from their output min (450 = 360 + 90, 545 = 455 + 90 and -90 = 0 - 90).
The offset is applied only where it makes a budget tighter, so the budgets are never
easier than the limits.

After the tree, the offset at each corner is the neighbours' insertion at that corner
less the top's measured mean there. Should the mean come out later than the
neighbours' insertion, the negative offset is applied to the input min and the output
max instead. A layout session loads the slow and fast corners together and applies one
delay to each check, so it takes the slow corner's offset for setup (input max, output
max) and the fast corner's for hold (input min, output min). The largest offset at hold
would ask the outputs to be held by the slow corner's figure (about 90 ps) at the fast
corner, where about 55 ps is due, and each picosecond of hold buffering at the fast
corner costs about two at the slow corner's setup. A session of one corner, as sign-off
and flat timing run, uses that corner's offset for both checks.

Only the slow-corner figure of 590 ps is given for the neighbours. The typical and fast
figures assume that their trees scale with the corner as this block's routed tree does,
since both are built of the same cells and wires. The first routed run of both levels
measured a mean insertion over all sinks of 488 ps at SS and 322 ps at FF, and a typical
to slow ratio of 0.78:

.. list-table::
   :header-rows: 1

   * - corner
     - ratio to slow, routed tree
     - neighbours' insertion
   * - slow
     - 1
     - 590 ps
   * - typical
     - 0.78
     - 460 ps
   * - fast
     - 0.66
     - 389 ps

Before the trees were routed these figures came from a chain of six
``BUFx12f_ASAP7_75t_L`` with 120 µm of M5 between stages (ratios 0.861 and 0.773, so
508 ps and 456 ps). That chain's wire share is larger than a real tree's, and at 456 ps
the fabric outputs had to be held 132 ps at FF while arriving within about 400 ps at SS,
a window that hold buffers, three times slower at SS, could not close.

Electrical limits
-----------------

The constraints set no maximum transition, capacitance or fanout. The kit's Liberty
limits (320 ps of transition on the cells, 227 ps at the SRAM pins) already bind layout
and sign-off, and the specification asks for nothing tighter. The 60 ps limit on the
clock-pin slew is judged on the built tree.

Variables
---------

.. list-table::
   :header-rows: 1

   * - Tcl variable
     - default
     - set it to
   * - ``clock_tree_built``
     - 0
     - 1 when the tree is built, so the budgets count from the measured mean
   * - ``port_drivers``
     - 1
     - 0 to write timing views without the input drivers
   * - ``scan_en_free``
     - 0
     - 1 in the flow, so that the shift paths get hold repair

The budgets file is found beside the constraint file that reads it, so you can read
the constraints from any folder.

Sign-off
--------

Sign-off reads ``func`` and ``shift`` as two modes, each with its own file. Its port
limits must cover every budget above. The top's locked limits cover the blender and
fabric ports in function mode, so the sign-off configuration of the top also needs
entries for ``rst_n`` and the scan ports in function mode (0 and 0.545 ns) and for every
port in shift mode (0 and 6 ns). The slice's configuration needs the same two entries
for all its ports, with ``BUFx4_ASAP7_75t_R`` as driver and a load of 5 fF.
