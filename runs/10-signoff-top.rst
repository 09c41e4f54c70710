Whole sign-off runs of both levels
==================================

Both runs used ``-j 12`` (the second top run ``-j 8``) and ``--record``, on
the layouts that the committed flow builds.

Tile, after its pins moved four tracks apart (``signoff run
signoff/msd_tile.toml``): SIGNOFF PASS, 27 passed. Setup +92.2 ps at SS, hold
+10.0 ps at FF, 4.79 mW, IR drop 0.13%, 0 DRC.

Top, first run, on the layout before the tile view had its via cuts:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1586 s
           fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (402.23, 48.97) in msd_top, (178.88, 304.96) in msd_top
   SIGNOFF FAIL msd_top (not signed off): 28 passed; failed: drc

Both markers lay on tile pin stubs, 0.05 um inside the tile, where the tile's
own V4 stands (0.048 to 0.072 um from its edge); the view had no cuts, so the
top's router put its via beside it. ``scripts/pin_view.py`` now adds the
tile's V2 to V4 cuts within 1 um of its edge.

Top, second run, on the rebuilt layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed, 1148 s
   PASS  mutants      2 of 2 items passed, 2339 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS msd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the second run: setup +44.8 ps at SS and +354.2 ps at TT, hold
+2.7 ps at FF, 205.6 mW (185 mW of it the macros: tiles and SRAMs), IR drop
0.93%, 40,337 placed cells, 6,949 um2 of cells, clock skew 60 ps, port skew
26 ps, mutants 86.7% (control 70%), coverage 100% of lines and 99.7% of
branches.

The project's own checks (``make checks``, on the first top run's layout)
gave: reset and scan shift pass at both levels; targets pass for SLVT share,
utilization, channels (10.03 um), the IR sum (0.134% + 0.930% = 1.064%) and the
loop (+100.9 ps); the cell counts miss the estimates; flat timing misses hold
at FF by 3.9 ps on the sample inputs (``signoff/pending``).
