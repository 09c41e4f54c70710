Top route closure
=================

Every run here went from the floorplan or the clock tree to the route stage
with ``THREADS=8``; each row says what changed from the row above and what it
showed. Overflow is the global route's total before and after the repair on
global routes, and markers are the detailed router's violations at its end.

====  ==========================================================  ============  ========  ===========================================
run   change                                                      overflow      markers   finding
====  ==========================================================  ============  ========  ===========================================
A     scan chains ordered again on the built tree; hold repair    35 edges      \-        tree stage hold buffers 5,263 to 1,837
      may take the kit's delay cells
B     tree buffers join the region of their loads                 0, 0          11        shorts at tile pins in columns 0, 1 and 4;
                                                                                          spacing where reorder banks abut
C     tiles on their own track grid; banks of a stack apart       0, 0          1         one M5 via on a tile pin, beside the
                                                                                          tile's own M5 wire
D     M3 and M5 strips over each tile's pin edge                  0, 0          814       router stopped at region S's corners
E     the LMS in region W (strips still in)                       0, 0          268       most at the strips, where the tiles' M5
                                                                                          supply pins lie
F     strips taken out                                            0, 0          52        M3 shorts beside the tiles' inputs, two
                                                                                          M4 tracks apart
G     tile pins four tracks apart (tile signed off again)         0, 0          16        one spacing fault a tile, at the view's
                                                                                          grown obstruction behind cfg_t0[7]
H     exact tile view at its edge                                 0, 0          16        the same: the floorplan had kept the old
                                                                                          view, and now follows the views by content
I     floorplan again with the new view                           0, 0          0         the router's cell check: one M2 rail end
                                                                                          18 nm from the outline's corner
J     highest row dropped; the two stacks apart                   0, 0          0         route stage passes
====  ==========================================================  ============  ========  ===========================================

What decided it
---------------

The first tree left all 663 buffers of region S's tree in the 5 um channels
just outside its fence, 307 of them in one column at its east edge, because
the tree builder legalizes its buffers outside every region. Their nets
crossed the fence edge there, and that column was the overflow. Moved among
their registers, the buffers took the overflow to zero (run B).

Region S then held its registers (1,807 um2) in 3,924 um2 of free rows, and
its logic would have made it 85% full. The placer pushed the logic into the
channels around it and the registers against its edges, and run D's router
gave up at its corners. The LMS went to region W, which used 640 um2 of
7,002 um2 (run E, and the plan's Floorplan section).

The remaining markers were all at the tiles' pins, and each was cured at its
cause: the tile's grid position, its pin spacing, and the tile view's shapes.

After run J
-----------

Route stage of run J: setup +195.7 ps at SS and hold +2.6 ps at FF,
extracted, and no clock pin over 60 ps. The ECO then repaired hold to
+10.6 ps and two slew misses, and setup fell to +34.8 ps on the write bus to
feeder 4's SRAM.

A sign-off run of that layout with ``--only`` and without ``drc`` and
``mutants`` found three things:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 201 s
           fail macros: 16 of 3388 macro inputs differ from the synthesised netlist: u_tile_9/scan_in, ...
   FAIL  rtl          5 of 6 items passed, 390 s
   PASS  ir           2 of 2 items passed, 657 s

and its routing check, stopped after the first strips, had found 4,538
end-of-line keep-out faults at the tiles' pin stubs and 75 width, spacing and
corner faults. The tile scan inputs are rewired by the stitching and are
don't-cares in functional mode, so the top's configuration holds them at 0
with a reason (equiv and rtl then pass, 33 and 57 s). The keep-out faults come
from the view: each pin's own wire into the tile stood in it as an obstruction
over the pin stub, so ``scripts/pin_view.py`` joins that wire to its pin. One
width fault was traced to a stub that the ECO's incremental route left behind
(net721, 28 nm of M5 with its patch where an M4 segment had gone), so the
top's ECO now checks the whole routed layout and routes again every net that
a violation names.
