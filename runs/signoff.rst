Sign-off of both levels
=======================

Run 6 is the layout of commit bad0662 (RTL frozen, both levels to GDS, the top's ECO included). The lines below are excerpts of the reports.

billow_slice, the sign-off command
----------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  lvs          7 of 7 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  corners      11 of 11 items passed, 82 s
   PASS  slack        36 of 36 items passed, 83 s
   PASS  crossings    2 of 2 items passed, 91 s
   PASS  routing      6 of 6 items passed, 146 s
   PASS  macros       7 of 7 items passed, 238 s
   PASS  rtl          7 of 7 items passed, 338 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  constrained  19 of 19 items passed, 421 s
   PASS  clocks       10 of 10 items passed, 421 s
   PASS  sdc          20 of 20 items passed, 421 s
   PASS  bench        14 of 14 items passed, 422 s
   PASS  power        3 of 3 items passed, 553 s
   PASS  coverage     3 of 3 items passed, 610 s
   PASS  ir           2 of 2 items passed, 630 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  gatesim      22 of 22 items passed, 757 s
   PASS  mutants      2 of 2 items passed, 878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS billow_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record


billow_top, the sign-off command
--------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 143 s
   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  crossings    2 of 2 items passed, 145 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  bench        14 of 14 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  routing      6 of 6 items passed, 230 s
   PASS  rtl          6 of 6 items passed, 241 s
   PASS  exceptions   3 of 3 items passed, 292 s
   PASS  clocks       10 of 10 items passed, 293 s
   PASS  constrained  19 of 19 items passed, 293 s
   PASS  sdc          20 of 20 items passed, 293 s
   PASS  power        3 of 3 items passed, 319 s
   PASS  coverage     5 of 5 items passed, 330 s
   PASS  macros       15 of 15 items passed, 379 s
   PASS  ir           2 of 2 items passed, 397 s
   PASS  gatesim      22 of 22 items passed, 411 s
   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS billow_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


Flat timing of both levels
--------------------------

The project's own script (make flat-timing) links the top's ECO netlist with the slice's final netlist at all four placements, with each level's extracted parasitics.

.. code-block:: text

   mode  corner check    WNS (ps)    TNS (ps)  failing  judged  where
   func  SS     setup        0.06        0.00        0  pass    
   func  SS     hold        33.47        0.00        0  pass    
   func  FF     setup      154.29        0.00        0  info    
   func  FF     hold         5.64        0.00        0  pass    
   shift SS     setup     3506.48        0.00        0  pass    
   shift SS     hold        33.47        0.00        0  pass    
   shift FF     setup     3729.34        0.00        0  info    
   shift FF     hold         5.64        0.00        0  pass    
   PASS: setup at SS and hold at SS and FF in both modes

Clock insertion from the top's clk pin, late with the 5% derate (make clock-insertion):

.. code-block:: text

   SS:   sinks  memories      min     mean      max    skew  latest sink
     spine                3661         6    533.5    547.1    570.0    36.5  u_axi_read.gen_fetch[1].u_buffer.u_macro/rclk
     u_slice0             5965         4    535.8    542.9    549.8    13.9  u_slice0/u_encoder.g_line[0].u_line.u_ram/clk
     u_slice1             5965         4    533.6    540.7    547.6    13.9  u_slice1/u_encoder.g_line[0].u_line.u_ram/clk
     u_slice2             5965         4    536.3    543.3    550.2    13.9  u_slice2/u_encoder.g_line[0].u_line.u_ram/clk
     u_slice3             5965         4    533.1    540.2    547.1    13.9  u_slice3/u_encoder.g_line[0].u_line.u_ram/clk
     u_slice0 and spine   9626        10    533.5    544.5    570.0    36.5  u_axi_read.gen_fetch[1].u_buffer.u_macro/rclk
   FF   all                 27521        22    343.9    357.5    370.9    27.0  u_axi_read.gen_fetch[1].u_buffer.u_macro/rclk

   PASS: latest sink within 590 ps at SS and skew within 100 ps at every placement
