Galley-MSD integration notes
============================

``msd_top`` is the M-algorithm sequence detector of a 400G coherent DSP. One
copy takes the dispersion equalizer's 16-lane stream of 8-bit PAM4 samples,
decides it in sixteen tiles and returns 16 two-bit decisions per cycle. At
850 MHz it sustains 14.2 new symbols per cycle. The chip carries 20 copies for 60 GBd
dual-polarization traffic, each a hard macro in ASAP7. The ports, registers
and ring frames are specified in Galley-MSD interfaces, and the clocking,
resets and floorplan in the Galley-MSD implementation plan. These notes give
what the chip needs to place, supply, time and test the macro.

Both levels are signed off (SIGNOFF PASS), and every one of our own checks
passes, flat timing of the top with all sixteen tiles included. The release
status is in the README and in the release record (``runs/12-release.rst``).

Sources of figures
------------------

Every figure below comes from the release run (``runs/12-release.rst``): one
``make signoff`` from a clean clone of commit ``84b8148`` into an empty build
folder, with both levels' whole sign-off runs and ``make checks``, then ``make
handoff`` on that build. Figures from earlier layouts are named where they
appear.

=================  ============================================================
run                what it is
=================  ============================================================
top sign-off       the whole ``signoff run signoff/msd_top.toml`` of the release
                   run, SIGNOFF PASS
tile sign-off      the whole ``signoff run signoff/msd_tile.toml`` of the
                   release run, SIGNOFF PASS
top layout         the routed top that the top sign-off judged
                   (``build/msd_top/final.def``)
own checks         ``make checks`` of the release run, CHECKS PASS
=================  ============================================================

The top is timed, and its power and drop are computed, with each tile as a
block through the tile's Liberty views, and with the SRAMs' typical-only
views. Figures that rest on either are marked as estimates.

Outline and pins
----------------

The outline is an L. It is the bounding box less its northeast quarter, which
is left for the equalizer's SRAM field. It was fixed at RTL freeze
(Galley-MSD implementation plan, RTL freeze and outline) and never grows.
Coordinates are from the block's southwest corner.

==========================  ===================================================
item                        value (top layout)
==========================  ===================================================
bounding box                446.796 x 376.128 um
notch                       223.398 x 188.064 um, x 223.398 to 446.796 and
                            y 188.064 to 376.128
vertices                    (0, 0), (0, 376.128), (223.398, 376.128),
                            (223.398, 188.064), (446.796, 188.064),
                            (446.796, 0)
area                        126,039 um2
==========================  ===================================================

Every signal pin is on the west or the south edge. The east and north edges
and the two edges of the notch carry none. The extents below are pin centres
along the edge. Each pin is 0.084 um deep and 0.024 um wide.

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 30

   * - ports
     - edge
     - layer
     - extent (um)
   * - ``core_clk``, ``core_rst_n``, ``smp_valid``, ``smp_ready``,
       ``smp_data[127:0]``
     - west
     - M4
     - y 99.180 to 182.892
   * - ``dec_valid``, ``dec_data[31:0]``
     - south
     - M5
     - x 202.668 to 218.412
   * - ``ring_*``, ``ring_id[4:0]``, ``scan_en``, ``scan_in[16:0]``,
       ``scan_out[16:0]``
     - south
     - M5
     - x 5.100 to 69.420

The clock and reset pins sit at ``core_clk`` y 123.756, ``core_rst_n`` y
102.252, ``ring_clk`` x 46.380, ``ring_rst_n`` x 41.388 and ``scan_en`` x
19.500 um. The LEF gives every pin.

The block owns M1 to M7 over its whole outline. The top routes its signals on
M2 to M7 (the long buses on M6 and M7 over the tiles), and the tiles use M1 to
M5. M8 and M9 carry the block's supply mesh. The chip therefore routes no
signal of its own over the block, and its only connection there is the supply
from the bumps to the M9 straps. The notch is outside the block.

