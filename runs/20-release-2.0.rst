Release run of 2.0
==================

The release run of 2.0 takes one fresh clone of the project next to its
checkout, ``/work/rel20``, with ``build/`` linked to a new, empty folder. It
has these steps:

1. Base B with ECO 2: ``make BASE=b signoff THREADS=8 SIGNOFF_FLAGS=--record``,
   then ``make BASE=b handoff-eco2 check-arcs check-arcs-eco2``, at commit
   ``c6d8f9c``.
2. Release 1.0 with ECO 1: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
   with the 950 MHz grade's layouts built beside it, at commit ``2b141d5``.
3. The 950 MHz grade with its ECO 1: ``make GRADE=950 signoff THREADS=8
   SIGNOFF_FLAGS=--record``, with release 1.0's hand-offs and arcs beside it.
4. The grade's hand-offs and arcs.
5. ``signoff run --release`` at all nine configurations, one at a time, at
   commit ``2b141d5``.

The clone was moved from ``c6d8f9c`` to ``2b141d5`` between steps 1 and 2.
The commits between them change the floorplan checks (``9ab795c``), which no
stage and no sign-off run reads, and records and the README; no stage of
base B ran again. Build folders are one per base and grade (``build/``,
``build/950/``, ``build/b/``), so each step started from empty folders of its
own.

Step 1: base B with ECO 2
-------------------------

.. code-block:: text

   make BASE=b signoff THREADS=8 SIGNOFF_FLAGS=--record     89.6 min
   SIGNOFF PASS msd_tile-b: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msd_top-b-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECKS PASS    (base B)
   CHECKS PASS    (revision 03)

   make BASE=b handoff-eco2 check-arcs check-arcs-eco2 THREADS=8     3.1 min
   HANDOFF PASS: 20 views, 150 files in MANIFEST    (base B, revision 02)
   HANDOFF PASS: 20 views, 150 files in MANIFEST    (base B, revision 03)
   LEF PASS: build/b/eco2/rev03/handoff/msd_top/msd_top.lef is byte for byte build/b/handoff/msd_top/msd_top.lef
   ARCS PASS
   ARCS PASS

The ``--record`` runs left ``runs/signoff.csv`` as committed, so every
recorded figure equals the working build's (``runs/18-base-b.rst``,
``runs/19-eco2.rst``). The final DEFs of the tile, the top and the ECO are
byte for byte the working build's. Of the 150 hand-off files of each
revision, 136 have the working build's checksums; the other 14 are the SPEF
files, whose bodies are equal and whose headers carry the date, and the
reports that carry paths and run times.

Step 2: release 1.0 with ECO 1
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 77.7 minutes. Beside
it, ``make GRADE=950 THREADS=8 gds-msd_tile abstract-msd_tile tile-typical
gds-msd_top eco1`` built the grade's layouts and its ECO 1 in 6.6 minutes.

.. code-block:: text

   SIGNOFF PASS msd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msd_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing func slow: 16 tiles, setup 91.7 ps (total 0.0), hold 25.6 ps (total 0.0), 0 unannotated drivers
   flat timing func fast: 16 tiles, setup 374.6 ps (total 0.0), hold 10.0 ps (total 0.0), 0 unannotated drivers
   PORT CLOCKS PASS: 144 items
   CHECKS PASS
   flat timing func slow: 16 tiles, setup 44.0 ps (total 0.0), hold 25.3 ps (total 0.0), 0 unannotated drivers
   flat timing func fast: 16 tiles, setup 374.0 ps (total 0.0), hold 10.0 ps (total 0.0), 0 unannotated drivers
   PORT CLOCKS PASS: 144 items
   CHECKS PASS

The first flat lines are release 1.0's, the last revision 02's.
``--record`` left ``runs/signoff.csv`` as committed (``git status`` clean
after the run), so every recorded figure of release 1.0 and of ECO 1 equals
the working build's. The final DEFs of the tile, the top and the ECO top, and
the tile's LEF view, are byte for byte the working build's; so are the
grade's, built beside.

Step 3: the 950 MHz grade with ECO 1
------------------------------------

``make GRADE=950 signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 75.1
minutes. No layout stage ran again.

