Release run of 1.2
==================

The release run of 1.2 takes a fresh clone of commit ``9eb5320`` next to the
project's checkout, with ``build/`` linked to a new, empty folder. Commits
after ``9eb5320`` add only records and documents. The run has these steps:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: release 1.0 from RTL to
   GDS, ECO 1 on its top, the three whole sign-off runs, ``make checks`` and
   ``make checks-eco1``.
2. ``make GRADE=950 signoff THREADS=8 SIGNOFF_FLAGS=--record``, the same for
   the grade.
3. ``make handoff-eco1``, which builds the release's views first, and ``make
   check-arcs`` and ``make check-arcs-eco1``, at both grades.
4. ``signoff run --release`` at ``msd_tile``, ``msd_top`` and
   ``msd_top-eco1`` and the grade's three, with ``signoff/pending`` empty.

Steps 1 to 3 have run, and step 4 is under way. The grade's layouts, its ECO
included, were built beside step 1 (``make GRADE=950 gds-msd_tile
abstract-msd_tile tile-typical gds-msd_top eco1``, 6.9 minutes).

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

Not run yet
-----------

Step 2, step 3 at 950 MHz and step 4 have not run, so release 1.2 is not
released.