Supply
------

VDD and VSS are one domain, 0.7 V typical. The bumps over the block are VDD
and VSS each on a 50 um grid with 16 um pads. VDD pads are centred at
(25 + 50i, 25 + 50j) um and VSS pads at (50 + 50i, 50 + 50j) um, so each VSS pad
stands 25 um from its VDD neighbours in both directions. Only pads wholly over
the outline count, which gives 48 VDD and 40 VSS pads.

=====  ==========  ======  =============  =====================================
layer  direction   width   pitch per net  first strap centre
=====  ==========  ======  =============  =====================================
M9     vertical    1.6 um  7.143 um       VDD x 3.571, VSS x 7.142 um
M8     horizontal  1.6 um  7.143 um       VDD y 3.571, VSS y 7.142 um
=====  ==========  ======  =============  =====================================

The mesh pitch is a seventh of the bump pitch and the two nets are half a
pitch apart, so a pad of either net covers three M9 straps of its own net,
centred on it. M7 joins the mesh to M6 straps, which land on the tiles' M5
supply pins and on M5 straps over the SRAMs (their own pins are on M4).

Sign-off feeds each net at three points on each of the three straps under a
pad, at the pad's centre and 6 um either side. That makes 432 VDD and 360 VSS
points on M9, which the floorplan writes to ``build/msd_top/power_sources.toml``
and which stand under ``[power]`` in ``signoff/msd_top.toml``. The supplies are
ideal at those points. The drops below therefore hold for bumps at these
positions only, and the chip's own drop above M9 comes on top of them.

The specification allows a static drop of 3% per rail. Because the levels'
drops add, we share it as 0.5% inside a tile and 2.5% from the bumps to the
tile pins and the top's cells.

========  =====  =====  ========================  ============================
level     rail   share  drop                      run
========  =====  =====  ========================  ============================
tile      VDD    0.5%   0.131% (0.92 mV)          tile sign-off
tile      VSS    0.5%   0.138% (0.96 mV)          tile sign-off
top       VDD    2.5%   0.675% (4.72 mV),         top sign-off
                        estimate
top       VSS    2.5%   0.926% (6.48 mV),         top sign-off
                        estimate
sum       worst  3%     1.063%, estimate          both sign-offs
========  =====  =====  ========================  ============================

The top's worst drops lie at the reorder SRAMs in region S (banks 2 and 0).
The drop analysis takes each SRAM at the specification's 3 mW and each tile at
the power of its own run.

========  ===============================  ===================================
level     power                            run
========  ===============================  ===================================
tile      4.884 mW                         tile sign-off, bench test
                                           ``back_to_back``, func, TT
top       207.3 mW, estimate (186.6 mW     top sign-off, bench test
          of it the 16 tiles and 20        ``workload``, func, TT, 7,103 ns
          SRAMs, 5.79 mW clock, 2.75 mW
          leakage)
========  ===============================  ===================================

Activity comes from a simulation without cell delays, so glitch power is left
out. Twenty copies come to about 4.1 W on this workload (estimate).

Clocks and timing
-----------------

============  =====  ==============  =====  ==============  ==========================
clock         pin    func            shift  registers       mean arrival, SS / TT / FF
                                                            (top sign-off)
============  =====  ==============  =====  ==============  ==========================
``core_clk``  west   1,176 ps        10 ns  datapath,       572.2 / 426.1 / 342.6 ps,
                     (850 MHz)              tiles, SRAMs    estimate
``ring_clk``  south  10 ns,          10 ns  ring station    146.2 / 111.2 / 91.3 ps
                     asynchronous           and its
                                            registers
============  =====  ==============  =====  ==============  ==========================

The mean arrival is taken over the top's own registers. Every crossing between
the clocks ends inside the block at a two-flop synchronizer or at a handshake
register that loads only once the synchronized request shows the data stable,
bounded by one core period. The chip relates the two clocks in no way.

