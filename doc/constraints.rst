Billow-RFC timing constraints
=============================

Both levels are timed in two modes. Function mode runs ``clk`` at 1.1 GHz with scan
held off, and shift mode runs it at the tester's 100 MHz with scan held on. Each level
and mode has its own constraint file in ``constraints/``, and the port budgets that are
expected to move later are kept apart in a budgets file beside them. The 1,200 MHz
grade of release 1.2 has files of its own, which differ only where the section The
1,200 MHz grade says.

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

The 1,200 MHz grade
-------------------

Release 1.2 implements release 1.1 again for a period of 833 ps (1.2 GHz). Its
constraints are release 1.1's files with the suffix ``_1200`` (``billow_slice_1200.*``
and ``billow_top_1200.*``), which ``make GRADE=1200`` reads. The uncertainty, the
derates, the drivers and loads, the neighbours' insertion, shift mode and the Tcl
variables are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - derivation
   * - function period
     - 909 ps
     - 833 ps
     - 1 / 1.2 GHz
   * - ``bl_*`` and ``fab_*`` budgets of the top
     - 360 and 455 ps
     - 360 and 455 ps
     - the project's port limits, which the neighbours set
   * - ``rst_n`` and ``scan_*`` budgets of the top, function mode
     - 545 ps
     - 500 ps
     - 0.6 × 833 ps
   * - slice budgets
     - section Slice
     - section Slice budgets of the grade
     - middle of each group's window

Time left at the ports
~~~~~~~~~~~~~~~~~~~~~~

The budgets do not shrink with the period, so every port path loses the whole 76 ps.
What remains for the block depends on where the timer puts the two clock edges of each
check. In release 1.1's flat timing the register nearest the mean, which the budgets
count from, has these arrivals:

.. list-table::
   :header-rows: 1

   * - corner
     - early
     - midway (mean)
     - late
     - d
   * - SS
     - 464 ps
     - 498 ps
     - 533 ps
     - 590 - 498 = 92 ps
   * - FF
     - 310 ps
     - 333 ps
     - 355 ps
     - 389 - 333 = 56 ps

In a setup check of an input, the data leaves at the reference register's late arrival
plus the budget and d, and is captured at the port register's early arrival. The timer
gives no common-path credit between an input delay's reference register and the capture
register (its reports show 0 ps of reconvergence pessimism on these paths), so the
block's derate counts on both sides. For a register at the mean, the neighbours' edge is
then 533 + 92 - 464 = 161 ps after the capture edge. A fabric input has about
833 - 455 - 161 - 27 = 190 ps from its pin to the register, less the setup time, and a
blender input about 285 ps. ``rst_n`` and ``scan_in`` have no d, so only the 69 ps
between the late and early arrival remains.

An output is launched at its register's late arrival and captured at the reference
register's early arrival. There the timer credits the common clock path (40 to 50 ps),
and d is not applied, because it would ease the check. The gap is about 20 ps, so a
fabric output has about 833 - 455 - 27 - 20 = 331 ps from its register's clock pin to
the pin, clock-to-output included.

.. list-table:: Time left at SS, for a register at the mean
   :header-rows: 1

   * - ports
     - budget
     - time left at 909 ps
     - time left at 833 ps
     - least margin, release 1.1
     - same paths at 833 ps
   * - ``bl_*`` inputs
     - 360 ps
     - 361 ps
     - 285 ps
     - 37.1 ps
     - -38.9 ps
   * - ``fab_*`` inputs
     - 455 ps
     - 266 ps
     - 190 ps
     - 32.6 ps
     - -43.4 ps
   * - ``rst_n``
     - 545, 500 ps
     - 268 ps
     - 237 ps
     - 28.5 ps
     - -2.5 ps
   * - ``scan_in``
     - 545, 500 ps
     - 268 ps
     - 237 ps
     - 20.0 ps
     - -11.0 ps
   * - ``bl_*`` outputs
     - 360 ps
     - 502 ps
     - 426 ps
     - 130.0 ps
     - 54.0 ps
   * - ``fab_*`` outputs
     - 455 ps
     - 407 ps
     - 331 ps
     - 60.9 ps
     - -15.1 ps
   * - ``scan_out``
     - 545, 500 ps
     - 317 ps
     - 286 ps
     - 63.9 ps
     - 32.9 ps

