Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases
through it. Each finding below holds for the plan as it was then, and the fix is
now part of ``plan.rst``. The last column names the test or run that covers it,
and its state on the current design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Word 512 is word 0 of block 16 and word 32 of block 15; one bus address puts a copy in the wrong place and 32 decisions per block go wrong.
     - serious
     - The bus carries the offset; each feeder forms its own address from its slot bit.
     - top bench ``boundaries`` (blocks 0 to 40); model test of shared words; both pass
   * - R2
     - The start waits for a round trip to a far feeder, 4 to 6 idle cycles a block, 0.880 or less.
     - serious
     - Starts are decided 16 cycles ahead, at the feeder's last read of block b-N.
     - top bench ``workload`` and tile bench ``back_to_back``, 0.889; both pass
   * - R3
     - Clock gates closed in reset keep the synchronous reset from their flops; valids are X after reset.
     - serious
     - Every gate's enable is ORed with the reset.
     - ``make check-reset`` on RTL and netlists; sign-off gatesim of the tile; both pass
   * - R4
     - A tap write after a long pause lands before the tile has taken ``smp_first`` of its current block.
     - serious
     - Next taps are written only after the tile has taken ``smp_first`` of its current block.
     - top bench ``pause``; passes
   * - R5
     - A core reset alone clears the core's copy of the configuration, and ring writes in reset are lost.
     - serious
     - The configuration lives in the ring domain and is sent in full after a core reset.
     - top bench ``core_reset``; passes
   * - R6
     - ``smp_ready`` is still high at the first edge after the reset falls, and a beat is counted but lost.
     - serious
     - ``smp_ready`` is ANDed with the synchronized reset (now clocked, see S2).
     - top bench ``reset_phase``; passes
   * - R7
     - The kit's SRAM models OR a write into the old word, so benches fail at the first slot reuse.
     - serious
     - Own macro models, named in the sign-off macro entries.
     - ``tests/sram_model_tb.sv``; model test of slot reuse; every bench run; all pass
   * - R8
     - Region S at 1.7 W/mm2 reads about 2.85% of drop with one source point per bump.
     - serious
     - Sources are points under each pad; 0.5% tile and 2.5% top; a reorder stack may move to W.
     - sign-off ir (tile 0.138%, top 0.926% in the clean run); ``check-targets`` sums both levels; the top's figure is listed under Status in the README
   * - R9
     - A 20-bit gradient wraps at a 15% tap error.
     - moderate
     - 26-bit accumulators and ports.
     - tile bench ``tap_error``; model test; both pass
   * - R10
     - The error used ref(d[n], d[n-1]), nonzero at the ideal taps, so the taps drift.
     - moderate
     - One definition, e[n] = z[n] - ref(d[n-1], d[n]).
     - model test on a noise-free channel; passes
   * - R11
     - The gradient stage used the next block's refs for the last symbols of a block.
     - moderate
     - The gradient stage keeps its own refs.
     - top bench ``target_change``; passes
   * - R12
     - The loop budget took 50 ps of clock to output, against 73 to 94 ps for LVT ``SDFHx1``.
     - moderate
     - The 426 loop registers kept by synthesis are SLVT.
     - tile sign-off slack; ``check-targets`` loop slack +89 ps at SS
   * - R13
     - Region S is 120 um from the tiles' centroid and 530 um from the farthest tile pin.
     - moderate
     - Figures corrected; the tap write fits one cycle.
     - top placed timing, tap write +261 ps against the tile's view

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With equal path metrics and one previous symbol at a block's start, every slot offers the same four sums and the tile follows one path.
     - serious
     - At sample 0 the loop loads PM 0, 256, 256, 256, a fixed previous symbol 0, and y[-1] = 0.
     - model test of the first step; tile bench ``start_state``; both pass
   * - S2
     - A reset that asserts at once drops a beat that the equalizer counts, and moves ``smp_ready`` in the equalizer's setup window.
     - serious
     - Both edges of each reset pass two flops in each domain; logic and port gating take the clocked reset alike.
     - top bench ``reset_phase`` and ``reset_min``; both pass
   * - S3
     - Blocks starting on successive cycles after a late configuration can bring two gradients to the LMS at once; one is lost and the detector hangs.
     - serious
     - Starts at least 8 cycles apart, gradient paths of equal depth, a holding register per tile.
     - top bench ``late_config``; RTL assertion that no gradient enters a full holding register; passes
   * - S4
     - A late first configuration lets a feeder read meet a write already on the pipelined bus.
     - serious
     - Every start, from idle too, is decided 16 cycles ahead; the splitter leaves that bus cycle empty.
     - top bench ``late_config``; RTL assertion that a read and a write never meet; passes
   * - S5
     - A ring frame has no defined start, so a reset in mid-frame misaligns a station for good.
     - serious
     - A frame is seven consecutive valid bytes with idle before and after; fragments never write.
     - top bench ``ring``; passes

