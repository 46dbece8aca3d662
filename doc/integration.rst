Billow-RFC integration guide
============================

``billow_top`` is a hard block of 266.112 × 374.490 µm. Four copies of the hardened
slice stand two on each side of a spine, the blender's pixel streams enter and leave on
the north edge, and the AXI4 master to the memory fabric sits on the south edge. The
block has one clock, ``clk``, one synchronous reset, ``rst_n``, and 20 scan chains, and
it takes its supplies on vertical M9 stripes that run over its whole height. The ports
and the packet are defined in the Billow-RFC interface document, and the constraints
that the block was closed with are explained in the Billow-RFC timing constraints.

This guide covers release 1.1, which is release 1.0's routed top with an ECO that acts
on the fabric's error responses: three port pairs more (``fab_bresp``, ``fab_rresp`` and
``bl_stat_err``), four registers and their logic. Nothing else of release 1.0 moved, and
the slices are release 1.0's. Measured figures name their release and run: release 1.0
is commit c0737d9 (run 8 in the run table), and release 1.1 is given in the project
README, section Releases. The views of the hand-off are listed in the project README,
section Hand-off. None of them is a LEF abstract or a Liberty model of ``billow_top``.
Release 1.2 is a 1,200 MHz grade of release 1.1 and a drop-in replacement for it. Its
requirements on the chip are in the section The 1,200 MHz grade, and the rest of this
guide describes release 1.1.

Outline
-------

.. list-table:: Outline, release 1.0
   :header-rows: 1

   * - item
     - figure
   * - die
     - 266.112 × 374.490 µm (99,656 µm²), origin at the lower left corner
   * - core
     - inset 1.728 µm from the west and east edges and 2.160 µm from the north and
       south edges
   * - slices
     - 96.768 × 182.250 µm each, ``u_slice0`` north-west and ``u_slice1`` south-west as
       drawn, ``u_slice2`` north-east and ``u_slice3`` south-east mirrored about the
       vertical axis, so that every slice has its pins towards the spine
   * - spine
     - 69.12 µm wide, from x = 98.496 to 167.616 µm
   * - channel between the north and south slices
     - 5.670 µm

The spine holds the two tile index SRAMs at mid-height and the four staging buffers at
its south end, next to the fabric pins. Inside the block no row lies within 1.08 µm
beside or 2.97 µm above and below a macro, so the channel between the slices holds
wires and power straps but no cells.

Pins
~~~~

Every signal pin lies on M5 at the die edge, over the spine less 2 µm at each side, and
neighbouring pins are at least two M5 tracks (0.096 µm) apart. The flow fixes each
group's edge and span and allows M5 and M7, and the pin placer chose the order within the
span. Take the positions from the pin table of the hand-off
(``pins/billow_top.pins.csv``: port, direction, edge, layer, x and y), which is written
from the handed-off layout. Release 1.1 kept every pin of release 1.0 in its place and
order, so the positions are now a fixed interface.

.. list-table:: Pins, release 1.0
   :header-rows: 1

   * - edge
     - ports
     - pins
     - x (µm)
   * - north
     - ``clk``
     - 1
     - 133.068, on the spine's axis
   * - north
     - ``bl_in_*``
     - 68
     - 139.692 to 151.980
   * - north
     - ``bl_out_*``
     - 68
     - 101.292 to 164.844
   * - north
     - ``bl_stat_*``
     - 16
     - 138.156 to 159.084
   * - north
     - ``rst_n``, ``scan_en``
     - 2
     - 142.668, 138.348
   * - north
     - ``scan_in``, ``scan_out`` bits 0 to 3 (``u_slice0``)
     - 8
     - 100.524 to 101.196
   * - north
     - ``scan_in``, ``scan_out`` bits 8 to 11 (``u_slice2``)
     - 8
     - 164.940 to 165.612
   * - north
     - ``scan_in``, ``scan_out`` bits 16 to 19 (spine)
     - 8
     - 102.060 to 161.292
   * - south
     - ``fab_*``
     - 388
     - 114.156 to 157.356
   * - south
     - ``scan_in``, ``scan_out`` bits 4 to 7 (``u_slice1``)
     - 8
     - 100.524 to 101.196
   * - south
     - ``scan_in``, ``scan_out`` bits 12 to 15 (``u_slice3``)
     - 8
     - 164.940 to 165.612

Release 1.1 adds six pins after the last pin of each edge, the nearest free tracks that
give no pin of release 1.0 a new neighbour. Inside the groups the pins stand at the least
pitch, so no slot was free beside ``fab_bvalid``, ``fab_rvalid`` or ``bl_stat_valid``.

