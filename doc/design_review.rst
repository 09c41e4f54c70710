Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases
through it. Each finding below holds for the plan as it was then, and the fix is
now part of ``plan.rst``. The last column names the test or run that covers it,
and its state on the current design.

First review
------------

====  ==================================================  ========  ==============================================  ==============================================
id    failing case                                        severity  fix                                             covered by
====  ==================================================  ========  ==============================================  ==============================================
R1    Word 512 is word 0 of block 16 and word 32 of       serious   The bus carries the offset; each feeder forms   top bench ``boundaries`` (blocks 0 to 40);
      block 15; one bus address puts a copy in the                  its own address from its slot bit.              model test of shared words
      wrong place and 32 decisions per block go wrong.
R2    The start waits for a round trip to a far feeder,   serious   Starts are decided 16 cycles ahead, at the      top bench ``workload`` figure; tile bench
      4 to 6 idle cycles a block, 0.880 or less.                    feeder's last read of block b-N.                ``back_to_back``
R3    Clock gates closed in reset keep the synchronous    serious   Every gate's enable is ORed with the reset.     four-state run after reset; gate-level runs
      reset from their flops; valids are X after reset.                                                             from random starts (sign-off gatesim)
R4    A tap write after a long pause lands before the     serious   Next taps are written only after the tile has   top bench ``pause``
      tile has taken ``smp_first`` of its current block.            taken ``smp_first`` of its current block.
R5    A core reset alone clears the core's copy of the    serious   The configuration lives in the ring domain and  top bench ``core_reset``
      configuration, and ring writes in reset are lost.             is sent in full after a core reset.
R6    ``smp_ready`` is still high at the first edge after  serious   ``smp_ready`` is ANDed with the synchronized      top bench ``reset_phase``
      the reset falls, and a beat is counted but lost.              reset (now clocked, see S2).
R7    The kit's SRAM models OR a write into the old       serious   Own macro models, named in the sign-off macro   SRAM model bench; model test of slot reuse;
      word, so benches fail at the first slot reuse.                entries.                                        every bench run
R8    Region S at 1.7 W/mm2 reads about 2.85% of drop     serious   Sources are points under each pad; 0.5% tile    sign-off ir at both levels; own check of the
      with one source point per bump.                               and 2.5% top; a reorder stack may move to W.    summed drop
R9    A 20-bit gradient wraps at a 15% tap error.         moderate  26-bit accumulators and ports.                  tile bench ``tap_error``; model test
R10   The error used ref(d[n], d[n-1]), nonzero at the    moderate  One definition, e[n] = z[n] - ref(d[n-1],       model test on a noise-free channel
      ideal taps, so the taps drift.                                d[n]).
R11   The gradient stage used the next block's refs for   moderate  The gradient stage keeps its own refs.          top bench ``target_change``
      the last symbols of a block.
R12   The loop budget took 50 ps of clock to output,      moderate  The 432 loop registers are SLVT.                placed timing of the tile, loop paths
      against 73 to 94 ps for LVT ``SDFHx1``.
R13   Region S is 120 um from the tiles' centroid and     moderate  Figures corrected; the tap write fits one       placed timing of the top, tap write paths
      530 um from the farthest tile pin.                            cycle.
====  ==================================================  ========  ==============================================  ==============================================

Second review
-------------

====  ==================================================  ========  ==============================================  ==============================================
id    failing case                                        severity  fix                                             covered by
====  ==================================================  ========  ==============================================  ==============================================
S1    With equal path metrics and one previous symbol     serious   At sample 0 the loop loads PM 0, 256, 256, 256, model test of the first step; tile benches
      at a block's start, every slot offers the same                a fixed previous symbol 0, and y[-1] = 0.       (the model carries the rule)
      four sums and the tile follows one path.
S2    A reset that asserts at once drops a beat that      serious   Both edges of each reset pass two flops in      top bench ``reset_phase`` and ``reset_min``
      the equalizer counts, and moves ``smp_ready`` in              each domain; logic and port gating take the
      the equalizer's setup window.                                 clocked reset alike.
S3    Blocks starting on successive cycles after a late   serious   Starts at least 8 cycles apart, gradient paths  top bench late configuration case
      configuration can bring two gradients to the LMS              of equal depth, a holding register per tile.
      at once; one is lost and the detector hangs.
S4    A late first configuration lets a feeder read       serious   Every start, from idle too, is decided 16       top bench late configuration case; RTL
      meet a write already on the pipelined bus.                    cycles ahead; the splitter leaves that bus      assertion that a read and a write never meet
                                                                    cycle empty.
S5    A ring frame has no defined start, so a reset in    serious   A frame is seven consecutive valid bytes with   top bench ``ring``
      mid-frame misaligns a station for good.                       idle before and after; fragments are ignored.
====  ==================================================  ========  ==============================================  ==============================================