Closure review
--------------

The closure work was checked against the routed layouts and the flat timing
of the top with all tiles. Each finding was shown by a report line of a run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Flat timing misses hold at FF by 3.9 ps on ``smp_data`` into the splitter. The flow's four-scene session read the fast corner's port budgets from a reference register 15 ps after that corner's mean, and the flat view's mean lies 6.4 ps before the top's own.
     - serious
     - From the route on, every scene reads constraints resolved in a session of its own corner, as sign-off does; the top's hold margin is 20 ps.
     - ``make check-flat`` and sign-off slack of the clean run (``runs/11-closure-clean.rst``)
   * - C2
     - Hold margins of 10 ps left +2.7 ps at the top and +10.0 ps in the tile at FF, less than the flat view moves.
     - moderate
     - Hold margins of 20 ps at the top and 15 ps in the tile, with the reasons in each level's settings.
     - sign-off slack and ``make check-clocks`` of the clean run
   * - C3
     - The routed ECO took setup from +230 ps to +28 ps. The scan enable's tree had no wire in the estimates, since case analysis holds it, so its routed nets broke slew; the ECO's design repair then buffered 838 nets against its own targets, which are tighter than the libraries' limits.
     - serious
     - The design repair before routing runs with the scan enable free, and the ECO repairs design limits only where a limit is broken.
     - ECO report of the clean run, before and after; sign-off electrical
   * - C4
     - The cell counts were held to the specification's estimates, which a design at the plan's widths cannot meet (tile 13,729 against 24,000).
     - moderate
     - The plan's Size section derives the planned size unit by unit; ``check-targets`` holds each unit to it within 20%.
     - ``make check-targets``; seen to fail with a unit removed and with a unit doubled
   * - C5
     - Insertion delay and skew at the port registers were not measured across the hierarchy, where the flat mean moves every top port budget.
     - moderate
     - ``make check-clocks`` measures both levels and the flat view at SS and FF in both modes, against 5% of the period and against each level's hold margin.
     - ``make check-clocks`` of the clean run; seen to fail at the old margins
   * - C6
     - The landing check kept one build folder between runs, so its stamps could skip synthesis, placement and the proof.
     - moderate
     - Each landing check starts from a new, empty folder and removes it at the end.
     - ``.ci/run``; clean-clone trial in ``runs/11-closure-clean.rst``
   * - C7
     - A hold margin of 20 ps on every path of the top took 9,953 hold buffers, over the planned 8,000, nearly all on short paths between the top's own registers (reorder 2,539, feeders 1,974, LMS 1,425), which no other view moves.
     - moderate
     - 10 ps on the top's own paths, and 20 ps at the 1,109 capture clock pins behind the data inputs and at and behind the tiles, set as hold uncertainty during each hold repair (``crossing_hold_margin`` in the top's settings).
     - ``make check-targets`` (4,494 hold buffers), sign-off slack, ``make check-flat`` and ``make check-clocks`` of the release run (``runs/12-release.rst``)
   * - C8
     - One load pin 3.8 ps over its slew limit after routing made the ECO's design repair re-plan 713 nets against its own targets, and setup fell from +117.9 to +36.4 ps.
     - serious
     - The ECO gives each load pin over its slew limit one buffer halfway along its wire and routes only that buffer; the design repair runs only if a limit is still broken.
     - ECO report and sign-off electrical of the release run

Hand-off review
---------------

