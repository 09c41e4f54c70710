# Galley-MSD

Galley-MSD is the M-algorithm sequence detector of a 400G coherent DSP. It
takes the equalizer's 16-lane stream of 8-bit PAM4 samples, cuts it into
blocks of 512 symbols with 32 symbols of overlap at each end, and decides each
block in one of sixteen identical tiles. A tile whitens the noise with a
two-tap filter, keeps the best four of sixteen candidate paths every symbol in
a one-cycle survivor-select loop, and returns 16 two-bit decisions per cycle
and an LMS tap gradient. The top level holds the overlap and reorder SRAMs, the
tap update and a register ring station. The design is built in ASAP7 for
850 MHz (1,176 ps) at SS, 0.63 V, 100 C, release 1.0, and as a second speed
grade for 950 MHz (1,052 ps) from the same RTL and floorplan (`make
GRADE=950`). Revision 02 of the register map (SAT_COUNT saturates, ID reads
0x4D534402) is built as ECO 1 on the routed top of either grade (`make eco1`,
`eco/eco1/`). Base B (`make BASE=b`) is the 850 MHz design with revision 02
in its RTL, laid out again with spare cells at both levels, and revision 03
(SAT_COUNT reads 0 while the LMS freeze is set, ID reads 0x4D534403) is
built on it as ECO 2, a metal-only change (`eco/eco2/`). ECO 3 sets MU's reset
value to 19, where the LMS settles without overshoot (`eco/eco3/`): on
revision 03 as a metal-only change on base B's spares, and on the 950 MHz
grade's revision 02 as an all-layer change. The chip's next base tape-out
should take base B with revision 03 and ECO 3 at 850 MHz; the 950 MHz grade
stays on base A (releases 1.x) with revision 02 and ECO 3. Every build
without ECO 3 resets MU to 16, a step at which the LMS diverges on a channel
a few percent off the default target.

![msd_top floorplan: 16 tiles with their overlap SRAMs, regions W and S, pins](runs/msd_top_floorplan.png)

## Targets and results: release 1.0, 850 MHz

Figures come from one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a
clean clone of commit `84b8148` into an empty build folder
(`runs/12-release.rst`). On the same build, `make handoff` and `signoff run
--release` at both levels followed at commit `f33b6f3`, which adds only the
hand-off check's corner order and that run's record to `84b8148`. The
release runs of 1.1 and 1.2 rebuilt release 1.0 from fresh clones with every
recorded figure equal (`runs/15-release-1.1.rst`, `runs/17-release-1.2.rst`).
The top's figures rest on the tile's views and on the SRAMs' typical-only
views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,176 ps, setup slack at least 0 | tile +91.8 ps, top +118.9 ps (sign-off, extracted); flat +91.7 ps | `runs/12-release.rst`, `make check-flat` |
| hold at FF | at least 0 | tile +14.7 ps, top +10.0 ps (sign-off); flat +10.0 ps | same |
| survivor-select loop | one cycle, no exception, no retiming | no exception names the loop; worst loop slack +105.3 ps at SS on the routed tile | `make check-targets` |
| throughput | at least 0.88 new symbols per tile cycle | 0.889 (top `workload`, tile `back_to_back`) | sign-off bench |
| tile starting utilization | 56% | 56.0% | `make check-targets` |
| plain channels | 12 um at most | 10.03 um widest | `make check-targets` |
| routing layers | tile M1 to M5; top M1 to M7, M8 and M9 power | as specified; sign-off routing passes at both levels | `runs/12-release.rst` |
| static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.138%, top 0.926%, sum 1.063% | same, `make check-targets` |
| SLVT share | 35% of cells at most | tile 4.7%, top 8.0%, all 5.2% | `make check-targets` |
| port registers | within 5% of the period of the budgets' mean, flat move within the margin kept there | 144 items pass; the flat view moves the top's core groups by +5.4 ps at FF and +15.2 ps at SS, against 20 ps | `make check-clocks` |
| cells | estimates: tile about 24,000, top about 14,000, about 400,000 in all | tile 14,363 (planned 12,400 to 15,700), top 39,648 (planned 32,400 to 47,800), 269,456 in all (planned 230,800 to 299,000); every unit and class within its plan | `make check-targets` |
| SRAMs | 20 | 16 `fakeram_256x128`, 4 `fakeram_256x64` | routed top |
| sign-off | SIGNOFF PASS at every level | tile and top SIGNOFF PASS, and SIGNOFF PASS under `--release` with nothing open | `runs/12-release.rst`, again in `runs/17-release-1.2.rst` and `runs/20-release-2.0.rst` |

The cell counts do not meet the specification's estimates, and the design is
not padded to reach them. The tile holds every unit at the widths of the plan
(1,835 registers), and about 1,100 of those registers are storage (delay
lines, history, reference copies) that needs little logic, so the tile comes
to about 14,000 cells. The top's own logic is 18,496 cells; the layout adds
the repeaters on the write bus and the gradient buses, the hold buffers and
the clock tree. The plan's Size section derives the planned size unit by
unit, and `make check-targets` holds each unit to it.

