Clamp enable registers of the 1 GHz grade
=========================================

Each partition edge has its own clamp enable registers in the strip beside
it: ``open`` drives the clamps of every output through the test-mode OR,
``port_open`` the handshake gates. At the grade's third top layout two of
them were placed far from their clamps, and global route stopped:

.. code-block:: text

   Miss: -90.1 ps u_clamp_north3.port_open$_SDFF_PP0_/QN to commit3_valid in func_slow
   Miss: -54.5 ps u_clamp_north2.port_open$_SDFF_PP0_/QN to commit2_valid in func_slow
   u_clamp_north2.port_open$_SDFF_PP0_  placed at ( 87.9,   9.5)
   u_clamp_north3.port_open$_SDFF_PP0_  placed at ( 84.8,   9.7)

Both sat in the south strip of partition 0, beside the power control and
the core reset synchronizer that feed them, some 160 um below their
clamps, and each path took seven buffers to cross. The previous layout had
placed them in the north strip; the difference between the two was a
partition rebuilt with another repair margin, which changed the top's
synthesis netlist a little. A second layout with another M7 pitch placed
them in the same place, so the grid was not the cause.

The grade now moves the clamp enable registers to the middle of the cells
that they drive, looking through the test-mode OR and leaving out the scan
chain's next flop, right after global placement, and legalization settles
them there (``registers_at_loads`` and ``place_beside_loads``). At the next
layout they sat in their strips and placement ended at +38.1 ps.

.. code-block:: text

   Placed u_clamp_north3.open$_SDFF_PP0_ beside its 2 loads at 265.100 168.354
   4_detail_place: WNS 38.1 ps, TNS 0.0 ps, hold 19.7 ps

The 800 MHz grade places them as before.