.. list-table:: Pins added in release 1.1
   :header-rows: 1

   * - edge
     - ports
     - pins
     - x (µm)
   * - north
     - ``bl_stat_err[0]``, ``bl_stat_err[1]``
     - 2
     - 165.708, 165.804
   * - south
     - ``fab_bresp[0]``, ``fab_bresp[1]``, ``fab_rresp[0]``, ``fab_rresp[1]``
     - 4
     - 165.708, 165.804, 165.900, 165.996

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - power
   * - ``billow_slice``
     - M2 to M6, with the whole slice obstructed on M1 to M6
     - rails on M1 and M2, straps on M5 and M6, the M6 straps being the slice's supply
       pins
   * - ``billow_top``
     - M2 to M7, clock nets on M5 and above
     - rails on M1 and M2, straps on M5 to M7, a mesh on M8 and M9

M1 carries only the cell rails at both levels. M8 and M9 carry nothing but power.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only. Each is a set of vertical stripes 1.6 µm wide
from y = 2.151 to 372.339 µm, one of each rail every 21.6 µm.

.. list-table:: Supply pins, release 1.0
   :header-rows: 1

   * - rail
     - stripes
     - x of the stripes (µm)
   * - ``VDD``
     - 12
     - 6.328, then every 21.6 up to 243.928
   * - ``VSS``
     - 13
     - 3.728, then every 21.6 up to 262.928

The grid of the top is built as follows. Widths, spacings and pitches are in µm, and
the pitch is that of each rail.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - spacing to the other rail
     - pitch
     - extent
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     -
     - 0.54
     - spine
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - spine and the channel between the slices
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 2.7
     - spine and the channel between the slices
   * - M7
     - vertical
     - 0.544
     - 0.192
     - 5.4
     - whole die, joined to the slices' M6 supply pins where it crosses them
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 21.6
     - whole die
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 21.6
     - whole die, the supply pins

Inside each slice, the M5 and M6 straps have the same widths at a pitch of 5.4 µm.

Bumps
~~~~~

The IR drop figures assume that the chip feeds the M9 stripes at bumps in the pattern
below, which the project's bump script derives from the final layout. A pad covers 16 µm
of its stripe and is fed at nine points 2 µm apart along it. Pads stand 43.2 µm apart
across and along each rail, and the VSS rows lie half a pitch (21.6 µm) above the VDD
rows.

.. list-table:: Bump pattern for IR drop, release 1.0
   :header-rows: 1

   * - rail
     - stripes with pads
     - pad centres along each stripe
     - pads
   * - ``VDD``
     - every other stripe, x = 6.328 to 222.328 µm (6 stripes)
     - y = 10.151 µm, then every 43.2 µm (9 pads)
     - 54
   * - ``VSS``
     - every other stripe, x = 3.728 to 262.928 µm (7 stripes)
     - y = 31.751 µm, then every 43.2 µm (8 pads)
     - 56

.. list-table:: IR drop and power, release 1.0
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - static IR drop in the top, ``VDD``
     - 2.21% (14.0 mV), at a read staging buffer
     - 2.4%
   * - static IR drop in the top, ``VSS``
     - 2.19% (13.8 mV), at a write staging buffer
     - 2.4%
   * - static IR drop in the slice
     - 0.36% (VSS), 0.31% (VDD)
     - 0.6%
   * - power at SS on the bench's ``test=workload``
     - 182.6 mW, of which 31.7 mW in each slice
     -

IR drop is analysed at SS (0.63 V, 100 C) with ideal supplies at the feed points.

Clock
-----

``clk`` drives one buffer. It is the first of five stages, laid back and forth between
the pin and a point 145 µm inside, that delay the whole tree at its root, so that this
block's registers are clocked close to the neighbours' insertion. The insertion from the
``clk`` pin must be at most 590 ps at the latest sink at SS, with the late derate, and
the skew over both levels at most 100 ps.

.. list-table:: Clock arrival from the clk pin, flat over both levels, release 1.0
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - earliest sink
     - 518.8 ps
     - 339.1 ps
   * - mean of all sinks
     - 535.2 ps
     - 356.3 ps
   * - latest sink
     - 550.9 ps
     - 374.2 ps
   * - skew
     - 32.1 ps
     - 35.2 ps
   * - mean register arrival, from which the port budgets count
     - 498 ps
     - 333 ps

The first four rows are late arrivals with the late derate at every flip-flop and
memory clock pin of both levels (27,521 sinks). The last row is the mean over the
27,499 flip-flops of the arrival midway between early and late, which is how the
constraints measure it.

Clocking the blender and the fabric bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block was closed on the assumption that the blender's and the fabric bridge's
registers at these ports are clocked later than its own, by the insertion below, counted
from the edge at this block's ``clk`` pin. The chip's clock tree must deliver that
insertion.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion of the blender's and the fabric bridge's registers
   * - SS
     - 590 ps
   * - TT
     - 460 ps
   * - FF
     - 389 ps

