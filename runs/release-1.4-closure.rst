Release 1.4 closure
===================

The closure runs built release 1.4 from run 28 of the trial (``runs/release-1.4-trial.rst``)
to layouts that pass the sign-off command and the project's own checks. Each run is
``make GRADE=spare final eco-top`` and ``make GRADE=spare own-checks`` in one build
folder, redone from the stage whose inputs changed. Release 1.3 was rebuilt in the same
folder from its committed settings for comparison (``make GRADE=lp final eco-top`` and its
flat timing), and gave closure run 8's figures to the hundredth of a picosecond (``fab_*``
inputs +14.91 ps of setup and +13.05 ps of hold, mean arrival 531.7 ps at SS).

.. list-table:: Closure runs (flat timing of both levels unless named)
   :header-rows: 1

   * - run
     - change
     - what it showed
     - decided
   * - 29
     - each memory branch at most 40 ps ahead of its leaf at SS (``MEMORY_CLOCK_LEAD``),
       both levels
     - skew 79.3 ps at SS; the slices' decoder line stores two levels up (36.5 and
       38.6 ps ahead), the top's memories two levels up; the top's registers at 490.9 ps
       at the root trim with every root stage at its fastest (target 485); ``fab_wready``
       into the write data registers +0.25 ps of hold at FF, ``fab_rready`` +8.71 ps of
       setup at SS; the slice's sign-off setup -0.005 ps from ``scan_in[1]``
     - keep the bound in the slice; look at the top's tree
   * - 30
     - no memory branches in the top, release 1.3's root target and ECO hold floor
     - ``fab_wready`` +4.76 ps of hold, ``fab_rready`` +8.75 ps of setup; the slices'
       registers 13 to 28 ps ahead of the spine's, where release 1.3's lie within 1 ps
       of each other. At the tree the slices' pins stood 172.7 ps ahead of the spine
       registers' mean at SS, spread over 14.7 ps, against release 1.3's 160.3 ps and
       1.2 ps. The port budgets count from the register at the mean arrival over both
       levels, so early slices moved that reference away from the spine's port registers
     - balance the slices' pins
   * - 31
     - each slice's clock pin sized to 160 ps ahead of the spine registers' mean
       (``BLOCK_CLOCK_LEAD``); the slice's scan inputs' latest delay 670 ps
     - every port group within its margins but ``fab_bready``, +8.43 ps of setup; the
       root trim had sized the last root stage to BUFx3 for an estimated 12.6 ps, which
       after routing drove its 16 fF net with a 74 ps slew and moved the tree by about
       60 ps: mean 560.2 ps, latest sink 581.2 ps of the 590 ps allowed
     - a lower root target; a wider recovery margin in the top
   * - 32
     - root target 480 ps; the top's threshold recovery to 30 ps of setup
     - every port group within its margins (least +23.9 ps setup, +6.9 ps hold); an
       encoder path of the slice +9.47 ps of setup at SS (+16.3 ps in the slice's own
       sign-off run, whose extraction is lighter), its full adders mapped to RVT by
       synthesis. The slice's sign-off run passed (19.239 mW)
     - a setup floor before the slice's recovery
   * - 33
     - before recovery, RVT data cells on the slice's paths under 20 ps at SS go to LVT
       (22 cells); the top's spare sites within 19 um, where the greedy cover needed 51
       sites for 18 um on the moved placement
     - every own check passes; both sign-off runs pass with ``--record`` (slice
       19.24 mW, block 103.84 mW). Hold buffers: 577 in each slice and 3,124 in the top,
       of which 512 and 2,493 internal, so 4,541 internal over the block against the
       target of 3,930
     - memory branches again, now that the slices' pins are balanced
   * - 34
     - the slice's branches bounded at 60 ps (the decoder line stores three levels up,
       50.0 and 51.1 ps ahead); the top's memories on branches up to three levels up and
       at most 40 ps ahead
     - every own check passes: skew 86.1 ps at SS, every port group within its margins;
       hold buffers 380 in each slice and 2,768 in the top. The slice's sign-off run
       passes with ``--record`` (19.24 mW, setup +25.3 ps, hold +9.6 ps); the top's fails
       its port buffer check: repair had taken the input buffer off ``fab_wready``, whose
       port then met an OR2 directly
     - keep the ports' buffers through repair
   * - 35
     - no buffer removal in the top's repair (``SKIP_BUFFER_REMOVAL``)
     - ``rst_n`` into the read master's error register -26.42 ps of setup at SS (6
       endpoints)
     - hold only the ports' buffers
   * - 36
     - the top's port buffers held (``KEEP_PORT_BUFFERS``, 589 buffers)
     - ``rst_n`` into ``fab_wvalid`` -20.76 ps of setup at SS: the reset port's buffer
       heads the reset's tree, which repair had sized
     - leave the reset port's buffer free
   * - 37
     - the port buffers held but the reset's (588 buffers)
     - every own check passes (below); both sign-off runs pass with ``--record``: the
       slice at 19.24 mW with +25.3 ps of setup and +9.6 ps of hold, the top at 103.76 mW
       with +28.2 and +10.0 ps. Hold buffers 380 in each slice (10 scan shift, 42 input,
       328 internal) and 2,654 in the top (18, 637 and 1,999): 4,174 over the block, 3,311
       of them internal
     - the release's layouts

