950 MHz grade: release 1.0 timed at 1,052 ps
=============================================

Before any change for the grade, we timed the signed-off layouts of release
1.0 (the clean build of commit ``84b8148``, ``runs/12-release.rst``) with the
grade's functional constraints: ``make GRADE=950 path-classes
CLASS_LAYOUTS=build``, on sign-off's netlists and parasitics, in the tile
alone, in the top with the tile's Liberty views and in the flat top with all
sixteen tiles. The tile's port budgets are the grade's (626 ps outside on
inputs, 676 ps on outputs), which leave the tile the same time inside as at
850 MHz. Hold at FF does not depend on the period, so its column is that of
release 1.0.

.. code-block:: text

   tile: worst setup at SS and hold at FF in ps, and the setup path
     loop                        -18.7     14.7  u_survivor_select.path_metric[3][3] -> u_survivor_select.branch_row[2][9]
     history                     -10.1     14.9  u_survivor_select.path_metric[2][6] -> u_survivor_select.history[3][11]
     inputs                      241.8     16.3  core_rst_n -> u_tile_control.tap_write
     outputs                     129.9     18.9  u_decision_output.dec_data[0] -> dec_data[0]
     branch_metrics               39.0     14.9  u_branch_metrics.magnitude[104] -> u_branch_metrics.metrics[110]
     filter                      -32.3     14.9  u_whitening_filter.sample_before[1] -> u_whitening_filter.scaled[9]
     gradient                    -15.6     14.9  u_lms_gradient.error[3] -> u_lms_gradient.product_before[14]

The top and the flat view agree within 3 ps on every class but the port
classes, whose reference moves with the flat mean clock arrival:

=========================  ==========  ==========  =====  ===========================================
class                      top SS      flat SS     FF     worst setup path
=========================  ==========  ==========  =====  ===========================================
tap broadcast              +205.2      +204.0      150.3  ``u_lms.tap_h1[1]`` to tile 13
tile configuration         +139.5      +138.0      174.0  ``u_scheduler.tile_t1[1]`` to tile 13
tile decisions             +408.5      +410.9      62.6   tile 13 to its collector
tile gradients             +457.6      +460.8      36.2   tile 15 to its hold gate in ``u_lms``
write bus                  -5.2        -5.2        11.0   ``bus_word[2][5]`` to overlap SRAM 9
reorder SRAM pins          +70.6       +70.6       22.9   ``u_reorder.reading`` to bank 1
reorder and collectors     +118.0      +118.0      10.1   reset synchronizer to ``u_reorder.dec_data``
scheduler                  +53.9       +53.9       10.2   ``u_scheduler.tile_age[9][9]`` to ``next_block``
LMS update                 +7.6        +7.6        10.2   ``u_scheduler.next_block[0]`` to ``u_lms.tap_h0``
sample inputs              +81.1       +95.7       32.7   ``smp_data[70]`` to the splitter
decision outputs           +114.5      +87.5       40.8   ``u_reorder.dec_data[0]`` to ``dec_data[0]``
reset distribution         +102.9      +102.9      13.3   ``u_core_reset.rst_out_n`` to feeder 15
crossings into core        +819.7      +819.7      \-     bound of one period, no hold check
crossings into ring        +887.6      +887.6      \-     as above
reset pins                 +969.5      +969.5      \-     as above
tile loop (flat)           \-          -18.7       14.7   tile 5
tile filter (flat)         \-          -32.3       14.9   tile 4
=========================  ==========  ==========  =====  ===========================================

Diagnosis
---------

- The tile misses by 32 ps. Its worst class is the whitening filter's second
  stage, then the loop and the gradient's products. At 850 MHz the tile had
  been synthesized and repaired against 1,176 ps, and only 4.4% of its cells
  were SLVT, the loop's registers among them. Synthesis and the repairs have
  the whole SLVT library and about 30 points of the cap to spend, so the tile
  is rebuilt for the grade's period before anything else is changed.
- At the top only the write bus into the overlap SRAMs misses (5 ps), and the
  LMS update is within 8 ps. The tile's pins keep 139 ps or more on every
  class at the grade's budgets. The top's tree puts a mean of 572 ps of
  insertion delay before the top's registers at SS (sign-off's figure), and
  up to 650 ps at an SRAM's clock pin, through up to 24 buffers. On the worst
  path,
  ``bus_word[2][5]`` is clocked at 608 ps and SRAM 9 at 402 ps, and the two
  branches share only the first four buffers (110 ps). The 206 ps between
  them and the 5% derate on the 500 and 290 ps that they do not share
  (about 39 ps) both come off the period.
- Crossings, resets and the ring keep over 800 ps and need nothing.
- No class needs a change of the RTL.
