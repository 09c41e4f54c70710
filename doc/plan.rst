Galley-MSD implementation plan
==============================

Galley-MSD is the M-algorithm sequence detector of a 400G coherent DSP. It takes
the dispersion equalizer's output as real PAM4 tributaries (the in-phase and
quadrature rails of 16-QAM), cuts the stream into overlapping blocks and decides
each block in one of sixteen identical tiles. Each tile whitens the noise with a
two-tap filter, keeps the best four of sixteen candidate paths every symbol and
returns the block's decisions and its LMS gradient. The top level holds the
overlap buffers, the decision reorder buffer, the tap update and a register ring
station. The design closes in ASAP7 at 850 MHz (1,176 ps) at SS, 0.63 V, 100 C.

This page is the specification. The ports and registers are tabled in
``interface.rst``, and the review's findings in ``design_review.rst``.

Levels, clocks and modes
------------------------

============  ==========  ======================================================
level         top module  contents
============  ==========  ======================================================
``msd_tile``  msd_tile    filter, branch metrics, survivor select, history,
                          decisions, LMS gradient (16 copies, all R0)
``msd_top``   msd_top     ``u_tile_0`` to ``u_tile_15``, 20 SRAMs, top logic
============  ==========  ======================================================

``NUM_TILES`` (12 to 16) on ``msd_top`` sets the number of tiles and of overlap
SRAMs. The decision rules below hold for any value in that range.

=============  ============  =============  ==========  ========================
clock          port          ``func``       ``shift``   contents
=============  ============  =============  ==========  ========================
``core_clk``   ``core_clk``  1,176 ps       10 ns       datapath, tiles, SRAMs
``ring_clk``   ``ring_clk``  10 ns, async   10 ns       ring station, registers
=============  ============  =============  ==========  ========================

In ``shift`` mode ``scan_en`` is 1. Uncertainty is 30 ps for setup and 8 ps for
hold in both modes, and cells and nets carry 5% OCV derates.

Number formats
--------------

Every format and rounding below is exact, and the Python model in ``model/``
follows it bit for bit.

==================  =========================  =================================
quantity            format                     rule
==================  =========================  =================================
sample y            8-bit signed               as received, lane 0 the earliest
tap h0, h1          10-bit signed, 8 fraction  h = 256 is a gain of 1.0
filter output z     8-bit signed               sat8((h0*y[n] + h1*y[n-1] + 128) >> 8)
PAM4 symbol a       2-bit, 0 to 3              level L(a) = 2a - 3
target t0, t1       8-bit signed               ref(p, a) = sat8(t0*L(a) + t1*L(p))
branch metric       8-bit unsigned             sat255(rnd((z - ref)^2, shift))
BM shift            3 bits, 0 to 7
path metric         12-bit, modulo 4096        sums wrap, compares are modulo
gradient G0, G1     26-bit signed              sums over the block, no wrap
LMS step mu         5 bits, 0 to 25            T = sat10(T - rnd(G, mu))
==================  =========================  =================================

``>>`` is an arithmetic shift (floor). ``rnd(x, k)`` rounds half up: it is x for
k = 0 and ``(x + 2^(k-1)) >> k`` otherwise. ``sat8`` clips to -128..127,
``sat10`` to -512..511 and ``sat255`` to 0..255. Products and sums are formed at
full width before any rounding, so no intermediate wraps.

Block arithmetic
----------------

The input is cut into words of 16 samples, one beat of ``smp_data``. Words and
blocks are counted from 0 after the core reset ends. Block b holds words 32b to
32b+35, that is 576 samples, numbered 0 to 575 within the block. Samples 0 to 31
and 544 to 575 are overlap, and samples 32 to 543 are decided. A word 32j+i with
i < 4 is therefore word i of block j and word 32+i of block j-1. Block b decides
stream samples 512b+32 to 512b+543, so decisions cover the stream from sample 32
on, without gaps and in order. A block can only be decided once its trailing
overlap has arrived, so the last 64 samples before an input pause wait for more
input.

Block b runs on tile ``b mod NUM_TILES``, reads from that tile's overlap SRAM and
writes its decisions to reorder bank ``(b mod NUM_TILES) mod 4``.

Tile
----

The tile takes one sample a cycle from its feeder. ``smp_valid`` is high for the
576 samples of a block on consecutive cycles, and ``smp_first`` marks sample 0.
Between blocks ``smp_valid`` may be low for any number of cycles, including none.
Every tile input passes one register, so the tile's rules below hold at that
register. The latency is fixed: d[32] leaves on ``dec_valid`` at the 72nd edge
after the edge that takes ``smp_first``, and ``grad_valid`` is high at the 11th
edge after the edge that takes sample 575. ``dec_data`` is meaningful only with
``dec_valid``. ``grad_h0`` and ``grad_h1`` carry block b's gradient in the
``grad_valid`` cycle and keep it until the tile takes block b+1's
``smp_first``, so nothing is held when that comes first. After a reset they
hold still until the first block's ``smp_first``. ``dec_last`` is never high
without ``dec_valid``.

Block registers
~~~~~~~~~~~~~~~

``tap_load`` writes ``tap_h0`` and ``tap_h1`` into the next-taps register. In the
cycle that the tile takes ``smp_first``, the active taps take the next taps, and
the block registers take ``cfg_t0``, ``cfg_t1`` and ``cfg_bm_shift``. The whole
block then runs on these values. If ``tap_load`` and ``smp_first`` come in the
same cycle, the active taps take the next taps as they were before the write,
and the write lands in the next-taps register for the following block. The top
never does this (see the tap write rule), but the tile's behaviour is defined.

Whitening filter
~~~~~~~~~~~~~~~~

z[n] = sat8((h0*y[n] + h1*y[n-1] + 128) >> 8), with y[-1] = 0 at every block's
sample 0, so no sample of the previous block leaks in. The filter has two
pipeline stages.

References and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixteen references ref(p, a) = sat8(t0*L(a) + t1*L(p)) are formed from the
block registers and held for the block. p is the previous symbol, a the current
one. For every z the tile forms the full matrix

  BM(p, a) = sat255(rnd((z - ref(p, a))^2, shift))

with 9-bit differences and pipelined squarers. The same ref(p, a) serves the
branch metrics and the gradient.

Survivor select
~~~~~~~~~~~~~~~

The loop holds, for each of four slots s = 0..3, a path metric PM[s] (12 bits),
a history H[s] of 32 symbols and a branch-metric row R[s][a] = BM(p_s, a) for
the sample it takes next, where p_s, the newest symbol of H[s], is the slot's
previous symbol. Processing sample n:

1. Candidate c = 4s + a, for s and a in 0..3, has the sum
   S[c] = PM[s] + R[s][a] modulo 4096.
2. Candidate c beats candidate d when S[c] - S[d], taken modulo 4096 as a 12-bit
   signed number, is negative, or when it is zero and c < d.
3. rank(c) is the number of candidates that beat c. The ranks are a permutation
   of 0..15, and candidate c with rank(c) < 4 goes to slot rank(c).
4. Slot j, taking candidate c = 4s + a, gets PM = S[c], H = H[s] shifted by one
   with a as the newest symbol (the oldest drops out), and R = BM(a, .) of
   sample n+1.