Run 37
------

The slice was rebuilt from its tree stage in runs 36 and 37, because the top's setting was
added to a script that both levels run. Its DEF came out as the one that run 34's sign-off
run read (same SHA-256), and its GDS with another SHA-256; the slice was signed off again
on run 37's files.

.. list-table:: Flat timing of both levels (ps)
   :header-rows: 1

   * - check
     - release 1.3 (run 8)
     - release 1.4, run 33
     - release 1.4, run 37
   * - setup at SS, function mode
     - +14.91
     - +19.93
     - +19.74
   * - hold at FF, function mode
     - +9.04
     - +12.15
     - +9.93
   * - insertion: mean, latest at SS
     - 531.7, 549.7
     - 542.1, 562.4
     - 553.5, 572.3
   * - skew at SS, at FF
     - 31.8, 31.9
     - 53.0, 24.6
     - 85.8, 54.0

.. list-table:: Least margin of each port group over both levels, run 37 (ps)
   :header-rows: 1

   * - group
     - setup SS
     - hold FF
   * - ``bl_*`` inputs
     - 36.29
     - 32.34
   * - ``bl_*`` outputs
     - 114.58
     - 47.64
   * - ``fab_*`` inputs
     - 29.27
     - 16.84
   * - ``fab_*`` outputs
     - 31.43
     - 38.74
   * - ``rst_n``
     - 24.85
     - 22.63
   * - ``scan_*`` inputs
     - 23.88
     - 18.66
   * - ``scan_*`` outputs
     - 77.55
     - 21.36

The skew is the spread from the memories, clocked ahead of the registers that write them,
to the latest register: the earliest sink is a slice's decoder line store at 486.5 ps at
SS, the latest a slice's packer register at 572.3 ps. The spine's sinks lie within
49.3 ps and each slice's within 72.9 ps, memories included.

The own checks of ``make GRADE=spare own-checks`` all passed on run 37: the floorplan and
outline checks (the slice's starting utilization 52.8%, and placed 53.8% of its core with
the 455 spares and ties, 53.4% without them, from ``make GRADE=spare check-slice``), flat
timing (above), insertion and skew, SLVT (none; 890 LVT of the slice's 20,210 cells and
1,569 of the top's 24,054), the scan shift of all 20 chains, the
four-state reset checks of both levels' RTL and netlists, the recovery check (``none of
the 1659 changed cells is a register or in the clock network`` in the slice, 3,828 in the
top) with its planted clock buffer, and the spare check (farthest register 16.05 um from a
cluster in the slice, 19.50 um in the top) with its planted fault.

The clock gates' enables had +57.0 ps of setup and +73.9 ps of hold in the slice (164
gates) and +39.6 and +61.7 ps in the top (143 gates), from ``make GRADE=spare groups-slice
GROUPS_STAGE=6_final`` and ``groups-top GROUPS_STAGE=7_eco`` on each level's own session.
The least unit at SS is the slice's rate control (+19.7 ps) and the top's read master
(+29.8 ps); at FF the slice's encoder (+9.9 ps) and the top's stripe distribution
(+11.4 ps).
