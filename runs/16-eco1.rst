ECO 1: register map revision 02
===============================

ECO 1 makes SAT_COUNT saturate at 0xFFFF and sets ID to 0x4D534402 (plan,
ECO 1), on the signed-off routed top of release 1.0 and of the 950 MHz grade.
These runs were made on the working build, whose release layouts are
byte-identical to those of the release run of 1.1 (``final.def`` of both
tops, checked by SHA-256). The release run of 1.2 from a fresh clone has not
been made yet.

Synthesis diff and patch
------------------------

The patched copy synthesized to 18,540 cells at 850 MHz against 18,532 for
release 1.0, with a netlist that differs almost everywhere in its gate names
and choices, so the diff is taken by function. ``scripts/eco_cones.py``
simulates the patched netlist and the routed one on 65,536 random patterns
and compares every register's data input:

.. code-block:: text

   registers compared: 7901
   registers whose next state changed: 18
     u_lms.st_sat_count[0..15]
     u_ring_station.ring_out_data[0], [1]

The ID constant feeds the ring station's output byte through the read
multiplexer, so bits 1:0 of ``ring_out_data`` are the only registers that the
new ID touches. The first pattern set (4,096 patterns, in 16 blocks of biased
ones) found only the 16 count registers, because the ring output's read of
address 0 needs 14 bits at once. 65,536 patterns found all 18.

=====================================  ================  ================
patch report                           850 MHz           950 MHz
=====================================  ================  ================
cells copied from the patched netlist  76                128
inverters for reused nets              17                26
cells added, the estimate              93                154
cells swept                            63                95
new nets                               93                156
routed nets that gain or lose pins     169               203
routed nets that go with swept cells   63                95
nets rerouted, the estimate            325               454
solver proofs of reused nets           127, all proved   148, one refused
=====================================  ================  ================

The first estimate of rerouted nets counted only the new nets and the reused
and data nets (235 and 312). The frozen check counts the nets that the sweep
removes and those that lose a pin to it as rerouted too, so the estimate now
counts them, from the same report and before any layout.

Layout stage
------------

``make eco1`` runs the patch and the layout stage (``eco/eco1/layout.tcl``)
on ``build/msd_top/final.odb``. Three runs failed before the first pass:

1. The timer refuses a new pin on a net with extracted parasitics
   (STA-3192 under the strict mode). The stage now edits before any
   extraction and takes its timing before the ECO from the released top's own
   final report.
2. The sweep held net objects that an earlier step had destroyed. It now
   follows nets by name.
3. The sweep removed 63 cells where the patch expected 86: the patch's own
   dead-cell count had not kept the nets that the new cones reuse. The
   patch now keeps them, and both counts are 63.

The fourth run passed the stage's end checks. Its repair on the new cells
alone moved one start cell by a site (``rebuffer2082``, 0.27 um), which the
frozen check reported as ``cells_moved`` 1. The stage now locks the start
cells during the repair as well, and ``cells_moved`` is 0.

The copied gates come at synthesis's sizes, where the layout had sized the
cones that they replace, so the routed ECO first missed setup:

==========================  ================  ================
flow timing, func at SS     850 MHz           950 MHz
==========================  ================  ================
released top                +117.7 ps         +147.7 ps
routed ECO, before repair   -64.5 ps          -46.4 ps
after the repair            +20.4 ps          +21.6 ps
hold at FF, after           +10.1 ps          +10.3 ps
==========================  ================  ================

The worst path before the repair ran from ``u_lms.step_h1`` through the
released clip logic into eight levels of new gates and ended at
``u_lms.st_sat_count[7]``. The repair, held to the new cells and the touched
nets, resized 11 of the new cells at 850 MHz (5 of them only in threshold
flavor) and 6 at 950 MHz, and added no cell. Legalization moved no new cell
more than 1.65 um from the centre of its loads.

950 MHz: a false reuse
----------------------

The first sign-off run of the grade's ECO failed ``equiv``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 536 s
           fail registers: 1 of 7901 registers' next states differ from the synthesised netlist: u_lms.st_sat_count[0]

