Release run of 1.2
==================

The release run of 1.2 takes a fresh clone of commit ``9eb5320`` next to the
project's checkout, with ``build/`` linked to a new, empty folder. Commits
after ``9eb5320`` add records, documents and ECO 1's own mutant check
(``abe8892`` to ``c1eea8f``), which is no input of any stage or sign-off
run. The run has these steps:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: release 1.0 from RTL to
   GDS, ECO 1 on its top, the three whole sign-off runs, ``make checks`` and
   ``make checks-eco1``.
2. ``make GRADE=950 signoff THREADS=8 SIGNOFF_FLAGS=--record``, the same for
   the grade.
3. ``make handoff-eco1``, which builds the release's views first, and ``make
   check-arcs`` and ``make check-arcs-eco1``, at both grades.
4. At commit ``e9ce98e``: ``make check-eco1-mutants``, then ``signoff run
   --release`` at ``msd_tile``, ``msd_top`` and ``msd_top-eco1`` and the
   grade's three, with ``signoff/pending`` empty.

All four steps have run and passed, so release 1.2 is released: release 1.0
and the 950 MHz grade unchanged, and revision 02 (ECO 1) on the routed top
of each. The grade's layouts, its ECO included, were built beside step 1
(``make GRADE=950 gds-msd_tile abstract-msd_tile tile-typical gds-msd_top
eco1``, 6.9 minutes).

Step 1
------

Step 1 took 79.4 minutes:

.. code-block:: text

   SIGNOFF PASS msd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msd_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   TARGETS PASS
   PORT CLOCKS PASS: 144 items
   CHECKS PASS
   TARGETS PASS
   PORT CLOCKS PASS: 144 items
   CHECKS PASS

``--record`` left ``runs/signoff.csv`` as it was committed, so every figure of
release 1.0 and of ECO 1 at 850 MHz came out equal to the working build's.
Both tops' ``final.def`` (release and ECO), and the grade's release and ECO
``final.def`` and tile views, are byte-identical to the working build's.

A first attempt cloned into ``/tmp``, where the locked limits are not found
beside the checkout, so the lock check was not applicable in the tile's run.
It was stopped in the top's run and started again next to the checkout,
where the lock check passed.

Step 3 at 850 MHz
-----------------

``make handoff-eco1`` built release 1.0's views and then revision 02's, in
3.3 minutes, and ``make check-arcs`` and ``make check-arcs-eco1`` followed:

.. code-block:: text

   HANDOFF PASS: 20 views, 150 files in MANIFEST
   HANDOFF PASS: 20 views, 150 files in MANIFEST
   LEF PASS: build/eco1/rev02/handoff/msd_top/msd_top.lef is byte for byte build/handoff/msd_top/msd_top.lef
   ARCS PASS
   ARCS PASS

The manifests name commit ``9eb5320`` and revisions 01 and 02. Each
hand-off took the sign-off runs of step 1 as they stood and ran no layout
stage.

Step 2
------

``make GRADE=950 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the same
clone took 88.5 minutes. The grade's layouts had been built beside step 1,
so no layout stage ran again:

.. code-block:: text

   SIGNOFF PASS msd_tile-950: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msd_top-950-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing func slow: 16 tiles, setup 47.0 ps (total 0.0), hold 27.0 ps (total 0.0), 0 unannotated drivers
   flat timing func fast: 16 tiles, setup 283.5 ps (total 0.0), hold 10.0 ps (total 0.0), 0 unannotated drivers
   TARGETS PASS
   PORT CLOCKS PASS: 144 items
   CHECKS PASS
   flat timing func slow: 16 tiles, setup 37.4 ps (total 0.0), hold 27.0 ps (total 0.0), 0 unannotated drivers
   flat timing func fast: 16 tiles, setup 280.0 ps (total 0.0), hold 10.0 ps (total 0.0), 0 unannotated drivers
   TARGETS PASS
   PORT CLOCKS PASS: 144 items
   CHECKS PASS

