Power breakdown of release 1.1
==============================

Release 1.3 must take 10% off release 1.1's power while the memory estimates stay
fixed. That gives 28.5 mW for the slice and 164.3 mW for the block, against release
1.1's 31.69 and 182.64 mW. This record splits release 1.1's figures by cell class, by
unit, by memory and by register bank, and bounds what each change can save. Every
figure comes from release 1.1's sign-off runs, at SS on the power run ``test=workload``
(``billow_slice`` and ``billow_top_eco``), read with the routed netlists of both
levels. The activity is from a simulation without cell delays, so glitch power is left
out, as the power check notes.

You can produce the tables from release 1.1's build folder (``BUILD``) with:

.. code-block:: text

   python3 scripts/power_breakdown.py \
       --run BUILD/signoff/billow_slice \
       --netlist BUILD/billow_slice/results/asap7/billow_slice/base/6_final.v \
       --def BUILD/billow_slice/results/asap7/billow_slice/base/6_final.def \
       --compare-run BUILD/signoff/billow_top_eco \
       --compare-netlist BUILD/billow_top_eco/final/billow_top.v \
       --compare-def BUILD/billow_top_eco/final/billow_top.def \
       --hold --rst breakdown.rst

The script takes a second run with ``--compare-run``, so a later revision's run can
stand beside release 1.1's in the same tables. It stops with a message and a non-zero
exit on a missing file, a line of the instance table or the activity that it cannot
read, a figure missing from ``report.json``, or a netlist or DEF that is not the run's.

How the figures add up
----------------------

The power check sums its instance table (every leaf instance at SS, with the run's
activity) and adds each memory's estimate from the limits file (``[power]`` section of
``signoff/billow_slice.limits.toml`` and ``signoff/billow_top_eco.limits.toml``). In the
top, each of the four slices is a macro with no power in the table. It counts instead
with the 31.69 mW of the slice's own run. So the block's 182.64 mW is four slices
(126.77 mW), the spine's own instances (37.88 mW) and the spine's memory estimates
(18 mW).

.. list-table:: Power by group and by kind, from report.json
   :header-rows: 1

   * - figure
     - billow_slice (mW)
     - billow_slice (share)
     - billow_top_eco (mW)
     - billow_top_eco (share)
   * - clock
     - 1.805
     - 5.7%
     - 2.196
     - 1.2%
   * - sequential
     - 4.510
     - 14.2%
     - 4.098
     - 2.2%
   * - combinational
     - 1.002
     - 3.2%
     - 1.199
     - 0.66%
   * - macro
     - 24.374
     - 76.9%
     - 175.149
     - 95.9%
   * - memories' views in macro, instance table
     - 12.374
     - 39.0%
     - 30.384
     - 16.6%
   * - internal, instance table
     - 17.126
     - 54.0%
     - 34.867
     - 19.1%
   * - switching, instance table
     - 1.981
     - 6.3%
     - 2.153
     - 1.2%
   * - leakage, instance table
     - 0.584
     - 1.8%
     - 0.857
     - 0.47%
   * - estimate of fakeram7_2048x39, added to macro
     -
     -
     - 2 × 4 = 8.000
     - 4.4%
   * - estimate of fakeram_256x128, added to macro
     - 4 × 3 = 12.000
     - 37.9%
     -
     -
   * - estimate of fakeregfile_128x64, added to macro
     -
     -
     - 4 × 2.5 = 10.000
     - 5.5%
   * - billow_slice, its own run, added to macro
     -
     -
     - 4 × 31.691 = 126.765
     - 69.4%
   * - power_mw
     - 31.691
     - 100%
     - 182.641
     - 100%

The four groups sum to power_mw. The three kinds are the instance table's, and sum to
power_mw with the estimates and the blocks that macro adds to the table.

Where the power goes
--------------------

Clock tree buffers are the buffers and inverters found by tracing the netlist from
``clk`` through buffers, inverters and clock gates. With the clock gates they equal the
power check's clock group in both levels (1.805 and 2.196 mW), and the registers equal
its sequential group.

