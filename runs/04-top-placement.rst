Top placement on the tile's placed abstract
===========================================

The top was synthesized with the tile as a black box (its placed-stage
Liberty) and placed in the L outline derived from the tile's abstract:
446.796 x 376.128 um less the 223.398 x 188.064 um northeast quarter, six unit
columns of 74.466 um and four rows of 94.032 um, channels of 9.99 um across and
10.03 um up. Timing is at SS with OCV and uncertainty and an ideal clock.

The first attempt gave each top region only its unit's area. Region S came to
65% density, and legalization moved repair buffers up to 312 um away from
their nets:

.. code-block:: text

   worst slack max -504 ps (first attempt, regions of unit size)

Regions W and S were then given their whole unit place with the channel
halves, each feeder its channel, and repair buffers follow the region they are
placed in. The second run met the placed target:

.. code-block:: text

   worst slack max 137.29
   tns max 0.00
   worst slack min 10.7

=====================================  ==============  ==============
figure                                 first attempt   second run
=====================================  ==============  ==============
WNS, setup (ps)                        -504            +137.3
placed standard cells                  \-              37,230
of them repeaters on the long buses    \-              about 16,000
SLVT share                             \-              13.0%
fullest region density                 65%             58%
=====================================  ==============  ==============

Review R13, the tap write from ``u_lms`` in region S to each tile's
``tap_h0``/``tap_h1`` pins, against the tile's placed view:

====  ====================  =====
tile  arrival at the pin    slack
====  ====================  =====
1     296 ps                \-
12    562 ps                \-
9     698 ps                \-
13    777 ps (farthest)     +261 ps
====  ====================  =====

Tile 13 is 27 ps past the 750 ps that the tile's own budget gives the top, so
the two levels' budgets do not match there, although the path meets against
the tile's view. Flat timing (``make check-flat``) judges it once both levels
are routed. The worst SRAM path is a reorder collector's write through the
bank arbitration into ``wd_in`` of reorder bank 0 (959 ps against 1,096 ps
required), and writes into the farthest overlap SRAMs have about +185 ps.

Not checked at this stage: clock tree, hold repair, routing, drop.
