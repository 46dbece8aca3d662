Release 1.1 ECO
===============

Release 1.1 acts on the fabric's error responses (interface document, section Errors).
It is made on release 1.0's routed top (``7_eco`` of ``billow_top``, rebuilt by make from
the frozen sources) by the scripted stage ``make eco-release11``. The slice is not
touched. This record covers run 9, the ECO's development on the layout of commit
63c1869, and its sign-off without the function group. The release run is recorded in
the README's Releases section.

How the patch is found
----------------------

Synthesis of the patched copy gives a netlist whose structure differs from release
1.0's almost everywhere: a first comparison by the structure of each register's cone
flagged 2,847 of 5,263 endpoints. ``scripts/eco_patch.py`` therefore simulates both
synthesized netlists over 4,096 random vectors, with every register output and input
port shared by name, and takes an endpoint as changed where its function differs. It
found exactly the seven that the RTL patch changes:

.. code-block:: text

   endpoints: 5263, changed or new: 7
     bl_stat_err[0]
     bl_stat_err[1]
     u_axi_read.read_error$_SDFF_PP0_/D
     u_axi_write.write_error$_SDFF_PP0_/D
     u_dist.bl_stat_err[0]$_SDFF_PP0_/D
     u_dist.bl_stat_err[1]$_SDFF_PP0_/D
     u_parser.cfg_ref$_DFFE_PP_/D
   new ports: 6, new registers: 4, cone cells: 44, endpoints to rewire: 3

The cones are copied whole, back to registers and ports, from the new netlist. Sign-off's
equivalence check then proves the routed netlist equal to that netlist, which would
catch an endpoint that the simulation had missed.

What the stage does
-------------------

``flow/eco_release11.tcl`` adds the ports with their buffers, the four registers as scan
flops and the cone cells, rewires ``u_parser.cfg_ref``, removes the 12 cells of its old
cone that were left without a load, places the new cells with every release 1.0 cell
locked, joins each new register to the nearest leaf net of the tree, splices one into
each of the four top chains, takes the wires off the 57 release 1.0 nets whose pins
changed, routes globally and repairs only new cells and nets, and routes in detail. It
takes about 40 seconds at 8 threads, extraction and reports included.

Change list (``make eco-changes``, from the DEF before and after):

.. code-block:: text

   cells added: 85
   cells removed: 12
   cells resized: 0
   cells moved: 0
   ports added: 6
   clock sinks added: 4
   nets routed anew (rerouted, added or removed): 161, 0.63% of the 25606 nets of release 1.0
   [frozen] except in signoff/billow_top_eco.toml equals the change list (22 names)

The 85 cells are the 4 registers, 40 cells of the copied cones and 8 that the timing
repair rebuilt in them, 3 of the 6 port buffers, and 23 repeaters and 7 hold buffers
from the repair. The repair took out the other 3 port buffers, because the repeaters it
had placed beside them already drive those ports. Keeping them, with buffer removal
turned off, cost 9.6 ps of setup on the new fabric paths and was not kept.

The new paths, read at SS on the final layout:

.. code-block:: text

   max u_axi_write.write_error$_SDFF_PP0_/D     slack    36.5 ps from fab_bvalid
   max u_axi_read.read_error$_SDFF_PP0_/D       slack    32.5 ps from fab_rresp[1]
   max u_dist.bl_stat_err\[0\]$_SDFF_PP0_/D     slack    33.9 ps from rst_n
   max u_dist.bl_stat_err\[1\]$_SDFF_PP0_/D     slack    30.4 ps from rst_n
   max u_parser.cfg_ref$_DFFE_PP_/D             slack   438.1 ps from u_parser.cfg_height[3]$_DFFE_PP_/QN
   max bl_stat_err[0]                           slack   132.2 ps from u_dist.bl_stat_err[0]$_SDFF_PP0_/QN

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 8)
     - ECO (run 9)
   * - sign-off setup, SS
     - +22.5 ps
     - +19.8 ps
   * - sign-off hold, FF
     - +4.9 ps
     - +4.9 ps
   * - flat setup, SS
     - +19.5 ps
     - +20.0 ps
   * - flat hold, FF
     - +8.6 ps
     - +8.6 ps
   * - latest sink, SS
     - 550.9 ps
     - 550.9 ps
   * - skew, SS and FF
     - 32.1 and 35.2 ps
     - 32.0 and 34.6 ps
   * - cell area
     - 3,187.5 µm²
     - 3,195.0 µm²
   * - power, SS
     - 182.6 mW
     - 182.6 mW
   * - IR drop
     - 2.21%
     - 2.21%
   * - DRC, LVS
     - clean
     - clean

The setup loss is on ``scan_in[14]`` into ``u_slice3``, whose port net now runs beside
the new south pins: its load rose from 8.37 to 9.09 fF and the path from 22.6 to 19.8
ps. The slice's GDS, abstract and timing views equal release 1.0's by hash
(``make eco-slice-identity``; GDS dates are left out of the hash).

What failed on the way
----------------------

- Placing each new cell at the mean of every pin on its nets put the response registers
  far from the south pins, pulled by the fan-out of the reset nets. Setup was -326 ps
  before repair. The mean now takes an input net by its driver alone and an output net by
  its loads, and the registers land within 15 µm of their pins.
- The new pins first went into the nearest free slots inside the fabric group, 7 µm from
  ``fab_bvalid``. The frozen pin order then failed on ``fab_wvalid`` and ``scan_out[19]``,
  which had new neighbours. The pins now follow the last pin of each edge.
- With each new register spliced into the nearest chain, the chains were 913, 914, 917
  and 915 long and the scan shift check failed three of them. Each chain now takes one.
- The new registers' names carried plain brackets, where the netlist reader escapes
  them, and sign-off's parasitics and power checks could not match them. They are now
  escaped like every other register.
- Two makes started side by side in one build folder rewrote the same digest file and
  re-ran release 1.0's timing ECO. Its output was identical, but make targets of one
  build folder must run in one make.

Not checked here: the function group (bench, coverage, mutants and gate-level runs),
which runs with the release run and in CI.