The hazards below were met while the views and the integration notes were
written. Each names the check that covers it, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A timing view written with several corners loaded takes the slow corner's clock-to-output into the fast view, which hides hold misses in the chip.
     - serious
     - Every Liberty view, the tile's and the top's, is written in a session of its own corner.
     - ``scripts/check_handoff.py`` in ``make handoff``: each level's clock-to-output medians must rise from fast to typical to slow by 10%; seen to fail with the tile's slow view copied over its fast one
   * - H2
     - The constraints' driving cell on the clock port enters every arc of a timing model, so the chip would read hold at the block's pins better than it is.
     - serious
     - The views are written from the functional constraints without ``set_driving_cell``.
     - ``make check-arcs``: every clock-to-output arc of both levels' views at SS, FF and TT against sign-off's netlist and parasitics, within 5 ps in the tile and 2 ps at the top; seen to fail on views with a BUFx4's delay added. The views that the layout tool writes from the full constraints came out the same, so the filter guards against a later writer
   * - H3
     - The reset and crossing exceptions end at inner registers, which a model of the ports leaves out, so a reset pin could come out untimed.
     - moderate
     - The model times each reset pin as a plain input of its clock, which is tighter than the constraints.
     - read-back in ``make handoff``: every port that the constraints do not hold has an arc in each corner's view
   * - H4
     - The block's constraints source a file of the installation and count the port budgets from a register chosen per corner, so they do not stand alone in the chip's flow.
     - serious
     - Each mode's hand-off SDC is written as one corner reads it, with the reference pin resolved, its arrival and the other corners' mean arrivals in comments, and without any ``source``.
     - ``scripts/check_handoff.py`` (no ``source``, the budget note, a resolved reference pin) and the read-back (every name in the SDC matches an object of the netlist)
   * - H5
     - The layout tool writes the top's LEF view over the bounding box with the supply pins at the edge, so the notch would look free and the supply pins would sit where the chip's M8 and M9 do not meet them.
     - serious
     - The outline and the supply mesh come from the database: the notch's layers are obstructed, and the M8 and M9 straps are the supply pins.
     - read-back: each level's LEF has two supply pins on the supply layers, obstructions on every layer the level routes, and none above
   * - H6
     - The top's stamps named the tile's views once they existed, so the first ``make handoff`` after ``make signoff`` built the top again from synthesis.
     - moderate
     - The top follows the tile's views through ``views.txt``, which holds their checksums.
     - the second ``make handoff`` of release 1.0's run ran no layout stage; the first ran the top's final stage, for the cause in H8 (``runs/12-release.rst``, corrected)
   * - H7
     - A view rewritten after its checksum was taken, or a stray file, would go to the chip unlisted.
     - moderate
     - The MANIFEST is written last, from the folder, with the commit it was built from.
     - ``scripts/check_handoff.py``: every file is listed once with its checksum, every listed file matches, every view is listed
   * - H8
     - The top's final stamp was reached only through pattern rules, so make took it as an intermediate file and checked its own prerequisites, FORCE among them, against ``final.odb``. The first ``make handoff`` after ``make signoff`` ran the top's final stage again (make: "update target final.odb due to: unknown reasons"), with the same content.
     - moderate
     - ``.NOTINTERMEDIATE`` in the Makefile: no file is intermediate, and a stage's result is judged by its stamp's date alone.
     - ``make GRADE=950 handoff`` from a copy of the build as sign-off left it ran no layout stage and passed (``runs/14-grade-950-closure.rst``); the release run of 1.1 repeats it for both grades
   * - H9
     - The check that a sign-off report stands for the build mapped the 950 MHz grade's ``build/950/...`` to ``build/950/950/...``, found the inputs missing and ran both sign-offs again inside ``make handoff``.
     - moderate
     - ``scripts/handoff_signoff.py`` takes a configuration's path as it stands where it already names the build folder.
     - ``make GRADE=950 handoff`` (``runs/14-grade-950-closure.rst``)
   * - H10
     - The tile's timing views are written from the layout's own extraction, whose early clock-to-output arcs are up to 3.6 ps later at SS than sign-off's parasitics give, so the chip reads hold at the tile's outputs up to 3.6 ps better than it is.
     - minor
     - None yet. The top's views are written from sign-off's parasitics and agree within 1.1 ps. The tile keeps 15 ps of hold margin at its ports, and flat timing with all tiles passes hold.
     - ``make check-arcs`` reports the gap per arc (``build/handoff_work/arcs/``); ``make check-flat``

950 MHz grade
-------------

