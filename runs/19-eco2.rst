ECO 2: register map revision 03, metal-only on base B
=====================================================

ECO 2 makes SAT_COUNT read 0 while the configuration's LMS freeze is set and
count again from 0 once it is cleared, and sets ID to 0x4D534403 (plan,
ECO 2), on base B's routed top (``runs/18-base-b.rst``). These runs were made
on the working build at commits ``87c5b9f`` to ``6e697c1``; the release run
of 2.0 has not been made.

Patch and spare assignment
--------------------------

The rectification (``eco/eco2/patch.v``) synthesizes onto the spare mix to 30
gates. Three layout runs decided the rule that was signed off:

==  ==========================================  =====  ======  =============  ==================
run change                                      gates  nets    setup at SS    outcome
==  ==========================================  =====  ======  =============  ==================
1   each gate to the nearest free spare         24     54      -46.0 ps       three count bits
    (after the layer fixes below)                                             miss setup
2   clears on shared controlling inputs,        19     41      -80.5 ps       one data net of the
    any input net                                                             counter took the
                                                                              long wire
3   clears only on buffered (reset) nets; the   20     43      +43.4 ps       signed off
    gates of the least base slack first
==  ==========================================  =====  ======  =============  ==================

Setup is the eco stage's own figure at SS (base B's layout: +91.0 ps). Before
run 1 the patch report refused four nets that would be routed again but run
on M6 and M7 in base B: the freeze flop's output, two address bits and the
ring output's data net. Two patch nets are now taken from the base (the
address decode and byte 3 of a read, each proved equal by the solver), the
ring output's rectification moves behind the inverter that drives its data
net, and the freeze comes from a net of its tree that stays below M6.

.. code-block:: text

   patch net _004_ is the base's _13430_
   patch net address_zero is the base's _13471_
   patch gates left out, their nets taken from the base: 11
   rectification moved: u_ring_station.ring_out_data[0]$_DFF_P_/D on _13469_ (M6, M7) moves to _23980_/A on _13468_
   clear moved onto net13738: 1 registers (_24918_/B)
   clear moved onto net13837: 6 registers (_24896_/B, _24891_/C, _24885_/B, _24881_/C, _24879_/C, _24878_/C)
   points compared by simulation: 11444, unequal: 0
   patch gates: 20
   nets touched (estimate of nets rerouted): 43

Spares used: 20 of 1,088 (11 AND2x2, 5 INVx2, 2 OR2x2, 1 NOR2x1, 1 BUFx4)
in clusters ``spare_001``, ``002``, ``009``, ``010``, ``017``, ``018`` and
``026``, up to 65 um from their targets. Left free near the changed
registers: 12 of 17 spares in ``spare_010`` (30 um), 11 in ``spare_009``
(45 um), 15 in ``spare_002`` and ``spare_001`` (51 and 60 um) and 16 in
``spare_018`` (65 um); the nearest free AND2 is in ``spare_018``. The
picture ``runs/b/eco2_spares_used.png`` shows them.

Route and layers
----------------

The 43 nets were routed in 4.4 s with every other net held as its own
shapes, and the router ended with no violation. The held check compares the
spliced layout with base B's: every net outside the list is unchanged on
every layer, and nothing changed from V5 up.

.. code-block:: text

   eco route: 43 nets to route, 43600 nets held with 1006632 shapes
   eco route: 43 nets routed on M2 to M5, no DRC violation
   HELD CHECK PASS

The changed nets use M1 to M5 and V1 to V4, as the plan named them.

Timing
------

=====================  ======================  ======================
figure                 base B                  revision 03
=====================  ======================  ======================
setup at SS, flow      +91.0 ps                +43.4 ps
setup at SS, sign-off  +104.7 ps               +67.1 ps (into
                                               ``u_lms.st_sat_count[11]``)
hold at FF, sign-off   +9.9 ps                 +9.9 ps
flat setup / hold      +72.3 / +9.9 ps         +58.2 / +9.9 ps
wire length            898,962 um              900,850 um
power (estimate)       208.7 mW                208.7 mW
=====================  ======================  ======================

Sign-off
--------

.. code-block:: text

   frozen  ports, pins, pin_order, outline, placement, clock_tree, base_layers: 0 changes
   frozen  layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
   goals   cells_added 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 43 (at most 150)
   SIGNOFF PASS msd_top-b-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECKS PASS   (make BASE=b checks-eco2: reset, scan, targets, flat, clocks, spares with 20 used)
   HANDOFF PASS: 20 views, 150 files in MANIFEST
   LEF PASS: build/b/eco2/rev03/handoff/msd_top/msd_top.lef is byte for byte build/b/handoff/msd_top/msd_top.lef
   ARCS PASS

The frozen check keeps the base layers too, so ECO 2 is metal-only: no cell
was added, removed, resized or moved. The tile is base B's, with its views'
checksums.

The first sign-off run failed on the bench and not on the layout: the design
file's bench held 13 runs, against 12 at most, and the unit bench printed a
failure line after its pass line under the simulator of coverage and
mutants. The top test ``freeze_clear`` now runs as an extra bench, and the
unit bench prints one verdict.

Tests
-----

- ``eco/eco2/tests/sat_freeze_tb.sv`` fails on revision 02 (``st_sat_count
  0130, expected 0000 (freeze 1, update clipped)``) and passes on revision 03.
- The top test ``freeze_clear`` fails on revision 02 (``SAT_COUNT reads
  00000028 14 ring cycles after the freeze``) and passes on revision 03. It
  read 0 from a gap of 9 ring cycles on in every trial and from 7 in some,
  against the bound of 14.
- All twelve tests of the top bench pass on revision 03. ECO 1's unit bench
  fails on revision 03, as the change makes it wrong (it drives the freeze
  at random and expects counts); ECO 2's configuration does not carry it.
- ``make BASE=b check-eco2-mutants``: 8 of 8 one-line mutants killed.

Not checked
-----------

The 23-cycle bound behind an earlier handshake was not reached in
simulation, and no simulation has a metastable synchronizer. The release run
of 2.0 has not been made.
