Release 1.0
===========

Three steps ran on one build folder, each from a fresh clone and an empty
build folder at its start:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
   commit ``84b8148``, with ``build/`` linked to a new, empty folder. It rebuilt
   both levels to GDS, ran each level's whole sign-off and then ``make
   checks``, in 54 minutes.
2. ``make handoff THREADS=8`` on that build at commit ``1d9a89e``, which adds
   only the hand-off check's corner order. It built every view and read each
   one back.
3. ``signoff run signoff/msd_tile.toml --release`` and ``signoff run
   signoff/msd_top.toml --release`` on that build at commit ``f33b6f3``, which
   adds only the first step's figures to ``runs/signoff.csv``, with
   ``signoff/pending`` empty.

Two calls were stopped and started again. The first call of step 1 named
both ``--record`` and ``--release``, and sign-off refused it before any
check (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``); the call without ``--release`` is the one
above. In step 3, the tile's release run at ``1d9a89e`` passed, but the top's
would have compared its figures with the record of ``bf0b476``: the clone's
``runs/signoff.csv`` from step 1 had not been committed. The top's run was
stopped before its verdict, the record was committed (``f33b6f3``), and both
release runs were started again.

The first two verdict lines are the whole runs of step 1, the last two the
release runs of step 3, whose ``report.json`` says ``release: true`` with
nothing open. The release runs also ran the ``record`` check, which compares
their figures with ``runs/signoff.csv``, and both passed it. The release runs
took 46 minutes together.

.. code-block:: text

   SIGNOFF PASS msd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   TARGETS PASS
   PORT CLOCKS PASS: 144 items
   CHECKS PASS
   HANDOFF PASS: 20 views, 150 files in MANIFEST
   SIGNOFF PASS msd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What changed since the clean run of ``bf0b476``
-----------------------------------------------

Hold buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~

The clean run of ``bf0b476`` kept a hold margin of 20 ps on every path of the
top and placed 9,953 hold buffers, over the plan's bound of 8,000. Traced to
the registers that they end at, they sat on short paths between the top's own
registers (reorder buffer 2,539, feeders 1,974, LMS 1,425, unnamed gates
1,034), and about 570 ended at SRAM pins. The pending row had put them on the
write bus into the overlap SRAMs; that was wrong.

The 20 ps margin was set for the sample inputs, whose budgets count from the
mean clock arrival that flat timing moves, and it serves the paths into and
out of the tiles, which the top times through the tiles' views. The top's own
paths are timed the same way in sign-off and in flat timing. The top now keeps
10 ps on its own paths and 20 ps at 1,109 capture clock pins: those behind the
data inputs, the tiles' clock pins and those behind the tiles' outputs. The
margin is set there as hold uncertainty during each hold repair and the ECO's
miss check (``with_crossing_hold_margin``).

Slew mending in the ECO
~~~~~~~~~~~~~~~~~~~~~~~

With fewer hold buffers, one repeater net of the write bus (a BUFx12f driving
131 um of wire to the next) came out of detailed routing at 323.8 ps against
the 320 ps slew limit at SS, though the global routes had kept it under. That
single pin made the ECO's design repair re-plan 713 nets against its own
targets, and setup at SS fell from +117.9 ps to +36.4 ps. The ECO now gives
each load pin over its slew limit one buffer halfway along its wire, places
and routes only that buffer with every other cell locked, and runs the design
repair only if a limit is still broken. In this run it placed one buffer
(``load_slew23638``), and no design repair ran.

================================  =================  ============
top, flow and sign-off figures    clean run bf0b476  this run
================================  =================  ============
hold buffers                      9,953              4,494
setup SS, before the ECO          +97.2 ps           +117.9 ps
setup SS, after the ECO           +96.9 ps           +117.9 ps
hold FF, after the ECO (flow)     +20.0 ps           +10.1 ps
sign-off setup SS                 +97.3 ps           +118.9 ps
sign-off hold FF                  +19.1 ps           +10.0 ps
flat setup SS                     +91.7 ps           +91.7 ps
flat hold FF                      +13.7 ps           +10.0 ps
placed cells                      45,106             39,648
cell area                         7,193 um2          6,852 um2
================================  =================  ============

The worst hold of the block at FF, +10.0 ps, lies between two registers of a
feeder in sign-off and in flat timing alike. On the final layout, timed at FF
with the flow's extraction, the sample inputs keep +41.7 ps and the paths into
and out of the tiles +35.4 ps. The flat view moves the top's core port
registers by +5.4 ps at FF and +15.2 ps at SS, within the 20 ps kept there.

The tile was not changed, and its layout is the same as in the clean run of
``bf0b476`` byte for byte.

Figures
-------

===================  ==============================================
figure               this run
===================  ==============================================
tile setup SS        +91.8 ps
tile hold FF         +14.7 ps
top setup SS         +118.9 ps (estimate)
top hold FF          +10.0 ps (estimate)
flat setup SS        +91.7 ps
flat hold FF         +10.0 ps
tile placed cells    14,363
top placed cells     39,648 (hold buffers 4,494, repeaters 15,154,
                     clock tree 1,502)
all placed cells     269,456 (planned 230,800 to 299,000)
tile power (TT)      4.88 mW
top power (TT)       207.3 mW (estimate)
IR drop              tile 0.138%, top 0.926%, sum 1.063%
DRC                  0 at both levels
coverage, mutants    tile 100/100%, 96.7%; top 100/99.66%, 86.7%
===================  ==============================================

Hand-off
--------

``make handoff`` ended with ``HANDOFF PASS: 20 views, 150 files in MANIFEST``.
The new corner check read the clock-to-output medians of each level's
Liberty views: tile 152.3, 196.5 and 269.6 ps, top 476.9, 615.3 and 842.8 ps
at FF, TT and SS. A second ``make handoff`` call ran no layout stage and
reused both sign-off runs. After the release runs had rewritten both
sign-off reports, a third call at ``f33b6f3`` wrote the top's Liberty, LEF
and SDC views again from them (ten view sessions, no layout stage) and ended
with the same verdict; its MANIFEST names commit ``f33b6f3``.

The first ``make handoff`` call was stopped a few seconds in, since the
clone's ``runs/signoff.csv`` held the new record and would have marked the
manifest as built from a modified tree. The call started after it ran the
top's final stage again (18 s); its outputs were the same by content, so the
GDS and both sign-off runs stood. That rerun was not caused by the stop:
make took the top's final stamp for an intermediate file and checked its
FORCE prerequisite against ``final.odb``. It was reproduced on the 950 MHz
build with no call stopped and is fixed by ``.NOTINTERMEDIATE``
(``runs/14-grade-950-closure.rst``, hand-off review H8). The statement above
that ``make handoff`` after ``make signoff`` ran no layout stage holds only
for the second call.

Landing check
-------------

A clean-clone trial of commit ``582691b`` (``.ci/run`` with an empty HOME)
passed in 21.4 minutes, in its own new build folder, which it removed at the
end.

Not run or not checked
----------------------

- The sign-off drc samples windows of the top; other seeds may find more.
- The top's figures rest on the tile's views and on the SRAMs' typical-only
  views, so they are estimates.
- No own check reads the Liberty views' arcs for a driving cell's delay
  (hand-off review H2).
