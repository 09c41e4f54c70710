Top clock tree
==============

The top's tree serves 7,679 core sinks over the 447 x 376 um outline: the
top's registers and clock gates, and the 16 tiles as sinks with the insertion
delay of their models (97 to 150 ps at SS). The SRAMs leave the net while the
tree is built.

First tree
----------

The SRAMs were first hung on the leaf net nearest each clock pin. The flow's
clock slew check stopped the stage:

.. code-block:: text

   [INFO CTS-0901]  Latency 326.8 - 567.7 ps, skew 240.9 ps, largest slew at a register 58.4 ps, wire 40287 um
   func_slow    10685 clock pins, worst slew 185.85 ps at g_feeder[4].u_feeder.read_slot$_SDFFE_PP0P_/CLK, 227 over 60 ps
   func_fast    10685 clock pins, worst slew 115.89 ps at u_lms.g_step[6].u_step_gate.u_cell/CLK, 68 over 60 ps

Diagnosis
---------

Two causes. The SRAM clock pin loads 25 fF, as much as 25 registers, so a
leaf buffer that also drives its 16 registers ends at 186 ps. Apart from the
SRAMs, 44 to 59 tree pins were over the limit at SS. Every one of them was the
input of a tree buffer on a trunk net of three to ten loads spread over 70 to
180 um, driven by a BUFx2 or BUFx4.

Fix
---

- Each SRAM gets a BUFx12f of its own, whose input joins the input net of the
  nearest leaf buffer, so the SRAM is clocked with those registers.
- The tree takes BUFx4 and stronger, BUFx16f at the root, and a buffer every
  50 um. Spacings of 30, 40, 60 and 70 um and a lower slew aim each left more
  pins over.
- The drivers of the few clock pins still above 55 ps at SS are made BUFx16f
  (two to five buffers).

======================  ===============  ===============
figure                  first tree       final tree
======================  ===============  ===============
clock pins over 60 ps   227 SS, 68 FF    0 SS, 0 FF
worst clock pin, SS     185.9 ps         54.4 ps
worst clock pin, FF     115.9 ps         42.2 ps
latency (top, SS)       327-568 ps       449-630 ps
skew (top, SS)          241 ps           182 ps
setup SS after repair   +118.8 ps        +111.3 ps
hold FF after repair    +9.9 ps          +10.0 ps
hold buffers            5,603            5,344
======================  ===============  ===============

The final column is the tree on the floorplan of ``06-top-reorder-stacks``.

Open
----

The registers of the top spread over 182 ps at SS, and the tree reports it
as skew on purpose. Sign-off holds the registers on port paths to 30 ps of
the mean, which this tree was not checked against. The hold repair after the
tree adds about 5,300 buffers, most on the scan shift paths between registers
that are clocked far apart.