The time left of an input is less the register's setup time, and that of an output
includes the register's clock-to-output. Where two budgets are given, the first is
release 1.1's and the second the grade's. The last column moves release 1.1's least
margins by the 76 ps of the period and the 45 ps of the lower ``rst_n`` and scan
budgets. Against the project's 10 ps, five groups must gain time: the fabric inputs
53 ps, the blender inputs 49 ps, the fabric outputs 25 ps, the scan inputs 21 ps and
``rst_n`` 13 ps.

Hold at FF is counted the same way. An input's data leaves at the reference register's
early arrival with a minimum of 0, because d at hold applies only to the outputs. It is
captured at the late arrival, so an input needs at least 355 - 310 + 8 = 53 ps from
its pin to the register, plus the hold time. An output must be held until the
reference register's late arrival plus d, less about 30 ps of common path, which asks
355 + 56 + 8 - 30 - 310 = 79 ps from the register's clock pin to the pin.

.. list-table:: Least delay at FF, for a register at the mean
   :header-rows: 1

   * - ports
     - least delay
     - least margin, release 1.1
   * - ``bl_*`` inputs
     - 53 ps and the hold time
     - 23.8 ps
   * - ``fab_*`` inputs
     - 53 ps and the hold time
     - 8.6 ps
   * - ``rst_n``, ``scan_in``
     - 53 ps and the hold time
     - 24.4 and 17.1 ps
   * - ``bl_*``, ``fab_*`` outputs
     - 79 ps
     - 45.8 and 32.0 ps
   * - ``scan_out``
     - 23 ps
     - 27.5 ps

Hold does not depend on the period, so these figures stand at 833 ps. A path made
faster at SS is faster at FF by about two thirds as much, and the fabric inputs
(``fab_wready`` into the write data registers) have only 3.6 ps over the 5 ps margin.
Read every setup gain on an input together with the FF hold of the same run. A faster
tree lowers the mean and raises d by as much, which costs every input at SS and every
output at FF, so it is no source of port time.

The arrivals above are release 1.1's. The grade's own flat timing
(``make GRADE=1200 level-checks``) gives each port group's setup at SS and hold at FF
on its layout.

