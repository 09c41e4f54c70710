Strict stops after placement
============================

The stages from the clock tree to the final layout run strict, like the
floorplan and the placement. Their first runs stopped at these messages,
each of which decided a rule of the flow.

==========  ==================================================  ==========================================
message     where                                               decision
==========  ==================================================  ==========================================
STA-9719    both corners read into one session                  each scene names its own libraries; the
                                                                message may pass from the tree on
STA-1556    a mode with a slow and a fast scene                 one mode per scene, so that the driving
                                                                cells of the constraints are the scene's
DRT-9890    M5 density bounds in the technology LEF             may pass where the design is routed; metal
                                                                density is no sign-off rule of the block
ANT-9700    the kit has no antenna rules                        the check stays, the message may pass
DPL-0050    no filler for the SLVT implant                      fillers and decaps in both flavors
==========  ==================================================  ==========================================

STA-1556 matters for hold. With one mode for both corners, the timer takes
the first scene's library for ``set_driving_cell``, so the fast corner's
input hold would be timed behind a slow-corner driver and read too good.

KLayout ended a failing merge with exit 0, because a Python ``SystemExit``
with a message counts as success there. The merge now ends with exit 1 on a
fault, and was seen to do so on the first try, where the DEF's own vias had
been taken for cells without layout (``8 cells have no layout, the first
VIA_VIA12``). The loop region also came out as a shape on GDS layer 31, and
the DEF reader no longer draws regions or blockages.
