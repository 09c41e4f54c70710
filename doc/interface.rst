Galley-MSD interfaces
=====================

The top ``msd_top`` and the tile ``msd_tile`` are hardened separately. All times
are against the mean clock arrival at the registers.

Top ports
---------

==================  ===  =====  ==============  ====================================
port                dir  width  edge            meaning
==================  ===  =====  ==============  ====================================
``core_clk``        in   1      west            core clock, 1,176 ps
``core_rst_n``      in   1      west            core reset, active low, asynchronous
``smp_valid``       in   1      west            a beat is offered
``smp_ready``       out  1      west            the beat is taken at this edge
``smp_data``        in   128    west            16 samples, lane 0 (bits 7:0) earliest
``dec_valid``       out  1      south           decision beat valid, never stalled
``dec_data``        out  32     south           16 decisions, lane 0 (bits 1:0) earliest
``ring_clk``        in   1      south, west     ring clock, 10 ns, asynchronous
``ring_rst_n``      in   1      south, west     ring reset, active low, asynchronous
``ring_in_valid``   in   1      south, west     byte from the previous station
``ring_in_data``    in   8      south, west
``ring_out_valid``  out  1      south, west     byte to the next station
``ring_out_data``   out  8      south, west
``ring_id``         in   5      south, west     station number, a static strap
``scan_en``         in   1      south, west     scan shift enable
``scan_in``         in   17     south, west     chains 0 to 16
``scan_out``        out  17     south, west
==================  ===  =====  ==============  ====================================

A beat transfers when ``smp_valid`` and ``smp_ready`` are high at a ``core_clk``
edge. ``smp_valid`` may drop and rise at any edge, and ``smp_data`` is read only
in a transfer. ``smp_ready`` may drop at any edge. Decision k of the stream
(from 0 after the core reset) is for stream sample k+32.

Around a reset the ports follow these rules, with the edges of the port's own
clock counted strictly after the reset pin changes:

- ``smp_ready`` is low at every ``core_clk`` edge from the third after
  ``core_rst_n`` falls to the third after it rises. A beat taken at the first
  two edges after the fall is lost with the reset, and the first beat taken
  after the reset is word 0.
- ``dec_valid`` is low at every ``core_clk`` edge from the fourth after
  ``core_rst_n`` falls until the first beat of the first block after the
  reset.
- ``ring_out_valid`` is low at every ``ring_clk`` edge from the fourth after
  ``ring_rst_n`` falls to the fourth after it rises. Bytes that leave at the
  first three edges after the fall are forwarded and answered as usual, and
  the bytes behind them are lost. A byte that enters at the third edge after
  the rise or later leaves two cycles later, as usual.

Budgets: ``smp_*`` 470 ps outside (inputs and outputs), ``dec_*`` 590 ps, ``ring_*``
5 ns, every port 5 ns in shift mode. Minimum delays are 0.

Tile ports
----------

=================  ===  =====  ================================================
port               dir  width  meaning
=================  ===  =====  ================================================
``core_clk``       in   1      clock
``core_rst_n``     in   1      synchronous reset from the top's synchronizer
``smp_valid``      in   1      a sample this cycle
``smp_first``      in   1      the sample is sample 0 of a block
``smp_data``       in   8      the sample, signed
``tap_load``       in   1      write the next taps
``tap_h0``         in   10     next tap h0, signed
``tap_h1``         in   10     next tap h1, signed
``cfg_t0``         in   8      target main level, signed
``cfg_t1``         in   8      target post level, signed
``cfg_bm_shift``   in   3      branch metric shift
``dec_valid``      out  1      a decision this cycle
``dec_data``       out  2      the decided symbol, 0 to 3
``dec_last``       out  1      the block's last decision (sample 543)
``grad_valid``     out  1      the block's gradient, one cycle
``grad_h0``        out  26     G0, signed
``grad_h1``        out  26     G1, signed
``scan_en``        in   1      scan shift enable, also the clock gates' test enable
``scan_in``        in   1      chain input
``scan_out``       out  1      chain output
=================  ===  =====  ================================================

The tile's inputs go straight into flops and its outputs come straight from
flops. Inputs have 750 ps outside and outputs 800 ps. ``cfg_*`` are read only in
the cycle of ``smp_first``, and ``tap_h0`` and ``tap_h1`` only with ``tap_load``.

Registers
---------

The registers are 32 bits wide on 8-bit addresses. Unlisted addresses read 0
and ignore writes. Reserved bits read 0.

