Trial of release 1.3: gated synthesis and the tree through the gates
====================================================================

Release 1.3 is release 1.1 synthesized again with clock gates. Synthesis infers a gate
(``ICGx1_ASAP7_75t_R``) for every bank of 8 to 16 register bits that share an enable,
except the registers that capture a top or slice port, which keep their multiplexers.
Those registers are listed in ``flow/billow_slice_lp/port_registers.txt`` (40 words)
and ``flow/billow_top_lp/port_registers.txt`` (111 words), written from release 1.1's
synthesized levels by ``make port-registers``. Gates are chosen by structure only, and
synthesis reads no activity. The memories' clocks are gated by their enables in the RTL
patch ``eco/lp/memory_gates.patch``: a gate opened by ``ce`` in ``sram_line`` and
``sram_index``, and a write gate and a read gate in ``sram_stage``. The patch threads
``scan_en`` to every gate, and after the floorplan ``flow/gates_scan.tcl`` puts the test
enable of every inferred gate on ``scan_en`` as well, so shift mode clocks every
register.

.. list-table:: Gates and gated bits after synthesis
   :header-rows: 1

   * - level
     - inferred gates
     - bits behind them
     - memory gates (patch)
     - noise-table gates (release 1.0)
     - gates in all
   * - ``billow_slice``
     - 158
     - 2,194 (1,244 bits in smaller banks keep their multiplexers)
     - 4
     - 2
     - 164
   * - ``billow_top``
     - 133
     - 1,665
     - 10
     - 0
     - 143

Each gated netlist was proved equal to its RTL with the gates' hints (``make GRADE=lp
equiv-slice``, 4 s, and ``make GRADE=lp equiv-top``, 2 s, both EQUIVALENT). The top's
proof found the planted fault on ``fab_wvalid`` (``make GRADE=lp equiv-top-fault``).
Faults planted on ``fab_awvalid``, ``fab_arvalid`` and ``bl_in_ready`` could not be
made, because the fault planter found no gate on those outputs to change. The slice's
four chains shifted through the gates (``make GRADE=lp scan-check-slice``).

The tree through the gates
--------------------------

The slice was built to its tree in a build folder of its own for each setting, and the
top to its routed ECO where the flat figures are given. Insertion is from the top's
``clk`` pin, late-derated at SS, over both levels with the memories' clock pins.

.. list-table:: Tree settings tried (ps)
   :header-rows: 1

   * - setting
     - mean
     - latest
     - skew
     - what it showed
   * - release 1.1, slice alone from its pin
     - 166.1
     - 186.6
     - 20.5
     - the reference, 753 hold buffers in the slice
   * - gates from synthesis (``ICGx1_R``), slice alone
     - 185
     - 216
     - 28.8
     - gated branches up to 60 ps late, 1,360 hold buffers
   * - the same, flat, root delay spacing 115 um
     - 520
     - 559.4
     - 67.9
     - fabric outputs at +2.41 ps of setup
   * - synthesis gate ``ICGx2_L``, flat
     - 506
     - not kept
     - 34.6
     - fabric inputs at 8.86 ps setup and 4.51 ps hold
   * - tree builder sizes the gates, slice alone
     - not kept
     - not kept
     - 19.7
     - the gated branches balanced
   * - the same, flat, spacing 115 um
     - 507.5
     - 535.8
     - not kept
     - mean 28 ps earlier than release 1.1's, fabric input hold at -0.58 ps
   * - the same, flat, spacing 145 um (release 1.1's)
     - 606
     - 626
     - not kept
     - over the 590 ps cap
   * - the same, flat, spacing 130 um (kept)
     - 525.1
     - 547.0
     - 37.0 SS, 19.7 FF
     - within the plan of about 560 ps

Two attempts to hang each gate by hand below the tree's leaves were dropped. The first
left gated banks up to 88 ps behind the ungated ones, and the second, with buffers
added above the gates, pulled the mean down to 402 ps. The kept setting lets the tree
builder treat each gate as a branch point and size it (``flow/gates_before.tcl`` keeps
each gated memory on its gate while the tree is built, ``flow/gates_after.tcl`` then
holds every gate), with the root delay spacing at 130 um. The memories' own clock
buffers are replaced by their gates, which the tree builder sizes, so no memory buffer
needs sizing in this revision.

Power at the trial
------------------

The sign-off command's power check on the first routed trial slice gave 18.85 mW
(``signoff run signoff/billow_slice_lp.toml --only power``), against release 1.1's
31.69 mW and the target of 28.5 mW. That figure is the command's, on a routed trial
before the closure runs, and not an estimate of the project's own.