The specification gives only the slow-corner figure. The typical and fast figures
scale it by the ratios of this block's routed tree (0.78 and 0.66), on the grounds that
the neighbours' trees are built of the same cells and wires (the Billow-RFC timing
constraints, section Neighbours' clock insertion). The two mean register arrivals of
release 1.0 keep that fast ratio. Treat the fast-corner figure as a requirement on the chip,
not as a measured property of the neighbours.

Their insertion enters the port margins one for one (see Port timing). At SS, every
picosecond by which they are clocked later than 590 ps comes off the input setup
margins of ``bl_*`` and ``fab_*``. At FF, every picosecond later than 389 ps comes off
their output hold margins. Clocking them earlier costs nothing until their insertion
falls below this block's mean register arrival at that corner, and from there the
difference comes off the output setup margins at SS and the input hold margins at FF.

The flat hold margin at FF, the ``fab_*`` input hold in the margin table under Port
timing, is of the second kind. It lies on ``fab_wready`` into the write data registers, is counted
from the port limits' minimum of 0, and does not move while the neighbours' fast-corner
insertion stays above this block's fast-corner mean register arrival. The hold margin
that depends on the fast-corner figure is the output hold at FF in the same table. The
neighbours' fast-corner insertion can therefore exceed its required figure by no more
than the ``fab_*`` output hold margin before the fabric outputs fail hold.

Port timing
-----------

A budget is the delay outside the block, counted from this block's mean register
arrival at each corner (the Billow-RFC timing constraints, section Port budgets). The
port limits give the blender and fabric ports their figures as if the neighbours were
clocked with that mean. Because they are clocked later, the top widens the budgets by
d, the neighbours' insertion less this block's mean register arrival, where that makes
them tighter.

.. list-table:: Budgets, function mode
   :header-rows: 1

   * - ports
     - input max
     - input min
     - output max
     - output min
   * - ``bl_*``
     - 360 ps + d
     - 0
     - 360 ps
     - -d
   * - ``fab_*``
     - 455 ps + d
     - 0
     - 455 ps
     - -d
   * - ``rst_n``, ``scan_in``
     - 545 ps
     - 0
     -
     -
   * - ``scan_out``
     -
     -
     - 545 ps
     - 0

``scan_en`` is held at 0 in function mode and is not timed there. Should d come out
negative, it goes to the input min and the output max instead. Before the clock tree was
built, d was 90 ps against a planned mean of 500 ps. In shift mode every port has 6,000
ps as its maximum and 0 as its minimum, and d is not applied.

.. list-table:: Budgets as applied, flat over both levels, release 1.0
   :header-rows: 1

   * - corner
     - d
     - ``bl_*`` input max
     - ``fab_*`` input max
     - ``bl_*`` and ``fab_*`` output min
   * - SS
     - 92 ps
     - 452 ps
     - 547 ps
     - -92 ps
   * - FF
     - 56 ps
     - 416 ps
     - 511 ps
     - -56 ps

Read as a requirement on the chip, the limits are the neighbours' share of each path,
counted from their own clock edge. The blender's clock-to-output and wire into a
``bl_in_*`` pin, and its wire and setup from a ``bl_out_*`` pin, must fit in 360 ps, and
the fabric bridge's in 455 ps. The input minimum of 0 is met by any neighbour that is
clocked no earlier than this block's mean register arrival. The output minimum of 0
means that the neighbours' wire from an output pin must at least cover their register's
hold time. The block was closed with every input driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF, so you should keep the chip's drivers and loads within
those.

.. list-table:: Least margin of each port group, flat over both levels, function mode, release 1.0
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - ``bl_*``
     - 36.6 ps
     - 23.8 ps
     - 129.5 ps
     - 45.8 ps
   * - ``fab_*``
     - 33.3 ps
     - 8.6 ps
     - 68.5 ps
     - 32.0 ps
   * - ``rst_n``
     - 32.9 ps
     - 23.0 ps
     -
     -
   * - ``scan_in``, ``scan_out``
     - 19.5 ps
     - 17.1 ps
     - 63.4 ps
     - 27.5 ps

Setup is least at SS and hold at FF for every group. Every figure on a path through a
memory is an estimate (see Estimates and open items).

The new ports of release 1.1 keep the budgets of their groups (``fab_*`` 455 ps,
``bl_*`` 360 ps). On the ECO layout the least margins over both levels are these.

