Slew at the 1 GHz grade's test nets
===================================

The first whole sign-off of each of the grade's levels failed ``electrical``
on slew alone, on nets that the test pins drive.

.. code-block:: text

   tss_partition_1ghz, first layout:
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 22 pins over; worst u_window.g_entry[2].u_next_gate.u_gate/SE 0.3526 ns (at most 0.32)
   riesa_tss_1ghz, layout of commit aef657a:
   FAIL  electrical   16 of 19 items passed
     fail slew/func/SS: 6 pins over; worst u_draw_state.u_table._262_/B 0.4151 ns (at most 0.32),
          u_bin_buffer.g_bank[0].u_bank._014_/A1 0.4093 ns (at most 0.32)

In the partition, the clock gates' test enables hang on a chain of INVx1
cells that setup repair had built; the layout's own extraction held their
slew just under the limit, sign-off's read it 10% over. The grade's repair
of slew and load now keeps 15% of margin (``repair_slew_margin``), and the
partition's next whole sign-off passed ``electrical`` (13 of 13).

At the top, the net is the inverted scan enable that holds the west
column's three SRAMs idle in shift: one INVx1 driving 25 fF over some
110 um. The test pins are constants in every mode (``scan_en`` and
``test_mode`` 0 in the functional modes, 1 in shift), so the flow's timing
read the net as constant, gave it a slew of 58 ps, and repair left it
alone, while sign-off reads its slew as 403 to 415 ps. With the constants
freed, the flow read 403 ps too.

The fix keeps repair as it was and adds a step after it in the grade
(``repair_test_nets``): the test pins are freed of their constants, each
inverter or buffer that drives a net over its slew limit takes its x4 size,
and the constraints are read again. Lifting the constants for the whole
repair instead was tried first: it also rebuilt the clamp enables' buffer
trees, and the top's placement lost 40 ps, so it was dropped. At the next
global route the step gave one cell:

.. code-block:: text

   Constant net's driver _4118_: INVx1_ASAP7_75t_R to INVx4_ASAP7_75t_R

The 800 MHz grade keeps its flow unchanged.
