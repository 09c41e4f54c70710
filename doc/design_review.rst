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
     - sign-off ir (tile 0.15%); ``check-targets`` sums both levels; the top's figure is listed under Status in the README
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