At sample 0 of a block the loop starts from PM = {0, 256, 256, 256} for slots
0 to 3, H = 0 (every symbol 0) and R[s] = BM(0, .) of sample 0 for every slot.
Only slot 0's four extensions can then win the first step, so the four slots
hold four different paths from the first symbol on. With a common start of
equal metrics every slot would offer the same four sums and the tile would
follow a single path.

The survivors span at most 256 after the first step and at most 255 from then
on, because slot 0's four extensions are within one branch metric of the best
sum. Candidates therefore span at most 511, well inside the 2,047 that a 12-bit
modulo compare resolves, so the compare is exact.

The loop has no state other than these registers: 48 of path metric, 256 of
history and 128 of branch-metric rows, 432 in all. The oldest symbol of slots 1
to 3 is shifted out unread, so synthesis keeps 426 of them. It closes in one cycle with no timing
exception and no retiming. Sample 575 of a block is never processed, because
the next block's start replaces that update, and no decision depends on it.

Decisions
~~~~~~~~~

After processing sample n the decision d[n-31] is slot 0's oldest symbol. The
tile sends d[32] to d[543] (the decided samples, after processing samples 63 to
574) on ``dec_valid`` and ``dec_data``, one a cycle, with ``dec_last`` on d[543].
d[31] is formed the same way but is not sent.

Gradient
~~~~~~~~

For n = 32 to 543 the gradient stage forms e[n] = z[n] - ref(d[n-1], d[n]) (9
bits) and the sums

  G0 = sum of e[n]*y[n],    G1 = sum of e[n]*y[n-1]

