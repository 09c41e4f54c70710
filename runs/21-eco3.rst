ECO 3: MU resets to 19
======================

MU reset to 16, and at that step the LMS tap update runs away on a channel a
few percent off the default target. ECO 3 sets the reset value to 19 in the
revisions that the chip takes: revision 03 on base B, as a metal-only change
on the spares, and revision 02 at 950 MHz, as an all-layer change (plan,
ECO 3). These runs were made on the working build at commits ``7d159f2`` to
``2f369aa``, in a build folder rebuilt from empty folders of base B and
of the grade.

Cause
-----

Block b's gradient comes from taps 18 blocks old, so a tap error follows
x(b) = x(b-1) - g·x(b-18) with g = 2·E[y^2]/2^mu, which is stable only for
g < 0.090 and free of overshoot only for g up to 0.021 (plan, LMS tap update).
At the default levels g is 0.166 at a step of 16. The model and the top bench
agree on a channel with a gain of 1.05 and a post-cursor of 8, at the register
defaults, with blocks 300 to 699 (204,800 symbols) compared with the symbols
sent:

===========================  ===============  ==============================
run                          MU at reset      wrong symbols, blocks 300-699
===========================  ===============  ==============================
model (``model/msd.py``)     16               176,975
model                        19               0
top bench, revision 03       16               151,806
top bench, ECO 3             19               0
===========================  ===============  ==============================

In the model at a step of 16 the taps that blocks run on go from (256, 0) to
(234, 7) at block 50, (118, -53) at block 100 and (-65, 25) at block 200. At
19 they stay at (256, 0): the error of a 5% gain is inside the rounding's dead
zone, and the decisions are right. With a gain of 1.0 and a post-cursor of 16
the model at 19 leaves 275 wrong symbols in blocks 0 to 49, while the taps
settle, and none after.

Patch on base B
---------------

The rectification ORs each domain's synchronized reset into the old next state
of MU bits 1:0 (``eco/eco3/patch.v``). The first patch run refused it, since
the data net of ``config_ring[1]`` runs on M6 and no buffer or inverter drives
it; three of the four data nets run on M6 or M7 in revision 03. ECO 3 then
routes on M2 to M7 and holds V7 up. The check by simulation also compared
registers by their whole names, which differ where a reset value changes
(``$_SDFFE_PP0P_`` against ``$_SDFFE_PP1P_``); the scripts now match registers
by the name before the ``$``, and ECO 1's and ECO 2's patches came out byte
for byte as before.

.. code-block:: text

   points compared by simulation: 11444, unequal: 0
   patch gates: 4
     OR2x2_ASAP7_75t_L 4
     _02_ OR2x2_ASAP7_75t_L spare_002_or2x2_0 40.7
     _01_ OR2x2_ASAP7_75t_L spare_011_or2x2_0 43.6
     _04_ OR2x2_ASAP7_75t_L spare_018_or2x2_0 57.3
     _03_ OR2x2_ASAP7_75t_L spare_017_or2x2_0 72.5
     ring_reset net1705 (tree of _07644_)
     core_reset net13738 (tree of _07651_)
   nets touched (estimate of nets rerouted): 14
   held check: 43635 held nets, 14 changed nets held from V7 up
   HELD CHECK PASS

The 14 nets are the four old data nets, the four new ones, the two reset tree
nets and the tie nets of the four clusters. They use M1 to M7 after the ECO,
as before it, so revision 03 with ECO 3 needs new masks for M1 to M7 and V1
to V6 only. ``runs/b/eco3_spares_used.png`` shows the four spares.

Patch at 950 MHz
----------------

.. code-block:: text

   registers whose next state changed: 4
   cells copied from the new netlist: 7
   inverters for reused nets of the other polarity: 1
   cells added 8, dead 6, reused nets 16
   nets rerouted, the estimate: 39
   no misses on the routed ECO

The new cells moved at most 3.1 um when they were legalized.

Timing
------

=====================  =================  =================  ================  =================
figure                 revision 03        with ECO 3         950 MHz rev. 02   with ECO 3
=====================  =================  =================  ================  =================
setup at SS, flow      +43.4 ps           +43.2 ps           +21.6 ps          +21.6 ps
setup at SS, sign-off  +67.1 ps           +66.8 ps           +38.9 ps          +38.9 ps
hold at FF, sign-off   +9.9 ps            +9.9 ps            +10.0 ps          +10.0 ps
wire length            900,850 um         901,353 um         915,942 um        916,178 um
flat setup / hold      +58.2 / +9.9 ps    +57.9 / +9.9 ps    +37.4 / +10.0 ps  +37.4 / +10.0 ps
=====================  =================  =================  ================  =================