The block has two modes. In ``func`` the constraints hold ``scan_en`` at 0. In
``shift`` they hold ``scan_en`` at 1 and both clocks run at 100 MHz. Because
``scan_en`` is held by case analysis in both modes, no path from it is timed.

Port budgets give the time outside the block. They count from the mean clock
arrival at the block's registers at each corner, not from the clock pin. The
constraints (``constraints/msd_top_func.sdc``, ``constraints/msd_top_shift.sdc``)
take as reference the clock pin of the register nearest that mean, and the
hand-off SDCs carry the resolved reference pin and its arrival. Minimum delays
are 0.

================================================  ============  ==========  =====
ports                                             clock         func        shift
================================================  ============  ==========  =====
``smp_valid``, ``smp_data``                       ``core_clk``  470 ps in   5 ns
``smp_ready``                                     ``core_clk``  470 ps out  5 ns
``dec_valid``, ``dec_data``                       ``core_clk``  590 ps out  5 ns
``ring_in_valid``, ``ring_in_data``, ``ring_id``  ``ring_clk``  5 ns in     5 ns
``ring_out_valid``, ``ring_out_data``             ``ring_clk``  5 ns out    5 ns
``scan_in[15:0]``, ``scan_out[15:0]``             ``core_clk``  100 ps      5 ns
``scan_in[16]``, ``scan_out[16]``                 ``ring_clk``  100 ps      5 ns
================================================  ============  ==========  =====

The scan ports carry no data in ``func``, but they still switch, so they keep
100 ps outside. The reset pins are asynchronous. Each has an input delay of 0
and a maximum delay of 1,176 ps to the first stages of its synchronizers, in
both domains, and no hold check. Sign-off drove every input with a
``BUFx4_ASAP7_75t_L`` and loaded every output with 4 fF and ``dec_*`` with
10 fF.

The two ring budgets of 5 ns fill the 10 ns period between them. A link from
one station to the next is therefore closed with the Liberty views' arcs, the
chip's wire and the chip's ``ring_clk`` skew between the two copies, not with
the budgets.

=====================  ========================  ================================
setting                value                     applies to
=====================  ========================  ================================
setup uncertainty      30 ps                     both clocks, both modes
hold uncertainty       8 ps                      both clocks, both modes
OCV on cells and nets  0.95 early, 1.05 late     every corner
OCV on SRAM arcs       0.90 early, 1.10 late     ``fakeram_256x*``, whose views
                                                 are typical only
corners                SS (0.63 V, 100 C, max    one set of RC rules serves all
                       RC), TT, FF (min RC)      three
=====================  ========================  ================================

.. list-table::
   :header-rows: 1
   :widths: 28 38 16 18

   * - result
     - top
     - tile
     - run
   * - setup, func, SS
     - +118.9 ps, estimate
     - +91.8 ps
     - top / tile sign-off
   * - setup, func, TT
     - +354.1 ps, estimate
     - +198.2 ps
     - top / tile sign-off
   * - hold, func, FF
     - +10.0 ps, estimate
     - +14.7 ps
     - top / tile sign-off
   * - setup, shift, SS
     - +943.7 ps, estimate
     - +4,766.4 ps
     - top / tile sign-off
   * - hold, shift, FF
     - +10.0 ps, estimate
     - +14.7 ps
     - top / tile sign-off
   * - port skew, func, SS (at most 58.8 ps)
     - 21.5 ps over 179 core port registers, 7.1 ps over 27 ring ones
     - 15.1 ps over 108
     - top / tile sign-off
   * - clock slew, TT (at most 60 ps)
     - 25.0 ps
     - 26.9 ps
     - top / tile sign-off
   * - worst slew and capacitance
     - slew 240.6 ps at SS (at most 320 ps), capacitance 6.6 fF at FF (at
       most 23.04 fF), fanout not limited
     - slew 225.6 ps at SS, capacitance 7.8 fF at FF
     - top / tile sign-off
   * - flat top, all 16 tiles
     - setup +91.7 ps at SS, hold +10.0 ps at FF, estimate
     - \-
     - own checks