.. list-table:: Instance table by cell class
   :header-rows: 1

   * - class
     - billow_slice cells
     - billow_slice internal mW
     - billow_slice switching mW
     - billow_slice leakage mW
     - billow_slice total mW
     - billow_slice share
     - billow_top_eco cells
     - billow_top_eco internal mW
     - billow_top_eco switching mW
     - billow_top_eco leakage mW
     - billow_top_eco total mW
     - billow_top_eco share
   * - clock tree buffers
     - 150
     - 0.622
     - 1.173
     - 0.010
     - 1.805
     - 9.2%
     - 202
     - 0.801
     - 1.390
     - 0.005
     - 2.196
     - 5.8%
   * - clock gates
     - 2
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.00%
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - registers
     - 5,961
     - 4.325
     - 0.161
     - 0.023
     - 4.510
     - 22.9%
     - 3,659
     - 4.007
     - 0.076
     - 0.014
     - 4.098
     - 10.8%
   * - memories
     - 4
     - 11.855
     - 0.004
     - 0.516
     - 12.374
     - 62.8%
     - 6
     - 29.600
     - 0.010
     - 0.773
     - 30.384
     - 80.2%
   * - hardened blocks
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 4
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - hold buffers
     - 1,506
     - 0.014
     - 0.006
     - 0.002
     - 0.022
     - 0.11%
     - 2,670
     - 0.109
     - 0.049
     - 0.005
     - 0.163
     - 0.43%
   * - repeaters
     - 6,069
     - 0.063
     - 0.405
     - 0.008
     - 0.476
     - 2.4%
     - 10,722
     - 0.220
     - 0.533
     - 0.037
     - 0.790
     - 2.1%
   * - logic
     - 10,186
     - 0.247
     - 0.231
     - 0.026
     - 0.504
     - 2.6%
     - 7,299
     - 0.130
     - 0.095
     - 0.021
     - 0.245
     - 0.65%
   * - fill, decap and tap
     - 39,091
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 63,601
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - instance table
     - 62,969
     - 17.126
     - 1.981
     - 0.584
     - 19.691
     - 100%
     - 88,163
     - 34.867
     - 2.153
     - 0.857
     - 37.877
     - 100%

Of each slice's 19.7 mW instance power, the memories' own views account for about
12.4 mW, 11.8 mW of it on their clock pins. The views charge 1.345 pJ on every clock
edge, whether the memory is enabled or not, which at 2.2 × 10\ :sup:`9` edges a second
is 2.96 mW a memory. In the spine the six memories' views draw 30.4 mW of the
37.9 mW. The registers come next, and almost all of their power is the clock pin.

.. list-table:: Instance table by unit
   :header-rows: 1

   * - unit
     - billow_slice cells
     - billow_slice mW
     - billow_slice share
     - billow_top_eco cells
     - billow_top_eco mW
     - billow_top_eco share
   * - u_encoder
     - 4,385
     - 8.113
     - 41.2%
     -
     -
     -
   * - u_decoder
     - 5,186
     - 7.483
     - 38.0%
     -
     -
     -
   * - clock tree
     - 150
     - 1.805
     - 9.2%
     - 202
     - 2.196
     - 5.8%
   * - u_packer
     - 4,004
     - 1.074
     - 5.5%
     -
     -
     -
   * - u_rate_control
     - 2,245
     - 0.500
     - 2.5%
     -
     -
     -
   * - u_word_out
     - 400
     - 0.144
     - 0.73%
     -
     -
     -
   * - u_code_in
     - 625
     - 0.142
     - 0.72%
     -
     -
     -
   * - billow_slice (own)
     - 532
     - 0.130
     - 0.66%
     -
     -
     -
   * - u_tables
     - 5,666
     - 0.123
     - 0.63%
     -
     -
     -
   * - u_pixel_in
     - 149
     - 0.062
     - 0.32%
     -
     -
     -
   * - u_request_out
     - 206
     - 0.058
     - 0.30%
     -
     -
     -
   * - u_pixel_out
     - 100
     - 0.042
     - 0.21%
     -
     -
     -
   * - output ports
     - 226
     - 0.014
     - 0.07%
     - 1,578
     - 0.125
     - 0.33%
   * - no load
     - 4
     - 0.000
     - 0.00%
     - 4
     - 0.000
     - 0.00%
   * - fill, decap and tap
     - 39,091
     - 0.000
     - 0.0%
     - 63,601
     - 0.000
     - 0.0%
   * - u_axi_read
     -
     -
     -
     - 7,184
     - 13.409
     - 35.4%
   * - u_axi_write
     -
     -
     -
     - 6,383
     - 13.183
     - 34.8%
   * - u_index
     -
     -
     -
     - 2,961
     - 6.776
     - 17.9%
   * - u_dist
     -
     -
     -
     - 3,987
     - 1.727
     - 4.6%
   * - u_parser
     -
     -
     -
     - 963
     - 0.306
     - 0.81%
   * - u_slice3 and the cells feeding it
     -
     -
     -
     - 231
     - 0.064
     - 0.17%
   * - u_slice1 and the cells feeding it
     -
     -
     -
     - 356
     - 0.048
     - 0.13%
   * - u_slice0 and the cells feeding it
     -
     -
     -
     - 329
     - 0.024
     - 0.06%
   * - u_slice2 and the cells feeding it
     -
     -
     -
     - 369
     - 0.014
     - 0.04%
   * - billow_top (own)
     -
     -
     -
     - 15
     - 0.004
     - 0.01%

