Runs
====

Slack is in ps, setup at SS and hold at FF in the functional mode (shift has
more of both). Area is the standard-cell area without fill, decap and taps,
and overflow is that of the final global route. Placement figures are timed
with an ideal clock.

Tile
----

===  ==============================  ==========  =====  ===  =====  ========  =====  ==========
run  record                          stage       WNS    TNS  hold   overflow  DRC    area um2
===  ==============================  ==========  =====  ===  =====  ========  =====  ==========
1    ``00-tile-placement``           place       +57.3  0    \-     \-        \-     1935
2    ``01-clock-slew``, first tree   cts         +69.9  0    +10.0  \-        \-     1990
3    ``01-clock-slew``, clusters 16  cts         +80.9  0    +10.0  \-        \-     1994
4    ``02-strict-stages``            route       +86.6  0    +9.5   0         0      2001
5    ``02-strict-stages``            final       +86.5  0    +10.5  0         0      2014
6    ``03-signoff``                  sign-off    +91.4  0    +9.0   0         0      1991
7    ``10-signoff-top``, tile        sign-off    +92.2  0    +10.0  0         0      1995
8    ``11-closure-clean``, tile      sign-off    +91.8  0    +14.7  0         0      2041
9    ``12-release``, tile            sign-off    +91.8  0    +14.7  0         0      2041
10   ``15-release-1.1``, tile        sign-off    +91.8  0    +14.7  0         0      2041
11   ``17-release-1.2``, tile        sign-off    +91.8  0    +14.7  0         0      2041
12   ``20-release-2.0``, tile        sign-off    +91.8  0    +14.7  0         0      2041
===  ==============================  ==========  =====  ===  =====  ========  =====  ==========

Top level
---------

===  ==============================  ==========  ======  =====  =====  ========  =====  ==========
run  record                          stage       WNS     TNS    hold   overflow  DRC    area um2
===  ==============================  ==========  ======  =====  =====  ========  =====  ==========
1    ``04-top-placement``, first     place       -504    \-     \-     \-        \-     \-
2    ``04-top-placement``, second    place       +137.3  0      +10.7  \-        \-     \-
3    ``05-top-clock-tree``, first    cts         +118.8  0      +9.9   \-        \-     \-
4    ``05-top-clock-tree``, final    cts         +111.3  0      +10.0  \-        \-     \-
5    ``06-top-reorder-stacks``       global      -14.7   -32    -44.0  5 edges   \-     \-
6    ``07-top-route-repair``         global      \-      \-     \-     20,000    \-     \-
7    ``08-top-route-timing-only``    global      \-      \-     \-     21        \-     \-
8    ``09-top-route-closure``, A     global      \-      \-     \-     35        \-     \-
9    ``09-top-route-closure``, J     route       +195.7  0      +2.6   0         0      \-
10   ``10-signoff-top``, first       sign-off    +45.4   0      +2.9   0         2      6949
11   ``10-signoff-top``, second      sign-off    +44.8   0      +2.7   0         0      6949
12   ``11-closure-clean``, top       sign-off    +97.3   0      +19.1  0         0      7193
13   ``12-release``, top             sign-off    +118.9  0      +10.0  0         0      6852
14   ``15-release-1.1``, top         sign-off    +118.9  0      +10.0  0         0      6852
15   ``16-eco1``, ECO 1 routed       eco         -64.5   -187   +10.1  0         0      \-
16   ``16-eco1``, ECO 1 repaired     final       +20.4   0      +10.1  0         0      \-
17   ``16-eco1``, ECO 1              sign-off    +63.4   0      +10.0  0         0      6854
18   ``17-release-1.2``, top         sign-off    +118.9  0      +10.0  0         0      6852
19   ``17-release-1.2``, ECO 1       sign-off    +63.4   0      +10.0  0         0      6854
20   ``20-release-2.0``, top         sign-off    +118.9  0      +10.0  0         0      6852
21   ``20-release-2.0``, ECO 1       sign-off    +63.4   0      +10.0  0         0      6854
===  ==============================  ==========  ======  =====  =====  ========  =====  ==========

Base B, tile
------------

===  ==============================  ==========  =====  ===  =====  ========  =====  ==========
run  record                          stage       WNS    TNS  hold   overflow  DRC    area um2
===  ==============================  ==========  =====  ===  =====  ========  =====  ==========
1    ``18-base-b``, first clusters   place       +75.6  0    \-     \-        \-     \-
2    ``18-base-b``, first clusters   final       +65.8  0    +15.0  0         0      \-
3    ``18-base-b``, clusters in      final       +64.7  0    +15.1  0         0      \-
     their regions