The hold repair keeps 15 ps in the tile. At the top it keeps 20 ps on the
paths from the data inputs and into and out of the tiles, whose clocks the
flat view moves, and 10 ps on the top's own paths, which flat timing times as
sign-off does. On the final layout, timed at FF with the flow's extraction,
the sample inputs keep +41.7 ps of hold and the paths into and out of the
tiles +35.4 ps. The worst hold of the whole block, in sign-off and in flat
timing alike, is +10.0 ps between two registers of a feeder.

Insertion delay and skew at the port registers come from ``make
check-clocks``, which writes them to ``build/checks/clocks/``.

============  ===============================  ======  ===================  =====  ==============
level         port group                       corner  insertion delay      skew   offset from
                                                       min/max (ps)         (ps)   mean (ps)
============  ===============================  ======  ===================  =====  ==============
``msd_top``   ``smp_valid``, ``smp_data``      SS      572.0 / 578.9        6.9    -0.1 to +6.8
``msd_top``   ``smp_valid``, ``smp_data``      FF      340.6 / 346.4        5.9    -2.0 to +3.9
``msd_top``   ``smp_ready``                    SS      580.3 / 584.9        4.6    +8.2 to +12.8
``msd_top``   ``smp_ready``                    FF      345.1 / 348.2        3.1    +2.5 to +5.6
``msd_top``   ``dec_valid``, ``dec_data``      SS      576.4 / 588.0        11.6   +4.3 to +15.9
``msd_top``   ``dec_valid``, ``dec_data``      FF      339.6 / 346.2        6.6    -3.0 to +3.6
``msd_top``   ``ring_in_*``, ``ring_id``       SS      142.4 / 153.3        10.9   -3.8 to +7.1
``msd_top``   ``ring_in_*``, ``ring_id``       FF      89.3 / 95.0          5.8    -2.0 to +3.7
``msd_top``   ``ring_out_*``                   SS      142.7 / 153.1        10.5   -3.5 to +6.9
``msd_top``   ``ring_out_*``                   FF      89.7 / 95.1          5.4    -1.6 to +3.8
``msd_tile``  inputs                           SS      135.2 / 137.9        2.7    -3.6 to -1.0
``msd_tile``  inputs                           FF      78.2 / 80.2          2.0    -3.8 to -1.8
``msd_tile``  outputs                          SS      134.4 / 154.0        19.6   -4.4 to +15.1
``msd_tile``  outputs                          FF      79.0 / 94.5          15.5   -3.0 to +12.4
============  ===============================  ======  ===================  =====  ==============

The flat view with all sixteen tiles moves every core-clock group of the top
by +5.4 ps at FF and +15.2 ps at SS, since the tiles' registers join the mean
that the budgets count from; each tile's port registers move by at most
3.8 ps (``u_tile_10`` at FF). These figures come from ``make check-clocks`` of
the release run, functional mode. The moves stay within the 20 ps of hold
margin that the top keeps at its port registers and the 15 ps that the tile
keeps.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer in its own domain and another in the other domain.
Both clocks run during reset. No port accepts a transfer while the logic
behind it is in reset. The minimum length of each reset is given in
Galley-MSD implementation plan, Resets, and what each port shows around a
reset, edge by edge, in Galley-MSD interfaces, Top ports.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - alone, it
   * - ``core_rst_n``
     - returns the core, the tiles and the core ends of both handshakes to
       idle. Word and block counts restart at 0, and blocks in flight are
       lost. The ring keeps its registers and sends the full set again when
       the reset ends, and no block starts before that set has arrived.
   * - ``ring_rst_n``
     - returns the ring registers to their defaults and the ring ends of both
       handshakes to idle. The core keeps running on its copy and takes the
       defaults at a block boundary.

Scan
----

