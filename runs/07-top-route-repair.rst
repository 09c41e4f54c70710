Repair on the top's global routes
=================================

The route stage on the back-to-back floorplan ran 45 minutes and stopped on
its own overflow bound after the repair on global routes:

.. code-block:: text

   [INFO RSZ-9914] 36512 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0037] Found 29956 long wires.
   [INFO RSZ-9972] Found 8738 net(s) into or over blocks that need sharper edges.
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263.
   [INFO RSZ-0038] Inserted 66920 buffers in 56640 nets.
   [INFO LPN-0001] repair_design: wall 809.77 s
   [INFO RSZ-0032] Inserted 1997 hold buffers.   (and 1942, 2849, 25, 2759 more)
   [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 633% near (79.8, 78.7) um.
   global route after repair: 20000 gcell edges over capacity

Diagnosis
---------

The slew repair on global routes buffered 56,640 nets, against 18 real slew
violations, to guard nets that run over the tiles against their neighbours'
switching, which no limit of the specification asks for. The buffers and
about 9,600 hold buffers then filled the channels, and the repaired global
route overflowed across a fifth of the die. Setup repair and three rounds of
hold repair took another 28 minutes.

Not yet fixed. The next run turns that guard off in the stage's
``repair_design`` and times the result before detailed routing. No routed
database exists yet, so the top's sign-off was not run.