Slice budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first budgets in ``billow_slice_1200.budgets.tcl`` are the middle of the window
that release 1.1's flat timing leaves at each group once the slice loses 76 ps. The
window runs from the spine's latest outside delay at any placement to the slice's least
room less 76 ps, both counted from that slice's mean. The top's ``rst_n`` and scan
budgets are 45 ps lower, so the spine's delay at those slice pins is taken 45 ps
earlier in the table.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - window at 833 ps
     - budget, release 1.1
     - first budget, release 1.2
     - rebudgeted, release 1.2
   * - ``enc_pix_*``
     - input
     - 419 to 509 ps
     - 515 ps
     - 464 ps
     - 450 ps
   * - ``enc_pix_*``
     - output
     - 543 to 608 ps
     - 595 ps
     - 576 ps
     - 565 ps
   * - ``enc_cw_*``
     - input
     - 536 to 550 ps
     - 575 ps
     - 542 ps
     - 510 ps
   * - ``enc_cw_*``
     - output
     - 614 to 595 ps (closed)
     - 595 ps
     - 604 ps
     - 605 ps
   * - ``cfg_*``
     - input
     - 628 to 621 ps (closed)
     - 660 ps
     - 624 ps
     - 600 ps
   * - ``cfg_*``
     - output
     - 328 to 600 ps
     - 515 ps
     - 464 ps
     - 455 ps
   * - ``ti_req_*``
     - input
     - 309 to 528 ps
     - 470 ps
     - 418 ps
     - 400 ps
   * - ``ti_req_*``
     - output
     - 643 to 613 ps (closed)
     - 635 ps
     - 628 ps
     - 570 ps
   * - ``ti_rsp_*``
     - input
     - 355 to 620 ps
     - 540 ps
     - 488 ps
     - 490 ps
   * - ``dec_cw_*``
     - input
     - 547 to 537 ps (closed)
     - 555 ps
     - 542 ps
     - 555 ps
   * - ``dec_cw_*``
     - output
     - 556 to 599 ps
     - 615 ps
     - 578 ps
     - 565 ps
   * - ``dec_pix_*``
     - input
     - 463 to 533 ps
     - 560 ps
     - 498 ps
     - 495 ps
   * - ``dec_pix_*``
     - output
     - 587 to 588 ps
     - 605 ps
     - 587 ps
     - 555 ps
   * - ``rst_n``
     - input
     - 394 to 621 ps
     - 625 ps
     - 530 ps
     - 545 ps
   * - ``scan_*``
     - input
     - 640 to 620 ps (closed)
     - 690 ps
     - 630 ps
     - 633 ps
   * - ``scan_*``
     - output
     - 598 to 623 ps
     - 655 ps
     - 633 ps
     - 630 ps

The first budgets kept the minimum at -3 ps and the shift budget at 7,915 ps. Where a window is closed,
the budget in its middle leaves each level half the shortfall to gain. The ``rst_n``
input and the scan outputs were not moved for the top's 45 ps, so their budgets lie
above the middle (508 and 610 ps), and the scan outputs' 633 ps is 10 ps beyond the
slice's room. The budgets were set again once from the grade's own flat timing, which
gives the last column: the middle of each window that both levels as built leave, with
the minimum at -3 ps and the shift budget at 7,910 ps. No budget fits the scan inputs
with both levels' margins (the spine takes 637 ps and the slice leaves 629), so their
633 ps lies between, and flat timing of both levels judges that group. The grade's run
record (``runs/release-1.2-closure.rst``) gives the windows.

Power and IR drop
~~~~~~~~~~~~~~~~~

The SRAM power figures that the grade's IR analysis uses are the specification's
estimates at 1,100 MHz scaled with the clock, rounded up to 10% more. They are not
measured.

.. list-table::
   :header-rows: 1

   * - SRAM
     - at 1,100 MHz
     - at 1,200 MHz
   * - ``fakeram_256x128``
     - 3 mW
     - 3.3 mW
   * - ``fakeram7_2048x39``
     - 4 mW
     - 4.4 mW
   * - ``fakeregfile_128x64``
     - 2.5 mW
     - 2.75 mW

The static IR drop is split 0.5% in the slice and 2.5% in the top (3% in all), against
0.6% and 2.4% in release 1.1. Release 1.1's measured drops (0.36% and 2.21%) scaled
with the clock become about 0.39% and 2.41%, so the slice can give 0.1% to the top.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

The configurations ``billow_slice_1200`` and ``billow_top_1200`` need the port entries
of release 1.1, with ``rst_n`` and the scan ports of the top at 0 and 0.5 ns in function
mode, and the slice's entries taken from ``billow_slice_1200.budgets.tcl``.

Release 1.3
-----------