Every flop but the reset synchronizers' is a scan flop, and every clock gate
takes ``scan_en`` as its test enable. Chains 0 to 15 each run through a share
of the top's core flops and then through one tile's chain, and chain 16 holds
the ring-domain flops alone, so no chain mixes clocks. Shifting takes
``scan_en`` at 1 and both clocks at 100 MHz, and the longest chains load in
2,314 cycles, 23.1 us.

===============  ======================  ============  ================================  ======
chains           ports                   clock         contents                          length
===============  ======================  ============  ================================  ======
0 to 3, 5 to 15  ``scan_in[k]``,         ``core_clk``  479 top flops, then tile k's      2,314
                 ``scan_out[k]``                       chain of 1,835
4                ``scan_in[4]``,         ``core_clk``  474 top flops, then tile 4's      2,309
                 ``scan_out[4]``                       chain of 1,835
16               ``scan_in[16]``,        ``ring_clk``  234 ring-domain flops             234
                 ``scan_out[16]``
===============  ======================  ============  ================================  ======

The lengths come from ``build/msd_top/reports/scan_chains.txt`` of the top
layout and the tile's 1,835 registers (tile sign-off). The chains are stitched
by placement, and the order stands in the hand-off netlist. The scan shift
simulation of the own checks passed through all 17 chains with these lengths,
and found chain 4 inverting and the others not.

Ring
----

The register ring is a byte-wide daisy chain in ``ring_clk``. Each copy's
``ring_out_valid`` and ``ring_out_data[7:0]`` drive ``ring_in_valid`` and
``ring_in_data[7:0]`` of the next copy. The first station's inputs and the last
station's outputs belong to the chip's controller. A station forwards every
byte two ``ring_clk`` cycles after it enters, so twenty stations add 40 cycles
(400 ns) around the ring.

``ring_id[4:0]`` is the station number, a static strap. It must not change
while the ring runs, and sign-off treats it as a static crossing. A station
answers only a frame whose first byte equals its ``ring_id`` with bits 7:5
zero, so every copy takes its own number. A first byte with any of bits 7:5
set matches no station.

A frame is seven consecutive valid bytes (station, command, address, data bits
7:0 to 31:24) with at least one idle cycle before and after it. The command is
0x01 for a read and 0x02 for a write, and the answering station sets bit 7.
The frame, fragments and the registers are in Galley-MSD interfaces, Ring
frames and Registers.

950 MHz grade
-------------

The same block is also built as a 950 MHz grade (``make GRADE=950``, plan,
950 MHz grade). At 13.51 Gsymbol/s a block, 18 copies carry the 60 GBd
dual-polarization traffic with 1.4% to spare. The RTL, outline, pins, supply
grid, scan chains, ring and every port budget of the top are those above.
What differs for the chip:

