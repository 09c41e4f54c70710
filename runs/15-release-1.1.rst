Release 1.1
===========

Release 1.1 adds the 950 MHz grade and keeps release 1.0 as it was. The
release run took a fresh clone of commit ``5098adc`` with ``build/`` linked to
a new, empty folder, and ran in it:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: release 1.0 from RTL to
   GDS, both whole sign-off runs and ``make checks``, in 58 minutes.
2. ``make GRADE=950 signoff THREADS=8 SIGNOFF_FLAGS=--record``: the grade,
   whose layouts had been built beside step 1's sign-off by ``make GRADE=950
   THREADS=8 gds-msd_tile abstract-msd_tile tile-typical gds-msd_top`` (8.6
   minutes), then both whole sign-off runs and ``make GRADE=950 checks``, in
   54 minutes.
3. ``make handoff THREADS=8`` and ``make GRADE=950 handoff THREADS=8``.
4. At commit ``29ba47b``, which adds only documents, records and the Liberty
   arc check to ``5098adc``: ``make check-arcs`` and ``make GRADE=950
   check-arcs``, then ``signoff run --release`` at both levels of both
   grades, with ``signoff/pending`` empty.

Both ``--record`` runs left ``runs/signoff.csv`` as it was committed: every
figure of release 1.0 came out equal to release 1.0's record, and every
figure of the grade equal to that of the grade's working build
(``runs/14-grade-950-closure.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS msd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   TARGETS PASS
   PORT CLOCKS PASS: 144 items
   CHECKS PASS
   SIGNOFF PASS msd_tile-950: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   TARGETS PASS
   PORT CLOCKS PASS: 144 items
   CHECKS PASS
   HANDOFF PASS: 20 views, 150 files in MANIFEST
   HANDOFF PASS: 20 views, 150 files in MANIFEST
   ARCS PASS
   ARCS PASS

Release runs
------------

The release runs judged commit ``29ba47b`` on the build of steps 1 to 3.
Each ``report.json`` says ``release: true``; the record check compared every
main figure with ``runs/signoff.csv`` and passed. The grade's top also met
its goals: ``period_ns`` 1.052 (at most 1.052), ``clock_latency_ns`` 0.4022
(at most 0.42) and ``clock_skew_ns`` 0.0554 (at most 0.06).

.. code-block:: text

   SIGNOFF PASS msd_tile-950: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msd_top-950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS msd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============  ==========  ==========
run            850 MHz     950 MHz
=============  ==========  ==========
tile release   6.2 min     5.7 min
top release    38.4 min    38.6 min
=============  ==========  ==========

Figures
-------

==========================  ======================  ======================
figure                      release 1.0, 850 MHz    950 MHz grade
==========================  ======================  ======================
period                      1,176 ps                1,052 ps
tile setup SS / hold FF     +91.8 / +14.7 ps        +48.1 / +14.7 ps
top setup SS / hold FF      +118.9 / +10.0 ps       +155.8 / +10.0 ps
flat setup SS / hold FF     +91.7 / +10.0 ps        +47.0 / +10.0 ps
loop, worst at SS           +105.3 ps               +47.0 ps
top mean arrival / skew SS  572.2 / 63.5 ps         402.2 / 55.4 ps
static drop tile + top      0.138% + 0.926%         0.145% + 0.978%
SLVT tile / top / all       4.7 / 8.0 / 5.2%        5.7 / 8.2 / 6.0%
placed cells tile / top     14,363 / 39,648         14,350 / 40,162
power tile / top (TT)       4.88 / 207.3 mW         5.51 / 225.0 mW
throughput                  0.889                   0.889
==========================  ======================  ======================

The top's figures rest on the tile's views and on the SRAMs' typical-only
views, so they are estimates.

Hand-off
--------

Both ``make handoff`` calls came right after their grade's ``make signoff``.
Each ran ten view sessions and no layout stage, and took the sign-off runs as
they stood (the review's H8 and H9). The manifests name commit ``5098adc``.
The Liberty arc check read every clock-to-output arc of both levels' views at
SS, FF and TT: the largest gaps to sign-off's netlist were +2.85 ps in the
tile and +1.01 ps at the top for release 1.0, and +4.04 and +1.06 ps for the
grade, against bounds of 5 and 2 ps.

Not run or not checked
----------------------

- The sign-off drc samples windows of the top; other seeds may find more.
- The top's figures rest on the tile's views and on the SRAMs' typical-only
  views.
- The tile's views are timed on the layout's own extraction, which reads the
  early clock-to-output arcs up to 3.6 ps later than sign-off's parasitics
  (review H10).
- A trial of the landing check (``.ci/run`` with an empty HOME, on a clean
  clone of ``5098adc``) passed in 26.3 minutes while steps 1 and 2 ran beside
  it on the same machine. Later commits change no file that CI runs but
  ``tools/handoff.mk``, whose new target CI does not call.
- CI on the landing of ``a995a9c`` (the release commit of 1.1) passed in 1,221
  s, 20.4 minutes.