Release 1.3 keeps release 1.1's constraints: the period, uncertainty, derates, drivers,
loads and the top's port budgets are unchanged in ``constraints/billow_top_lp.*``. Only
the slice's port budgets in ``billow_slice_lp.budgets.tcl`` were set again, once, from
release 1.3's own flat timing of both levels at all four placements (``make GRADE=lp
slice-budgets``), because the gates moved the slice's clock and with it the time that
each side of a slice pin takes.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget, release 1.1
     - rebudgeted, release 1.3
   * - ``enc_pix_*``
     - input, output
     - 515, 595 ps
     - 490, 615 ps
   * - ``enc_cw_*``
     - input, output
     - 575, 595 ps
     - 565, 615 ps
   * - ``cfg_*``
     - input, output
     - 660, 515 ps
     - 655, 480 ps
   * - ``ti_req_*``
     - input, output
     - 470, 635 ps
     - 440, 625 ps
   * - ``ti_rsp_*``
     - input, output
     - 540, 545 ps
     - 560, 545 ps
   * - ``dec_cw_*``
     - input, output
     - 555, 615 ps
     - 560, 660 ps
   * - ``dec_pix_*``
     - input, output
     - 560, 605 ps
     - 485, 630 ps
   * - ``rst_n``
     - input
     - 625 ps
     - 605 ps
   * - ``scan_*``
     - input, output
     - 690, 655 ps
     - 680, 695 ps

The least outside delay is -5 ps and the shift budget 7,905 ps. No budget fits the scan
outputs with both levels' margins: the spine takes 696 ps and the slice leaves 694, so
their 695 ps lies between, and flat timing of both levels judges that group (+62.5 ps of
setup at the top's ``scan_out`` ports in closure run 8).

Clock gating check
~~~~~~~~~~~~~~~~~~

The kit's gate latches its enable while the clock is low, and its library gives a setup
and hold check on the enable pin ``ENA`` against the rising clock at ``CLK``. No SDC
command is needed for it. The enable has the period less the gate's lead over its bank,
its own delay and the leaf wire (40 to 60 ps at SS), less the gate's setup time. The
test enable ``SE`` is held low in function mode by the case analysis on ``scan_en``, and
is not timed there. ``make GRADE=lp groups-slice`` and ``groups-top`` report the enables
as a group of their own beside the port groups and units.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - setup at SS
     - hold at FF
   * - ``billow_slice``
     - 164
     - +39.5 ps
     - +71.0 ps
   * - ``billow_top``
     - 143
     - +30.4 ps
     - +56.5 ps

Release 1.4
-----------

Release 1.4 has release 1.3's constraints in files of its own (``billow_slice_spare.*``
and ``billow_top_spare.*``), with two changes in the slice's budgets. The latest delays
of every group are release 1.3's but one: the scan inputs' is 670 ps, not 680. With 680
the slice's sign-off setup at SS was -0.005 ps from ``scan_in[1]`` to its chain's first
flip-flop, which the reorder keeps, where flat timing of both levels gives the scan inputs
+33.3 ps at SS. The least input delay is no longer -5 ps for every
port. Each input group gets the least delay that flat timing of release 1.4's first
layouts shows at any slice pin of the group, at FF in either mode, less the 5 ps hold
margin and rounded down to 5 ps. Outputs keep -5 ps. With a least delay near the real
one, the slice pads its inputs for hold only as far as the spine leaves them short.

.. list-table::
   :header-rows: 1

   * - ports
     - least in flat timing at FF
     - least input delay
   * - ``enc_pix_*``
     - 17.8 ps
     - 10 ps
   * - ``enc_cw_*``
     - 83.8 ps
     - 75 ps
   * - ``cfg_*``
     - 30.4 ps
     - 25 ps
   * - ``ti_req_*``
     - 51.3 ps
     - 45 ps
   * - ``ti_rsp_*``
     - 20.2 ps
     - 15 ps
   * - ``dec_cw_*``
     - 19.0 ps
     - 10 ps
   * - ``dec_pix_*``
     - 101.2 ps
     - 95 ps
   * - ``rst_n``
     - 59.8 ps
     - 50 ps
   * - ``scan_*``
     - -5.0 ps
     - -10 ps

The slice's sign-off configuration gives the same least input delays, in both modes.
Flat timing of both levels still judges every slice pin, so a spine that later delivers
data earlier than these figures shows as a hold miss over both levels.
