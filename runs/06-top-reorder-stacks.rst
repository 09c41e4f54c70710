Reorder stacks and global routing
=================================

The first global route of the top overflowed in region S:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 273% near (167.6, 74.1) um.
   [WARNING GRT-1285] 5924 nets must cross the edge of the area from (169.9, 0.0) to (201.8, 88.3) um,
   but at these settings the router counts 4245 tracks across it, so the route can't finish.

Diagnosis
---------

The two reorder stacks stood at the west and east edges of region S and faced
each other. The region's logic lay in the 31 um between them, walled on both
sides for 84 um, where the SRAMs block M1 to M4. Of the nets leaving that box,
1,458 belong to the per-tile decision collectors, 975 to the LMS's per-tile
gradient holders and 464 to the SRAM pins. The box had 4,245 tracks out for
5,924 nets.

Fix
---

The stacks now stand back to back in the middle of region S: banks 0 and 1
with their pins west, banks 2 and 3 mirrored with their pins east. The logic
lies on both sides, each open to a unit channel. The floorplan check takes the
new orientations, and counts no plain channel beside a reorder stack, since
those gaps hold the region's logic.

======================================  ================  ================
figure                                  stacks at edges   back to back
======================================  ================  ================
worst gcell use                         273%              125%
share of the die over 100%              5.4%              1.4%
gcell edges over capacity               30,495            5 (one track each)
setup SS on global routes               \-                -14.7 ps
hold SS / FF on global routes           \-                -29.9 / -44.0 ps
======================================  ================  ================

The last five edges lie in the unit channel east of region S (x 222.3 um,
y 3 to 23 um, M2), where the decision and gradient wires of the eastern tiles
cross. They stayed one track short after 150 rounds of the router, and the
route stage goes on with at most ten such edges.