In billow_slice, 17,694 cells (1.002 mW) have no unit in their names and are counted
with the unit that most of their loads belong to.

In billow_top_eco, 20,435 cells (1.199 mW) have no unit in their names and are counted
with the unit that most of their loads belong to.

.. list-table:: Standard cells by threshold voltage
   :header-rows: 1

   * - threshold voltage
     - billow_slice cells
     - billow_slice share of cells
     - billow_slice leakage mW
     - billow_slice share of leakage
     - billow_top_eco cells
     - billow_top_eco share of cells
     - billow_top_eco leakage mW
     - billow_top_eco share of leakage
   * - RVT
     - 21,847
     - 91.5%
     - 0.041
     - 59.6%
     - 21,135
     - 86.1%
     - 0.040
     - 47.7%
   * - LVT
     - 2,027
     - 8.5%
     - 0.028
     - 40.4%
     - 3,417
     - 13.9%
     - 0.044
     - 52.3%

In billow_slice, the LVT cells would leak 0.004 mW as their RVT twins (the mean of each
twin in the same table), 0.024 mW less.

In billow_top_eco, the LVT cells would leak 0.007 mW as their RVT twins (the mean of
each twin in the same table), 0.037 mW less.

Memories
--------

The energy a cycle is the rise and fall energy of each clock pin as the power check
charges it (a register file has two clock pins). The enable share is the duty of
``ce_in``, or of ``ren_in`` and ``wen_in``, on the power run. The saving is the
clock-pin power times the share of cycles on which the enable is off.

.. list-table:: Memories of billow_slice
   :header-rows: 1

   * - instance
     - master
     - clock-pin energy a cycle (pJ)
     - clock pins (mW)
     - enable on
     - instance table (mW)
     - estimate (mW)
     - clock gated by its enable, saves at most (mW)
   * - ``u_decoder.u_line_store.g_memory[0].u_sram.u_ram``
     - fakeram_256x128
     - 2.690
     - 2.959
     - ce_in 8.1%
     - 3.093
     - 3.000
     - 2.718
   * - ``u_decoder.u_line_store.g_memory[1].u_sram.u_ram``
     - fakeram_256x128
     - 2.690
     - 2.959
     - ce_in 8.1%
     - 3.092
     - 3.000
     - 2.718
   * - ``u_encoder.g_line[0].u_line.u_ram``
     - fakeram_256x128
     - 2.690
     - 2.959
     - ce_in 12.2%
     - 3.095
     - 3.000
     - 2.598
   * - ``u_encoder.g_line[1].u_line.u_ram``
     - fakeram_256x128
     - 2.690
     - 2.959
     - ce_in 12.2%
     - 3.094
     - 3.000
     - 2.598
   * - all
     -
     -
     - 11.837
     -
     - 12.374
     - 12.000
     - 10.633

