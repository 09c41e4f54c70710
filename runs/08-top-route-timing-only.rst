Top route with timing repair only
=================================

After ``07-top-route-repair`` the route stage dropped the design repair on
global routes and kept setup and hold repair. The clock tree stage had left no
slew or load miss, so nothing asked for the design repair there.

.. code-block:: text

   global route: 5 gcell edges over capacity
   [INFO RSZ-0040] Inserted 2264 buffers.
   [INFO RSZ-0032] Inserted 1328 hold buffers.
   global route after repair: 21 gcell edges over capacity
   Error: global route leaves 21 gcell edges over capacity after repair

==============================  ====================  ===================
figure                          ``07`` design repair  timing repair only
==============================  ====================  ===================
buffers added on global routes  66,920 and 9,600      2,264 and 1,328
gcell edges over capacity       about 20,000          21
stage time                      45 min                80 s
==============================  ====================  ===================

The 21 edges lie in one gcell column at x = 222.3 to 222.9 um, from the south
edge up to y = 40 um, in the channel between region S and the overlap SRAM of
tile 2, and in the row channel above region S at x = 143 to 154 um. A second
run spread the 33 decision pins evenly over region S's width, since the pin
placer had packed them at its east end next to that column. The column stayed
over capacity (21 edges before any repair), so the pins are not its cause and
that change was taken back.

The column lies exactly at the east edge of region S's fence (x = 223.4 um),
where 520 flops of the scheduler, the LMS and the reorder logic stand within
15 um of the edge, pulled toward the six tiles east of the region. A third run
widened the fence by 4 um into the free strip up to the next SRAM's row halo.
Its clock tree then left 788 clock pins over 60 ps, so the stage stopped before
routing and the change was taken back.

Open. The pile-up at the fence edge is the likely cause, but no fix is proved. The stage's
bound of 10 overflowed edges stays, detailed routing was not started, and the
top has no routed database, GDS or sign-off run.