========  ==============  ====  ==========  ========================================
address   name            type  default     fields
========  ==============  ====  ==========  ========================================
0x00      ID              RO    see below   design and version
0x04      CTRL            RW    0x00000001  0 enable, 1 LMS freeze
0x08      TAP_INIT        RW    0x00000100  9:0 h0, 25:16 h1 (signed)
0x0C      TARGET          RW    0x00020820  7:0 t0, 15:8 t1 (signed), 18:16 BM shift
0x10      MU              RW    0x00000013  4:0 LMS step, 0 to 25 (larger reads 25)
0x14      BLOCKS          RO    0           15:0 blocks started, 31:16 CFG_BLOCK
0x18      TAPS            RO    0x00000100  9:0 h0, 25:16 h1 of the last started block
0x1C      SAT_COUNT       RO    0           15:0 tap updates that clipped, see below
========  ==============  ====  ==========  ========================================

The defaults give t0 = 32, t1 = 8 and a shift of 2, so a reset design with
h0 = 1.0 decides a clean channel without any write. BLOCKS and CFG_BLOCK wrap
at 16 bits. All counters clear with the core reset.

The RO status reads the last report that the ring side has taken from the
core. While the core runs, that report is at most 12 ``ring_clk`` and 8
``core_clk`` cycles old, which is less than 13 ``ring_clk`` cycles (130 ns).
That is the report in flight (8 ring and 8 core cycles) and the next report
taken (4 ring cycles), as in the SAT_COUNT table below. While the core is in
reset, the status reads the last report taken before the reset reached the
ring domain, until the first report after it.

Three revisions of the register map are built. They differ only in ID and in
what SAT_COUNT does at its end and under the LMS freeze. MU resets to 0x13 in
the builds that the chip takes, revision 03 with ECO 3 at 850 MHz and revision
02 with ECO 3 at 950 MHz. Every build without ECO 3 resets MU to 0x10, a step
at which the LMS diverges on a channel a few percent off the default target
(Galley-MSD implementation plan, LMS tap update). ECO 3 leaves ID as it is, so
MU's value after a reset tells the two apart.

========  ==================================  ==========  ==================================  ==========================
revision  built as                            ID          SAT_COUNT after 0xFFFF clips        SAT_COUNT under CTRL bit 1
========  ==================================  ==========  ==================================  ==========================
01        release 1.0 and the 950 MHz grade   0x4D534401  wraps to 0 and counts on            counts on
02        ECO 1 on either grade's top, base   0x4D534402  holds 0xFFFF until the core reset   counts on
          B, and ECO 3 on ECO 1 at 950 MHz
03        ECO 2 on base B's top, and ECO 3    0x4D534403  holds 0xFFFF until the core reset   reads 0, counts again
          on ECO 2                                                                            from 0 once cleared
========  ==================================  ==========  ==================================  ==========================

In revisions 02 and 03 a SAT_COUNT of 0xFFFF means that at least 65,535
updates clipped since the core reset (or, in 03, since the LMS freeze was last
cleared), and software reads it as a clipping alarm. The byte at bits 7:0 of
ID tells the revisions apart. Every other register, field, port, frame and
timing is the same in all three, but for MU's reset value.

Revision 03 clears the count from the configuration's freeze and not from
each block's. The core's copy of CTRL bit 1 loads when the handshake delivers
a set, and the scheduler's freeze register (``u_scheduler.freeze_q``, the LMS
unit's ``block_freeze``) follows it in the next core cycle, with or without a
block start. Each block's own freeze takes effect only at that block's update,
which lands about 650 core cycles (77 ring cycles) after its start decision. The count
follows one rule, by the cycle in which an update lands:

- While the freeze register is set, SAT_COUNT is held at 0 in every core
  cycle, and no update counts. An update that clips in the cycle that the
  freeze takes effect is not counted: the clear wins.
- An update that lands while the freeze register is clear counts if it
  clips, whenever its block was decided, up to 0xFFFF as in revision 02.
  Frozen blocks keep their taps and never clip.

Firmware re-arms the clipping alarm without a core reset by setting CTRL bit
1, waiting until SAT_COUNT reads 0, and clearing the bit again. The read of 0
shows that the set has reached the core, since a clear written while the set
is still in its handshake merges with it, and the core then never sees the
freeze. Updates of blocks decided before the freeze that land after the clear
are counted. To count only blocks decided after the clear, the freeze must
stay set for at least 100 ring cycles, which covers the time from a block's
start decision to its update. A status read takes the whole report at once, so the
16 bits of SAT_COUNT never tear.