.. list-table:: Memories of billow_top_eco
   :header-rows: 1

   * - instance
     - master
     - clock-pin energy a cycle (pJ)
     - clock pins (mW)
     - enable on
     - instance table (mW)
     - estimate (mW)
     - clock gated by its enable, saves at most (mW)
   * - ``u_axi_read.gen_fetch[0].u_buffer.u_macro``
     - fakeregfile_128x64
     - 5.380
     - 5.919
     - ren_in 5.5%, wen_in 5.5%
     - 6.053
     - 2.500
     - 5.596
   * - ``u_axi_read.gen_fetch[1].u_buffer.u_macro``
     - fakeregfile_128x64
     - 5.380
     - 5.919
     - ren_in 5.4%, wen_in 5.5%
     - 6.053
     - 2.500
     - 5.596
   * - ``u_axi_write.u_lower.u_macro``
     - fakeregfile_128x64
     - 5.380
     - 5.919
     - ren_in 8.2%, wen_in 8.2%
     - 6.050
     - 2.500
     - 5.432
   * - ``u_axi_write.u_upper.u_macro``
     - fakeregfile_128x64
     - 5.380
     - 5.919
     - ren_in 8.2%, wen_in 8.2%
     - 6.051
     - 2.500
     - 5.432
   * - ``u_index.u_east.u_ram.u_macro``
     - fakeram7_2048x39
     - 2.690
     - 2.959
     - ce_in 0.13%
     - 3.088
     - 4.000
     - 2.955
   * - ``u_index.u_west.u_ram.u_macro``
     - fakeram7_2048x39
     - 2.690
     - 2.959
     - ce_in 0.13%
     - 3.088
     - 4.000
     - 2.955
   * - all
     -
     -
     - 29.593
     -
     - 30.384
     - 18.000
     - 27.968

Note that each memory is counted twice in both figures, once through its view (3.09 mW
a line store, 6.05 mW a register file, 3.09 mW an index RAM) and once through its
estimate (3, 2.5 and 4 mW). The Billow-RFC integration guide (Estimates and open items)
gives the estimates as the memories' power.

Register banks and clock gates
------------------------------

A bank is the registers that share an RTL name once the bit index is removed. The share
of cycles on which a bank loads cannot be read from duty alone, so the tables give the
mean Q toggles a cycle, a lower bound of it, and the busiest bit's toggles a cycle, a
tighter one. Banks are ranked by width × (1 - mean). A register's clock-pin power is
taken from the registers of the same cell that toggle no pin but the clock, which in
the table draw internal power from the clock pin alone. Its share of the leaf net is
the leaf driver's switching power divided among that net's loads.