.. code-block:: text

   SIGNOFF PASS msd_tile-950: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msd_top-950-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing func slow: 16 tiles, setup 47.0 ps (total 0.0), hold 27.0 ps (total 0.0), 0 unannotated drivers
   flat timing func fast: 16 tiles, setup 283.5 ps (total 0.0), hold 10.0 ps (total 0.0), 0 unannotated drivers
   CHECKS PASS
   flat timing func slow: 16 tiles, setup 37.4 ps (total 0.0), hold 27.0 ps (total 0.0), 0 unannotated drivers
   flat timing func fast: 16 tiles, setup 280.0 ps (total 0.0), hold 10.0 ps (total 0.0), 0 unannotated drivers
   CHECKS PASS

``runs/signoff.csv`` again stayed as committed. Beside it, ``make THREADS=8
handoff-eco1 check-arcs check-arcs-eco1`` at 850 MHz took 3.3 minutes:

.. code-block:: text

   HANDOFF PASS: 20 views, 150 files in MANIFEST    (revision 01)
   HANDOFF PASS: 20 views, 150 files in MANIFEST    (revision 02)
   LEF PASS: build/eco1/rev02/handoff/msd_top/msd_top.lef is byte for byte build/handoff/msd_top/msd_top.lef
   ARCS PASS
   ARCS PASS

Step 4: the grade's hand-offs
-----------------------------

``make GRADE=950 THREADS=8 handoff-eco1 check-arcs check-arcs-eco1`` took
3.3 minutes:

.. code-block:: text

   HANDOFF PASS: 20 views, 150 files in MANIFEST    (revision 01)
   HANDOFF PASS: 20 views, 150 files in MANIFEST    (revision 02)
   LEF PASS: pins, size and supply pins as released; 272 obstruction lines new and 362 gone of 73653, where the revision's wires changed
   ARCS PASS
   ARCS PASS

The manifests of steps 3 and 4 name commit ``2b141d5`` and revisions 01 and
02. Against the working build's hand-offs, 136 of the 150 files in each of
the four manifests have the same checksum. The other 14 are six SPEF files
that differ only in their ``*DATE`` line and eight reports that carry their
run's paths, times and sign-off report checksums, as in the release run of
1.2. The grade's revision LEF differs from its release LEF as it did there
(review E4).

Step 5: the release runs
------------------------

The clone stood at ``2b141d5`` with ``git status`` clean and
``signoff/pending`` empty, and no stage ran again. The runs went one at a
time with 8 threads, in the order base B, release 1.0, the grade:

.. code-block:: text

   SIGNOFF PASS msd_tile-b: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msd_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS msd_top-b-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS msd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS msd_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS msd_tile-950: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

They took 5, 35, 33, 5, 38, 37 and 5 minutes. Each ``report.json`` says
``release: true``, and the record check passed in each against
``runs/signoff.csv``. Each report was compared with the working build's
report of the same configuration, check by check: every check's status and
every figure other than the bench's simulation time are equal (197 items for
each tile, 213 for each release or base top, 223 for each ECO top; the record
check, which runs only with ``--release`` or ``--record``, is left out of the
count). Among them:

.. code-block:: text

   configuration      setup SS   hold FF   cell area um2   drc
   msd_tile-b         +72.3 ps   +14.8 ps  2074.1          0
   msd_top-b          +104.7 ps  +9.9 ps   7166.0          0
   msd_top-b-eco2     +67.1 ps   +9.9 ps   7166.0          0
   msd_tile           +91.8 ps   +14.7 ps  2040.7          0
   msd_top            +118.9 ps  +10.0 ps  6851.9          0
   msd_top-eco1       +63.4 ps   +10.0 ps  6853.9          0
   msd_tile-950       +48.1 ps   +14.7 ps  2051.4          0

The runs at ``msd_top-950`` and ``msd_top-950-eco1`` are not made. The nine
runs take about four hours one at a time, after about three hours of steps 2
to 4, and the chain was held after ``msd_tile-950`` so that no run was cut
off. The two runs go on from the
same clone and build folder.

What stays open
---------------

- ``signoff run --release`` at ``msd_top-950`` and ``msd_top-950-eco1``,
  so the release run of 2.0 is not complete. Both passed in the release run
  of 1.2 on layouts that are byte for byte the ones rebuilt here.
- The weak points of ``runs/17-release-1.2.rst`` and ``runs/19-eco2.rst``
  stand: the ECO count logic is the top's worst setup path at SS in every
  revision; the top's figures rest on the tile's views and on the SRAMs'
  typical-only views, and the top's drc samples windows.