A SAT_COUNT read frame whose first byte enters ``ring_in_data`` 14 or more
``ring_clk`` cycles after the last byte of a CTRL write that sets bit 1 reads
0, as long as no earlier write's handshake is still in flight. These are upper
bounds: they allow one cycle more than the two of each two-flop synchronizer
for a metastable first stage, at a 10 ns ring clock and a 1.176 ns core
clock, and round the core cycles up to whole ring cycles:

======================================================  ==============
step, from the write frame's last byte                  at most
======================================================  ==============
the station's write strobe and the ring-side register   3 ring cycles
the request's rise                                      1 ring cycle
request into the core, take, freeze register, count 0   6 core cycles
the status report in flight when the count cleared      8 ring + 8 core
the next report taken in the ring domain                4 ring cycles
======================================================  ==============

That is 16 ring cycles and 14 core cycles (16.5 ns), or 18 ring cycles in all,
by which the ring-side report holds 0. A read frame takes the report while its
byte 3 passes the station, four cycles after its first byte enters, which
gives the 14. Behind an earlier write whose handshake is in flight, the set
waits for that handshake to end, at most 7 ring and 8 core cycles more, which
makes 23. A simulation of the top reads 0 from a gap of 9 ring cycles on in
every trial, and from 7 in some.

Ring frames
-----------

=====  ===========================================
byte   contents
=====  ===========================================
0      station number (bits 4:0, bits 7:5 zero)
1      command: 0x01 read, 0x02 write; bit 7 set by the station that answers
2      register address
3..6   data bits 7:0, 15:8, 23:16, 31:24
=====  ===========================================

A frame is seven consecutive valid bytes with at least one idle cycle before and
after. Every byte leaves ``ring_out_*`` two ``ring_clk`` cycles after it enters.
``ring_out_data`` is meaningful only with ``ring_out_valid``. A fragment is never
written to a register, but one that starts like a frame for this station is
answered in place as far as it runs.

Where requests meet
-------------------

==============================================  ==================================================
case                                            outcome
==============================================  ==================================================
word 32j+i (i < 4), two copies                  both written in one beat: block j at offset i,
                                                block j-1 at offset 32+i
feeder read and splitter write on one SRAM      never meet: the splitter leaves that bus cycle
                                                empty, from the read schedule it was sent
splitter write into a slot still being read     never: ``smp_ready`` stays low until the slot's
                                                old block is read out
reorder read and collector write on one bank    the read wins, the write waits a cycle
two tiles' words for one bank in one cycle      the lower tile number is written first
ring write and the core's copy                  the ring side resends the whole set; the core
                                                takes it at its next block start decision,
                                                whole, so no block sees a mix
configuration change and a block start          the block gets the copy current at its start
                                                decision; CFG_BLOCK names the first block
                                                with the new copy; which block it is is free
``tap_load`` and ``smp_first`` in one cycle     active taps take the old next taps; the write
                                                lands in the next-taps register
two gradients at the LMS in one cycle           cannot happen (starts 8 cycles apart, equal
                                                paths); each tile's gradient has its own
                                                holding register, taken in block order
ring frame and a register read of a status      the frame reads the last report taken
report arriving in the same cycle
ring write and a core-side status report        independent registers, order free
core reset and a ring write in flight           the write lands in the ring registers and is
                                                sent with the full set after the core reset
==============================================  ==================================================

Internal interface between the ring domain and the core
-------------------------------------------------------

``control_regs`` gives the core, in the core domain:

=================  =====  ============================================
signal             width  meaning
=================  =====  ============================================
``cfg_valid``      1      a full set has arrived since the core reset
``cfg_enable``     1      CTRL bit 0
``cfg_freeze``     1      CTRL bit 1
``cfg_tap_h0``     10     TAP_INIT h0
``cfg_tap_h1``     10     TAP_INIT h1
``cfg_t0``         8      TARGET t0
``cfg_t1``         8      TARGET t1
``cfg_bm_shift``   3      TARGET shift
``cfg_mu``         5      MU, clipped to 25
=================  =====  ============================================

and takes from the core ``st_blocks`` (16), ``st_cfg_block`` (16), ``st_tap_h0``
(10), ``st_tap_h1`` (10) and ``st_sat_count`` (16). The set changes only at the
cycle the handshake delivers it, whole.
