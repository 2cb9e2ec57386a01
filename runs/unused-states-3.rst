Unit faults ahead of a window's decision
========================================

A review of the second cut of release 1.1 found that a unit fault one cycle before a window's decision let that decision
reach suppression after the abort (DR-28 of the design review). A unit's fault reaches the register block in its own cycle,
and the abort follows one cycle later. The unit tag of the scorer's last stage was loaded before the abort acted, so
``decide`` fired in the abort cycle and ``decision_valid`` in the cycle after it, when suppression had already been cleared.
The cascade controller's own fault does not leak, because its legal decode gates ``decide`` in the same cycle.

Cause and fix
-------------

The third cut loads ``decision_pulse`` with ``finish & ~frame_abort`` in place of ``finish`` (eco/eco1/rtl.patch). A
decision in the abort cycle is dropped with the rest of the frame, and suppression, which the abort empties in that cycle,
stays empty until the next start. ``decide`` is left as it is, because it sits on the scoring loop. Its other effects in the
abort cycle (the accumulator, the column store's shift, the scoring counters) are cleared by the next start, which every case
below checks with a full next frame. The plan of ``make eco1`` copies two gates for the fix, an inverter and a NOR2 in front
of ``decision_pulse``.

New cases
---------

The unused-state run (eco/eco1/unused_state/) gains decision cases. The watch run of a normal workload frame now lists each
cycle in which a stage's last unit is one or two cycles from its decision (the unit tags ``tag_valid`` and ``tag_last`` at
stage 3 or 2) and whose decision reached suppression. The run picks the first such unit after beat 614 (``window``) and the
first of a level's last window (``levelend``, the last window of the one-level workload frame). Each case counts the same
units in the forced frame, checks that the beat count and the window's level flag match the watch run, forces the code at
that cycle, and then checks that the unit is one stage further in the next cycle. Six codes of four units are forced at the
four moments, 24 cases in all:

.. list-table::
   :header-rows: 1

   * - code
     - register
   * - two bits set (beats and line)
     - ``u_scaler.phase``
   * - two bits set
     - ``u_gradient.phase``
   * - 15
     - ``u_scaler.credit``
   * - 31
     - ``u_gradient.queue_count``
   * - 7
     - ``u_cascade.outstanding``
   * - 15
     - ``u_columns.ahead_received``

Every case of the run, old and new, now also counts the cycles after the abort cycle in which ``decision_pulse`` is set and
the records newly offered on ``box_tdata`` after it. Both must be 0. The abort is read from ``u_regs.frame_abort_pulse``.

Results
-------

.. list-table::
   :header-rows: 1

   * - source
     - result
     - wall time
   * - second cut's patched RTL (``d420679``), decision cases only
     - 12 of 24 pass. The 12 cases one cycle ahead fail with one decision toward suppression after the abort. The cases two
       cycles ahead pass, since every checked code here is flagged in its own cycle, so the tag of stage 3 is dropped.
     - 96 s
   * - third cut's patched RTL (``74c890e``)
     - 156 of 156 pass
     - 106 s
   * - third cut's synthesized netlist
     - 156 of 156 pass
     - 470 s
   * - release 1.0 synthesized netlist, ``make unused-state-1.0``
     - 141 of 141 cases with a checked code fail with ``fault`` clear, as 1.0's known miss. The 15 without one pass.
     - 540 s
   * - planted fault ``eco1_late_decision`` (the abort term dropped from the patch, in a copy)
     - 144 of 156 pass, the same 12 cases fail
     - 100 s

The run on the ECO's final netlist is part of ``make unused-state-all`` in ``make signoff``, and its result is in the release
record (156 of 156). With the changed run script, ``make unused-state-mutant`` still catches mutant 110 with 8 of 8 cases, and
``make unused-state-break`` still ends in ``cannot run`` for both renamed copies (run on the build of run release-1.1-3). A failing case of the second cut, as the run prints it::

    unused-state: cascade_outstanding_highest_decide1_levelend: FAIL (1 s) forced 001 to 111 at beat 1536 of 1536; ...
    abort in cycle 2, then 1 decisions toward suppression and 0 new record offers; next frame 17 of 17 records, all equal to
    the model; first error: unused_state cascade.outstanding 7 decide: the fault contract is not met, 1 decisions after the
    abort

What this run does not show
---------------------------

No case of the second cut offered a late record on the port, and every next frame was right. The workload frame has 17
records, so a late decision there seldom keeps a box, and each case restarts only after the documented recovery steps. The
review's own bench saw late records and a flushed row, and a quick restart that carried them into the next frame. The cases
here judge the cause, the decision itself, and not every way it shows on the port.

The review's own Icarus bench, which writes the codes into the RTL's registers, was run again on the third cut's patched RTL
with its 166 decision runs. No run took a decision toward suppression after the abort (155 of 166 did on the second cut) and
none offered a new record after it. 11 runs still fail its check that ``busy`` is low in the cycle after the fault, as they did
on the second cut. In each of them the code is written just after a rising edge, and the bench reads ``busy`` at the next
falling edge, before the edge that clears it. A debug copy of the bench that reads ``busy`` after that rising edge found it
low. These 11 are a timing slip of the bench, not of the design, and the bench is not part of the project.