The grade changes no RTL and no part of the microarchitecture, so it had no
architecture review. These findings come from timing release 1.0's layouts at
1,052 ps (``runs/13-grade-950-start.rst``) and from the grade's closure.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.0's tile at 1,052 ps misses by 32 ps (filter), 19 ps (loop) and 16 ps (gradient products).
     - serious
     - The tile is synthesized and laid out against the grade's period, with release 1.0's outline and its time inside at every port.
     - tile sign-off of the grade, +48.1 ps (``runs/14-grade-950-closure.rst``)
   * - G2
     - Kept at release 1.0's port budgets, the tile would have 124 ps less inside, while the top's paths into and out of the tiles keep 139 ps or more at 1,052 ps.
     - moderate
     - Tile budgets of 626 ps on inputs and 676 ps on outputs, so the top gives up the 124 ps (plan, 950 MHz grade).
     - tile and top sign-off of the grade, ``make GRADE=950 check-flat``
   * - G3
     - The top's tree puts 572 ps of mean insertion delay before its registers at SS, and the write bus into the overlap SRAMs misses 1,052 ps by 5 ps, most of it derate and skew on tree branches it does not share.
     - serious
     - SLVT tree buffers every 75 um (402 ps mean at sign-off); the grade's configuration holds the mean arrival to 420 ps and the skew to 60 ps.
     - top sign-off goals of the grade
   * - G4
     - The grade's synthesis builds the history's selects of more, smaller gates (1,022 cells against 778), which the planned size of release 1.0 fails.
     - minor
     - The grade plans the history from its own synthesis (``scripts/planned_size_950.json``); the loop and history together rose by 3%.
     - ``make GRADE=950 check-targets``


ECO 1
-----