==========================  =======================  ==========================
item                        850 MHz (release 1.0)    950 MHz
==========================  =======================  ==========================
``core_clk`` period, func   1,176 ps                 1,052 ps
mean arrival, SS / TT / FF  572.2 / 426.1 / 342.6    402.2 / 312.6 / 264.4 ps,
(top's registers)           ps, estimate             estimate
reset pins and crossings,   1,176 ps                 1,052 ps
maximum delay
top's clock tree            LVT buffers, one every   SLVT buffers, one every
                            50 um                    75 um
tile port budgets           750 ps in, 800 ps out    626 ps in, 676 ps out
tile power                  4.884 mW                 5.507 mW
top power                   207.3 mW, estimate       225.0 mW, estimate (201.9
                                                     mW of it the 16 tiles and
                                                     20 SRAMs, 6.36 mW clock,
                                                     2.74 mW leakage)
static drop, tile / top     0.138% / 0.926%          0.145% / 0.978%, estimate
hand-off views              ``build/handoff/``       ``build/950/handoff/``
==========================  =======================  ==========================

The grade's figures above come from its sign-off runs in the release run of
1.1 (``runs/15-release-1.1.rst``), equal to those of its working build. The top's power and drop take each
SRAM at the specification's 3 mW, whatever the clock, and each tile at the
power of its own run at 1,052 ps, so they are estimates. Eighteen copies come
to about 4.05 W on the workload (estimate), against about 4.1 W for twenty at
850 MHz. The hand-off views of the grade are written and checked as above,
every Liberty view for 1,052 ps.

Revision 02 (ECO 1)
-------------------

Revision 02 of the register map is built as an ECO on the routed top of
either grade (plan, ECO 1). For the chip it differs from the grade's release
in two register values only:

==============================  ==========================  ==========================
item                            revision 01                 revision 02
==============================  ==========================  ==========================
ID (0x00)                       0x4D534401                  0x4D534402
SAT_COUNT (0x1C) past 0xFFFF    wraps to 0                  holds 0xFFFF until the
                                                            core reset
ports, pins, outline            as released                 the same
LEF view                        as released                 pins, size and supply pins
                                                            the same; at 950 MHz some
                                                            obstructions next to the
                                                            west edge follow the new
                                                            wires
supply grid (M8, M9)            as released                 the same
clock tree, scan chains         as released                 the same
setup at SS, top sign-off       +118.9 ps (850), +155.8     +63.4 ps (850), +38.9 ps
                                ps (950)                    (950)
hold at FF, top sign-off        +10.0 ps                    +10.0 ps
hand-off views                  ``build/handoff/``,         ``build/eco1/rev02/handoff/``,
                                ``build/950/handoff/``      ``build/950/eco1/rev02/handoff/``
==============================  ==========================  ==========================

Software tells the revisions apart by the low byte of ID. The tile is not
touched, so its views serve both revisions. The port budgets, constraints,
resets, scan and ring are those above. The ECO is an all-layer one, so the
revision needs a full mask set: its new cells take free sites and its wires
change the signal layers M2 to M7 locally. The revision's manifest names
revision 02.

Base B and revision 03 (ECO 2)
------------------------------

Base B is the 850 MHz design with revision 02 in its RTL, laid out again with
spare cells (plan, Base B and metal-only fixes), and revision 03 is a
metal-only ECO on it. For the chip they differ from release 1.0 with ECO 1
as follows:

==============================  ==========================  ==========================  ==========================
item                            release 1.0 with ECO 1      base B                      revision 03 on base B
==============================  ==========================  ==========================  ==========================
ID (0x00)                       0x4D534402                  0x4D534402                  0x4D534403
SAT_COUNT under CTRL bit 1      counts on                   counts on                   reads 0, counts from 0
                                                                                        once cleared
ports, pins, outline            as released                 the same                    the same
supply grid (M8, M9)            as released                 the same                    the same
tile                            release 1.0's               its own layout with 15      base B's, untouched
                                                            spare clusters
clock tree                      as released                 its own, with 79 spare      base B's
                                                            flops as sinks
scan chains                     17                          17, the same lengths;       the same
                                                            spare flops on none
masks                           all layers                  all layers                  M1 to M5 and V1 to V4;
                                                                                        V5 and up are base B's
setup at SS, top sign-off       +63.4 ps                    +104.7 ps                   see ``runs/19-eco2.rst``
hold at FF, top sign-off        +10.0 ps                    +9.9 ps                     +9.9 ps
hand-off views                  ``build/eco1/rev02/``       ``build/b/handoff/``        ``build/b/eco2/rev03/``
                                ``handoff/``                                            ``handoff/``
==============================  ==========================  ==========================  ==========================

Base B needs a full mask set, since every level was laid out again; after
it, revision 03 needs new masks for M1 to M5 and V1 to V4 only. Software
tells the revisions apart by the low byte of ID, and re-arms the clipping
alarm as ``doc/interface.rst`` gives. The spare flops are clocked but capture
a constant, and they stay off the scan chains, so the chains, their lengths
and the test patterns are those of release 1.0. Each manifest names its base
and revision.

ECO 3: MU resets to 19
----------------------

ECO 3 sets MU's reset value to 0x13 in the builds that the chip takes (plan,
ECO 3), so a detector left at its defaults keeps its LMS stable on a channel
a few percent off the default target. Nothing else that integration sees
changes: ports, pins, outline, supply grid, clock tree and scan chains are
those of the revision below, and ID stays as it is.