.. list-table:: Least margin of each port group, flat over both levels, function mode, release 1.1 (run 10)
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - ``bl_*``
     - 37.1 ps
     - 23.8 ps
     - 130.0 ps
     - 45.8 ps
   * - ``fab_*``
     - 32.6 ps
     - 8.6 ps
     - 60.9 ps
     - 32.0 ps
   * - ``rst_n``
     - 28.5 ps
     - 24.4 ps
     -
     -
   * - ``scan_in``, ``scan_out``
     - 20.0 ps
     - 17.1 ps
     - 63.9 ps
     - 27.5 ps

The least ``fab_*`` input setup is now on ``fab_rresp[1]`` into
``u_axi_read.read_error``, and the least ``rst_n`` margin on the pin reset of
``u_dist.bl_stat_err``.

The blender
-----------

The blender drives four input streams and takes four output streams, one for each
stripe of 2,048 columns, at one pixel per cycle each way. It must do the following:

- Start every frame on stream 0 with the configuration packet, 266 words at this
  build's 64 noise segments. Word 0 is the sync word 0x2D4B with ``bl_in_sof`` set, and
  ``bl_in_sof`` is 0 on every other word of the packet. The last word makes the sum of
  all packet words 0 modulo 2\ :sup:`14` (the interface document, section
  Configuration packet).
- Start every frame on streams 1 to 3 with one header word, sent with ``bl_in_sof`` set,
  that holds the frame number of that frame's packet.
- Follow the packet or the header with exactly ``2048 × height`` pixels on each stream,
  in raster order.
- Take ``bl_stat_valid`` in every cycle, because it has no ready. It pulses once for
  each applied packet, with ``bl_stat_frame`` holding the packet's frame number and
  ``bl_stat_ref`` telling whether reference pixels follow. The block forces
  ``bl_stat_ref`` to 0 for the first frame after reset and after a height change, so
  the blender must go by ``bl_stat_ref`` and not by the flag it sent. In release 1.1 it
  also forces it to 0 for the frame after one whose writes got an error response, and in
  release 1.5 after one whose reads got an error response as well.
- In release 1.1, read ``bl_stat_err`` with each ``bl_stat_valid``. Bit 0 set means that
  a write of the previous frame was refused, so the frame now applied has no reference
  (``bl_stat_ref`` is 0 as well). Bit 1 set means that a read of the previous frame got
  an error response, so the reference pixels that the blender took during the previous
  frame may be wrong, and that frame's output should be treated as suspect. The bits are
  also a level between statuses: each rises two cycles after the error response at the
  fabric pins and stays up until the next status has been sent, so an error of the last
  frame before the blender stops can be read from the port.
- When ``bl_stat_ref`` is 1, take ``2048 × height`` reference pixels on each output
  stream, the first with ``bl_out_sof`` set. The first can leave before the block has
  taken the first input pixel.