with the block's own z, y and references. A product reaches 255*128 in
magnitude and 512 of them fit 26 signed bits, so the accumulators and the
ports are 26 bits and never wrap. The stage runs about 38 cycles behind the
filter, so it keeps its own copy of the sixteen references, taken with the
block's first term, and a following block's new references cannot reach it.
``grad_valid`` pulses once per block, after the term n = 543, with G0 on
``grad_h0`` and G1 on ``grad_h1``.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` is the top's synchronized reset and is taken synchronously. It
clears every valid bit, the block counter and the gradient stage's state, and
the tile accepts no sample and no tap write while it is low. Samples that follow
no ``smp_first`` are never decided, and a block cut short by a reset gives no
``dec_last`` and no gradient. The loop, the delay lines and the banks have no
reset. Because the banks' gates open in reset, the next taps are undefined after
a reset, so the first block after it needs its ``tap_load`` before its
``smp_first``. The top always writes a block's taps before its start. The
pipeline's clock gate opens while any stage holds a valid sample, and the
banks' gates (active and next taps, block registers, references, accumulators)
open only for their loads. Every gate's enable is ORed with the reset, so the
flops behind it see the reset, and its test enable is ``scan_en``.

Top level
---------

Input and overlap buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

A beat transfers when ``smp_valid`` and ``smp_ready`` are both high at a core
clock edge. The splitter registers each beat, counts words and writes each word
into the overlap SRAM slot of its block, and for i < 4 also into the slot of
block j-1, both in one beat.

Each ``fakeram_256x128`` holds two slots of 36 words: block b goes to SRAM
``b mod NUM_TILES``, slot ``(b div NUM_TILES) mod 2``, at address 128*slot +
offset. The splitter may start to write block b only once block b-2*NUM_TILES
has been read out of that slot in full; until then ``smp_ready`` is low.

The write bus carries the word, its offset in the new block j and a write enable
per SRAM out to the feeders in pipeline stages of equal depth. A feeder forms
its address from its own write slot bit and the offset: at offset i for block j,
and at 32+i when it holds block j-1. One bus address for both copies would put
one of them in the wrong place (review R1).

The SRAM port is single, so a feeder read and a write can meet. A read is never
moved. Every block start, from idle as well as in steady traffic, is decided at
least 16 cycles before its first read, and the scheduler sends each start to
the splitter with that notice. The splitter then knows every read cycle of every
SRAM ahead, and leaves empty each write-bus cycle whose write would reach an
SRAM in a cycle that the SRAM is read (review case 4 of the second review). A
stall after the word has left the splitter would be too late on the pipelined
bus. A 36-word burst meets 2 or 3 reads of its own SRAM, and the 4 shared words
meet at most one read of the previous block's SRAM, so a block costs 32 beats
plus 2 to 4 empty cycles.

Feeders
~~~~~~~

A feeder reads one word every 16 cycles, starting at the block's start, into a
128-bit register and sends the 16 samples lane 0 first. ``rd_out`` is valid only
in the cycle after a read, and the feeder registers it then. A feeder starts
block b right after sample 575 of block b-NUM_TILES when the start was decided in
time, so the tile sees its blocks back to back.

Block scheduler
~~~~~~~~~~~~~~~

Block b starts when all of these hold:

- a full configuration has arrived since the core reset ended, and its enable
  bit is 1;
- block b-1 has started, at least 8 cycles earlier;
- its 36 words are in the SRAM;
- tile b mod NUM_TILES has no block, or will take the last sample of its
  current block b-NUM_TILES within the notice;
- its taps T(b-K) have been written to the tile;
- its reorder slot is free.

The decision is made when the feeder reads the last word of block b-NUM_TILES,
which is 16 cycles ahead of the block's end, so with the other conditions met
block b starts exactly 576 cycles after block b-NUM_TILES and the pipeline
between region S and a far feeder costs no cycle (review R2). From idle the same
16-cycle notice applies. The first NUM_TILES starts after idle therefore set a
spacing that repeats every 576 cycles for as long as traffic is steady, unless
a start has to wait for its taps (see LMS tap update). At full input rate from
idle the starts are 32 cycles apart, with one longer step a round.

Starts at least 8 cycles apart, and gradient paths from every tile to the LMS
of equal depth, keep two gradients from reaching the LMS in the same cycle or
out of order (second review, case 3). The minimum spacing costs no throughput,
because a round of NUM_TILES starts 8 cycles apart spans at most 120 (8·15) of
the 576 cycles in which each tile runs its block.

Tap write rule. The scheduler writes T(b-K) into tile b mod NUM_TILES's next-taps
register only after that tile has taken ``smp_first`` of its current block
b-NUM_TILES, which is a fixed number of cycles after that block's start, counted
by the scheduler. A long input pause therefore cannot overwrite taps that are
still waiting (review R4). The write is a one-cycle pulse on that tile's
``tap_load`` with the shared ``tap_h0`` and ``tap_h1``, and it closes in one cycle
with no exception (review R13).

LMS tap update
~~~~~~~~~~~~~~

The LMS takes the gradients in block order and forms

  T(b) = sat10(T(b-1) - rnd(G(b), mu)), for each tap separately,

with T(j) = TAP_INIT for j < 0. With the freeze bit set for block b, T(b) =
T(b-1). Block b runs on T(b-K) with K = 18, more than NUM_TILES + 1. T(b-18)
is written to its tile, and block b can start, 608 cycles after block
b-18 started (576 plus the tile's latency). Block b can start 576 cycles after
block b-NUM_TILES, so no block waits for its taps while blocks b-18 and
b-NUM_TILES start at least 32 cycles apart. With up to 14 tiles the 8-cycle
minimum spacing ensures this. With 15 or 16 tiles it holds at full input rate
from idle, but when the enable or the configuration arrives with every slot full,
the first starts come 8 cycles apart and some later starts wait up to 16
cycles for their taps. The versions wait in a table of 32 entries, so an update
never waits for a block start. A tile's gradient is held in a register of its
own until the LMS takes it, so gradients are applied in block order however
they arrive. mu and the freeze bit are those of block b's configuration. Because
every result depends only on block numbers, decisions stay bit-exact against
the model with adaptation on. SAT_COUNT counts an update when the value before
sat10 lies outside -512..511 in either tap, so a result of exactly 511 or -512
does not count, and a frozen block never counts.

Step size. A tap error of one LSB moves G by about 512·E[y^2]/256, so the
loop gain per block is g = 2·E[y^2]/2^mu. Block b's gradient comes from taps
18 blocks old, so a tap error follows x(b) = x(b-1) - g·x(b-18). This loop is
stable only for g < 2·sin(π/70) = 0.090, and it settles without overshoot only
for g at most 17^17/18^18 = 0.021. At the default levels E[y^2] =
(32^2 + 8^2)·5 = 5,440:

====  =====  ==========================================================
step  g      loop
====  =====  ==========================================================
16    0.166  unstable: the taps run away and whole blocks are wrong
17    0.083  stable, rings for hundreds of blocks, and unstable once the
             signal is 10% louder (g = 0.100)
18    0.042  stable, with overshoot
19    0.021  settles without overshoot
====  =====  ==========================================================

MU's reset value is therefore 19, the least step that settles without
overshoot at the default levels. At 19 even a full-scale input (E[y^2] at most
128^2) keeps g at 0.0625 in the h0 direction, inside the stability bound. The
rounding leaves a dead zone: rnd(G, mu) is 0 for -2^(mu-1) <= G < 2^(mu-1), so a
tap stops moving once its error is below about 1/(2g), which is 24 LSB at a
step of 19 and 48 at 20. Steps of 20 and above therefore stop short of the
optimum on a post-cursor mismatch. The register table of Galley-MSD interfaces
lists the builds whose MU still resets to 16.

Reorder buffer
~~~~~~~~~~~~~~

A collector per tile packs 32 decisions into a 64-bit word, the first in bits 1:0,
and queues it for bank (tile mod 4). Each ``fakeram_256x64`` serves up to four
tiles with four block slots of 16 words each: block b goes to slot
(b div NUM_TILES) mod 4 of its tile. The output reads the current block's bank
once every two cycles and sends each word as two beats of 16 decisions, lane 0
the earliest. Reads win over writes, and the collector holds its word for the
next free cycle. A block is read out only once its last word is written, so
``dec_valid`` never drops inside a block's 32 beats. A reorder slot is free
again once its block has been read out.

The output sends a block in 32 cycles, and the blocks of a round reach it with
the spacing of their starts, which repeats every 576 cycles. Blocks can
therefore leave back to back, with one gap of about 576 - 32·NUM_TILES cycles a
round (about 64 with 16 tiles and 192 with 12). The average rate stays 512
decisions per tile in 576 cycles.

For as long as the enable is set and the configuration has arrived, the time
from a block's last input word to its first decision beat is bounded by the
steps above:

- at most 576 cycles until the start decision, while the tile runs block
  b-NUM_TILES, and up to 16 more where the block waits for its taps;
- 18 cycles to the tile's ``smp_first``, which are the 16-cycle notice, the
  feeder's register of ``rd_out`` and the tile's input register;
- 583 cycles to d[543], since d[32] leaves at the 72nd edge and 511 decisions
  follow;
- a few cycles through the collector, the bank and the output registers;
- at most NUM_TILES - 1 blocks ahead in the output, 32 cycles each. Block
  b-NUM_TILES left the same tile at least 576 cycles earlier, and the output
  sends a whole round in 32·NUM_TILES cycles, so it is already out.

With 16 tiles that is 1,673 cycles and a few more, under 1,700 ``core_clk``
cycles (2.0 us at 850 MHz, 1.8 us at 950 MHz).

Configuration, status and ring
------------------------------

The configuration registers live in the ring domain. They reach the core through
a four-phase request and acknowledge handshake that carries the whole set
(qualified crossing). The ring side sends the set after any register write and
after either reset ends. The core keeps one copy, and the scheduler hands a
block the copy that is current when it decides the block's start, so no block
sees a mix. Which block first uses a change is free. The core reports it in
CFG_BLOCK: the first block after a core reset, and then each block whose
target, shift, mu or freeze bit differ from the previous block's. Rewriting the
same values, or changing only TAP_INIT or the enable, does not move it. BLOCKS
counts start decisions, and TAPS shows the version table's taps of the last
started block (TAP_INIT before the first block).

Status (blocks started, first block of the current configuration, the taps of
the last started block and SAT_COUNT) returns to the ring domain through a
second handshake of the same kind and is refreshed continuously.

TAP_INIT is T(j) for j < 0. The core takes it with the first full set after a
core reset, and a later change takes effect at the next core reset. The ring
side takes the set that it resends at the third ``ring_clk`` edge after
``core_rst_n`` rises, so a write whose register has changed by the second edge
is in it.

The ring carries bytes with a valid bit. A frame is exactly seven consecutive
valid bytes (station, command, address, data bits 7:0, 15:8, 23:16, 31:24), with
at least one idle cycle before and after it. The station forwards every byte
with a latency of two ring clock cycles. A frame whose station byte equals
``ring_id`` and whose command is read (0x01) or write (0x02) is answered in place:
the station sets bit 7 of the command byte, and for a read replaces the four data
bytes with the register. A write takes effect only after its seventh byte is
followed by an idle cycle. A run of valid bytes longer or shorter than seven is
a fragment and is never written to a register. The station answers in place
before it knows a run's length, so a fragment that begins like a read or write
for this station leaves with bit 7 of its command set, and a read fragment with
its data bytes replaced as far as it runs. After its reset a station acts only
on frames that follow an idle cycle that it has seen, so a reset in mid-frame
cannot misalign it (second review, case 5). A frame is therefore acted on only
if its first byte enters at the fourth ``ring_clk`` edge after ``ring_rst_n``
rises or later, after an idle cycle.

A read latches all 32 bits of the register as data byte 0 leaves. A write
commits when the cycle after its seventh byte is idle, and the register changes
two ring clock edges after that byte enters. Every committed write sends the
full set to the core, and writes during a transfer are sent together by one
more transfer. MU takes bits 4:0 and stores a value above 25 as 25. After a ring
reset the status registers read their defaults until the core's first report
arrives. The core's copy holds the register defaults during and after a core
reset, with ``cfg_valid`` low, until the resent set arrives.

Resets
------

Both resets are active low and asynchronous at the pins. Each goes through a
two-flop synchronizer in its own domain, on both edges, and a second one in the
other domain. The logic and the port gating take the synchronized reset alike,
so ``smp_ready`` and ``ring_out_valid`` fall at a clock edge of their own domain,
never in the setup window of the neighbour's flops, and no port accepts a
transfer while the logic behind it is in reset (review R6, second review case 2).

- Core reset alone. The core's logic, the tiles and the core ends of both
  handshakes return to idle. Word and block counts restart at 0 and blocks in
  flight are lost. The ring domain keeps its registers, sees the core reset
  through its synchronizer, and sends the full set again when it ends. No block
  starts before that set has arrived (review R5).
- Ring reset alone. The ring registers return to their defaults and the ring
  ends of both handshakes to idle. The core keeps running on its copy, and when
  the ring reset ends the defaults are sent and taken at a block boundary.
- Minimum length. Either reset must stay low for at least 80 ns at either
  grade (8 ``ring_clk`` cycles, 69 ``core_clk`` cycles at 850 MHz and 77 at
  950 MHz). The far domain needs 3 cycles of its own clock to see the reset,
  and its handshake end needs another 2 to return to idle. 80 ns covers both
  with margin at the ring clock.

Both clocks run during reset. What the ports show around each reset, edge by
edge, is given in Galley-MSD interfaces, Top ports.

Timing budgets
--------------

Top ports are timed against the mean clock arrival at the registers. Sample
inputs and ``smp_ready`` have 470 ps outside, the decisions 590 ps, the ring
ports 5 ns and every port 5 ns in shift mode. Minimum delays are 0.

The tile's inputs go straight into flops and its outputs come straight from
flops. We give the top most of the cycle:

=================  =======================  ==================================
tile port          budget outside           left inside the tile
=================  =======================  ==================================
inputs             750 ps after the edge    1,176 - 750 - 30 - 25 - 55 = 316 ps
outputs            800 ps before the edge   1,176 - 800 - 30 = 346 ps
=================  =======================  ==================================

The inside figures subtract setup uncertainty (30 ps), setup time (25 ps) and
late derate (55 ps). 316 ps covers an input buffer and about 40 um of wire to the
flop, and 346 ps covers the clock-to-output of 94 ps and an output buffer. The
top's tap write then has 750 ps from its register in region W to the farthest
tile pin, against about 700 ps estimated with repeaters on M6 and M7 (review
R13).

The loop budget at SS is 1,176 ps less 30 of uncertainty, about 55 of late
derate, 25 of setup, 20 of skew and the clock-to-output. The kit gives 73 to
94 ps for an LVT ``SDFHx1`` and 59 to 76 ps for SLVT, so the 432 loop registers are
SLVT (review R12) and about 985 ps remain for logic and wire.

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the registers of its
clock. Sign-off checks the port registers against that mean at each level
alone, so ``make check-clocks`` also looks across the hierarchy. It times
sign-off's netlists and parasitics at SS and FF in both modes, in three views:
the tile alone, the top with the tile's Liberty views as sign-off times it,
and the flat top with all sixteen tiles through their trees, as
``make check-flat`` times it.

A port register is one whose data pin an input reaches through combinational
logic alone, or whose output reaches an output that way. We group them by
interface prefix, direction and clock, and give each group's earliest and
latest arrival at the clock pin, the skew between them and their offsets from
the mean. The tile's pins are grouped the same way inside each tile of the
flat view. The top's reset inputs count from the clock source and are only
reported.

The mean is the one that the constraints resolve to in each session. A level
view counts the level's own registers, so each session's mean must agree with
sign-off's figure within 0.5 ps. The flat view counts all registers of the
clock, the tiles' included, so the flat mean moves away from the top's own by
as much as the top's tree puts the tiles' registers early or late. That move
shifts all top port budgets at once, and is what makes flat hold on the
sample inputs differ from sign-off.

The check holds each budgeted group to two bars:

- Offset. Each register lies within 5% of its clock's period (58.8 ps at
  1,176 ps, 500 ps in shift mode) of the mean that its budget counts from. That
  is the level's mean in a level view, the flat mean for the top's ports and
  each tile's own mean for its pins. The budgets were set and signed off
  against this allowance of sign-off's, and chip integration sees the block
  flat, so the flat view must keep to it too. The tree's skew limit of 25 ps
  aims tighter, at 30 ps at each level, but no budget rests on that aim, so
  the check does not hold it.
- Shift. From the level view to the flat one, each end of a group's offset
  moves by no more than the hold margin that the level's repair keeps at its
  port registers (``crossing_hold_margin`` in its settings where it sets one,
  as the top does, and ``hold_margin`` otherwise). A capture register that moves later
  against its budget's reference, or a launch register that moves earlier,
  loses that much hold, so flat hold stays met wherever the repair
  reached its margin. A tile's move is taken against the top's own mean, from
  the top's clock pin arrival plus the tile's own arrival from the start of
  its tree. The driving cell that the tile's constraints put on its clock port
  is left out, because the top's tree replaces it.

The margin is read from the checkout, so the bar matches a layout only when
the layout was built from the same settings.

Floorplan
---------

A unit is an overlap SRAM (16.72 x 84 um, mirrored so that its pins face east), a
feeder channel of about 8 um and its tile. The tile is 84 um tall, so that rows
line up, and about 60 um wide at 56% starting utilization. Units stand in 4 rows
and 6 columns with 10 um channels, rows 0 and 1 across the full width and rows 2
and 3 in the west half. That gives 18 places for 16 tiles and two top regions:

- region W, column 0 of row 1, on the west edge: sample pins, ``core_clk``, the
  splitter and write bus root, the ring station, the reset synchronizers, and
  the LMS;
- region S, column 2 of row 0, on the south edge: the four reorder SRAMs in two
  stacks of two, the reorder logic and the scheduler, with the ``dec_*`` pins
  below it.

The LMS was first planned in region S. There the region's registers alone
took 1,807 um2 of its 3,924 um2 of free rows, and with their logic it would
have been 85% full: the placer pushed the logic into the channels around it
and the registers against its edges, and detailed routing failed at its
corners. Region W used 640 um2 of its 7,002 um2. The gradients leave a tile
800 ps before the edge, so the farthest tile reaches region W easily, and the
tap write's farthest tile (tile 4, about 420 um) is about as far from region W
as tile 13 was from region S.

The notch in the northeast quarter is the equalizer's SRAM field. Tiles use M1
to M5 and have all pins on M4 on their west edge. The top routes M1 to M7, its
long buses on M6 and M7 over the tiles, with pipeline flops and repeaters in the
channels. M8 and M9 carry power.

Size
----

The specification estimates a tile at about 24,000 cells, the top at about
14,000 of its own and the block at about 400,000. The design is well off all
three. The layouts of commit ``6e94ae4`` in ``build/`` hold 13,729 placed cells
in a tile and 40,337 at the top (18,501 synthesized), 260,001 in all.
``NUM_TILES`` is already at its maximum of 16, and we neither pad nor cut the
design, so we plan the size unit by unit from what synthesis and the layouts
give. ``scripts/planned_size.json`` holds the figures below and
``make check-targets`` holds the final layouts to them.

Counting
~~~~~~~~

Counts leave out taps and fill, as sign-off's placed count does. Registers,
clock gates and macros keep their module path in their names
(``reports/synth_registers.tsv``), but most gates are named by number only. A
gate counts to the unit whose registers its output cone reaches, to the
nearest of them where the cone reaches several, and to the unit that drives
it where it reaches none (gates in front of a tile pin or a port). The layout
names the cells it adds after their step (``hold``, ``rebuffer``, ``load_slew``,
``max_length``, ``input``, ``output``, ``clkbuf``), and these form classes of
their own. Clock gates count to the clock tree. A cell that belongs to no unit
and no class fails the check.

Tile
~~~~

All counts are from ``build/msd_tile/synth.v`` and ``final.def``.

=======================  =========  ===========  ======  ================
unit                     registers  synthesized  placed  planned
=======================  =========  ===========  ======  ================
survivor-select loop     176        4,678        4,647   4,650
history                  250        778          783     780
branch metrics           428        3,501        3,503   3,500
whitening filter         103        477          481     480
gradient                 844        2,309        2,279   2,300
control                  34         113          113     110
clock gates and tree     \-         7            146     110 to 185
hold buffers             \-         \-           818     400 to 1,850
repair buffers           \-         \-           959     700 to 1,200
no unit (tie cell)       \-         1            0       0 to 10
tile                     1,835      11,864       13,729  12,400 to 15,700
=======================  =========  ===========  ======  ================

Each unit's registers are the widths that this plan gives:

- Loop: 4 path metrics of 12 bits and 4 branch-metric rows of 4 x 8 bits,
  176 registers. Its 4,471 placed gates come to about 37 for each of the 120
  pairwise compares, with the candidate sums, the rank count and the slot
  selects counted in.
- History: 4 paths of 32 two-bit symbols, 256 bits, less the 6 that no
  decision reads (the oldest symbol of slots 1 to 3). Each bit is a four-way
  select by rank, about 2 gates.
- Branch metrics: 16 references, 16 magnitudes and 16 metrics of 8 bits, and 44
  bits of target and shift, 428 registers. Each metric is a subtract, an 8-bit
  squarer, rounding and saturation, about 192 gates.
- Whitening filter: 60 tap bits (input, next and active) and 43 bits of
  samples and results, with two 10 x 8 products and the rounded sum in 378
  gates.
- Gradient: the delay lines of y and z (39 and 36 samples of 8 bits, 600
  registers), the block's reference copy (128) and the error, products,
  accumulators and port (116). The kit's flops give only QN, so each
  delay-line bit costs an inverter.
- Control: the tile control (24) and decision output (10) registers.

The layout adds the clock tree (139 buffers beside the 7 gates), 818 hold
buffers, about 40% of them on paths to or from the gradient stage, and 959
repair buffers, 616 of them on the loop's nets and 110 at the ports.

The tile is under the estimate because most of its registers are storage.
About 1,100 of the 1,835 (the gradient's delay lines and reference copy, the
history and the branch metrics' references) need little logic, and the
gradient and history come to about 3 placed cells per register. The
arithmetic units run at 8 (branch metrics) to 26 (loop) cells per register. At 24,000 the
tile would have 13 cells per register, and would need another 10,300 cells,
more than twice its loop. No unit is missing, so the estimate is not met, and
the tile's outline (84 um by about 40 um at 56%) already follows its real size.

Top
~~~

All counts are from ``build/msd_top/synth.v`` and ``final.def``, with the tiles
and SRAMs as macros.

=========================  =========  ===========  ======  ================
unit                       registers  synthesized  placed  planned
=========================  =========  ===========  ======  ================
splitter and write bus     501        1,075        1,079   1,080
feeders (16)               2,336      4,909        4,930   4,900
block scheduler            435        1,792        1,919   1,850
LMS update                 1,848      3,874        4,050   3,950
reorder buffer             2,418      5,527        5,545   5,550
ring station and control   363        1,195        1,210   1,200
clock gates and tree       \-         128          1,439   1,100 to 1,800
hold buffers               \-         \-           3,362   1,700 to 8,000
repeaters                  \-         \-           16,803  12,000 to 18,500
no unit (tie cell)         \-         1            0       0 to 10
top                        7,901      18,501       40,337  32,400 to 47,800
=========================  =========  ===========  ======  ================

- Splitter and write bus: 203 splitter registers and the bus's two pipeline
  stages of 128 data bits, 5 offset bits and 16 write enables (298).
- Feeders: 146 registers each (120 bits of the held word, the sample output,
  the read address and the slot state) and about 162 gates, mostly the
  select of a sample from the held word.
- LMS update: the holding registers of the 16 tiles' gradients (16 x 52 =
  832), the version table (32 x 20 = 640), the step table (32 x 6 = 192) and
  the step, tap and status registers (184).
- Reorder buffer: 16 collectors of 144 registers (the word being packed and
  the word waiting for its bank) and 114 of bank and output control, 2,418.
  About 195 gates per collector with the bank arbitration.
- Ring station and control: the configuration held in the ring domain, its
  copies on the way to the core and the status on the way back, the ring
  station and the reset synchronizers.

The top's own logic is 18,501 cells synthesized, about 4,500 over the
estimate. The LMS update and the reorder buffer make most of that, with 4,266
registers (mostly the gradients' holding registers, the version and step
tables and the collectors' words) and 9,401 cells. The layout then adds 21,836
cells:

- Repeaters, 16,803: the write bus to the 16 overlap SRAMs takes 5,226, since
  each of its 149 bits reaches all 16 feeders across the L (about 35 a bit);
  the gradient buses from the 16 tiles to the LMS in region W take 5,014 (16 x
  53 bits, about 6 a bit); the taps, starts and samples to the tiles take
  1,599, and the decisions and scan outputs from them 392. The rest, 4,572, are
  inside the units and at the ports. 2,507 of the repeaters are slew buffers,
  1,595 of them from the routed ECO.
- Hold buffers, 3,362: about 1,600 on the reorder buffer's own paths and
  into its SRAMs, about 1,100 on the sample path from the pins through the splitter and
  feeders into the overlap SRAMs, and about 450 around the LMS.
- Clock tree, 1,311 buffers beside the 128 gates.

Neither the repeaters nor the hold buffers are in the estimate of 14,000, and
together they are larger than the top's whole logic.

Bounds
~~~~~~

The layouts were rebuilt after ``6e94ae4`` with larger hold margins and with
a routed ECO that leaves out most of its slew buffers at the top, so the
added classes are planned as ranges:

- Logic units: the planned count within +-20%. The layout's repairs move a few
  percent of the gates between neighbouring units, while a missing or doubled
  unit is off by 100%.
- Clock gates and tree: +-25% of the count at ``6e94ae4``, since the register
  count is fixed.
- Hold buffers: from half of the count at ``6e94ae4``, as the margin only
  grows, to one buffer per register of the level (1,850 in the tile, 8,000 at
  the top). A margin of 20 ps on every path of the top took 9,953 (clean run
  of ``bf0b476``), nearly all on short paths between the top's own registers,
  which no other view moves. The top now keeps 20 ps only on the paths from
  its data inputs and into and out of the tiles, where flat timing moves the
  clocks, and 10 ps elsewhere; the release run's top has 4,494.
- Tile repair buffers: 700 to 1,200 around the 959 at ``6e94ae4``.
- Top repeaters: 12,000 to 18,500. Placement alone put in 14,303 repeaters,
  before the clock tree and every hold and routed repair, so the long buses
  need about 14,000 whatever the ECO does. The upper bound is the count at
  ``6e94ae4`` plus 10%.
- Cells of no unit: at most 10 at each level.
- Totals: the units' planned sum (11,820 in the tile, 18,530 at the top) within
  +-5%, since synthesis and placement agree on it within 0.4% and 2%, plus the
  class bounds. The tile is planned at 12,400 to 15,700 cells, the top at
  32,400 to 47,800, and 16 tiles and the top at 230,800 to 299,000 against the
  estimate of 400,000.

The bounds hold for a final layout. A level that has only reached placement
has no hold buffers or clock tree and fails them.

RTL freeze and outline
----------------------

The RTL is frozen from this revision on. Both benches pass at both levels, the
tile has a whole sign-off run, and the top places at +137 ps with no path that
asks for more pipelining. A change to the RTL now needs a reason from a report,
a review or a failing test, named in its commit.

The outline follows from the tile's abstract at 56% starting utilization
(39.744 x 84.0 um). A unit is 74.466 um wide (SRAM, feeder channel of 8.0 um,
tile) and 94.032 um tall, with channels of 9.99 um across and 10.03 um up, under
the 12 um limit:

===========================  ========================
item                         value
===========================  ========================
bounding box                 446.796 x 376.128 um
notch (northeast quarter)    223.398 x 188.064 um
area                         126,039 um2
===========================  ========================

The outline is fixed from here and never grows.

Power and scan
--------------

The supply is one domain, 0.7 V typical. A tile has M1 and M2 rails and M5
straps, which are its supply pins. The top adds M5 straps over the SRAMs, M6
straps that land on the tiles' M5 pins and an M8 and M9 mesh fed at the bump
points, VDD and VSS each on a 50 um grid, 25 um apart, with 16 um pads. The static
drop is shared as 0.5% in a tile and 2.5% from the bumps to the tile pins.

Every flop but the reset synchronizers' is a scan flop. A tile has one chain.
Top chains 0 to 15 each run through a share of the top's core flops and then
tile k's chain, and chain 16 holds the ring-domain flops alone, so no chain
mixes clocks. In the RTL the scan outputs are tied low until stitching.

950 MHz grade
-------------

The same block runs as a second speed grade at 950 MHz (1,052 ps at SS,
0.63 V, 100 C). One block then carries 16 x 0.889 x 0.95 = 13.51 Gsymbol/s,
so 18 blocks carry the 240 Gsymbol/s of 60 GBd dual-polarization traffic with
1.4% to spare, against 20 blocks at 850 MHz. The RTL, ``NUM_TILES``, the 20
SRAMs, the outline, pins, power grid, scan and every other target of this
plan stand unchanged. Shift mode stays at 100 MHz and ``ring_clk`` at
100 MHz. The grade builds with ``make GRADE=950`` into ``build/950`` from
its own constraints (``constraints/950``), settings (``flow/grade_950.mk``,
``flow/tile/grade_950.tcl``, ``flow/top/grade_950.tcl``) and sign-off
configurations (``signoff/950``), which add a goal of ``period_ns`` at most
1.052 to the locked limits.

Port budgets
~~~~~~~~~~~~

The top's port budgets are set by the neighbours' paths, so they stay in
absolute time: 470 ps on the sample stream, 590 ps on the decisions, 5 ns on
the ring and 5 ns on every port in shift mode. The crossings and the reset
pins keep a bound of one core period, now 1,052 ps.

The tile keeps the time inside that it has at 850 MHz, and the top gives up
the 124 ps of the shorter period:

=================  =======================  ==================================
tile port          budget outside           left inside the tile
=================  =======================  ==================================
inputs             626 ps after the edge    1,052 - 626 - 30 - 25 - 55 = 316 ps
outputs            676 ps before the edge   1,052 - 676 - 30 = 346 ps
=================  =======================  ==================================

On release 1.0's layouts timed at 1,052 ps (``runs/13-grade-950-start.rst``)
every class of top path into or out of a tile kept 139 ps or more at these
budgets, the tap broadcast 205 ps, so the tile's side needed no more time.

Loop budget
~~~~~~~~~~~

At SS the loop has 1,052 ps less 30 of uncertainty, about 50 of late derate,
25 of setup, 20 of skew and up to 76 of SLVT clock-to-output, about 850 ps of
logic and wire against 985 ps at 850 MHz. The tile is synthesized against the
grade's period, and synthesis and the repairs take SLVT cells where the paths
need them. The loop's registers stay SLVT.

Clock tree
~~~~~~~~~~

At 850 MHz the top's tree puts a mean of 572 ps of insertion delay before the
top's registers at SS (sign-off's figure), and up to 650 ps at an SRAM's clock
pin, through up to 24 LVT buffers with a buffer every 50 um. Launch and capture
branches of the long buses share only the first four stages, so the 5% derate
on the rest costs about 40 ps of a path, and on release 1.0's layout the write
bus into the overlap SRAMs missed
1,052 ps by 5 ps. The grade's tree is built for:

======================  =====================================================
item                    planned
======================  =====================================================
top buffers             SLVT ``BUFx4`` to ``BUFx16f``, one every 75 um, root
                        ``BUFx16f`` at the ``core_clk`` pin
top clock arrival       mean at most 420 ps at SS over the top's registers
                        (sign-off's ``clock_latency_ns``), against 572 ps at
                        850 MHz
top register skew       at most 60 ps at SS (sign-off's ``clock_skew_ns``),
                        against 64 ps at 850 MHz
tile tree               as at 850 MHz: the tile's own tree, clusters of 16
                        registers, about 145 ps at SS
tree skew bound         25 ps at each level's leaves, as at 850 MHz
clock-pin slew          60 ps at SS, as at 850 MHz
======================  =====================================================

SLVT buffers every 100 um left four tree pins over the slew limit, and LVT
buffers every 100 um eleven. The grade's top configuration holds the mean
arrival and the skew to these figures as goals. The tiles' clock pins sit as early before the
top's registers as the tiles' own trees are long, so the tiles' registers and
the top's are balanced as at 850 MHz.

Threshold mix
~~~~~~~~~~~~~

SLVT stays at most 35% of the cells at each level and over the block. The
loop's registers and the top's clock tree are SLVT by setting, and synthesis
and the repairs choose SLVT elsewhere by slack. ``make GRADE=950
check-targets`` holds the shares to the cap.

ECO 1: register map revision 02
-------------------------------

Revision 02 of the register map makes SAT_COUNT saturate at 0xFFFF and hold
there until the core reset, and sets the version byte of ID to 02
(``interface.rst``). BLOCKS keeps wrapping. No port, register, field, timing or
handshake changes. The change is made as an ECO on the signed-off routed top
of each grade, and the frozen design is left exactly as it is, so that
``make`` and ``make GRADE=950`` still rebuild release 1.0 and the grade with
their recorded figures.

Rule
~~~~

- The RTL, model and bench changes are patches in ``eco/eco1/``, which make
  applies to a copy of the sources in ``build/eco1/src`` (``build/950/eco1/src``
  for the grade). The copy is synthesized with the frozen synthesis script and
  settings, and with the grade's own constraints.
- ``scripts/eco_cones.py`` compares the patched netlist with the routed one.
  Both are simulated on the same 65,536 random patterns of their registers,
  input ports and macro outputs. A register whose data input has another
  signature is a changed one, and its fan-in cone is copied gate by gate from
  the patched netlist back to nets that the routed netlist already has. Those
  nets are reused, the nearest first, once the SMT solver has proved each one
  equal; equal signatures alone once hid a difference. The gates that fed
  only the old cones are swept.
- The layout stage (``eco/eco1/layout.tcl``) edits ``build/msd_top/final.odb``
  and writes into ``build/eco1/msd_top``. Every start cell is locked while the
  new cells are legalized next to their loads in region W. Only the touched
  nets lose their wires and are routed again. A timing miss is repaired on
  the new cells and the touched nets alone, with every other cell and net
  held. The top's final stage and the GDS stream follow as released.
- The base has no spare cells, so this is an all-layer ECO. New cells take
  free sites, and their wires change the signal metals M2 to M7 locally. The
  fill is placed again around them. The power grid (M8, M9 and their vias),
  the pins, the outline, the clock tree and every start cell's place stay as
  released. The tile is not touched.
- Each grade's ECO has its own sign-off configuration
  (``signoff/eco1/msd_top.toml`` and ``signoff/950/eco1/msd_top.toml``) with
  the same locked limits, a ``[frozen]`` table on the released DEF, and its
  own targets.

What it touches
~~~~~~~~~~~~~~~

The synthesis diff finds 18 of the 7,901 registers of the top with a new
next state: the 16 bits of ``u_lms.st_sat_count`` and bits 1:0 of
``u_ring_station.ring_out_data``, which carries the ID's low byte onto the
ring. The ID constant itself is no register, so it changes only the ring
output's read multiplexer.

=====================================  ================  ================
item (patch report)                    850 MHz           950 MHz
=====================================  ================  ================
changed registers                      18                18
cells copied from the patched netlist  76                128
inverters for reused nets              17                26
cells added, the estimate              93                154
cells swept                            63                95
new nets                               93                156
routed nets that gain or lose pins     169               203
routed nets that go with swept cells   63                95
nets rerouted, the estimate            325               454
=====================================  ================  ================

The two grades' netlists differ because each was synthesized against its own
period, so their cones differ too.

Estimate and targets
~~~~~~~~~~~~~~~~~~~~

The estimates come from the patch report, before layout. The ECO's own
targets in its sign-off configuration are:

=================  ====================================  ==========  ==========
figure             bound                                 850 MHz     950 MHz
=================  ====================================  ==========  ==========
``cells_moved``    0                                     0           0
``cells_added``    twice the cells added                 186         308
``nets_rerouted``  twice the nets rerouted                650         908
=================  ====================================  ==========  ==========

The router may also reroute neighbours of the touched nets, which the bound
on ``nets_rerouted`` leaves room for.

Tests
~~~~~

The top bench reads ID after reset and at the end of each run, so its
patched copy expects 0x4D534402. A wrap of SAT_COUNT takes about 2.4 million
cycles of full traffic, so the saturation is tested at the LMS unit by
``eco/eco1/tests/sat_count_tb.sv``: it sends one gradient a cycle so that
every update clips, runs the count 400 clips past 0xFFFF, checks that
unclipped and frozen updates leave it at 0xFFFF, and checks that a core reset
in mid-traffic clears it. It stands in the ECO configurations as an extra
bench, so the mutants of the new logic meet it. The model's patched copy has
a test of its own for the saturation.

Base B and metal-only fixes
---------------------------

Base B is the 850 MHz design on register map revision 02, laid out again at
both levels with spare cells, so that a fix after the next base tape-out can
change metal and vias alone. It keeps the outline, floorplan, pins,
constraints, settings and targets of release 1.0. The 950 MHz grade stays on
the release 1.x base (base A).

Sources of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~

The files under ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay those of
revision 01, so that releases 1.0 to 1.2 rebuild from main with their
recorded figures. Each later revision is a copy in the build folder with
patches applied in order:

========  =============================  ===================================
revision  sources                        built by
========  =============================  ===================================
01        the files as committed         ``make``, ``make GRADE=950``
02        01 with ``eco/eco1/*.patch``   ECO 1 (``build/eco1/src``) and base
                                         B (``build/b/src``)
03        02 with ``eco/eco2/*.patch``   ECO 2 (``build/b/eco2/src``)
03        03 with ``eco/eco3/*.patch``   ECO 3 on base B (``build/b/eco3/src``)
02        02 with ``eco/eco3/*.patch``   ECO 3 at 950 MHz
                                         (``build/950/eco3/src``)
========  =============================  ===================================

We keep patches rather than a second source tree because ECO 1's patches are
already signed off on both grades, and a tree of its own for base B would
have to be kept equal to them by hand. ``make BASE=b check-b-sources``
rebuilds ECO 1's copy and requires base B's RTL and model to be byte for
byte equal to it, which is the proof that base B is revision 02 as ECO 1
builds it.

Spare cells
~~~~~~~~~~~

Every cluster holds one mix of 17 spares and a tie cell:

====================  =====  =============================================
cell                  count  for
====================  =====  =============================================
INVx2                 2      polarity, a multiplexer's select
BUFx4                 1      a long new wire or a net's new fanout
NAND2x1, NOR2x1       2, 2   decodes and enables, any function in two levels
AND2x2, OR2x2         2, 1   gating a register's next state, an enable
AOI21x1, OAI21x1      1, 1   a hold or load term of a register
AOI22x1               1      a two-way select, inverted
AO22x1                1      with an inverter, the two-input multiplexer that
                             the kit lacks
XOR2x1, XNOR2x1       1, 1   a counter's sum bit, a compare bit
SDFHx1                1      a pipeline stage or a new state bit
TIELOx1               1      holds the cluster's inputs low
====================  =====  =============================================

The mix comes from ECO 1's cones and from the fixes that this design is most
likely to need. ECO 1 copied 76 gates and 17 inverters: a quarter of them
inverters, about a third AND-type gates (AND2 to AND5) and most of the rest
AND-OR and OR-AND gates of two and three levels, which NAND2, NOR2, AND2 and
the AOI/OAI cells rebuild. A counter's fix takes XOR or XNOR and AND gates, a
compare XNOR gates and a NAND/NOR tree, a read multiplexer AO22 or AOI22
with an inverter, and a pipeline stage a flop and a buffer. A cluster is
2.1 um2.

Each level is covered by one rule, the same at both levels and blind to any
fix: the core's bounding box is cut into the fewest columns and rows no wider
than the level's pitch, and one cluster stands at the centre of each cell of
that lattice. A centre on a macro or off the rows moves to the nearest free
place within half a pitch (outside a 2 um halo of every macro), and a cluster
that would stand within half a pitch of an earlier one is left out. A cluster
joins the group of the region it stands in, so that legalization keeps it
together. The clusters are placed after the timing-driven global placement and
before repair and legalization (``flow/spares.tcl``).

=============================  =================  ====================
figure                         tile               top
=============================  =================  ====================
lattice pitch                  18 um              47 um
lattice                        3 x 5              10 x 8
clusters                       15                 64 (62 moved, 16 left out)
spares and tie cells           270                1,152
share of the placed cells      1.86%              2.79%
worst register to a cluster    14.5 um            47.4 um
target                         20 um, 1% to 3%    50 um, 1% to 3%
=============================  =================  ====================

The pitches follow from the reach: with a lattice cell of p by p, a point is
at most p from its centre (Manhattan), and legalization spreads a cluster by
about 2 um. The tile's 18 um leaves 5 um to its 20 um target. At the top the
moved centres make the bound looser: in a trial of the rule on the release's
routed top, 50 um gave 48.0 um and 55 um gave 51.3 um, so 47 um was taken to
leave room for legalization. The tile's
starting utilization stays 56% on the design's own cells, and its spares add
0.96 points (31.5 um2 of 3,269 um2). Every cell figure in the reports counts
the spares apart from the design's cells, so the comparison with the size
estimates is unchanged. The figures above are base B's routed layouts
(``make BASE=b check-spares``); at placement the top's share reads 3.30%,
since the tree and the hold buffers are not yet in.

Every input of a spare is on its cluster's tie net, the flop's D, SI and SE
too, and every output is open. The gates, tie cells and tie nets are
dont_touch, so no repair sizes, buffers or removes them. The flops are left
free because the tree builder stops at a dont_touch sink. A spare flop is
clocked from the core clock's port net before the tree is built, so that the
tree reaches it and a fix that uses it changes no clock net. It stays out of
the scan chains: a chain through an unused spare would shift a bit that
captures a constant, and a fix that needs a new register is rarer in this
design than one of combinational logic (ECO 1 and ECO 2 add none). A used
spare flop is therefore not scanned, which a fix that takes one must list.
The ring domain has no spare flop of its own clock, so a new ring-side state
bit would need a base change.

ECO 2: register map revision 03
-------------------------------

While CTRL bit 1 (LMS freeze) is set, SAT_COUNT reads 0, and once the freeze
is cleared it counts clipped updates from 0 again, so that firmware can
re-arm the clipping alarm without a core reset. ID reads 0x4D534403. The
clear follows the configuration's freeze (``u_scheduler.freeze_q``, the LMS
unit's ``block_freeze``), not each block's, which takes effect only 18 blocks
later at the block's own update: with the configuration's freeze the bound on
the read that ``doc/interface.rst`` gives is set by the two handshakes alone.
No port, register, flop or crossing is added.

Rule
~~~~

- Base B's RTL and scripts stay as they are. The RTL, model and bench changes
  are patches in ``eco/eco2/`` applied to a copy of base B's sources. The
  patched RTL is synthesized with base B's settings, and that netlist is the
  one the ECO's layout is proved equal to.
- The fix is a rectification at the data inputs of the registers that change
  (``eco/eco2/patch.v``, bound to base B's netlist by
  ``eco/eco2/patch.json``): each bit of ``u_lms.st_sat_count`` takes its old
  next state AND the inverted freeze, and bit 0 of
  ``u_ring_station.ring_out_data`` takes its old next state OR a decode of
  byte 3 of a read frame of address 0x00.
- The rectification is synthesized onto the spare mix alone
  (``scripts/eco_spares.py`` then maps it). A patch net whose function a
  routed net of the base has below M6 is taken from the base, each candidate
  proved equal by the SMT solver. A rectification whose data net runs above
  M5 moves behind the buffer or inverter that drives it. A clear that only
  ANDs a register's old next state moves onto a buffered input of the
  register's last gate whose 0 (or 1) forces that gate's output to 0, so that
  registers on one reset net share a gate. A register output may be taken
  from any buffer or inverter of its tree below M6, with a spare inverter for
  the other polarity and a spare buffer for six or more patch pins.
- Each gate takes the nearest free spare of its own cell on base B's routed
  top: first the gates at the registers' data inputs, the register with the
  least setup slack in the base first, then the others, the gate nearest a
  spare first. Before layout the patched netlist is simulated against the
  new netlist from the same random states at every register, clock gate and
  macro input, and sign-off's equivalence check is the proof.
- No cell is added, removed or moved. Only the spares' inputs and outputs and
  the registers' data pins are rewired, and only the nets that gain or lose a
  pin are routed again.
- Only metal and vias change: the changed nets are routed on M2 to M5 (M1 at
  the pins), with every other net's wires held as fixed shapes, and V5, M6,
  V6, M7, V7, M8, V8 and M9 stay as in base B. The tile is not touched.

Estimate and targets
~~~~~~~~~~~~~~~~~~~~

The rectification synthesizes to 30 gates (25 AND2, 3 NOR2, 1 NAND2, 1 OR2):
16 for SAT_COUNT and 14 for the ID bit. The first patch report, on base B's
placed top and before any layout run, counted 75 nets that are new, gain or
lose a pin, or are tie nets that lose one, and the bound on
``nets_rerouted`` is twice that. The review's findings then changed the rule
(design review, S1 and S9) before the ECO's layout was signed off:

- Two nets of the ID decode are the base's own (the address decode and byte 3
  of a read), so 11 of the 14 ID gates go.
- The ring output's data net runs on M6 and M7 in base B, so its
  rectification moves behind the inverter that drives it, with a spare
  inverter on each side.
- The clear of 7 of the 16 count bits moves onto the buffered reset nets of
  their last gates (one AND2 and one OR2 with an inverter), and the freeze is
  taken from a net below M6 of the freeze flop's tree, through a spare
  inverter and buffer.

The patch then uses 20 spares (11 AND2, 5 INVx2, 2 OR2, 1 NOR2, 1 BUFx4) and
touches 43 nets.

=================  ========================  ========
figure             bound                     value
=================  ========================  ========
``cells_added``    0                         0
``cells_moved``    0                         0
``nets_rerouted``  twice the first 75        150
=================  ========================  ========

ECO 3: MU resets to 19
----------------------

MU's reset value goes from 16 to 19, the step that LMS tap update derives, in
the revision that each grade's chip takes: revision 03 on base B at 850 MHz
and revision 02 at 950 MHz. ID stays as it is, and no other register, port or
timing changes.

Rule
~~~~

- The RTL, model and bench changes are patches in ``eco/eco3/``, applied to
  the copy of the revision below (ECO 2's on base B, ECO 1's at 950 MHz). The
  copy's cases are generated again from the patched model. The two bench
  tests that run blocks on the defaults (``ring_reset`` after its reset,
  ``reset_min`` and ``late_config`` before any write) read cases that carry
  the step of 19 (``top_ring_reset_mu19``, ``top_workload_mu19``).
- Only MU bits 1:0 change, in the ring registers (``config_ring``) and in the
  core's copy (``config_core``). Each takes its old next state ORed with its
  domain's synchronized reset (``u_ring_reset``, ``u_core_reset``).
- On base B the fix is metal-only, as ECO 2's: the rectification
  (``eco/eco3/patch.v``, bound by ``eco/eco3/patch.json``) is synthesized onto
  the spare mix, mapped onto spares that ECO 2 left free, and laid out by
  ECO 2's edit, held route and eco stage on revision 03's routed top. The
  data nets of three of the four registers run on M6 or M7 in revision 03,
  so the changed nets are routed on M2 to M7, and V7, M8, V8 and M9 stay as
  in revision 03. No cell is added, removed or moved.
- At 950 MHz base A has no spares, so the fix is all-layer, as ECO 1's: the
  changed registers' cones are copied from the patched netlist onto ECO 1's
  routed top, the new cells go into free sites next to their loads, the
  gates that fed only the old cones are swept, and V7 to M9 stay.

Estimate and targets
~~~~~~~~~~~~~~~~~~~~

The bounds are twice the patch reports' estimates, as for ECO 1 and ECO 2.

=================  ========================  ========  ========
figure             bound                     base B    950 MHz
=================  ========================  ========  ========
``cells_added``    0 on base B, else twice   0         16 (8)
``cells_moved``    0                         0         0
``nets_rerouted``  twice the estimate        28 (14)   78 (39)
=================  ========================  ========  ========

The estimate is in parentheses.

Tests
~~~~~

- ``tests/default_mu_msd_top_tb.sv`` runs the top at its register defaults,
  with no ring frame, on a channel with a gain of 1.05 and a post-cursor of
  8, and on one with a gain of 1.0 and a post-cursor of 4. It compares the
  decisions of blocks 300 to 699 with the symbols sent. ``make
  check-default-mu`` requires ECO 3's copy to pass and the revision below to
  fail on wrong symbols, at each grade's period.
- The patched top bench expects MU to read 0x13 after each reset. Each of
  five one-line mutants of the changed line fails its ``ring_reset`` test
  (``make BASE=b check-eco3-mutants``).