.. list-table:: Register banks of billow_slice, by clock-gating opportunity
   :header-rows: 1

   * - rank
     - bank
     - width
     - registers (mW)
     - clock pins (mW)
     - mean Q toggles a cycle
     - busiest bit's toggles a cycle
     - width × (1 - mean)
   * - 1
     - ``u_packer.bits``
     - 192
     - 0.203
     - 0.201
     - 0.70%
     - 2.5%
     - 190.7
   * - 2
     - ``u_decoder.u_line_store.queue[1]``
     - 112
     - 0.111
     - 0.110
     - 1.0%
     - 1.4%
     - 110.8
   * - 3
     - ``u_decoder.u_line_store.queue[0]``
     - 112
     - 0.111
     - 0.110
     - 1.0%
     - 1.4%
     - 110.8
   * - 4
     - ``u_encoder.next_word``
     - 112
     - 0.113
     - 0.111
     - 2.9%
     - 3.8%
     - 108.8
   * - 5
     - ``u_packer.queue[3]``
     - 77
     - 0.080
     - 0.080
     - 0.23%
     - 0.93%
     - 76.8
   * - 6
     - ``u_packer.queue[1]``
     - 77
     - 0.080
     - 0.080
     - 0.23%
     - 0.94%
     - 76.8
   * - 7
     - ``u_packer.queue[5]``
     - 77
     - 0.080
     - 0.080
     - 0.23%
     - 0.96%
     - 76.8
   * - 8
     - ``u_packer.queue[4]``
     - 77
     - 0.080
     - 0.080
     - 0.24%
     - 1.1%
     - 76.8
   * - 9
     - ``u_packer.queue[0]``
     - 77
     - 0.080
     - 0.080
     - 0.24%
     - 1.1%
     - 76.8
   * - 10
     - ``u_packer.queue[2]``
     - 77
     - 0.080
     - 0.080
     - 0.24%
     - 1.1%
     - 76.8
   * - 11
     - ``u_encoder.shift_word``
     - 98
     - 0.143
     - 0.103
     - 27.5%
     - 50.8%
     - 71.1
   * - 12
     - ``u_word_out.spare_data``
     - 65
     - 0.069
     - 0.068
     - 0.0%
     - 0.0%
     - 65.0
   * - 13
     - ``u_decoder.u_unpacker.buffer[3]``
     - 64
     - 0.065
     - 0.065
     - 0.24%
     - 0.32%
     - 63.8
   * - 14
     - ``u_decoder.u_unpacker.buffer[1]``
     - 64
     - 0.065
     - 0.065
     - 0.24%
     - 0.34%
     - 63.8
   * - 15
     - ``u_decoder.u_unpacker.buffer[2]``
     - 64
     - 0.065
     - 0.065
     - 0.24%
     - 0.35%
     - 63.8
   * - 16
     - ``u_decoder.u_unpacker.buffer[0]``
     - 64
     - 0.065
     - 0.065
     - 0.24%
     - 0.35%
     - 63.8
   * - 17
     - ``u_word_out.out_data``
     - 65
     - 0.069
     - 0.068
     - 1.8%
     - 2.5%
     - 63.8
   * - 18
     - ``u_code_in.spare_data``
     - 64
     - 0.065
     - 0.064
     - 0.84%
     - 1.4%
     - 63.5
   * - 19
     - ``u_code_in.out_data``
     - 64
     - 0.066
     - 0.065
     - 0.84%
     - 1.4%
     - 63.5
   * - 20
     - ``u_decoder.u_line_store.previous``
     - 28
     - 0.028
     - 0.028
     - 1.9%
     - 2.4%
     - 27.5
   * - 21
     - ``u_request_out.spare_data``
     - 26
     - 0.027
     - 0.027
     - 0.00%
     - 0.01%
     - 26.0
   * - 22
     - ``u_rate_control.queue[1]``
     - 26
     - 0.026
     - 0.026
     - 0.00%
     - 0.01%
     - 26.0
   * - 23
     - ``u_rate_control.queue[0]``
     - 26
     - 0.026
     - 0.026
     - 0.00%
     - 0.01%
     - 26.0
   * - 24
     - ``u_rate_control.queue[2]``
     - 26
     - 0.026
     - 0.026
     - 0.00%
     - 0.01%
     - 26.0
   * - 25
     - ``u_rate_control.queue[3]``
     - 26
     - 0.026
     - 0.026
     - 0.00%
     - 0.01%
     - 26.0
   * - all 344 ungated banks
     -
     - 3913
     - 4.498
     - 4.021
     - 8.5%
     -
     - 3578.6

In billow_slice, the clock pins of the 3,913 ungated registers draw 4.021 mW and their
share of the leaf clock nets 0.986 mW. Gating every ungated bank saves at most 4.232 mW
with each bank idle whenever its busiest bit holds, or 4.572 mW by the mean toggles, the
looser bound. The 159 banks of 8 bits or more account for 3.734 mW of the first figure.
Of the 346 banks, 2 (2,048 registers) are behind a clock gate already. Clock-pin energy
an edge, from the registers that toggle no other pin: SDFHx1_ASAP7_75t_L 0.521 fJ,
SDFHx1_ASAP7_75t_R 0.478 fJ, SDFHx2_ASAP7_75t_L 0.473 fJ, SDFHx2_ASAP7_75t_R 0.478 fJ,
SDFHx3_ASAP7_75t_L 0.730 fJ, SDFHx3_ASAP7_75t_R 0.439 fJ, SDFHx4_ASAP7_75t_L 0.828 fJ,
SDFHx4_ASAP7_75t_R 0.644 fJ.