- Drive each stream independently of the others. The block holds any stream's ready
  low while another stream moves (stream 1 during stream 0's packet, for example), so
  a blender that waits for one stream before serving another can deadlock.

A packet that fails a check is dropped whole, and the block searches stream 0 for the
next one. The blender can send the next packet at any time, and it waits with ready low
until the running frame has ended. The whole sequence is in the interface document,
section Frame sequence.

The memory fabric
-----------------

The fabric side is one AXI4 master with 2-bit IDs, 40-bit byte addresses and 128-bit
data. The fabric bridge ties AxSIZE to 4 and AxBURST to 1 (INCR). Release 1.1 takes
BRESP and RRESP on ``fab_bresp`` and ``fab_rresp``, and release 1.0 has no ports for
them. The fabric must accept the following.

.. list-table::
   :header-rows: 1

   * - item
     - what the block does
   * - IDs
     - AWID and ARID are the slice number. Read data of different IDs may return
       interleaved, and read data of one ID must return in address order.
   * - address windows
     - Two buffers of 44,040,192 bytes lie at the bases of packet words 5 to 8, each 4 KB
       aligned and ending at or below 2\ :sup:`40`. Slice s uses the region from
       base + s × 11,010,048. No address lies outside the two buffers.
   * - write bursts
     - 8 beats, aligned to 128 bytes, and one shorter burst at the frame's end. WSTRB
       is 0xFFFF except on the last beat of an odd number of words (0x00FF). Write data
       follows the order of the write addresses, without interleaving.
   * - write handshakes
     - In release 1.6 ``fab_wvalid`` rises with a burst's first beat without waiting for
       ``fab_awready``, so the fabric can wait for write data before it accepts the
       address. Earlier releases wait for the address handshake and stop on such a
       fabric.
   * - read bursts
     - 4 beats, aligned to 64 bytes, and one shorter burst at the frame's end
   * - 4 KB boundaries
     - no burst crosses one
   * - address rate
     - at most one address every other cycle on each of AW and AR
   * - outstanding reads
     - a slice issues a burst only when its 64 words of read staging have room for
       every beat, so at most 8 four-beat reads per slice are in flight
   * - responses
     - ``fab_bready`` and ``fab_rready`` are high in every cycle outside reset. In
       release 1.1 every response other than OKAY is an error, EXOKAY included, because
       the block makes no exclusive access. A write error makes the next frame run
       without reference, and every error is reported on ``bl_stat_err``. A read beat
       with an error is used as it came. Release 1.0 ignores the responses.
   * - load
     - 0.5 beats a cycle on average each way
   * - write response time
     - each write response within 1,800 cycles of its burst's last data beat, for the
       input to keep one pixel per cycle at the densest content (a slice keeps at most
       31 write bursts outstanding and then stops taking pixels)

Every write response and every read beat must arrive. A frame ends, and the next packet
is searched for, only once every slice has had all its write responses and read bursts
back, so a response that is never sent stops the block. The output runs at full rate
with a read latency (AR handshake to first R beat) of up to 190 cycles while the fabric
accepts one address and one data beat a cycle. The memory image and the effect of a
damaged word are in the interface document, sections Memory image and Errors. A
response with an error still counts as the response, so the frame interlock waits for
it as for any other.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The chip must drive it in step with
``clk``, within its budget under Port timing, and hold it low for at least 4 cycles. The
fabric bridge takes the same ``rst_n`` as its ARESETn, and outstanding bursts are
abandoned on both sides.

``rst_n`` empties the staging buffers, forgets the recorded word counts, sends stream 0
back to the packet search, and holds streams 1 to 3 with ready low until a packet is
applied, after which they search for its header (release 1.6), so the first frame after
reset has no reference. The memories' contents, the tile index's included,
are not reset.

.. list-table::
   :header-rows: 1

   * - ports
     - while ``rst_n`` is low and two cycles after it rises
     - afterwards
   * - valid and ready outputs (``bl_in_ready``, ``bl_out_valid``, ``bl_stat_valid``,
       ``fab_*valid``, ``fab_bready``, ``fab_rready``)
     - low from the first edge at which ``rst_n`` is sampled low, so no transfer
       happens, and still low at edges *r* to *r* + 2, where *r* is the first edge at
       which ``rst_n`` is sampled high again
     - the first transfer can happen at edge *r* + 3, where stream 0 can take a word, and
       ``fab_bready`` and ``fab_rready`` stay high. Streams 1 to 3 hold ``bl_in_ready``
       low until the first packet is applied (release 1.6).
   * - payload outputs (``bl_out_data``, ``bl_stat_ref``, ``bl_stat_frame``, and the
       ``fab_*`` addresses, IDs, lengths, data, strobes and ``fab_wlast``)
     - undefined
     - defined whenever their valid is high
   * - ``bl_stat_err`` (release 1.1)
     - 00 from the first edge at which ``rst_n`` is sampled low
     - 00 until an error response arrives

A reset of the block alone, with the blender running on, cancels the running frame and
the reference pixels still owed on the output streams. The blender sees ``bl_out_valid``
fall and must treat the reference frame as ended. In release 1.1 the reset also clears
``bl_stat_err`` and a pending forced-off reference, so the errors of the frame that the
reset cut are not reported. The details are in the interface document, sections Reset
and Errors.

Scan
----

The block has 20 mux-D scan chains, each with its own bit of ``scan_in`` and
``scan_out``. ``scan_en`` selects shift and is also the test enable of every clock gate.
In shift mode ``clk`` runs at 100 MHz, and in function mode ``scan_en`` must be held at
0.

.. list-table:: Scan chains, release 1.0
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - flip-flops
   * - 4s, 4s + 1, 4s + 2 (s = 0 to 3)
     - ``u_slice<s>`` chains 0 to 2
     - 1,490 each
   * - 4s + 3
     - ``u_slice<s>`` chain 3
     - 1,491
   * - 16
     - spine
     - 913
   * - 17 to 19
     - spine
     - 914 each

The scan flip-flops have an inverting output only, so a chain's polarity depends on its
length and on the inverters along it. The project's scan check measures each chain's
polarity.

Each mode holds ``scan_en`` at one value (0 in function mode, 1 in shift mode), so no
timing check covers its change between shift and capture. In shift mode, flat timing
over both levels has 3,580 ps of setup margin at SS, and the hold margins equal those of
function mode.

The 1,200 MHz grade
-------------------

Release 1.2 is release 1.1 implemented again for ``clk`` at 1.2 GHz (833 ps), or
4.8 Gpixel/s each way. Its function, RTL, memories, outline, pins, pin order, supply
pins and bump pattern are release 1.1's, so you can place either grade in the same
chip floorplan and bump map. Only the inside of the layout differs.

.. list-table:: Requirements on the chip
   :header-rows: 1

   * - requirement
     - 1,100 MHz grade (releases 1.0 and 1.1)
     - 1,200 MHz grade (release 1.2)
   * - ``clk`` in function mode
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - fabric read latency, AR handshake to first R beat
     - at most 172.7 ns (190 cycles)
     - at most 158 ns (190 cycles)
   * - fabric bandwidth at peak, each way
     - 8.8 GB/s
     - 9.6 GB/s
   * - insertion of the neighbours' registers at SS, TT and FF
     - 590, 460 and 389 ps
     - 590, 460 and 389 ps
   * - budgets of ``bl_*`` and ``fab_*``
     - 360 and 455 ps
     - 360 and 455 ps
   * - budgets of ``rst_n``, ``scan_in`` and ``scan_out`` in function mode
     - 545 ps
     - 500 ps
   * - shift mode
     - 100 MHz, 6,000 ps on every port
     - 100 MHz, 6,000 ps on every port

The block tolerates a read latency in cycles, while the fabric's latency is fixed in
nanoseconds. The 64-word read staging of a slice covers a round trip of 217 cycles at
the densest segments, which leaves about 190 cycles for the fabric. A fabric that
answers in 172.7 ns takes 207 cycles at 833 ps, the round trip grows to 234 cycles, and
the decoder would then need about 60 words where it holds 56, so its output stream
stalls. The bandwidth is the densest content's 0.5 beats a cycle of 16 bytes at each
grade's clock.

The neighbours' insertion is release 1.1's at every corner (section Clocking the
blender and the fabric bridge), and the fast-corner figure is still a requirement on
the chip rather than a measured property of the neighbours. The budgets count from
this block's mean register arrival as in section Port timing. Only ``rst_n`` and the
scan ports change, because their budget is 60% of the period.

The figures that depend on the grade's layout, from the release run of release 1.2 (run 18,
runs/release-1.2.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
   * - least margin over both levels, setup at SS and hold at FF: ``bl_*`` in, out
     - +24.5 and +15.0 ps; +97.1 and +33.2 ps
   * - the same for ``fab_*`` in, out
     - +10.0 and +3.2 ps (under the project's 5 ps of hold); +22.3 and +32.6 ps
   * - the same for ``rst_n``, ``scan_in``, ``scan_out``
     - +24.0 and +6.9 ps; +14.2 and +5.5 ps; +48.9 and +33.0 ps
   * - clock insertion at SS (late derate), mean and latest sink; skew at SS and FF
     - 557.1 and 588.3 ps; 41.9 and 23.3 ps
   * - static IR drop in the slice and the top (limits 0.5% and 2.5%)
     - 0.37% and 2.42%
   * - power at SS on the bench's ``test=workload``, slice and top
     - 34.7 and 200.3 mW

The grade's power and IR drop figures use the SRAM estimates scaled to 1.2 GHz
(3.3 mW per 256 × 128, 4.4 mW per 2,048 × 39 and 2.75 mW per 128 × 64), so they are
estimates too.

The grade's views are collected in ``build/handoff/release-1.2/``. Its constraints
folder also holds resolved constraints, one file for each level, mode and corner
(``constraints/LEVEL.MODE.CORNER.sdc``), written from the signed-off sessions with
every budget as a plain number. Use them if you do not have the sign-off command. The
constraints that sign-off reads source its SDC helper and measure the clock arrival on
the layout they are read on.

Release 1.3
-----------

Release 1.3 is release 1.1 implemented again at 1.1 GHz with clock gates, for lower
power. Its function, RTL behaviour at the ports, memories, outline, pins, pin order,
supply pins and bump pattern are release 1.1's, and the sign-off command's frozen check
compared its outlines, pins and pin order with release 1.1's layouts. It is a drop-in
replacement for release 1.1: you can swap the views in the same chip floorplan, bump map
and constraints, with the requirements on the chip of release 1.1 (fabric read latency
of at most 172.7 ns, 8.8 GB/s each way, the neighbours' insertion of 590, 460 and 389 ps,
and the port budgets of section Port timing). Every clock gate takes ``scan_en`` as its
test enable, so shift mode clocks every register as before, and the 20 chains keep their
ports and lengths.

The figures that depend on the layout, from the release run of release 1.3 (run 27,
runs/release-1.3.rst), beside release 1.1's (run 10, section Port timing):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
   * - power at SS on the bench's ``test=workload``, slice and top
     - 31.69 and 182.64 mW
     - 19.16 and 103.12 mW
   * - least margin over both levels, setup at SS and hold at FF: ``bl_*`` in, out
     - +37.1 and +23.8 ps; +130.0 and +45.8 ps
     - +18.8 and +26.4 ps; +62.0 and +44.8 ps
   * - the same for ``fab_*`` in, out
     - +32.6 and +8.6 ps; +60.9 and +32.0 ps
     - +14.9 and +13.1 ps; +17.6 and +35.4 ps
   * - the same for ``rst_n``, ``scan_in``, ``scan_out``
     - +28.5 and +24.4 ps; +20.0 and +17.1 ps; +63.9 and +27.5 ps
     - +28.6 and +21.5 ps; +38.8 and +15.9 ps; +62.5 and +28.6 ps
   * - clock insertion at SS (late derate), mean and latest sink; skew at SS and FF
     - 535.3 and 550.9 ps; 32.0 and 34.6 ps
     - 531.7 and 549.7 ps; 31.8 and 31.9 ps
   * - static IR drop in the slice and the top (limits 0.6% and 2.4%)
     - 0.36% and 2.21%
     - 0.25% and 0.96%

Both power figures use the specification's SRAM estimates (3 mW per 256 × 128, 4 mW per
2,048 × 39 and 2.5 mW per 128 × 64 at SS), which release 1.3 does not change, so the
saving is in the cells and in the memories' timing views. Those views charge their clock
pin's energy on every edge, and release 1.3 stops their clocks when the memory is not
enabled. Take the figures as estimates until the memories' own power views are known.

Release 1.3's views are collected in ``build/handoff/release-1.3/``, with resolved
constraints for each level, mode and corner as for the other releases, and a Power
section that gives both revisions' figures.

Release 1.4
-----------

Release 1.4 is release 1.3 implemented again as a base that a chip can keep through late
logic changes. Its function, RTL, gates, memories, outline, pins, pin order, supply pins
and bump pattern are release 1.3's, and the frozen check compares its outlines, pins and
pin order with release 1.1's layouts. It is a drop-in replacement for releases 1.1 and
1.3, with the same requirements on the chip. The 20 chains keep their ports and lengths,
but the flip-flops between each chain's first and last are in another order (the
specification, section Release 1.4), so take the scan patterns from release 1.4's own
netlists.

