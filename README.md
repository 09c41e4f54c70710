# Galley-MSD

Galley-MSD is the M-algorithm sequence detector of a 400G coherent DSP. It
takes the equalizer's 16-lane stream of 8-bit PAM4 samples, cuts it into
blocks of 512 symbols with 32 symbols of overlap at each end, and decides each
block in one of sixteen identical tiles. A tile whitens the noise with a
two-tap filter, keeps the best four of sixteen candidate paths every symbol in
a one-cycle survivor-select loop, and returns 16 two-bit decisions per cycle
and an LMS tap gradient. The top level holds the overlap and reorder SRAMs, the
tap update and a register ring station. The design is built in ASAP7 for
850 MHz (1,176 ps) at SS, 0.63 V, 100 C.

![msd_top routed](runs/msd_top_routed.png)

## Targets and results

Figures come from the layouts that commit `7713eaf` builds and the runs named
in the last column (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,176 ps, setup slack at least 0 | tile +92.2 ps, top +44.8 ps (sign-off, extracted) | `runs/10-signoff-top.rst` |
| hold at FF | at least 0 | tile +10.0 ps, top +2.7 ps (sign-off); flat timing -3.9 ps on the sample inputs (open) | same, `make check-flat` |
| survivor-select loop | one cycle, no exception, no retiming | no exception names the loop; worst loop slack +100.9 ps at SS on the routed tile | `make check-targets` |
| throughput | at least 0.88 new symbols per tile cycle | 0.889 (top `workload`, tile `back_to_back`) | sign-off bench |
| tile starting utilization | 56% | 56.0% | `make check-targets` |
| plain channels | 12 um at most | 10.03 um widest | `make check-targets`, routed top |
| routing layers | tile M1 to M5; top M1 to M7, M8 and M9 power | as specified; sign-off routing passes at both levels | `runs/10-signoff-top.rst` |
| static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.13%, top 0.93%, sum 1.06% | same, `make check-targets` |
| SLVT share | 35% of cells at most | tile 4.9%, top 4.6%, all 4.9% | `make check-targets` |
| cells | tile about 24,000, top about 14,000, about 400,000 in all | tile 13,729, top 40,337 (placed), 260,001 in all | `make check-targets` (open) |
| SRAMs | 20 | 16 `fakeram_256x128`, 4 `fakeram_256x64` | routed top |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS, top SIGNOFF PASS | `runs/10-signoff-top.rst` |

## Status

Both levels are routed to GDS and each whole `signoff run` gives SIGNOFF
PASS (`runs/10-signoff-top.rst`). Two of the project's own targets stay open.

Closed:

- Specification, model and RTL at full size, with `NUM_TILES` = 16. The RTL is
  frozen, and the outline is fixed (`doc/plan.rst`, RTL freeze and outline).
- Both benches pass against the model's vectors, and their coverage and mutant
  checks pass at both levels. The SRAM model bench passes and fails on the kit's models.
- `msd_tile` and `msd_top`: RTL to GDS, and SIGNOFF PASS at both levels. The
  top's route closure is in `runs/09-top-route-closure.rst`: tree buffers in
  their regions, the LMS in region W, tiles on their track grid, and a tile
  view with its pin wires and via cuts.
- Own checks: four-state reset and scan shift through all chains pass at both
  levels, and so do the SLVT share, utilization, channel, IR sum and loop
  targets.

Open (listed in `signoff/pending`):

- Flat timing of the top with all 16 tiles misses hold at FF by up to 3.9 ps
  on 20 endpoints; the worst are the sample inputs into the splitter, whose
  port budget counts from the mean clock arrival, which the flat view moves.
  Sign-off with the tile's views gives +2.7 ps.
- The cell counts are off the estimates: the tile is about half of 24,000
  and the top is over 14,000, mostly repeaters and hold buffers on the long
  buses. The plan's Size section gives the reason. The design is not padded.
- Weak points: hold at the top is +2.7 ps at FF, and the top's figures rest on
  the tile's views and on the SRAMs' typical-only views.

## Layout

| level | outline | cells | macros |
|---|---|---|---|
| `msd_tile` | 84.0 x 39.7 um, pins on the west edge (M4), M5 supply straps | 13,729 placed | none |
| `msd_top` | L of 446.8 x 376.1 um less a 223.4 x 188.1 um northeast notch, 126,039 um2 | 40,337 placed | 16 tiles, 16 `fakeram_256x128`, 4 `fakeram_256x64` |

The routed layouts are in `runs/msd_tile_routed.png` and
`runs/msd_top_routed.png`, the placed ones in `runs/msd_tile_placed.png` and
`runs/msd_top_placed.png`.

## Use

The tools the project needs are the installed `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis,
layout, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD, KLayout, Verilator and Python 3 with NumPy.

| command | does |
|---|---|
| `make ci` | the test command: model tests, benches and mutants, the tile through placement with its equivalence proof, floorplan check and early sign-off |
| `make gds-msd_tile abstract-msd_tile` | the tile from RTL to GDS and its views for the top |
| `make gds-msd_top` | the top from RTL to GDS, with the tile's views |
| `make checks` | the project's own checks (reset, scan shift, targets, flat timing) |
| `signoff run signoff/NAME.toml` | the sign-off of one level |

`build/` is a link to a folder under `/var/cache`, made by hand. Every stage
saves its database and runs again only when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the specification, with number formats, block arithmetic,
  scheduling rules, clocking, floorplan and sizes
- `doc/interface.rst`: ports, registers, ring frames and the outcome where
  requests meet
- `doc/design_review.rst`: the review findings and the test or run that
  covers each
- `runs/`: one record per run that decided something, and the run table

The project writes its own simulation models of the two SRAM macros
(`tb/models/`): a write replaces the word, a write cycle reads the old word,
and the read data is unknown after a cycle without a read. The kit's models OR
a write into the old word.