The only clock gates in release 1.1 are the two in front of the noise tables.

.. list-table:: Clock gates of billow_slice
   :header-rows: 1

   * - gate
     - enable on (ENA duty)
     - registers behind it
     - noise table
   * - ``u_tables.u_decoder_gate.u_icg``
     - 0.00%
     - 1024
     - yes
   * - ``u_tables.u_encoder_gate.u_icg``
     - 0.19%
     - 1024
     - yes

.. list-table:: Register banks of billow_top_eco, by clock-gating opportunity
   :header-rows: 1

   * - rank
     - bank
     - width
     - registers (mW)
     - clock pins (mW)
     - mean Q toggles a cycle
     - busiest bit's toggles a cycle
     - width × (1 - mean)
   * - 1
     - ``u_axi_read.dec_cw_data``
     - 256
     - 0.259
     - 0.257
     - 0.84%
     - 1.4%
     - 253.9
   * - 2
     - ``u_axi_read.hold_data``
     - 256
     - 0.259
     - 0.257
     - 0.84%
     - 1.4%
     - 253.9
   * - 3
     - ``u_axi_write.word_data``
     - 256
     - 0.262
     - 0.260
     - 1.3%
     - 2.1%
     - 252.8
   * - 4
     - ``u_axi_write.spare``
     - 130
     - 0.134
     - 0.132
     - 2.6%
     - 4.3%
     - 126.6
   * - 5
     - ``u_axi_read.beat_data``
     - 128
     - 0.133
     - 0.132
     - 1.8%
     - 2.8%
     - 125.7
   * - 6
     - ``u_axi_write.fab_wdata``
     - 128
     - 0.133
     - 0.131
     - 2.7%
     - 4.3%
     - 124.6
   * - 7
     - ``u_axi_read.recorded``
     - 84
     - 0.086
     - 0.086
     - 0.00%
     - 0.00%
     - 84.0
   * - 8
     - ``u_axi_read.request_left``
     - 84
     - 0.108
     - 0.108
     - 0.03%
     - 0.34%
     - 84.0
   * - 9
     - ``u_axi_read.feed_left``
     - 84
     - 0.086
     - 0.085
     - 0.26%
     - 2.7%
     - 83.8
   * - 10
     - ``u_axi_write.word_count``
     - 84
     - 0.085
     - 0.084
     - 0.39%
     - 4.1%
     - 83.7
   * - 11
     - ``u_axi_read.burst_index``
     - 72
     - 0.073
     - 0.073
     - 0.04%
     - 0.34%
     - 72.0
   * - 12
     - ``u_axi_write.burst_index``
     - 68
     - 0.069
     - 0.068
     - 0.03%
     - 0.26%
     - 68.0
   * - 13
     - ``u_index.u_east.spare_request``
     - 54
     - 0.055
     - 0.055
     - 0.01%
     - 0.06%
     - 54.0
   * - 14
     - ``u_index.u_west.spare_request``
     - 54
     - 0.055
     - 0.055
     - 0.01%
     - 0.06%
     - 54.0
   * - 15
     - ``u_axi_write.fab_awaddr``
     - 40
     - 0.040
     - 0.040
     - 0.14%
     - 0.70%
     - 39.9
   * - 16
     - ``u_axi_read.fab_araddr``
     - 40
     - 0.040
     - 0.040
     - 0.20%
     - 0.94%
     - 39.9
   * - 17
     - ``u_index.u_east.forward_data``
     - 39
     - 0.040
     - 0.040
     - 0.01%
     - 0.02%
     - 39.0
   * - 18
     - ``u_index.u_west.forward_data``
     - 39
     - 0.040
     - 0.039
     - 0.01%
     - 0.02%
     - 39.0
   * - 19
     - ``u_index.u_east.merge_data``
     - 39
     - 0.040
     - 0.040
     - 0.01%
     - 0.03%
     - 39.0
   * - 20
     - ``u_index.u_west.merge_data``
     - 39
     - 0.040
     - 0.039
     - 0.01%
     - 0.04%
     - 39.0
   * - 21
     - ``u_dist.edge_data``
     - 56
     - 0.095
     - 0.059
     - 42.4%
     - 79.2%
     - 32.3
   * - 22
     - ``u_parser.write_base``
     - 28
     - 0.028
     - 0.028
     - 0.00%
     - 0.00%
     - 28.0
   * - 23
     - ``u_parser.read_base``
     - 28
     - 0.028
     - 0.028
     - 0.00%
     - 0.00%
     - 28.0
   * - 24
     - ``u_axi_read.reserved``
     - 28
     - 0.034
     - 0.034
     - 1.1%
     - 2.7%
     - 27.7
   * - 25
     - ``u_axi_read.stored``
     - 28
     - 0.029
     - 0.029
     - 1.1%
     - 2.7%
     - 27.7
   * - all 279 ungated banks
     -
     - 3659
     - 4.098
     - 3.783
     - 6.9%
     -
     - 3407.8