Each level carries clusters of spare cells for metal-only changes: 35 clusters (420
spares) in the slice and 48 (576) in the top. A cluster holds two each of NAND2, NOR2
and inverter, one each of XOR2, AOI22 and OAI22, a buffer of drive 4 and two scan
flip-flops, with a tie-low cell of its own. The buffer and one NAND2 are LVT, the rest
RVT. Every register of either level lies within 20 um of a cluster. The hand-off lists
every spare by instance, function, cell and place in ``spares/billow_slice.spares.csv``
and ``spares/billow_top.spares.csv``, beside the netlists.

The spares can take these late changes on metal alone: an inverted or gated condition
(NAND2, NOR2, inverter, AOI22, OAI22), a parity or compare term (XOR2), a long or
loaded net split by the buffer, and a new register or pipeline stage from the two
flip-flops. A new flip-flop can join a scan chain beside its neighbours, since it is of
the design's scan type. To use a spare, take its inputs off the cluster's tie-low net
``spare_NN_low`` and connect its output. The combinational spares and the tie nets are
dont_touch in the layout databases, so that repair leaves them alone; clear the mark on
the cells that a change uses, since a dont_touch cell's pins cannot be reconnected. A
change that needs a threshold swap, a larger drive or more than one cluster's cells of
one kind within reach needs new base layers.

