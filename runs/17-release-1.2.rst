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

Step 1, and step 3 at 850 MHz, have run. The grade's layouts, its ECO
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