In billow_top_eco, the clock pins of the 3,659 ungated registers draw 3.783 mW and their
share of the leaf clock nets 1.002 mW. Gating every ungated bank saves at most 4.156 mW
with each bank idle whenever its busiest bit holds, or 4.455 mW by the mean toggles, the
looser bound. The 107 banks of 8 bits or more account for 3.799 mW of the first figure.
No bank is behind a clock gate. Clock-pin energy an edge, from the registers that toggle
no other pin: SDFHx1_ASAP7_75t_L 0.520 fJ, SDFHx1_ASAP7_75t_R 0.479 fJ,
SDFHx2_ASAP7_75t_L 0.521 fJ, SDFHx2_ASAP7_75t_R 0.479 fJ, SDFHx3_ASAP7_75t_L 0.492 fJ,
SDFHx3_ASAP7_75t_R 0.479 fJ, SDFHx4_ASAP7_75t_L 0.719 fJ, SDFHx4_ASAP7_75t_R 0.676 fJ.

billow_top_eco holds no clock gate.

Hold buffers
------------

Each instance named ``hold*`` was traced forward through buffers and inverters to its
sinks and back to its driver, in release 1.1's top (``billow_top.v``). All 2,670 are
placed in ``billow_top.def`` with ``SOURCE TIMING``. A buffer whose sink is a scan
flop's SI pin is on the scan shift path, one driven by an input port of ``billow_top``
is on a top port input, one that a slice pin drives or loads is on a slice port, and
the rest are internal, in that order of precedence.

.. list-table:: Hold buffers of billow_top_eco by path (billow_top.v)
   :header-rows: 1

   * - path
     - hold buffers
     - power (mW)
   * - scan shift path
     - 189
     - 0.005
   * - top port input
     - 591
     - 0.011
   * - slice port
     - 1
     - 0.000
   * - internal
     - 1,889
     - 0.147
   * - all
     - 2,670
     - 0.163

The slice's own 1,506 hold buffers, by the same rules (a slice has no slice port):

.. list-table:: Hold buffers of billow_slice by path (6_final.v)
   :header-rows: 1

   * - path
     - hold buffers
     - power (mW)
   * - scan shift path
     - 981
     - 0.008
   * - top port input
     - 252
     - 0.006
   * - slice port
     - 0
     - 0.000
   * - internal
     - 273
     - 0.008
   * - all
     - 1,506
     - 0.022

What each change can save
-------------------------

The figures below are upper bounds on the instance table of one copy of each level.
The block saves four times the slice's figure plus the spine's.

.. list-table:: The most that each change saves, instance table of one copy
   :header-rows: 1

   * - change
     - billow_slice (mW)
     - billow_top_eco (mW)
   * - clock gating of every ungated register bank, idle while its busiest bit holds
     - 4.232
     - 4.156
   * - the same, idle by the mean toggles (looser)
     - 4.572
     - 4.455
   * - the same, banks of 8 bits or more only
     - 3.734
     - 3.799
   * - clock gating of each memory by its enable
     - 10.633
     - 27.968
   * - removal of every hold buffer
     - 0.022
     - 0.163
   * - LVT cells back to RVT
     - 0.024
     - 0.037
   * - all leakage of the standard cells
     - 0.069
     - 0.083
   * - all power of logic, repeaters and hold buffers
     - 1.002
     - 1.199

