Repair margins
==============

The layout repairs setup and hold with a margin on top of the constraints'
own uncertainty (38 ps setup at 1 GHz, 8 ps hold). The margin covers only
what the layout's own timing reads kinder than sign-off's on the same
database and parasitics, so each margin is derived from that residual.
Until release 1.2 the layout's sessions picked the port budgets' reference
over every mode and corner at once and read an output's reference pin as a
capturing clock, and the margins (10 ps setup everywhere, 8 ps hold in the
partitions, 4 ps at the tops) had to cover 18 to 47 ps on port paths.
Release 1.3's sessions read each mode at each corner as sign-off does
(runs/hold_correlation.rst), and the margins below come from the residual
that is left.

Residual
--------

Layout minus sign-off, worst slack of each timing end, in ps: above zero
the layout is kinder. The tops come from run ``corr_1ghz_top``
(runs/hold_correlation.rst), the 1 GHz top rebuilt from its clock tree
with the new sessions. The partitions come from run ``integration_1``, the
first build of both grades with the new sessions, the spares and the
partition lag window, each partition timed by ``scripts/hold_correlation.py``
against ``signoff run --only slack`` of the same layout.

.. list-table::
   :header-rows: 1

   * - level
     - hold, most kind (class)
     - setup, most kind (class)
   * - ``riesa_tss_1ghz``
     - +1.56 (from a partition pin, shift); +1.27 in the functional mode
     - +1.05 (to an output port); +0.73 register to register
   * - ``tss_partition``
     - +0.25 (to an output port)
     - +4.22 (from an input port)
   * - ``tss_partition_1ghz``
     - +1.16 (from an input port)
     - +0.33 (to an output port)

At the 800 MHz top every port class agreed within 0.3 ps at hold in the
functional mode and 0.9 ps in shift, and the layout was at most 0.9 ps
kinder at setup. In the partitions the input and output classes move
together and in opposite directions (+3.9 and -4.2 ps at setup in the 800
MHz partition), which is the two timers picking different reference
registers at the slow corner among those nearest the mean. Inside the
partitions, flat timing of both levels and the partitions' views agreed
within 0.5 ps in release 1.1's correlation.

Margins
-------

.. list-table::
   :header-rows: 1

   * - level
     - setting
     - before
     - now
     - from
   * - tops
     - ``hold_margin``, ``hold_input_margin``
     - 4
     - 2
     - +1.6 ps at hold, rounded up
   * - tops
     - ``setup_margin``
     - 10
     - 2
     - +1.1 ps at setup, rounded up
   * - partitions
     - ``hold_margin``
     - 8
     - 2
     - +1.16 ps at hold and 0.5 ps of flat timing against the views
   * - partitions
     - ``setup_margin``
     - 10
     - 5
     - +4.22 ps at setup, rounded up
   * - partitions
     - ``hold_input_margin``
     - 2
     - 2
     - unchanged; the top's buffer or register comes first on every input

The settings stand in ``flow/riesa_tss/settings.tcl`` and
``flow/tss_partition/settings.tcl`` with this run named beside them. The
commit ready inputs keep their own margins, derived in
runs/ready_lag.rst.

Not covered
-----------

- The residual was measured on one layout of each level. A layout whose
  reference registers fall differently could read a port path a few ps
  further off, and the margins leave no more than 1 ps for it.
- The partitions' setup margin also bounds the flavour recovery, which
  spends setup down to it on the partitions' inner paths.
