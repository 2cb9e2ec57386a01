Unused codes of the counts in release 1.1
=========================================

The inventory of the record "Unused state codes in release 1.0" found more registers than the two phase registers whose
unused codes can stop the engine: the queue counts and credits of the scaler and the gradient, the scaler's line, beat and
level, the column store's read-ahead count, the cascade controller's outstanding windows, column offset and finished levels,
and the register block's weight request flag. ECO 1 now checks each of them (doc/interface.rst, "Unit fault"), and this
record gives the forced-state run that tests those checks.

How the run works
-----------------

The run is the one of the earlier record, ``eco/eco1/unused_state/``, extended to binary registers. force_file.py finds each
register of the "Unit fault" table by its flip-flop names (``credit[i]$_DFF...`` in a kept module, ``u_cascade.offset[i]$...``
where the unit is flattened) and stops with ``cannot run`` when a bit is missing, held twice or of an unknown cell. It also
reads three registers it never forces, ``u_regs.busy_state``, ``u_cascade.state`` and ``u_columns.level_active``, to find its
moments.

Each unused code is forced in four moments of a frame, once the unit checks the register: beat 1, beat 614 and the last beat
of the workload frame, and the first beat of level 1 of the three-level ``stalls`` frame. The offset and the read-ahead count
are forced once a level runs (controller state window, issue or drain). Each code is also forced between frames, and five
codes in the frame's last cycle, which the run finds as the edge at which ``busy`` falls in a watched normal frame.

The judge checks the unit fault contract after the force (``fault`` set, ``busy`` and ``frame_done`` clear at the first
``STATUS`` read, ``irq`` as enabled, ``pix_tready`` low, no beat or record taken), that a count checked at all times is back at
0, that a held register read is acknowledged for the weight request flag, and then a next frame whose every record and
counter equals the model's. A code that is checked only while its unit runs must give no fault between frames, and the
cascade's counts in the last cycle, which are no longer checked once the frame is scored, must leave the frame to end with
``frame_done``. 132 cases in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist or source
     - make target
     - result
     - wall time
   * - 1.0 synthesized netlist
     - ``make unused-state-1.0``
     - 117 of 117 cases with a checked code fail with ``fault`` clear, as 1.0's known miss; the 15 cases without one pass
     - 440 s
   * - 1.1 RTL
     - ``make unused-state``, first step of ``make unused-state-all``
     - 132 of 132 pass
     - 105 s
   * - 1.1 synthesized netlist
     - second step
     - 132 of 132 pass
     - 441 s
   * - 1.1 final netlist
     - third step
     - 132 of 132 pass
     - 387 s

The three steps of ``make unused-state-all`` ran one by one with its arguments, into build/ut-lead/, the last on the final
netlist of trial 9 (runs/eco1-2.rst), which is the layout of run release-1.1-2. A case of the 1.0 netlist, as the run prints
it::

    unused-state: scaler_credit_lowest_mid_frame@beat614: FAIL (13 s) forced 1000 to 1001 at beat 614 of 1536; value
    0111 8 cycles after the force; busy still high 50.4 us after the force; fault 0, frame_done 0, irq 0 (as enabled);
    pix_tready high in 168 cycles, 168 beats and 3 records taken after cycle 8; busy still high after the recovery
    steps, a start refused (access_error); hang: watchdog after 400.0 us without a beat or record in the forced frame,
    687.2 us after the force, STATUS 00110005, pix_tready 0, value 0001

Problems found on the way
-------------------------

The first runs on the extended patch failed 11 of 122 cases, for three faults of the patch, and one case of the run itself
was wrong.

- The cascade's column offset was checked from the start. Neither the abort nor the start clears it, and the level start
  reloads it, so a forced 3 made every later start fault at once, and only ``rst_n`` recovered. The offset is now checked only
  while a level runs, as the read-ahead count is.
- The queue counts of the scaler and the gradient were flagged and cleared between frames, but for one cycle the bad count
  read as valid, the next unit took a stale entry, and record 0 of the next frame was wrong. Each unit now holds its output
  valid low while a count is past its range.
- A beat forced past its range in the cycle of a beat's end also set ``stream_error``, which the recovery of the contract does
  not clear. The scaler now leaves a beat past its range to the fault.
- The run waited for the cascade to leave idle before forcing the offset, so the case at beat 1 forced it before the level
  start, where the controller reloads it and the frame correctly runs on. The case now waits for a level to run.

Each check of the run was seen to fail on a bad input. On the 1.0 netlist every case with a checked code fails. On a copy of
the first cut's RTL without its hold on the front end's done, the last-cycle phase cases ended with ``fault`` and
``frame_done`` both set. Moving the last-cycle moment one cycle early gives ``busy did not fall at the frame's last cycle``.
``make unused-state-break`` renames the phase flip-flops, and then those of the counts, and requires ``cannot run`` with exit
status 2 from both. ``make unused-state-mutant`` catches mutant 110 with 8 of 8 cases, and its judge, run by hand on an
unmutated copy, where the same eight cases pass, reports a failure.

Not checked
-----------

- The force holds a code across one clock edge, so a unit sees it one cycle longer than after a real upset. At beat 1 the
  scaler's cases and the held read of the weight request flag fire at beat 2.
- The last cycle is taken from a watched normal frame and relies on the simulation repeating exactly, which the check that
  ``busy`` falls at that edge guards.
- Seed 1 only, with cells of no delay, as in ``make netlist-fault``.
- No case forces a code in the cycle before a window's decision. A review of the change later found that a fault there lets
  the decision reach suppression after the abort (DR-28 of the design review), which this run does not see.
- Registers of the inventory that spoil at most the records of a frame (the scaler's input count and read queue, the
  gradient's slots, the feature queue, the suppression queue, the box queue and pointers, the register block's settle count)
  are not checked in 1.1 and not forced here.