One such change was made as a trial in the slice, and belongs to no release (README,
section Release 1.4): a register's D gated by another register through a NAND2 and an
inverter of the nearest cluster. It kept every cell where release 1.4 placed it and
every layer below the first metal, routed five nets again, and passed the sign-off
command with the frozen check holding the slice's base layers.

Release 1.4's figures beside release 1.3's. Release 1.4's come from its release run (run 38,
a clean checkout of 82565f0), whose layouts are those of closure run 37 byte for byte (the
README, section Release 1.4).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power at SS on the bench's ``test=workload``, slice and top
     - 19.16 and 103.12 mW
     - 19.24 and 103.76 mW
   * - least margin over both levels, setup at SS and hold at FF: ``bl_*`` in, out
     - +18.8 and +26.4 ps; +62.0 and +44.8 ps
     - +36.3 and +32.3 ps; +114.6 and +47.6 ps
   * - the same for ``fab_*`` in, out
     - +14.9 and +13.1 ps; +17.6 and +35.4 ps
     - +29.3 and +16.8 ps; +31.4 and +38.7 ps
   * - the same for ``rst_n``, ``scan_in``, ``scan_out``
     - +28.6 and +21.5 ps; +38.8 and +15.9 ps; +62.5 and +28.6 ps
     - +24.9 and +22.6 ps; +23.9 and +18.7 ps; +77.6 and +21.4 ps
   * - clock insertion at SS (late derate), mean and latest sink; skew at SS and FF
     - 531.7 and 549.7 ps; 31.8 and 31.9 ps
     - 553.5 and 572.3 ps; 85.8 and 54.0 ps
   * - static IR drop in the slice and the top (limits 0.6% and 2.4%)
     - 0.25% and 0.96%
     - 0.25% and 0.96%