ECO 1 changes two register behaviours and no part of the microarchitecture,
so it had no architecture review. These findings come from its runs
(``runs/16-eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - At 950 MHz bit 0 of SAT_COUNT reused a routed net whose signature matched the patched netlist's on all 65,536 random patterns, and the ECO netlist was not equal to the patched one.
     - serious
     - Every reused net is proved equal by the SMT solver before it is taken; the next candidate or a copied gate stands in.
     - sign-off ``equiv`` of both grades' ECO
   * - E2
     - The copied gates come at synthesis's sizes, and the routed ECO missed setup at SS by 64.5 ps (850 MHz) and 46.4 ps (950 MHz).
     - serious
     - A repair on the new cells and the touched nets alone, with every start cell held and locked.
     - ECO sign-off slack, +63.4 and +38.9 ps
   * - E3
     - The repair's legalization moved one start cell by a site to make room for a resized new cell (``cells_moved`` 1).
     - moderate
     - Start cells are locked during the repair as well as during the first legalization.
     - frozen check, ``cells_moved`` 0
   * - E4
     - At 950 MHz the ECO rewired nets next to the west edge, and the revision's LEF view differs from the release's in those obstructions.
     - minor
     - Pins, size and supply pins are held equal by ``scripts/lef_frozen.py``, which counts the changed obstructions; the revision's own view goes to the chip.
     - ``make GRADE=950 handoff-eco1``
   * - E5
     - The first hand-off of the revision, made in a view of the build, laid the tile and the top out again under the view's paths (same content, new stamps).
     - moderate
     - The view's make takes every built layout as old (``make -o``), and the view's links are renewed in place.
     - ``make handoff-eco1`` runs no layout stage
   * - E6
     - The sign-off's drawn mutants did not fall on the ECO's new lines, and the three mutants tried on the unit bench by hand could not be run again.
     - moderate
     - ``eco/eco1/tests/mutants.toml`` lists eight one-line mutants of the changed lines (the SAT_COUNT limit, its hold, its clip condition, and both changed bits of ID), and ``make check-eco1-mutants`` runs each on the bench named, after the unmutated benches pass.
     - ``make check-eco1-mutants`` in the landing check: 8 of 8 killed

Base B and ECO 2
----------------

Before base B's layouts were signed off, its spare plan and ECO 2's rule
went to a reviewer who had no part in them and had only the requirements,
the architecture and the plan's two sections (spare cells, ECO 2) with the
interface's revision 03 text. The reviewer worked the cases by hand from the
kit's Liberty, LEF and wire settings and ran no tool. The first layouts of
base B had run as trials; every fix below that changes a layout is in the
signed-off one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With two AND2 a cluster, the 16 SAT_COUNT gates take clusters up to 120 um away, and the freeze net reaches 16 pins with no buffer. The first routed trial missed setup at SS by 46 ps, and the second, with the clear on the counter's data inputs, by 80 ps (``u_lms.st_sat_count[15]``).
     - serious
     - The patch takes base nets where it can. The clear moves onto the reset tree of the counter's last gates where that tree is buffered and stays below M6 (7 of 16 bits, one gate each for the shared net). The freeze tap gets a spare buffer. The data-side gates of the registers with least base slack take the nearest spares.
     - ECO 2's eco stage and its sign-off: setup +43.4 ps at SS
   * - S2
     - ECO 1 on base B's spares would need 130 to 160 spares, and one AOI21, one OAI21 and two inverters a cluster spread it over about 15 clusters, up to 165 um away.
     - moderate
     - Open. The mix stays as fixed before ECO 2's patch. A later base may add a denser lattice over regions W and S.
     - none; listed as a weak point
   * - S3
     - A clear at each flop's data input takes 16 gates where the counter's shared reset term would take one.
     - moderate
     - The clear moves onto a shared controlling input of the last gates where one exists (see S1). The count's flops are clocked from the tree, not through a clock gate.
     - sign-off ``equiv``; ``sat_freeze_tb``
   * - S4
     - A used spare flop is not scanned, and it has no reset, so a new state bit is X after reset.
     - moderate
     - Open. A fix that takes a spare flop must put its reset term into the flop's data input and list the flop as unscanned. ECO 2 takes none.
     - ``make checks`` on an ECO netlist (four-state reset)
   * - S5
     - A spare flop on the ungated root keeps capturing while a clock gate beside it is closed, and its clock comes earlier than a gated one.
     - moderate
     - Open. A fix that takes one must build its enable into the data input and check hold at FF.
     - ECO sign-off hold at FF
   * - S6
     - 79 always-clocked spare flops add sinks to the trees and a little power.
     - minor
     - Measured: base B's sign-off figures against release 1.0's.
     - ``runs/18-base-b.rst``
   * - S7
     - No spare flop runs on the ring clock, and both ECOs changed the ring station.
     - moderate
     - Open. A ring-side state bit would need a base change.
     - none; listed as a weak point
   * - S8
     - Spare flops are not dont_touch, so a repair could resize them.
     - minor
     - The spare check requires every cluster's exact mix, cells included, so a resized spare fails it. All spares are LVT.
     - ``make BASE=b check-spares``
   * - S9
     - A changed net that runs on M6 or M7 cannot be routed again without changing V5 and up. On base B's top four of the first patch's nets did (the freeze flop's output, two address bits and the ring output's data net).
     - moderate
     - Taps are taken only from nets below M6, from the register's buffer and inverter tree; the ring output's rectification moves behind the inverter that drives the data net; the patch fails before layout if a net to be routed again runs above M5. ``scripts/def_held_check.py`` compares every other net and every layer from V5 up with the base.
     - held check PASS; sign-off ``frozen``
   * - S10
     - Inside a full cluster with every other wire held, a spare's pin might have no access point (DRT-1231).
     - moderate
     - Not seen: the router reached every pin. The bound on ``nets_rerouted`` is twice the patch's count.
     - ECO 2's route report
   * - S11
     - A DEF streamed from another folder loses its vias, and a tie-net stub left on a used input shorts it.
     - minor
     - The GDS is streamed from the ECO's final DEF in its own folder; tie nets are routed again with the changed nets.
     - sign-off ``lvs`` and ``drc`` of ECO 2
   * - S12
     - A set and clear one frame apart holds the freeze for about 68 core cycles, so updates of blocks decided before it count after the clear, which the text denied.
     - moderate
     - The interface states the rule by landing cycle and gives firmware's minimum hold of 100 ring cycles.
     - ``doc/interface.rst``; ``sat_freeze_tb``
   * - S13
     - A clear written while the set is still in its handshake merges with it, and the core never sees the freeze.
     - moderate
     - The interface tells firmware to clear the bit only after SAT_COUNT reads 0.
     - ``doc/interface.rst``; the top test ``freeze_clear`` reads 0 before it clears
   * - S14
     - The 23-cycle bound counted the request's rise twice, and both bounds round up.
     - minor
     - Both are given as upper bounds, with 7 ring and 8 core cycles for the earlier handshake.
     - ``doc/interface.rst``; the top test reads at the 14-cycle bound and sweeps 6 to 14
   * - S15
     - The clear's source was named two ways, and whether it loads only at a block start was unstated.
     - moderate
     - The interface names the freeze register and says that it follows the core's copy every cycle.
     - ``doc/interface.rst``
   * - S16
     - The top's share reads 3.30% at placement, over the 3% target, and the text said the tile's lattice leaves 5 um.
     - minor
     - The share and reach are those of the routed layouts, which the check reads; the plan gives both stages.
     - ``make BASE=b check-spares``
   * - S17
     - With only a tie-low cell, AND and NAND spares cannot be cut down to fewer inputs.
     - minor
     - Open; a later base may add a tie-high cell to each cluster.
     - none; listed as a weak point