Bit 0's cone reused ``net13679``, a buffered copy of the enable of
``u_lms.g_step[31]``'s clock gate, whose signature equalled that of the
patched netlist's net on all 65,536 patterns. The two functions differ where
random patterns do not reach. The patch script now proves every net that it
would reuse equal with the SMT solver (z3, 120 s at most each), and takes the
next candidate where a proof fails. At 950 MHz the solver refused that one
candidate of 148, and bit 0 takes ``net1758``. At 850 MHz all 127 reuses were
proved, and the patch came out unchanged, so the signed-off ECO stands. The
grade's ECO then passed ``equiv``, ``frozen`` and ``slack`` under ``--only``
before its whole run.

Tests
-----

Each new test was run once on the unpatched design:

.. code-block:: text

   unit bench, rtl/lms_update.sv (unpatched)
   BENCH FAIL: 79506 ns: st_sat_count 0000, expected ffff
   top bench, patched bench on the unpatched RTL, test=smoke
   BENCH FAIL: after reset: register 00 reads 4d534401, expected 4d534402
   BENCH FAIL: after the stream: register 00 reads 4d534401, expected 4d534402
   model test test_sat_count_holds_at_maximum on the unpatched model
   AssertionError: 0 != 65535

On the patched design all three pass. Three hand mutants of the new logic
were run against the unit bench, and each one failed it: the limit
0xFFFE (``st_sat_count fffe, expected ffff``), the saturation dropped
(``0000, expected ffff``), and the clip condition dropped
(``0001, expected 0000`` after the core reset). The sign-off's own draw of
mutants did not fall on the new lines, so no drawn mutant tested them.

Since commit ``abe8892`` these mutants, and five more, are a check of their
own: ``eco/eco1/tests/mutants.toml`` lists eight one-line mutants of the
changed lines, and ``make check-eco1-mutants`` (``scripts/eco_mutants.py``)
runs the unmutated unit bench and top smoke test first, then each mutant on
the bench it names. Run in the working build at ``c1eea8f``, all eight
failed their bench:

