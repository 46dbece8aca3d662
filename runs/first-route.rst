First route of both levels
==========================

Both levels were taken from placement to GDS (run 3 in the run table). Slack is at SS
(0.63 V, 100 C) and FF with 5% derates. "Per corner" figures time one corner a session
with the constraints read afresh, as the sign-off command does.

Slice
-----

The first clock tree left 5,967 setup violators, the worst -258 ps at the test-enable pin
of a table clock gate. With ``scan_en`` free for hold repair, its 545 ps function-mode
budget was timed at 909 ps into every scan-enable pin, though those paths switch only in
shift mode at 10 ns. The flow now cuts the setup paths from ``scan_en`` and keeps their
hold. The line stores, hung on the nearest last clock net, were clocked 40 ps after the
registers' mean; each SRAM clock pin now has its own buffer beside it (12 ps, then 9 ps).
The first timing views left the extracted wires out of the clock path (94 to 123 ps
against 135 to 178 ps measured) until the parasitics were written and read back.

.. code-block:: text

               first tree   tree    global route   final
   setup SS    -37.6        +31.6   +43.9          +48.4
   hold  SS                 met     met            +35.4
   hold  FF                 +10.0   +10.2          +9.3

Top
---

Without a root delay the top's own registers sat at a mean of 335 ps while the slices'
registers were at about 490 ps, and the neighbours' 590 ps made the fabric outputs need
263 ps of hold at FF but arrive within 427 ps at SS. Five ``BUFx12f`` stages walking back
and forth from the clock pin bring the top's registers to 499 ps. The east slices' clock
nets carried the tree's double-spacing rule and detoured 210 to 250 um over the channel,
spreading the four slice pins by 64 ps; each slice pin now has its own net without the
rule (19 ps). 628 router violations at the east staging buffers came from an M5 track
lying right over their pin column; the pin columns now sit between tracks.

Final figures, with the first neighbour insertion at FF (456 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top, per corner
   * - setup SS WNS, TNS
     - +23.5, 0
     - -16.8, -311 (65 fabric outputs)
   * - hold SS, FF
     - +34.0, +10.3
     - +27.0, +4.1
   * - setup FF
     - +170.6
     - +122.4
   * - overflow, router violations
     - 0, 0
     - 0, 0
   * - cells, area
     - 23,880, 3,915.9 um2
     - 26,076, 3,300.9 um2
   * - LVT share, SLVT share
     - 5.4%, 0
     - 20.6%, 0

Clock insertion over both levels at SS: sinks from 479 to 508 ps, mean 488 ps, latest
543 ps with the late derate (limit 590 ps), 28 ps of spread. At FF the mean is 322 ps.
The slice's own tree is 158 ps from its pin.

The top's misses are the fabric outputs: held for a neighbour insertion of 456 ps at FF,
they could not also arrive in time at SS. That figure had been scaled from a buffer
chain with a wire share larger than a real tree's. Scaled instead by this block's routed
tree (0.66 at FF), the neighbours' insertion is 389 ps, and a trial with it met setup and
hold at both corners (SS +9.5 and +36.8, FF +158.8 and +9.9). The constraints now use
the routed tree's ratios (Billow-RFC timing constraints, section Neighbours' clock
insertion).

Flat timing of both levels on this run gave the same picture: function setup at SS
-34.3 ps, all on top output ports, hold +17.2 ps at SS and +0.2 ps at FF, shift mode
clean. The slice port budgets were rebudgeted from it.

Not run on this layout: the sign-off command on the top, DRC and LVS of the assembled
GDS.