4    ``18-base-b``                   sign-off    +72.3  0    +14.8  0         0      2074
5    ``20-release-2.0``              sign-off    +72.3  0    +14.8  0         0      2074
===  ==============================  ==========  =====  ===  =====  ========  =====  ==========

Base B, top, ECO 2 and ECO 3
----------------------------

===  ==============================  ==========  ======  =====  =====  ========  =====  ==========
run  record                          stage       WNS     TNS    hold   overflow  DRC    area um2
===  ==============================  ==========  ======  =====  =====  ========  =====  ==========
1    ``18-base-b``                   final       +91.0   0      +10.2  0         0      \-
2    ``18-base-b``                   sign-off    +104.7  0      +9.9   0         0      7166
3    ``19-eco2``, run 1              eco         -46.0   -80    +10.2  \-        0      \-
4    ``19-eco2``, run 2              eco         -80.5   \-     +10.2  \-        0      \-
5    ``19-eco2``, run 3              final       +43.4   0      +10.2  \-        0      \-
6    ``19-eco2``                     sign-off    +67.1   0      +9.9   0         0      7166
7    ``20-release-2.0``, base B      sign-off    +104.7  0      +9.9   0         0      7166
8    ``20-release-2.0``, ECO 2       sign-off    +67.1   0      +9.9   0         0      7166
9    ``21-eco3``, ECO 3              final       +43.2   0      +10.2  \-        0      \-
10   ``21-eco3``, ECO 3              sign-off    +66.8   0      +9.9   0         0      7166
===  ==============================  ==========  ======  =====  =====  ========  =====  ==========

950 MHz grade, tile
-------------------

===  ==============================  ==========  =====  ===  =====  ========  =====  ==========
run  record                          stage       WNS    TNS  hold   overflow  DRC    area um2
===  ==============================  ==========  =====  ===  =====  ========  =====  ==========
1    ``13-grade-950-start``          release     -32.3  \-   +14.7  \-        \-     2041
2    ``14-grade-950-closure``        place       +54.1  0    \-     \-        \-     \-
3    ``14-grade-950-closure``        final       +39.8  0    +15.0  0         0      \-
4    ``14-grade-950-closure``        sign-off    +48.1  0    +14.7  0         0      2051
5    ``15-release-1.1``              sign-off    +48.1  0    +14.7  0         0      2051
6    ``17-release-1.2``              sign-off    +48.1  0    +14.7  0         0      2051
7    ``20-release-2.0``              sign-off    +48.1  0    +14.7  0         0      2051
===  ==============================  ==========  =====  ===  =====  ========  =====  ==========

950 MHz grade, top
------------------

===  ==============================  ==========  ======  =====  =====  ========  =====  ==========
run  record                          stage       WNS     TNS    hold   overflow  DRC    area um2
===  ==============================  ==========  ======  =====  =====  ========  =====  ==========
1    ``13-grade-950-start``          release     -5.2    \-     +10.0  \-        \-     6852
2    ``14-grade-950-closure``, A     final       +100.4  0      +10.4  0         0      \-
3    ``14-grade-950-closure``, B     cts         \-      \-     \-     \-        \-     \-
4    ``14-grade-950-closure``, C     final       +147.7  0      +10.3  0         0      \-
5    ``14-grade-950-closure``, C     sign-off    +155.8  0      +10.0  0         0      7105
6    ``15-release-1.1``              sign-off    +155.8  0      +10.0  0         0      7105
7    ``16-eco1``, ECO 1, first       sign-off    \-      \-     \-     0         \-     \-
8    ``16-eco1``, ECO 1 routed       eco         -46.4   -246   +10.2  0         0      \-
9    ``16-eco1``, ECO 1 repaired     final       +21.6   0      +10.3  0         0      \-
10   ``16-eco1``, ECO 1              sign-off    +38.9   0      +10.0  0         0      7107
11   ``17-release-1.2``              sign-off    +155.8  0      +10.0  0         0      7105
12   ``17-release-1.2``, ECO 1       sign-off    +38.9   0      +10.0  0         0      7107
13   ``20-release-2.0``              sign-off    +155.8  0      +10.0  0         0      7105
14   ``20-release-2.0``, ECO 1       sign-off    +38.9   0      +10.0  0         0      7107
15   ``21-eco3``, ECO 3              final       +21.6   0      +10.3  0         0      \-
16   ``21-eco3``, ECO 3              sign-off    +38.9   0      +10.0  0         0      7107
===  ==============================  ==========  ======  =====  =====  ========  =====  ==========

Run 1 of each level (stage ``release``) is release 1.0's signed-off layout
timed with the grade's constraints (``make GRADE=950 path-classes
CLASS_LAYOUTS=build``). Run 3 of the top stopped at the clock tree on the slew
limit. Run 7 of the top failed sign-off's ``equiv`` on one falsely reused net
and was stopped there.