## Targets and results: 950 MHz grade

The grade's own target is `core_clk` at 1,052 ps, a goal of `period_ns` at
most 1.052 in `signoff/950/`, beside the same locked limits. Figures come from
the release run of 1.1 (`runs/15-release-1.1.rst`): in a fresh clone of commit
`5098adc` with an empty build folder, `make GRADE=950 signoff THREADS=8
SIGNOFF_FLAGS=--record` (both whole sign-off runs and `make GRADE=950
checks`), then `make GRADE=950 handoff` and `make GRADE=950 check-arcs`. Every
figure equalled that of the grade's working build
(`runs/14-grade-950-closure.rst`), and the release run of 1.2 rebuilt the
grade with every recorded figure equal again (`runs/17-release-1.2.rst`). The top's figures rest on the tile's views
and on the SRAMs' typical-only views, so they are estimates.

| target | specification or grade | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,052 ps, setup slack at least 0 | tile +48.1 ps, top +155.8 ps (sign-off, extracted); flat +47.0 ps | `runs/15-release-1.1.rst`, `make GRADE=950 check-flat` |
| hold at FF | at least 0 | tile +14.7 ps, top +10.0 ps (sign-off); flat +10.0 ps | same |
| survivor-select loop | one cycle, no exception, no retiming | no exception names the loop; worst loop slack +47.0 ps at SS | `make GRADE=950 check-targets` |
| throughput | at least 0.88 new symbols per tile cycle | 0.889 | sign-off bench |
| tile starting utilization | 56% | 56.2%, in release 1.0's outline | `make GRADE=950 check-targets` |
| plain channels | 12 um at most | 10.03 um widest | same |
| routing layers | tile M1 to M5; top M1 to M7, M8 and M9 power | as specified; sign-off routing passes at both levels | grade's sign-off |
| static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.145%, top 0.978%, sum 1.123% | same, `make GRADE=950 check-targets` |
| SLVT share | 35% of cells at most | tile 5.7%, top 8.2%, all 6.0% | `make GRADE=950 check-targets` |
| clock tree (plan) | mean arrival at most 420 ps, skew at most 60 ps at SS | 402.2 ps and 55.4 ps, against 572.2 and 63.5 ps at 850 MHz | grade's top sign-off, goals |
| port registers | within 5% of the period of the budgets' mean | 144 items pass | `make GRADE=950 check-clocks` |
| cells | as release 1.0 | tile 14,350, top 40,162, 269,762 in all; every unit within the grade's plan | `make GRADE=950 check-targets` |
| power | none | tile 5.51 mW, top 225.0 mW (201.9 mW of it in the tiles and the SRAMs' typical-only views), estimate | grade's sign-off |
| sign-off | SIGNOFF PASS at every level | tile and top SIGNOFF PASS, and SIGNOFF PASS under `--release` with nothing open | `runs/15-release-1.1.rst`, again in `runs/17-release-1.2.rst` |

## Targets and results: revision 02, ECO 1

ECO 1 is a functional ECO on the signed-off routed top of each grade, with
the frozen design left as it is. It adds new cells in free sites and rewires
the signal layers locally, so it is an all-layer ECO, not a metal-only one.
Figures come from the release run of 1.2 (`runs/17-release-1.2.rst`): in a
fresh clone of commit `9eb5320` with an empty build folder, `make signoff`
and `make GRADE=950 signoff` with `--record` built both releases and ECO 1
on each, and ran every sign-off run and own check; `make handoff-eco1`,
`make check-arcs` and `make check-arcs-eco1` followed at each grade, and
`signoff run --release` at all six configurations judged commit `e9ce98e`,
which adds only documents, records and the ECO's own mutant check. Every
recorded figure equalled the working build's (`runs/16-eco1.rst`). The
top's figures rest on the tile's views and on the SRAMs' typical-only
views, so they are estimates.

| target | specification or ECO | 850 MHz, `msd_top-eco1` | 950 MHz, `msd_top-950-eco1` | run |
|---|---|---|---|---|
| core clock at SS | setup slack at least 0 | +63.4 ps (release +118.9); flat +44.0 ps | +38.9 ps (release +155.8); flat +37.4 ps | `runs/16-eco1.rst`, `make checks-eco1` |
| hold at FF | at least 0 | +10.0 ps; flat +10.0 ps | +10.0 ps; flat +10.0 ps | same |
| start cells moved | 0 (`cells_moved`) | 0 | 0 | frozen check |
| cells added | at most twice the estimate | 93 of at most 186 | 154 of at most 308 | frozen check, patch report |
| nets rerouted | at most twice the estimate | 346 of at most 650 | 602 of at most 908 | same |
| frozen | ports, pins, pin order, outline, placement, clock tree, V7 to M9 | no change but the 63 listed swept cells | no change but the 95 listed swept cells | frozen check |
| equivalence | ECO netlist equal to the patched netlist and RTL | `equiv` and `rtl` pass | `equiv` and `rtl` pass | sign-off |
| tile | unchanged | views, GDS and database as released | same | `views.txt` |
| LEF view | pins, size and supply pins as released | byte for byte the release's | pins, size and supply pins as released; 272 of 73,653 obstruction lines new where the ECO rewired next to the west edge | `make handoff-eco1` |
| own mutants | each mutant of a changed line fails its bench | 8 of 8 one-line mutants of the changed lines killed (the RTL is shared by both grades) | same | `make check-eco1-mutants` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; SIGNOFF PASS under `--release`, 31 checks, nothing open | SIGNOFF PASS, 30 checks; SIGNOFF PASS under `--release`, 31 checks, nothing open | `runs/17-release-1.2.rst` |

## Targets and results: base B and revision 03

Base B keeps every target, the outline, floorplan and pins of release 1.0,
and adds 15 spare clusters to the tile and 64 to the top. Revision 03 is ECO
2 on base B's routed top, built on the spares by metal and vias alone. The
figures come from the working build at commit `6e697c1` (`make BASE=b`,
every run with `THREADS=8`; `runs/18-base-b.rst`, `runs/19-eco2.rst`). A
fresh clone of `c6d8f9c` rebuilt base B with ECO 2 into an empty build
folder with `make BASE=b signoff --record`, with every recorded figure and
every final DEF equal, HANDOFF PASS and ARCS PASS for both revisions, and
`signoff run --release` at commit `2b141d5` gave SIGNOFF PASS at
`msd_tile-b`, `msd_top-b` and `msd_top-b-eco2` with nothing open and every
figure equal to the working build's (`runs/20-release-2.0.rst`). The top's figures
rest on the tile's views and on the SRAMs' typical-only views, so they are
estimates.

![base B's top with its 64 spare clusters](runs/b/msd_top_spares.png)

| target | specification or plan | base B, `msd_tile-b` and `msd_top-b` | revision 03, `msd_top-b-eco2` | run |
|---|---|---|---|---|
| core clock at SS | 1,176 ps, setup slack at least 0 | tile +72.3 ps, top +104.7 ps (sign-off); flat +72.3 ps | top +67.1 ps; flat +58.2 ps | `runs/18-base-b.rst`, `runs/19-eco2.rst` |
| hold at FF | at least 0 | tile +14.8 ps, top +9.9 ps; flat +9.9 ps | +9.9 ps; flat +9.9 ps | same |
| survivor-select loop | one cycle, no exception | worst loop slack +84.2 ps | tile unchanged | `make BASE=b check-targets` |
| throughput | at least 0.88 | 0.889 | 0.889 | sign-off bench |
| tile starting utilization | 56% on the design's cells | 56.0%, and the spares add 0.96 points | unchanged | `make BASE=b check-targets` |
| spares | 1% to 3% of placed cells; every register within 20 um (tile) and 50 um (top) of a cluster | tile 1.86%, 14.5 um; top 2.79%, 47.4 um | 20 of the top's spares used | `make BASE=b check-spares` |
| static IR drop | 3% per rail, 0.5% tile, 2.5% top | tile 0.140%, top 0.929% | top 0.929% | sign-off |
| SLVT share | 35% at most | tile 4.1%, top 3.8%, all 4.0% (spares apart, all LVT) | unchanged | `make BASE=b check-targets` |
| port registers | within 5% of the period of the budgets' mean | 144 items pass | 144 items pass | `make BASE=b check-clocks` |
| cells | as release 1.0, spares counted apart | tile 14,252 and 270 spares, top 40,116 and 1,152 spares, 268,148 and 5,472 in all; every unit within its plan | unchanged | `make BASE=b check-targets` |
| own checks | reset, four-state reset, scan shift of every chain, targets, flat timing, port clocks, Liberty arcs, spares | CHECKS PASS, ARCS PASS | CHECKS PASS, ARCS PASS | `make BASE=b checks`, `checks-eco2` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels (27 and 29 checks); SIGNOFF PASS under `--release` (28 and 30 checks), nothing open | SIGNOFF PASS (30 checks); SIGNOFF PASS under `--release` (31 checks), nothing open | same, `runs/20-release-2.0.rst` |

ECO 2's own figures (`signoff/b/eco2/msd_top.toml`, frozen check and goals):

| figure | bound | measured |
|---|---|---|
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 |
| frozen: ports, pins, pin order, outline, placement, clock tree, base layers | unchanged | 0 changes each |
| frozen: V5, M6, V6, M7, V7, M8, V8, M9 | unchanged | 0 changes each |
| layers changed | named in the plan: M1 to M5, V1 to V4 | M1 to M5, V1 to V4 on the 43 changed nets only |
| nets rerouted | at most 150 (twice the first patch report's 75) | 43 |
| spares used | from the free spares | 20 (11 AND2x2, 5 INVx2, 2 OR2x2, 1 NOR2x1, 1 BUFx4), in 7 clusters |
| LEF view | base B's pins, size and supply pins | byte for byte base B's |
| own mutants | each one-line mutant of a changed line fails its bench | 8 of 8 killed (`make BASE=b check-eco2-mutants`) |

ECO 2 is metal-only: the frozen check holds every cell and every base layer
as in base B. `runs/b/eco2_spares_used.png` shows the spares that it used.

## Targets and results: ECO 3, MU resets to 19

ECO 3 sets MU's reset value to 19 on revision 03's routed top (base B, by
metal and vias on the spares) and on the 950 MHz grade's revision 02 (by new
cells in free sites). Figures come from the working build at commit
`2f369aa` (`runs/21-eco3.rst`), whose build folder was rebuilt from
empty folders; the top's figures rest on the tile's views and on the SRAMs'
typical-only views, so they are estimates.

| target | specification or plan | base B, `msd_top-b-eco3` | 950 MHz, `msd_top-950-eco3` | run |
|---|---|---|---|---|
| LMS at the register defaults | decides a channel off the default target | blocks 300 to 699 without error at a gain of 1.05 with a post-cursor of 8, and at 1.0 with 4; the revision below fails with 151,806 and 151,024 wrong symbols | the same | `make check-default-mu` |
| core clock at SS | setup slack at least 0 | +66.8 ps (revision 03: +67.1 ps); flat +57.9 ps | +38.9 ps (revision 02: +38.9 ps); flat +37.4 ps | `runs/21-eco3.rst` |
| hold at FF | at least 0 | +9.9 ps; flat +9.9 ps | +10.0 ps; flat +10.0 ps | same |
| cells added, moved | 0 on base B; twice the estimate at 950 MHz | 0, 0 | 8 of at most 16, 0 | frozen check, goals |
| nets rerouted | twice the estimate | 14 of at most 28 | 45 of at most 78 | same |
| frozen | ports, pins, pin order, outline, placement, clock tree; base layers on base B | no change; V7 to M9 as in revision 03 | no change but the 6 swept cells; V7 to M9 as in revision 02 | frozen check |
| spares used | free ones | 4 OR2x2, 41 to 73 um from their targets | none on base A | patch report |
| own mutants | each fails its bench | 5 of 5 killed | the same RTL line | `make BASE=b check-eco3-mutants` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks); SIGNOFF PASS under `--release` (31 checks), nothing open | SIGNOFF PASS (30 checks); SIGNOFF PASS under `--release` (31 checks), nothing open | `runs/21-eco3.rst` |

![ECO 3's spares on revision 03's top](runs/b/eco3_spares_used.png)

## Status

### Release 1.0, 850 MHz

Release 1.0 is signed off. From a clean clone and an empty build folder,
`make signoff` passed both levels' whole sign-off runs and every own check
(reset, scan shift, targets, flat timing, port-register clocks), `make
handoff` built and read back every view, and `signoff run --release` gave
SIGNOFF PASS at `msd_tile` and `msd_top` with `signoff/pending` empty
(`runs/12-release.rst`). The release runs judged commit `f33b6f3`. The grade
left release 1.0's RTL, constraints, settings values and configurations as
they were, and the release run of 1.1 rebuilt release 1.0 from a clean clone
of `5098adc` with every figure of the record equal, both sign-offs and every
own check passing, HANDOFF PASS and ARCS PASS, and SIGNOFF PASS under
`--release` at both levels again at commit `29ba47b` (`runs/15-release-1.1.rst`).
The release run of 1.2 did the same once more, from a fresh clone of
`9eb5320`, with the `--release` runs at commit `e9ce98e`
(`runs/17-release-1.2.rst`), and the release run of 2.0 again from a fresh
clone of `2b141d5`, with SIGNOFF PASS under `--release` at `msd_tile` and
`msd_top` at that commit (`runs/20-release-2.0.rst`).

Closed:

- Specification, model and RTL at full size, with `NUM_TILES` = 16. The RTL is
  frozen, and the outline is fixed (`doc/plan.rst`, RTL freeze and outline).
  The locked limits hold the outline as a goal, which both levels meet.
- Both benches, coverage and mutants pass at both levels.
- Flat hold at FF: +10.0 ps. The hold margin is 15 ps in the tile; at the top
  it is 20 ps on the paths from the data inputs and into and out of the
  tiles, which flat timing moves, and 10 ps on the top's own paths.
- Hold buffers at the top: 4,494, within the planned 1,700 to 8,000.
- The routed ECO keeps setup: a load pin over its slew limit gets one buffer,
  and the design repair runs only if a limit is still broken.
- `make handoff` built every view from the signed-off layouts and read each
  one back (HANDOFF PASS: 20 views, 150 files in the manifest).
- A second `make` after a complete build runs no layout stage. The first
  `make handoff` after `make signoff` used to run the top's final stage again,
  because make took that stage's stamp for an intermediate file; the Makefile
  now declares no file intermediate (`doc/design_review.rst`, H8).

Open:

- MU resets to 16 in this build, a step at which the LMS diverges on a channel
  a few percent off the default target (`doc/plan.rst`, LMS tap update). The
  build keeps that value so that it rebuilds with its recorded figures; ECO 3
  mends it in the builds that the chip takes.
- Nothing is listed in `signoff/pending`.
- Weak points: the top's figures rest on the tile's views and on the SRAMs'
  typical-only views, and the sign-off drc samples windows of the top. The
  tile's timing views are written from the layout's own extraction, whose
  early clock-to-output arcs are up to 3.6 ps later than sign-off's
  parasitics give (`doc/design_review.rst`, hand-off review H10).
- `make check-arcs` now reads the views' clock-to-output arcs for a driving
  cell's delay (hand-off review H2) and passes at both grades.

### 950 MHz grade

The grade is signed off at both levels: SIGNOFF PASS at `msd_tile-950` and
`msd_top-950` in the release run of 1.1, with every own check passing (reset,
scan shift, targets, flat timing, port-register clocks, Liberty arcs) and
HANDOFF PASS for its views, and SIGNOFF PASS under `--release` at both levels
with nothing open (`runs/15-release-1.1.rst`). The release runs judged commit
`29ba47b`. The release run of 1.2 rebuilt and signed off the grade again,
with every recorded figure equal and SIGNOFF PASS under `--release` at both
levels (`runs/17-release-1.2.rst`). The release run of 2.0 rebuilt it once
more from a fresh clone of `2b141d5`, with SIGNOFF PASS at both levels,
every recorded figure equal, CHECKS PASS, HANDOFF PASS and ARCS PASS, and
SIGNOFF PASS under `--release` at `msd_tile-950` (`runs/20-release-2.0.rst`);
the top's `--release` run is not made yet (see Open).

Closed:

- Release 1.0's layouts were timed at 1,052 ps by class of path before any
  change (`runs/13-grade-950-start.rst`): the tile missed by 32 ps and the top
  by 5 ps on the write bus into the overlap SRAMs.
- The tile is synthesized and laid out against the grade's period in release
  1.0's outline, with port budgets that leave it the same time inside
  (626 ps outside on inputs, 676 ps on outputs). No RTL change was needed.
- The top's clock tree is built of SLVT buffers every 75 um: mean arrival at
  SS 402 ps against 572 ps, held by the grade's configuration to the plan.
- `make GRADE=950 handoff` writes every view at 1,052 ps into
  `build/950/handoff/` and reads them back.

Open:

- MU resets to 16 in this build, a step at which the LMS diverges on a channel
  a few percent off the default target (`doc/plan.rst`, LMS tap update). The
  build keeps that value so that it rebuilds with its recorded figures; ECO 3
  mends it on the grade's revision 02.
- Nothing is listed in `signoff/pending`.
- In the release run of 2.0, `signoff run --release` at `msd_top-950` and
  `msd_top-950-eco1` is not made yet: the nine release runs take about four
  hours one at a time, after three hours of builds, and these two were held
  back so that no run was cut off. They
  passed in the release run of 1.2 on layouts that are byte for byte the
  ones rebuilt now.
- The same weak points as release 1.0. The grade's history is planned from its
  own synthesis (1,030 cells against 780), since synthesis at 1,052 ps builds
  the history's selects of more, smaller gates.

### Revision 02, ECO 1

Revision 02 is released at both grades. In the release run of 1.2, from a
fresh clone of `9eb5320` into an empty build folder, `make signoff` and
`make GRADE=950 signoff` rebuilt both releases and ECO 1 on each, with
SIGNOFF PASS at all six configurations, every own check passing on both
revisions and every recorded figure equal. HANDOFF PASS and ARCS PASS
followed for both revisions of both grades, and `signoff run --release`
gave SIGNOFF PASS at `msd_tile`, `msd_top`, `msd_top-eco1` and the grade's
three, with `signoff/pending` empty (`runs/17-release-1.2.rst`). The
release run of 2.0 rebuilt both grades with ECO 1 from a fresh clone of
`2b141d5` with SIGNOFF PASS at all six configurations, every recorded figure
and final DEF equal, CHECKS, HANDOFF and ARCS PASS for both revisions, and
SIGNOFF PASS under `--release` at `msd_top-eco1` (`runs/20-release-2.0.rst`).

Closed:

- The RTL, model and bench changes are patches in `eco/eco1/`, applied to a
  copy in the build folder; `make` still rebuilds both grades' releases with
  their recorded figures.
- The synthesis diff is taken by function: 18 registers change (SAT_COUNT
  and the ring's output byte bits 1:0). Each reused net of the routed design
  is proved equal by the SMT solver, which refused one false reuse at 950
  MHz that the first sign-off run had caught in `equiv`.
- Start cells, pins, outline, clock tree and power grid stay as released, and
  the tile is untouched.
- A unit bench drives SAT_COUNT past 0xFFFF and through a core reset; it and
  the top bench's ID check fail on the unpatched design. Eight one-line
  mutants of the changed lines each fail their bench (`make
  check-eco1-mutants`, in the landing check).

Open:

- MU resets to 16 in this build, a step at which the LMS diverges on a channel
  a few percent off the default target (`doc/plan.rst`, LMS tap update). The
  build keeps that value so that it rebuilds with its recorded figures; ECO 3
  mends it in the builds that the chip takes.
- The grade's `--release` run at `msd_top-950-eco1` in the release run of
  2.0, as for the grade above.
- At 950 MHz the revision's LEF view is not byte-equal to the release's: its
  pins, size and supply pins are, but obstructions next to the west edge
  follow the ECO's new wires there.
- Weak points: the ECO's count logic is now the top's worst setup path at
  SS; at 950 MHz most new cells stand about 140 um from the count registers,
  next to the clip logic whose nets they reuse; no mutant of the sign-off's
  draw fell on the new lines, so only the project's eight chosen mutants of
  those lines test them (`make check-eco1-mutants`, all killed); the same
  estimates as the releases.

### Base B

Base B is signed off: SIGNOFF PASS at `msd_tile-b` and `msd_top-b`, `make
BASE=b checks`, HANDOFF PASS (manifest naming base B and revision 02) and
ARCS PASS, in the working build (`runs/18-base-b.rst`) and again from a fresh
clone with every recorded figure equal, and SIGNOFF PASS under `--release`
at both levels with nothing open (`runs/20-release-2.0.rst`).

Closed:

- The sources are ECO 1's patched copy, and `make BASE=b check-b-sources`
  proves base B's RTL and model byte for byte equal to revision 02 as ECO 1
  builds it. Releases 1.0 to 1.2 build from the same files as before.
- One rule places the clusters at both levels, blind to any fix, after the
  timing-driven global placement; `make BASE=b check-spares` counts the mix,
  the share, the reach, the ties and dont_touch, and runs in `make checks`
  of base B and in the landing check on base B's placed tile.
- The review of the spare plan and of ECO 2's rule (design review S1 to S17)
  is answered finding by finding.

Open:

- MU resets to 16 in this build, a step at which the LMS diverges on a channel
  a few percent off the default target (`doc/plan.rst`, LMS tap update). The
  build keeps that value so that it rebuilds with its recorded figures; ECO 3
  mends it in the builds that the chip takes.
- The release run of 2.0 is made but for two of its nine `--release`
  runs, the 950 MHz grade's top and ECO top (`runs/20-release-2.0.rst`).
- Weak points (design review S2, S4, S5, S7, S17): the mix's two AND2 a
  cluster spread a patch like ECO 1's over about 15 clusters; a used spare
  flop is not scanned and has no reset; no spare flop runs on the ring clock;
  there is no tie-high cell. The tile lost 19.5 ps of setup to its spares.

### Revision 03, ECO 2

Revision 03 is signed off, in the working build and again from a fresh
clone, as a metal-only ECO on base B's routed top: SIGNOFF PASS at `msd_top-b-eco2`, `make BASE=b checks-eco2`,
HANDOFF PASS with a manifest naming base B and revision 03, ARCS PASS, and a
LEF view byte for byte base B's (`runs/19-eco2.rst`), and SIGNOFF PASS under
`--release` with nothing open (`runs/20-release-2.0.rst`).

Closed:

- SAT_COUNT reads 0 while the configuration's freeze is set and counts from
  0 again once it is cleared; ID reads 0x4D534403. `doc/interface.rst` gives
  the rule by landing cycle, the same-cycle outcome, firmware's re-arm and
  the read bound (14 ring cycles, 23 behind an earlier handshake).
- The patch is synthesized onto the spare mix and mapped gate by gate onto
  free spares; no cell is added, removed or moved, and only the 43 changed
  nets are routed again, on M2 to M5, with every other wire held.
- The unit bench and the top test fail on revision 02 and pass on revision 03;
  eight mutants of the changed lines are killed in the landing check.

Open:

- MU resets to 16 in this build, a step at which the LMS diverges on a channel
  a few percent off the default target (`doc/plan.rst`, LMS tap update). The
  build keeps that value so that it rebuilds with its recorded figures; ECO 3
  mends it in the builds that the chip takes.
- The release run of 2.0's last two `--release` runs, as for base B above.
- Weak points: the ECO's count logic is the top's worst setup path at SS
  (+67.1 ps against base B's +104.7 ps); the nearest free AND2 left for a
  further fix of the count is 65 um away; the simulations have no metastable
  synchronizer, and the 23-cycle bound was not reached in them; the same
  estimates as the releases.

### ECO 3, MU resets to 19

ECO 3 is signed off at both grades in the working build: SIGNOFF PASS at
`msd_top-b-eco3` and `msd_top-950-eco3`, the project's checks on each
revised top (CHECKS PASS) and `make check-default-mu`, and SIGNOFF PASS
under `--release` at both with nothing open, at commit `e97cd3d`
(`runs/21-eco3.rst`).

Closed:

- The plan's LMS tap update derives the step: the 18-block lag makes the
  loop stable only for a gain below 0.090 and free of overshoot only up to
  0.021, so 19 is the least step without overshoot at the default levels.
- The RTL, model, cases and the top bench's MU_DEFAULT follow the new value in
  the patched copies of the revisions that the chip takes; earlier builds keep
  16 so that they rebuild with their recorded figures.
- On base B the fix is metal-only: four free OR2 spares, 14 nets routed again
  on M2 to M7 with every other wire held, and no cell added, removed or moved.
  At 950 MHz 8 cells are added and 6 swept.
- `tests/default_mu_msd_top_tb.sv` fails on the revision below and passes on
  ECO 3 at both periods, and `make check-default-mu` requires both; five
  mutants of the changed line are killed.

Open:

- ECO 3's hand-off views and Liberty arcs were not built: they need each
  base's top sign-off run in the same build folder, which was not made.
- Weak points: revision 03 with ECO 3 needs new masks for M1 to M7 and V1 to
  V6, against M1 to M5 and V1 to V4 for ECO 2, because three of the four MU
  data nets run on M6 or M7; the four spares stand 41 to 73 um from their
  targets; at a step of 19 a tap error below about 24 LSB is left
  uncorrected (the rounding's dead zone); ID does not change, so software
  tells ECO 3 apart only by MU's value after a reset.

## Layout

| level | outline | cells | macros |
|---|---|---|---|
| `msd_tile` | 39.744 x 84.0 um, pins on the west edge (M4), M5 supply straps | 14,363 placed | none |
| `msd_top` | L of 446.8 x 376.1 um less a 223.4 x 188.1 um northeast notch, 126,039 um2 | 39,648 placed | 16 tiles, 16 `fakeram_256x128`, 4 `fakeram_256x64` |

The floorplan picture above is drawn from the top's DEF by `make pictures`,
and both grades share that floorplan. The routed layouts of release 1.0 are in
`runs/msd_tile_routed.png` and `runs/msd_top_routed.png`, the placed ones in
`runs/msd_tile_placed.png` and `runs/msd_top_placed.png`, and the grade's
routed layouts in `runs/950/`. Base B's spare clusters are drawn in
`runs/b/msd_tile_spares.png` and `runs/b/msd_top_spares.png`, and the spares
that ECO 2 and ECO 3 used in `runs/b/eco2_spares_used.png` and
`runs/b/eco3_spares_used.png`.

## Use

The tools the project needs are the installed `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis,
layout, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD, KLayout, Verilator and Python 3 with NumPy.

| command | does |
|---|---|
| `make ci` | the test command: model tests, benches and mutants, release 1.0's tile through placement with its equivalence proof, floorplan check and early sign-off, the 950 MHz grade's lock and design checks, ECO 1's model tests, bench runs, own mutants and lock and design checks on its patched copy, and base B's source proof, lock and design checks, tile through placement with the floorplan, spare and early checks, and ECO 2's model tests, mutants and bench runs, and ECO 3's model tests and bench runs on both grades' lines, its MU check at each grade's period and its mutants; the 950 MHz tile is no longer placed in it |
| `make gds-msd_tile abstract-msd_tile` | the tile from RTL to GDS and its views for the top |
| `make gds-msd_top` | the top from RTL to GDS, with the tile's views |
| `make checks` | the project's own checks (reset, scan shift, targets, flat timing, port-register clocks) |
| `make signoff THREADS=8 SIGNOFF_FLAGS=--record` | both levels from a clean checkout to GDS, ECO 1 on the released top, each level's and the ECO's whole sign-off run, then `make checks` and `make checks-eco1` |
| `make handoff` | the hand-off views, reports and manifest in `build/handoff/`, checked as they are written |
| `make check-arcs` | the hand-off views' clock-to-output arcs against sign-off's netlists and parasitics, at SS, FF and TT |
| `signoff run signoff/NAME.toml --release` | the release run of one level: every check, and nothing may be open |
| `signoff run signoff/NAME.toml` | the sign-off of one level |
| `make GRADE=950 ...` | any of the targets above for the 950 MHz grade, in `build/950/`, with `signoff/950/NAME.toml` |
| `make eco1` | ECO 1: the patched copy, its synthesis, the cone patch and the layout stage on the released top, to GDS in `build/eco1/msd_top/` |
| `make check-eco1-mutants` | eight one-line mutants of ECO 1's changed lines, each run on the bench that its list names (`eco/eco1/tests/mutants.toml`) |
| `make signoff-eco1`, `checks-eco1`, `handoff-eco1`, `check-arcs-eco1` | ECO 1's sign-off run, the project's checks, hand-off views and Liberty arcs on the revised top (`build/eco1/rev02/`) |
| `make BASE=b ...` | any of the targets above for base B, in `build/b/`, with `signoff/b/NAME.toml`; `make BASE=b check-spares`, `check-b-sources` and `spare-pictures` are its own |
| `make BASE=b eco2` | ECO 2: the patched copy, its synthesis, the patch on the spares, the edit, the held route and the layout stage on base B's top, to GDS in `build/b/eco2/msd_top/` |
| `make BASE=b check-eco2-mutants` | eight one-line mutants of ECO 2's changed lines (`eco/eco2/tests/mutants.toml`) |
| `make BASE=b signoff-eco2`, `checks-eco2`, `handoff-eco2`, `check-arcs-eco2` | ECO 2's sign-off run, the project's checks, hand-off views and Liberty arcs on revision 03 (`build/b/eco2/rev03/`) |
| `make BASE=b eco3`, `make GRADE=950 eco3` | ECO 3 on revision 03's routed top (spares, as ECO 2) or on the 950 MHz grade's revision 02 (cones, as ECO 1), to GDS in `build/b/eco3/msd_top/` or `build/950/eco3/msd_top/` |
| `make BASE=b check-default-mu`, `make GRADE=950 check-default-mu` | the top at its register defaults on channels off the default target (`tests/default_mu_msd_top_tb.sv`): ECO 3's copy must decide blocks 300 to 699 right and the revision below must fail |
| `make BASE=b check-eco3-mutants` | five one-line mutants of ECO 3's changed line (`eco/eco3/tests/mutants.toml`) |
| `make signoff-eco3`, `checks-eco3` with `BASE=b` or `GRADE=950` | ECO 3's sign-off run, and the project's checks on its view (`build/b/eco3/view/`, `build/950/eco3/view/`) with the MU check |
| `make GRADE=950 path-classes` | the worst setup and hold of each class of paths in the tile, the top and the flat view; `CLASS_LAYOUTS=build` times release 1.0's layouts with the grade's constraints |

`.ci/run` runs `make ci` in a new, empty build folder. A clean-clone trial of
commit `d7af8cf` with an empty HOME passed in 30.5 minutes, of which ECO 3's
tests take about 6.

`build/` is a link to a folder under `/var/cache`, made by hand. Every stage
saves its database and runs again only when the content of its inputs
changes.

## Hand-off views

`make handoff` writes the views that chip integration reads into
`build/handoff/`, from the same final databases and sign-off outputs that
`make signoff` leaves, so a built checkout only copies and writes them:

| folder | views |
|---|---|
| `msd_top/` | GDS with the tiles merged, LEF abstract (the L as obstructions within the bounding box, M8 and M9 supply pins), Liberty at SS, FF and TT (one corner a session, from constraints without driving cells), netlist with the tile as a module, SPEF per corner, one stand-alone SDC per mode with the resolved reference register and its arrival in a comment |
| `msd_tile/` | the tile's LEF and Liberty as the top reads them, GDS, netlist, SPEF |
| `reports/` | setup and hold at SS, FF and TT in both modes, slew, capacitance and fanout, port-register clocks, IR drop per rail and its sum; figures that rest on the tile's views or on the typical-only SRAM views are marked as estimates |
| `MANIFEST` | every file with its SHA-256 and the commit it was built from |

The last step reads every view back (LEF pins, Liberty arcs, netlist link,
SDC names) and checks the manifest. `doc/integration.rst` describes the views,
the outline, pins, supply, clocks, resets, scan and the ring for integration.

## Documents

- `doc/plan.rst`: the specification, with number formats, block arithmetic,
  scheduling rules, clocking, floorplan and sizes
- `doc/interface.rst`: ports, registers, ring frames and the outcome where
  requests meet
- `doc/design_review.rst`: the review findings and the test or run that
  covers each
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `tools/README.rst`: the tools the flow uses, their versions and which one
  runs each step
- `eco/eco1/`: ECO 1's patches, layout stage, unit bench and make rules, and
  `scripts/eco_cones.py`, which computes its cone patch
- `eco/eco2/`: ECO 2's patches, rectification and binding, edit and layout
  stages, benches, mutants and make rules; `scripts/eco_spares.py` maps the
  patch onto the spares and `flow/eco_route.tcl` routes the changed nets
  with every other wire held
- `eco/eco3/`: ECO 3's patches, rectification and binding, mutants and make
  rules, which run ECO 2's or ECO 1's scripts on the revision below
- `flow/base_b.mk`, `flow/spares.tcl`, `flow/spare_mix.tcl`: base B and its
  spare plan
- `runs/`: one record per run that decided something, and the run table

The project writes its own simulation models of the two SRAM macros
(`tb/models/`): a write replaces the word, a write cycle reads the old word,
and the read data is unknown after a cycle without a read. The kit's models OR
a write into the old word.
