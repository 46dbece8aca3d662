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
     - every own check passes (below); both sign-off runs pass with ``--record``
     - the release's layouts

Run 33
------

.. list-table:: Flat timing of both levels, run 33 (ps)
   :header-rows: 1

   * - check
     - release 1.3 (run 8)
     - release 1.4 (run 33)
   * - setup at SS, function mode
     - +14.91
     - +19.93
   * - hold at FF, function mode
     - +9.04
     - +12.15
   * - insertion: mean, latest at SS
     - 531.7, 549.7
     - 542.1, 562.4
   * - skew at SS, at FF
     - 31.8, 31.9
     - 53.0, 24.6

.. list-table:: Least margin of each port group over both levels, run 33 (ps)
   :header-rows: 1

   * - group
     - setup SS
     - hold FF
   * - ``bl_*`` inputs
     - 28.57
     - 35.47
   * - ``bl_*`` outputs
     - 120.51
     - 43.63
   * - ``fab_*`` inputs
     - 27.89
     - 16.01
   * - ``fab_*`` outputs
     - 29.47
     - 35.72
   * - ``rst_n``
     - 29.24
     - 17.03
   * - ``scan_*`` inputs
     - 24.26
     - 20.61
   * - ``scan_*`` outputs
     - 43.68
     - 24.22

The skew at SS is the spread from the slices' line stores, clocked ahead of the registers
that write them, to the latest register; the registers alone lie within 28 ps in the spine
and 39 ps in each slice.

The own checks of ``make GRADE=spare own-checks`` all passed on run 33: the floorplan and
outline checks, flat timing (above), insertion and skew, SLVT within 32%, the scan shift
of all 20 chains, the four-state reset checks of both levels' RTL and netlists, the
recovery check (``none of the 1015 changed cells is a register or in the clock network``
in the slice, 3,797 in the top) with its planted clock buffer, and the spare check with
its planted fault.

The clock gates' enables had +42.9 ps of setup and +74.0 ps of hold in the slice (164
gates) and +35.1 and +61.1 ps in the top (143 gates), from ``make GRADE=spare groups-slice
GROUPS_STAGE=6_final`` and ``groups-top GROUPS_STAGE=7_eco`` on each level's own session.
The least unit at SS is the slice's packer (+19.9 ps, the encoder +20.0) and the top's
read master and stripe distribution (+29.8 ps); at FF the slice's codeword input
(+12.3 ps) and the top's parser (+12.1 ps).