==============================  ==========================  ==========================
item                            revision 03 with ECO 3      revision 02 with ECO 3
                                (base B, 850 MHz)           (950 MHz)
==============================  ==========================  ==========================
MU after a reset                0x13                        0x13
ID (0x00)                       0x4D534403                  0x4D534402
cells                           revision 03's, with four    revision 02's, with 8
                                spares rewired              added and 6 removed
masks                           M1 to M7 and V1 to V6; V7   all layers
                                and up are revision 03's
setup at SS, top sign-off       +66.8 ps                    +38.9 ps
hold at FF, top sign-off        +9.9 ps                     +10.0 ps
==============================  ==========================  ==========================

Software that must know whether ECO 3 is in reads MU before its first write
to it. ECO 3's hand-off views are not built yet.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``. The top's netlist and
parasitics name the ``msd_tile`` instances, so the tile's views come with them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file
     - what it is
     - how it is made
   * - ``msd_top/msd_top.gds``
     - the block's layout
     - streamed from the final DEF with the kit's cell layouts and the tile's
       GDS merged in
   * - ``msd_top/msd_top.lef``
     - abstract for placement and routing: the L outline, the signal pins,
       obstructions on M1 to M7, and the M8 and M9 supply pins
     - from the final layout
   * - ``msd_top/msd_top_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models at the ports for SS, FF and TT
     - one corner per session from the final layout and its extracted
       parasitics, with the clock propagated, from an SDC without
       ``set_driving_cell``, so that no assumed driver enters the arcs
   * - ``msd_top/msd_top.v``
     - the final netlist, with the 16 tiles and 20 SRAMs as instances
     - from the final layout
   * - ``msd_top/msd_top_SS.spef``, ``_FF.spef``, ``_TT.spef``
     - parasitics of the routed top
     - extracted from the final layout
   * - ``msd_top/msd_top_func.sdc``, ``msd_top_shift.sdc``
     - the constraints of each mode
     - the project's constraints with the reference pin of the port budgets
       resolved and its arrival given
   * - ``msd_tile/msd_tile.lef``, ``_slow.lib``, ``_fast.lib``,
       ``_typical.lib``, ``.gds``, ``.v``, ``_SS.spef``, ``_FF.spef``,
       ``_TT.spef``
     - the tile's views, as the top used them, with its layout, netlist and
       parasitics
     - the tile's own flow, its abstract stage for the LEF and Liberty views
   * - ``reports/``
     - setup and hold at SS, FF and TT in both modes, slew, capacitance and
       fanout, the port-register clocks, and the drop per rail
     - from the same layouts
   * - ``MANIFEST``
     - the sha256 of every file and the commit that built them
     - from the files and the checkout

The views do not model these:

- The SRAMs' timing views are typical only. They serve every corner with a
  10% derate either way, so every path through an SRAM is an estimate.
- The top is timed with each tile as a block through the tile's Liberty views.
  Its timing, power and drop figures rest on that abstract, and flat timing
  with all tiles differs (hold, above).
- The SRAMs' power is only what their views and the specification's 3 mW per
  macro state, and the top's power and drop are estimates for that reason.
- One set of RC rules serves all three corners, so the three SPEF files carry
  the same wire capacitance (138.0 pF at the top, top sign-off).
- The kit's SRAM macros have no drawn layout, and their LEF views stand in
  the GDS.
- The drop is computed with ideal supplies at the M9 points, without the
  chip's bumps, package or grid above M9.
