Closure and the clean sign-off run
==================================

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` once from a fresh
clone of commit ``bf0b476`` into an empty build folder. It rebuilt both levels
to GDS, ran the whole sign-off of each level and then ``make checks``. It took
59 minutes.

.. code-block:: text

   SIGNOFF PASS msd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PORT CLOCKS PASS: 144 items
   FAIL  cells_msd_top_hold_buffers 9953 placed, planned 1700 to 8000
   TARGETS FAIL: cells_msd_top_hold_buffers
   CHECKS FAIL: check-targets

The reset, scan shift, flat timing and port-register clock checks pass. The
targets check fails on one item, the top's hold buffers (``signoff/pending``).

Flat hold at the fast corner
----------------------------

Flat timing with all 16 tiles missed hold at FF by 3.9 ps on ``smp_data``
into ``u_splitter.data_q``. The port budgets count from the register nearest
the mean clock arrival, and two views moved that reference:

- The flow timed all four scenes in one session, so the constraints chose the
  register nearest the mean at both corners together. At FF it arrived
  304.9 ps against 289.8 ps for the register that a session of FF alone
  chooses, so the flow read hold on the sample inputs 15 ps better than
  sign-off (+15.7 ps against +0.6 ps on ``smp_data[57]`` of the same layout).
- The flat view's mean counts the tiles' registers and lies 6.4 ps before the
  top's own at FF on the layouts of commit ``6e94ae4``.

From the route on, each scene now reads its constraints as resolved on the
built tree in a session of its corner alone (``flow/references.tcl``). The
hold margin is 20 ps at the top and 15 ps in the tile. The flat script's
reference is unchanged.

ECO setup cost
--------------

The routed ECO had taken setup at SS from +230 ps to +28 ps. Two causes were
found on the routed databases:

- The scan enable is held by case analysis in every mode, and the estimator
  gives such a net no wire (``net755``: 0.00 fF of wire placed, 35.75 fF
  extracted). Its tree therefore never met the slew limit, and the routed
  design broke it at 16 ``SE`` pins of ``u_lms`` by up to 99 ps. The design
  repair now runs with the enable free, and the routed design of this run
  breaks no limit.
- The routed repair's own design repair buffers long nets and nets into or
  over macros against targets tighter than the libraries' limits. With no
  limit broken it still buffered 591 nets, and setup went from +97 ps to
  +57 ps. It now runs only where a limit is broken.

============================  ===============  =============
top, func SS setup, ps        before (10 ps)   this run
============================  ===============  =============
routed, before the ECO        +229.9           +97.2
after the ECO                 +27.9            +96.9
sign-off                      +44.8            +97.3
============================  ===============  =============

The routed setup before the ECO is lower than before because the 20 ps hold
margin adds delay cells on the write bus into the overlap SRAMs, whose worst
setup path now carries 137 ps of them.

Figures
-------

===================  ===========================  ===================
figure               before (``10-signoff-top``)  clean run
===================  ===========================  ===================
tile setup SS        +92.2 ps                     +91.8 ps
tile hold FF         +10.0 ps                     +14.7 ps
top setup SS         +44.8 ps                     +97.3 ps
top hold FF          +2.7 ps                      +19.1 ps
flat setup SS        +45.0 ps                     +91.7 ps
flat hold FF         -3.9 ps                      +13.7 ps
tile placed cells    13,729                       14,363
top placed cells     40,337                       45,106
top power (TT)       205.6 mW                     207.3 mW (estimate)
IR drop, tile + top  0.134% + 0.930%              0.138% + 0.926%
DRC                  0                            0
===================  ===========================  ===================

Port-register clocks at FF (``make check-clocks``): the 129 sample-input
registers lie 3.3 to 8.7 ps after the flat mean, and the flat view moves every
core-clock group of the top by +5.0 ps; each tile's port registers move by at
most 3.8 ps (``u_tile_10``).

Landing check
-------------

A clean-clone trial of commit ``923a2d1`` (``.ci/run`` with an empty HOME)
passed in 21.2 minutes. It built in its own new folder and removed it at the
end. An earlier trial failed at exit, because its clean-up removed ``build/``
where it was a folder left by a stopped trial; the clean-up now removes only
its own link.

Not run or not checked
----------------------

- ``make handoff`` was first started on the clean build and stopped: the
  stamps named the tile's views themselves once they existed, so the second
  make call rebuilt the top from synthesis. The stamps now follow
  ``views.txt``, which holds the views' checksums, and a second call on the
  lead build ran nothing. ``make handoff`` at commit ``923a2d1`` on the clean
  build then rebuilt the top once more under the new stamps, to the same
  final DEF and GDS byte for byte, reused the sign-off runs and ended with
  ``HANDOFF PASS: 20 views, 150 files in MANIFEST``.
- ``signoff run --release`` was not run.
- The sign-off drc samples windows of the top; other seeds may find more.
- The top's figures rest on the tile's views and on the SRAMs' typical-only
  views, so they are estimates.
