Release run of 2.0: base B with ECO 2
=====================================

The release run of 2.0 has three sign-off builds, the hand-offs and arcs of
every revision, and ``signoff run --release`` at nine configurations. Of
these, base B with ECO 2 has been made; releases 1.0 and 1.1 with ECO 1 and
the nine release runs have not.

Base B with ECO 2
-----------------

From a fresh clone of commit ``c6d8f9c`` next to the checkout, into an empty
build folder:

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

Not made
--------

- ``make signoff`` (release 1.0 with ECO 1) and ``make GRADE=950 signoff``
  (with its ECO 1) with ``--record`` from the same clone, and their hand-offs
  and arcs.
- ``signoff run --release`` at all nine configurations.
