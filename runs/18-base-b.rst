Base B: spare cells at both levels
==================================

Base B is the 850 MHz design on register map revision 02, laid out again
with spare clusters (plan, Base B and metal-only fixes). These runs were made
on the working build, ``make BASE=b THREADS=8``, at commits ``9043ccf`` to
``d342350``; the release run of 2.0 from a fresh clone has not been made.

Spare placement
---------------

The first tile layout put 9 of its 15 clusters in the loop band, and
legalization spread each of them over up to 38 um, because the band's
group keeps other cells out of it. Three clusters' centres then stood far
from their lattice sites, and 17 registers were more than 20 um from every
cluster (worst 23.3 um). A cluster now joins the group of the region it
stands in. The top's first clock tree stage stopped with ODB-0362, because
the scan reorder's sweep of dead buffers took the spare buffers for dead
ones; the sweep now passes dont_touch cells by.

=============================  ===============  ===============
``make BASE=b check-spares``   tile             top
=============================  ===============  ===============
clusters                       15 (9 in the     64 (62 moved off
                               loop band)       a macro, 16 left
                                                out)
spare cells and tie cells      270              1,152
share of placed cells          1.86%            2.79%
worst register to a cluster    14.5 um          47.4 um
spread of a cluster            1.9 um           1.5 um
=============================  ===============  ===============

At placement the top's share reads 3.30%, since the tree and hold buffers
come later, and the tile's 2.07%. The check was seen to fail on a spare
input moved to a design net, a disconnected input, a cluster moved 30 um, a
reach target of 5 um, a missing XOR2 and a cleared dont_touch.

Closure
-------

Both levels passed every stage's end checks at the first full run; no
setting was changed from release 1.0's. The top was built twice with the same
content: once at four threads by mistake and again at eight.

========================  ==============  ==============  ==============  ==============
figure                    tile, release   tile, base B    top, release    top, base B
========================  ==============  ==============  ==============  ==============
setup at SS, sign-off     +91.8 ps        +72.3 ps        +118.9 ps       +104.7 ps
hold at FF, sign-off      +14.7 ps        +14.8 ps        +10.0 ps        +9.9 ps
power (estimate)          4.88 mW         4.96 mW         207.3 mW        208.7 mW
cell area                 2,041 um2       2,074 um2       \-              7,166 um2
design cells (spares      14,363          14,252 (270)    39,648          40,116 (1,152)
apart)
wire length               \-              61,688 um       \-              898,962 um
IR drop                   0.138%          0.140%          0.926%          0.929%
========================  ==============  ==============  ==============  ==============

Flat timing of the whole base B (``make BASE=b check-flat``) gives +72.3 ps
of setup and +9.9 ps of hold, against +91.7 and +10.0 ps for release 1.0.
The tile lost 19.5 ps of setup against the release's layout. The worst path
is still a survivor-select loop path, and the loop check reads +84.2 ps on it.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS msd_tile-b: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msd_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift: chain 16 of 234 flops (not inverting), 4459 bits compared, 0 wrong, 0 known too early
   scan chains: 64 unused spare flops of msd_top on no chain, tied to their clusters
   PORT CLOCKS PASS: 144 items
   CHECKS PASS
   ARCS PASS
   HANDOFF PASS: 20 views, 150 files in MANIFEST

The first ``make BASE=b checks`` failed the scan check on the 15 spare flops
of the tile, which lie on no chain by the plan. The check now lets a spare
flop stay off the chains only while its D, SI and SE are on its cluster's tie
net, and it was seen to fail on a copy with one spare's SE on the scan enable.
``make BASE=b check-b-sources`` showed base B's RTL and model byte for byte
equal to ECO 1's patched copy, and failed on a copy with one changed line.

Not checked
-----------

The release run of 2.0 has not been made, so these figures come from the
working build only. The 950 MHz grade has no base B.
