Clock tree slew at the slow corner
==================================

The first tree of the tile was built with the kit's 60 ps limit as its aim at
the register clock pins and a skew bound of 25 ps. The tree builder reported
61 ps at a register, and the flow's own clock slew check failed on the placed
tree:

.. code-block:: text

   [INFO CTS-0901]  Latency 140.7 - 158.8 ps, skew 18.0 ps, largest slew at a register 61.0 ps, wire 2294 um
   func_slow    1997 clock pins, worst slew 60.79 ps at u_survivor_select.branch_row[0][17]$_DFF_P_/CLK, 10 over 60 ps
   func_fast    1997 clock pins, worst slew 58.90 ps at u_survivor_select.branch_row[0][17]$_DFF_P_/CLK, 0 over 60 ps

Diagnosis
---------

The worst pins are the branch-metric rows of the loop, which sit in the
dense band across the middle of the tile. The default leaf clusters were up
to about 50 registers, and the leaf buffers drove them at the limit. Asking
for a lower slew (``-max_sink_slew 45`` or ``-max_slew 40``) did not change
the clusters, and the second of these reached 63 ps.

Fix
---

Leaf clusters of 16 registers (``clock_cluster_size`` in
``flow/tile/settings.tcl``). The tree doubles its buffers and keeps its
latency.

======================  ===========  ===========
figure                  before       after
======================  ===========  ===========
clock buffers           74           144
latency (tree)          141-159 ps   137-153 ps
tree skew               18.0 ps      15.9 ps
slew at a register, SS  61.0 ps      40.4 ps
worst clock pin, SS     60.8 ps      52.5 ps (clock gate CLK)
worst clock pin, SS,    \-           45.6 ps
after routing
setup SS after repair   69.9 ps      80.9 ps
hold FF after repair    10.0 ps      10.0 ps
======================  ===========  ===========

The same check runs on the routed, the ECO and the final layout and stops
the stage on any clock pin over 60 ps in any scene. It was seen to fail on
the first tree, as above.