The worst paths through the new gates are the MU registers of the core copy,
at 879.8 ps of slack on the ring-to-core path and 491.5 ps in the core
domain before the ECO.

Sign-off
--------

.. code-block:: text

   frozen  (950 MHz) ports, pins, pin_order, outline, placement, clock_tree, V7, M8, V8, M9: 0 changes
   goals   (950 MHz) cells_moved 0 (at most 0), cells_added 8 (at most 16), nets_rerouted 45 (at most 78)
   SIGNOFF PASS msd_top-950-eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECKS PASS   (make GRADE=950 checks-eco3: reset, scan, targets, flat, clocks)
   DEFAULT MU PASS: ECO 3 decides every channel, the revision below fails each
   frozen  (base B) ports, pins, pin_order, outline, placement, clock_tree, base_layers: 0 changes
   frozen  (base B) layer/V7, M8, V8, M9: 0 changes
   goals   (base B) cells_added 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 14 (at most 28)
   SIGNOFF PASS msd_top-b-eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing func slow: 16 tiles, setup 57.9 ps (total 0.0), hold 26.7 ps (total 0.0), 0 unannotated drivers
   flat timing func fast: 16 tiles, setup 386.8 ps (total 0.0), hold 9.9 ps (total 0.0), 0 unannotated drivers
   spares check: msd_top, 24 spares used
   CHECKS PASS   (make BASE=b checks-eco3: reset, scan, targets, flat, clocks, spares)
   DEFAULT MU PASS: ECO 3 decides every channel, the revision below fails each

Both runs took about 40 minutes, with ``--record``, which wrote their rows of
``runs/signoff.csv``. The tiles' own runs passed first (``msd_tile-b`` and
``msd_tile-950``, 28 checks each, their figures equal to the recorded ones).
Power at 850 MHz is 208.7 mW, as for revision 03; the first run, without the
tile's run, gave 129.4 mW, which leaves out the tiles.

The first sign-off run of ``msd_top-b-eco3`` passed every check but levels:
the rebuilt build folder held no sign-off run of base B's tile yet, so no run
had judged the tile's GDS. The tile's run (SIGNOFF PASS, 28 checks, with its
record check equal to ``runs/signoff.csv``) came first, and the top's run was
made again with ``--record``. A make of the picture with four threads rebuilt
base B and both ECOs, since the thread count enters the stamps, and the
stages were then run again with eight threads; every final DEF, the
synthesized netlist and the tile's GDS came out byte for byte the ones that
sign-off judged.

Tests
-----

- ``make check-default-mu`` passed at both grades: ECO 3's copy decided
  blocks 300 to 699 without error on both channels, and the revision below
  failed with 151,806 (gain 1.05, post-cursor 8) and 151,024 (gain 1.0,
  post-cursor 4) wrong symbols. With the revision below put in ECO 3's place
  the check failed (``DEFAULT MU FAIL: eco3_gain105 eco3_post4``).
- The patched top bench passed 16 of 16 runs, and ``make BASE=b
  check-eco3-mutants`` killed 5 of 5 mutants of the changed line, each with
  ``after reset: register 10 reads 000000xx, expected 00000013``.
- The patched copy's 19 model tests pass once its cases are generated again;
  with the copied cases, six of them differ from the patched model.

Release runs
------------

With the checkout at commit ``e97cd3d``, ``git status`` clean and
``signoff/pending`` empty, ``signoff run --release`` ran at both
configurations, one at a time with 8 threads, on the same build:

.. code-block:: text

   SIGNOFF PASS msd_top-b-eco3: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS msd_top-950-eco3: 31 passed; not applicable: antenna, rebuilt, faults

They took 41 and 41 minutes. Each report says ``release: true``, its
record check passed against ``runs/signoff.csv``, and every check's status,
every item and every figure but run times equal the working build's report
(403 and 406 items compared; the record check and the bench's
run times are left out).

Not checked
-----------

The hand-off views of ECO 3 were not built: they need each base's top
sign-off run, which this build folder does not hold. The simulations have no metastable
synchronizer.