Clock gating of the memories by their enables can save at most 10.63 mW in each slice.
Each line store's clock pins draw 2.690 pJ × 1.1 GHz = 2.959 mW, and the enables are
on 12.2% (encoder) and 8.1% (decoder) of the cycles, so 2 × 2.959 × 0.878 + 2 × 2.959
× 0.919 = 10.63 mW. In the spine, the register files save 2 × 5.919 × 0.945 and
2 × 5.919 × 0.918 mW and the index RAMs, enabled on 0.13% of the cycles, 2 × 2.955 mW,
27.97 mW in all. For the block that is 4 × 10.63 + 27.97 = 70.50 mW. The saving is in
what the views charge, since they charge every edge, and the estimates are unchanged.
A gate in front of a memory's clock adds its own delay to that memory's clock arrival,
which the memory read paths' margins must take.

Clock gating of the register banks can save at most 4.23 mW in each slice. The
ungated registers' clock pins draw 4.02 mW and their share of the leaf nets 0.99 mW,
and each bank's 5.01 mW share is scaled by 1 less its busiest bit's toggles a cycle.
With the mean toggles the bound is 4.57 mW. The spine's bound is 4.16 mW, so the block
saves at most 4 × 4.23 + 4.16 = 21.08 mW. Banks of 8 bits or more hold 3.73 mW of the
slice's bound and 3.80 mW of the spine's (18.74 mW on the block). The gates' own power
and their enable logic are not subtracted, and the busiest-bit bound counts a bank as
idle on every cycle on which its busiest bit holds, which is seldom true.

Removing hold buffers can save at most what they draw, 0.022 mW in each slice and
0.163 mW in the spine, 0.25 mW on the block. In the slice most of them sit on scan
shift paths and input ports, in the spine most are internal, and hold must still be
met wherever they go.

Threshold and size recovery can save little. The standard cells of a slice leak
0.069 mW, 0.028 mW of it in the LVT cells (8.5% of the cells), which as their RVT twins
would leak 0.004 mW, so swapping them saves at most 0.024 mW. The spine's LVT cells
(13.9%) would save 0.037 mW, the block 4 × 0.024 + 0.037 = 0.13 mW. Downsizing can
only reach the logic, repeaters and hold buffers, 1.00 mW in a slice and 1.20 mW in the
spine (5.21 mW on the block) all together.

Against the target
------------------

The memory estimates are fixed, so the slice's instance table must fall from 19.69 to
16.50 mW (3.19 mW) and the block's non-estimated power from 116.64 to 98.30 mW
(18.34 mW).

.. list-table:: Release 1.1 and the most each change leaves (mW)
   :header-rows: 1

   * - change
     - slice
     - block
   * - release 1.1
     - 31.69
     - 182.64
   * - target, 10% below
     - 28.50
     - 164.30
   * - clock gating of the memories by their enables
     - 21.06
     - 112.14
   * - clock gating of every register bank, busiest-bit bound
     - 27.46
     - 161.56
   * - the same, banks of 8 bits or more
     - 27.96
     - 163.91
   * - removal of every hold buffer
     - 31.67
     - 182.39
   * - LVT cells back to RVT
     - 31.67
     - 182.51

Clock gating of the memories is the only change that meets both targets with room to
spare. Clock gating of the register banks meets them only at its upper bound, which
real enables will not reach. Hold buffer removal and threshold and size recovery
together give less than 1% of the figure.

Not checked
-----------

* The bounds rest on one workload (``test=workload``). Another workload's enable
  shares and toggles give other figures.
* No gate was inserted and no run was made. The gates' own power, their enable logic
  and the timing of gated memory clocks are left out.
* Cells with no unit in their names are counted with the unit of most of their loads,
  so the unit table is an attribution, not a measurement.
* Whether the memories' views and their estimates should both count was not settled.
  Each memory is in the figures twice (see Memories).