.. code-block:: text

   unmutated sat_count_tb: BENCH PASS
   unmutated msd_top_tb +test=smoke: BENCH PASS
   killed sat_limit_fffe (rtl/lms_update.sv: SAT_COUNT_MAX = 16'hFFFE;): BENCH FAIL: 79573 ns: st_sat_count fffe, expected ffff
   killed sat_hold_dropped (rtl/lms_update.sv: if (clipped)): BENCH FAIL: 79576 ns: st_sat_count 0000, expected ffff
   killed clip_dropped (rtl/lms_update.sv: if (st_sat_count != SAT_COUNT_MAX)): BENCH FAIL: 80355 ns: st_sat_count 0001, expected 0000
   killed hold_compare_inverted (rtl/lms_update.sv: if (clipped && st_sat_count == SAT_COUNT_MAX)): BENCH FAIL: 10 ns: st_sat_count 0000, expected 0001
   killed and_to_or (rtl/lms_update.sv: if (clipped || st_sat_count != SAT_COUNT_MAX)): BENCH FAIL: 79576 ns: st_sat_count 0000, expected ffff
   killed id_revision_01 (rtl/control_regs.sv: DESIGN_ID         = 32'h4D53_4401;): BENCH FAIL: after reset: register 00 reads 4d534401, expected 4d534402
   killed id_bit1 (rtl/control_regs.sv: DESIGN_ID         = 32'h4D53_4400;): BENCH FAIL: after reset: register 00 reads 4d534400, expected 4d534402
   killed id_bit0 (rtl/control_regs.sv: DESIGN_ID         = 32'h4D53_4403;): BENCH FAIL: after reset: register 00 reads 4d534403, expected 4d534402
   ECO MUTANTS PASS: 8 of 8 killed, 2 unmutated runs pass

The check was seen to fail on bad input: a mutant that changes only the
comment beside SAT_COUNT_MAX survived (``ECO MUTANTS FAIL: 1 of 1
survived``), a text not in the file stopped it (``occurs 0 times, not
once``), and so did an unknown simulator option (``the simulator stopped
with status 2``). The landing check runs it. The mutants change the RTL;
the ECO netlist is held to that RTL by ``equiv`` and ``rtl``.

The patch changes these lines of release 1.0's tests, which the change makes
wrong: ``ID_VALUE`` in ``tb/msd_top_tb.sv`` (0x4D534401 to 0x4D534402). No
existing test drives SAT_COUNT to its end, so no line about its wrap
changed. Every other test of release 1.0 runs unchanged on the patched copy:
the 12 bench runs, the 18 model tests (one of them new) and the own checks.

Sign-off
--------

=====================  ======================  ======================
figure                 ``msd_top-eco1``        ``msd_top-950-eco1``
=====================  ======================  ======================
verdict                SIGNOFF PASS, 30        SIGNOFF PASS, 30
setup at SS            +63.4 ps (was +118.9)   +38.9 ps (was +155.8)
hold at FF             +10.0 ps (was +10.0)    +10.0 ps (was +10.0)
flat setup / hold      +44.0 / +10.0 ps        +37.4 / +10.0 ps
                       (was +91.7 / +10.0)     (was +47.0 / +10.0)
cells_moved            0 (at most 0)           0 (at most 0)
cells_added            93 (at most 186)        154 (at most 308)
cells_removed          63                      95
nets_rerouted          346 (at most 650)       602 (at most 908)
placed cells           39,678 (was 39,648)     40,221 (was 40,162)
power                  207.3 mW, estimate      225.0 mW, estimate
static drop            0.926%                  0.978%
mutants                86.7%, control 70%      86.7%, control 70%
=====================  ======================  ======================

The frozen check held ports, pins, pin order, outline, placement (every
start cell but the listed swept ones) and the clock tree, and the wires and
vias of V7, M8, V8 and M9, with no change. The tile's views and GDS keep
their checksums (``views.txt``).

Own checks on the revised top of each grade (``make checks-eco1``): reset and
four-state reset at both levels, scan shift through all 17 chains of the top
and the tile's chain, targets, flat timing and the port-register clocks (144
items) passed, CHECKS PASS. The first targets run failed, because the count of cells by unit did
not know the ECO's names:

.. code-block:: text

   FAIL  cells  cannot be judged: CheckError('93 cells of build/eco1/rev02/msd_top/final.def
         belong to no unit or layout class, e.g. eco1__24066_, ...')

The top's plan now counts ``ecoN_`` gates as logic, attributed by the
registers around them like every other gate, and the check passed. The LMS
unit came to 3,908 cells against 3,950 planned.

``make handoff-eco1`` built each revision's 20 views into
``build/eco1/rev02/handoff/`` and ``build/950/eco1/rev02/handoff/`` with
HANDOFF PASS, and ``make check-arcs-eco1`` gave ARCS PASS at both grades. The
manifest names revision 02; the hand-off check fails a manifest without that
line (seen on a copy with it removed).

At 850 MHz the top's LEF view is byte for byte that of release 1.0. At
950 MHz the first hand-off failed its ``cmp`` with the grade's LEF view:

.. code-block:: text

   build/950/eco1/rev02/handoff/msd_top/msd_top.lef build/950/handoff/msd_top/msd_top.lef differ: byte 750077, line 19975

At 950 MHz the ECO rerouted nets that run within 3 um of the west edge, and
the view keeps the exact wire shapes next to the pins, so their new wires
change its obstructions. Pins, size and supply pins are frozen and equal,
and ``scripts/lef_frozen.py`` now compares everything but the obstructions
and counts those that changed (272 lines new and 362 gone of 73,653). It
fails a view with one pin rectangle moved. The LEF view of the grade's
revision 02 is therefore not byte-equal to the release's, and a chip that
reads the release's view would miss those obstruction changes.

Pictures
--------

``make eco1-picture`` draws the revised top around the ECO's cells
(``runs/eco1_msd_top.png`` and ``runs/950/eco1_msd_top.png``): M2 to M4
dimmed, the new cells in white and the swept cells' places in orange. Each
new cell stands at the centre of its loads and of the nets that it reuses.
At 850 MHz they lie a median 8.6 um (at most 26.5 um) from the nearest
changed register. In the grade the count registers stand at the west edge
(x of 1.4 to 7.2 um), about 140 um from the clip logic whose nets the cones
reuse, and most new cells sit next to that logic, a median 138 um from the
nearest changed register, so the cones' last nets are long. Setup there is
+38.9 ps at sign-off.

Not run or not checked
----------------------

- The release run of 1.2 (a fresh clone, ``make signoff`` of both grades
  with the ECO, the hand-offs and ``--release`` at every configuration).
- No mutant of the sign-off's draw fell on the new lines. The project's own
  eight mutants of those lines (above) all fail their bench; they are the
  only mutants that test them, and they were chosen, not drawn.
- The ECO costs setup: the new count logic is now the top's worst path
  at SS in both grades.
- At 950 MHz the revision's LEF view differs from the release's in its
  obstructions next to the west edge (above).
