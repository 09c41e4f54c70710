Tile placement and the loop's worst paths
=========================================

The first synthesis of the whole tile gave 11,864 cells and 1,835 registers,
half the 24,000 estimate (the plan's Size section). The outline followed at
84.0 x 39.744 um for 56%, and the placed tile was timed at SS with scan flops,
clock gates, OCV and 30 ps of uncertainty, with an ideal clock.

.. code-block:: text

   worst slack max 57.25
   tns max 0.00
   Design area 1935 um^2 59% utilization.
   12790 cells, 549 of them SL (4.3%)

The worst path is the gradient accumulator's carry. The survivor-select loop's
worst path, from one branch-metric row to another, has +67 ps, and the next
nine loop paths +69 to +77 ps:

==========================================  ===========
step                                        arrival, ps
==========================================  ===========
clock to output (SLVT ``SDFHx1``)           47
carry-save compare and 12-bit sign          597
rank count                                  892
rank select, 33 loads                       952
AND-OR select into the register             1,057
required                                    1,124
==========================================  ===========

No path asked for an RTL change, so the tile went on to its clock tree
(``01-clock-slew``).