Release 1.4's registers are clocked about 22 ps later than release 1.3's at SS (mean
553.5 ps), still under the neighbours' 590 ps, and its memories up to 60 ps ahead of
their registers, which the skew includes. Its fast-corner mean (360.8 ps) stays under the
neighbours' 389 ps.

Release 1.4's views are collected in ``build/handoff/release-1.4/``, as for release 1.3,
with the spare tables. For every release, the hand-off checks that each level's sign-off
run read the DEF and GDS that it hands over, by digest, and passed.

Release 1.5's views are collected in ``build/handoff/release-1.5/``. Release 1.5 is a
drop-in replacement for release 1.4 with the same base layers: its top has the same cells
in the same places, fill and taps included, and the slice, the clock tree, the pins and
the constraints are release 1.4's. A read error in frame *n* now forces ``bl_stat_ref``
to 0 for frame *n+1*, as a write error does. A blender that goes by ``bl_stat_ref``, as
the interface requires, needs no change.

A chip built on release 1.4 takes release 1.5 with new masks for these layers of the
block, and no other: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 (GDS layers 21,
20, 25, 30, 35, 40, 45, 50, 55, 60, 65 and 70). M1 and every layer below it are release
1.4's, polygon for polygon. The one spare in use is ``spare_00_nand2_0`` of the top
(NAND2x1_ASAP7_75t_L), which ORs the two error bits into the parser's reference
register. It has lost its dont_touch mark and its tie, and the spare tables mark it in
their column ``used``. Every other spare of both levels is free.

Release 1.6
-----------

Release 1.6 is a drop-in replacement at 1,100 MHz for releases 1.1, 1.3, 1.4 and 1.5,
with release 1.5's function and three faults at the top's ports mended. It does not
replace the 1,200 MHz grade, which keeps release 1.1's function. Its slice is release
1.4's layout, unchanged, and its top is a new layout of the spine on release 1.1's
outline, pins and bumps, so a chip takes release 1.6 with new masks for every layer of
the block outside the four slices. Its views are collected in
``build/handoff/release-1.6/``, and release 1.5's are written at release 1.5's commit
(9a03d7e).

What the chip sees differently:

- The fabric can get a burst's write data before its address, as AXI allows. A fabric
  that waits for write data before it accepts the address is served.
- After a reset, streams 1 to 3 hold ``bl_in_ready`` low until the first packet has been
  applied on stream 0. A blender that drives its streams independently, as required,
  needs no change.
- The next packet is taken only once every reference pixel of the frame has been
  transferred on the output streams, so a blender that holds ``bl_out_ready`` low at a
  frame's end delays the next frame by as long.
- The slice's port budgets are release 1.6's own, rebudgeted from its flat timing
  (``constraints/billow_slice_respin.budgets.tcl``, handed with the constraints). Three
  groups have no value that both levels meet and are listed there with their reasons.

Release 1.6's registers are clocked at a mean of 542.2 ps at SS (latest sink 557.3 ps,
skew 75.4 ps) and 358.0 ps at FF, under the neighbours' 590 and 389 ps (closure run 43).

Estimates and open items
------------------------

Every SRAM of both levels has a typical timing view only. Its delays are derated by 10%
early and late at every corner, against 5% for the cells, and every figure on a path
through a memory is an estimate. The power and IR drop figures use the specification's
estimates of the SRAM power (3 mW per 256 × 128, 4 mW per 2,048 × 39 and 2.5 mW per
128 × 64 at SS), so they are estimates too.

The open items of the project README that concern integration are these:

- The least flat margins of release 1.1 are hold at FF on the fabric inputs and setup at
  SS from ``scan_in`` into a slice (see Port timing). Both are above the project's
  margins of 5 ps and 10 ps.
- In the 1,200 MHz grade the fabric inputs hold +3.2 ps at FF over both levels, under
  the project's 5 ps, and setup at SS is +10.0 ps. Sign-off of the top passes with
  +5.3 ps of hold. A fabric bridge whose outputs change earlier at FF than the
  constraints assume (the neighbours' 389 ps) eats into that first.
- The neighbours' fast-corner insertion is scaled from this block's routed tree, since
  only the slow-corner figure is given. It stands as a requirement on the chip until the
  blender's and the fabric bridge's own trees are known.

The other open items concern verification only (the project README, section Closed
and open).