The first four flat lines are the grade's release, the last four revision
02's. ``--record`` again left ``runs/signoff.csv`` as committed, so every
figure of the grade's release and of its ECO equalled the working build's.
The scan checks shifted all 17 chains of the top and the tile's chain with
0 wrong bits, on both revisions.

Step 3 at 950 MHz
-----------------

``make GRADE=950 THREADS=8 handoff-eco1 check-arcs check-arcs-eco1`` took
4.7 minutes:

.. code-block:: text

   HANDOFF PASS: 20 views, 150 files in MANIFEST
   HANDOFF PASS: 20 views, 150 files in MANIFEST
   LEF PASS: pins, size and supply pins as released; 272 obstruction lines new and 362 gone of 73653, where the revision's wires changed
   ARCS PASS
   ARCS PASS

The manifests name commit ``9eb5320`` and revisions 01 and 02. Against the
working build's hand-offs of both grades and both revisions, 136 of the 150
files in each manifest have the same checksum. Of the other 14, six are
SPEF files that differ only in their ``*DATE`` line, and eight are reports
that give their run's paths, times and sign-off report checksums (the
sign-off reports themselves differ in run times). The revision's LEF view
at 950 MHz differs from the release's as in the working build. The same
holds for the 850 MHz hand-offs of step 1.

Landing check
-------------

A trial of the landing check (``.ci/run`` with an empty HOME, on a clean
clone of ``54bc61e``) passed in 21.2 minutes. It now also runs ECO 1's model
tests and bench runs on the patched copy and the lock and design checks of
both ECO configurations.

A second trial, on a clean clone of ``e9ce98e``, which adds ECO 1's own
mutant check (``make check-eco1-mutants``, 8 of 8 killed in the trial),
passed in 23.3 minutes while step 2 ran beside it on 8 cores. A trial before
it was started with the whole environment cleared, not only HOME, and failed
in the tile's synthesis because the kit's root folder (``FLOW_HOME``) was
unset; the landing check runs with the machine's environment and an empty
HOME.

Step 4
------

The clone was moved to ``e9ce98e`` (``git status`` clean, ``signoff/pending``
empty), and no stage ran again. The ECO's own mutants came first, then the
six release runs, one at a time with 8 threads:

.. code-block:: text

   ECO MUTANTS PASS: 8 of 8 killed, 2 unmutated runs pass
   SIGNOFF PASS msd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS msd_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS msd_tile-950: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msd_top-950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS msd_top-950-eco1: 31 passed; not applicable: antenna, rebuilt, faults

They took 5, 38, 38, 7, 40 and 38 minutes. Each ``report.json`` says
``release: true``, and the record check passed in each, against
``runs/signoff.csv``. Every figure of the six reports other than run times
equals that of the working build's reports (83 figures for each tile, 91 for each release top and 96 for each ECO top),
among them:

.. code-block:: text

   configuration      setup SS   hold FF   cell area um2   drc
   msd_tile           +91.8 ps   +14.7 ps  2040.7          0
   msd_top            +118.9 ps  +10.0 ps  6851.9          0
   msd_top-eco1       +63.4 ps   +10.0 ps  6853.9          0
   msd_tile-950       +48.1 ps   +14.7 ps  2051.4          0
   msd_top-950        +155.8 ps  +10.0 ps  7104.6          0
   msd_top-950-eco1   +38.9 ps   +10.0 ps  7106.9          0

What stays open
---------------

- At 950 MHz the revision's LEF view is not byte-equal to the release's,
  although the issue asked for that: pins, size and supply pins are equal,
  and 272 obstruction lines are new and 362 gone of 73,653, next to the west
  edge where the ECO rewired nets (review E4). At 850 MHz it is byte-equal.
- The weak points of ``runs/16-eco1.rst`` stand: the count logic is now the
  top's worst setup path at SS in both grades; at 950 MHz most new cells
  stand about 140 um from the count registers; only the project's chosen
  mutants test the new lines.
- The top's figures rest on the tile's views and on the SRAMs' typical-only
  views, and the top's drc samples windows, as in the earlier releases.
