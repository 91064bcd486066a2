Bench: surviving mutants, invariants and the review's cases
===========================================================

Before
------

At the first full pass the landed bench passed the mutant bars, but
sign-off's draws left survivors: in the partition the window's
head-relative mask (twice), its tail wrap, a head-advance index bit, the
staging's outstanding flag and the scoreboard's retiring-tail term; at the
top the scoreboard's busy clear in partition 3, the SRAMs' scan hold, the
successor-pointer gate enable, the round-robin pick pointer (twice), a
second beat-0 check and a command error during a core reset (partition
86.7% and 90% control, top 90% and 80%). An extension of the bench that
caught them had one flaw: a phase of ``draw_state`` raised ``scan_en``
around RAM writes, which shifts every flop of the scan-stitched final
netlists and failed the gate-level runs.

What changed
------------

- The extension landed without that phase; no run raises ``scan_en`` or
  ``test_mode``. A directed run under ``test_mode`` passed on the RTL and
  the synthesized netlist but not on the final netlist from one start in
  four (the capture edges after a shift write the RAMs before the
  synchronized reset arrives), and sign-off takes at most 12 runs; the
  SRAMs' scan hold is instead watched in the gate-level scan shift check,
  which fails on ``tests/cases/scan_shift_sram_enable.json``.
- The retiring-tail survivor is proved equivalent by ``model/tail_retiring.sh``
  (SymbiYosys, k-induction of depth 4 on a miter of two scoreboard-and-window
  pairs), and the same proof fails on the term set to 0 where it matters:

  .. code-block:: text

     SBY 23:50:46 summary: engine_0 (smtbmc yices) returned pass for basecase
     SBY 23:50:46 summary: engine_0 (smtbmc yices) returned pass for induction
     SBY 23:50:46 summary: successful proof by k-induction.
     SBY 23:50:46 DONE (PASS, rc=0)
     SBY 23:51:08 summary: engine_0 (smtbmc yices) returned FAIL for basecase
     SBY 23:51:08 summary:   failed assertion tail_retiring_miter._witness_.assert_16502 at tail_retiring_miter.sv:55.7-55.70 step 3
     SBY 23:51:08 DONE (FAIL, rc=2)

- ``tb/tss_invariants.sv`` holds the four ordering invariants at the top's
  ports once a reset has armed it; ``scripts/invariant_faults.py`` plants one
  fault for each (``tests/cases/invariant_faults.json``) and sees its own
  invariant fire first, for example ``[invariant 1] shader0 request at
  position 24 while the quad taken at cycle 324 is uncommitted there``, in
  Verilator and the simulator (14 passed, 0 failed, 38 minutes).
- Directed phases for the review's cases 17 to 21 sit in ``power_cycle``,
  ``draw_state``, ``control_reset`` and ``core_reset``; each fails on a
  planted fault of its case (``doc/design_review.rst``).

After
-----

Release run ``release_1_0``, sign-off's own checks:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Gate-level runs
     - Mutants, all and control
     - Survivor
   * - ``tss_partition``
     - 214 of 214, 87 of 87
     - 24 of 24
     - 29 of 30 (one more proved equivalent by sign-off), 20 of 20
     - the retiring-tail term, proved equivalent above
   * - ``riesa_tss``
     - 682 of 682, 308 of 309
     - 24 of 24
     - 29 of 30, 20 of 20
     - ``rtl/tss_sram_128x64.sv:15``, ``scan_en`` stuck at 0, which the
       functional bench cannot reach and the scan shift check catches

All 12 runs pass on the RTL in Verilator and the simulator and on the
synthesized and final netlists from four starts each.
