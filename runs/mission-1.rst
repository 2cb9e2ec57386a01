Mission figures of the signed-off layout
========================================

Beyond closing timing, the specification asks for the scoring loop's routed slack at the slow corner, for 14 cycles a stage on
a sustained 64x48 level, for 30 frames a second on a QVGA pyramid, and for scenario coverage of the cascade controller with
ordered sequences inside one level. This record gathers those figures, with coverage and mutant scores, for the layout of run
signoff-3 (final GDS sha256 ``ed5c0c839f4a``, finish stage built at commit ``6fbea32``).

The figures hold for the release layout. After run release-1.0, ``make mission MISSION_RUN=release-1.0`` was run in the release
checkout at commit ``43060a1`` on that run's layout and sign-off output (65 s). It printed every figure of this record unchanged,
found the 43 inputs of sign-off's report equal to the checkout (final GDS sha256 ``b264cfb3d9c9``; the GDS header holds its
write time, so the digest differs from signoff-3's) and ended in ``mission_figures: PASS``. The rest of this record describes the
first run, mission-1, on signoff-3's layout, which run release-1.0 reproduced exactly (runs/release-1.0.rst).

Run mission-1 read a copy of the build folder that ``make signoff`` filled in signoff-3, and reran the loop slack, the frame
and the scenario bench in a checkout at commit ``28efb4e``. ``scripts/mission_figures.py`` compares the 25 inputs named in
sign-off's ``report.json`` (RTL, constraints, ``design.json``, the bench, the synthesized netlist, the final database and GDS)
with the files in the checkout. Every one was equal, so the RTL that the reruns simulated is the RTL that sign-off judged.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
     - run
   * - scoring loop slack, slow corner, sign-off's parasitics
     - 0.814 ns to the column index, 2.085 ns to the weight address
     - the specification's: record it
     - mission-1 and release-1.0, each on its own layout and SPEF
   * - scoring cycles on the 64x48 level
     - 34,429, which is 2,975 under the 37,404 allowed
     - the specification's: 14 a stage, at most 6 more a pass or row end
     - signoff-3 and release-1.0, RTL and final netlist
   * - full QVGA pyramid, 10% first-stage passes
     - 32.42 frames a second (3,639,575 cycles)
     - the specification's: 30
     - mission-1 and release-1.0, equal to signoff-3's step
   * - cascade scenario coverage
     - 7 of 7 states, 13 of 13 transitions, 9 of 9 ordered sequences
     - the specification's: ordered sequences within one level
     - mission-1 and release-1.0
   * - line and branch coverage
     - 99.6% and 99.1%
     - sign-off's: 90%
     - signoff-3 and release-1.0
   * - mutants caught, all modules and control
     - 27 of 30 and 16 of 20
     - sign-off's: 26 of 30 and 14 of 20
     - signoff-3 and release-1.0

Scoring loop
------------

``make loop-slack`` was rerun on signoff-3's final database with sign-off's slow-corner SPEF, on 4 threads (30 s). Its log
and report were sent to ``build/mission/loop_slack`` so that the flow's folders kept signoff-3's copies. The report equals
signoff-3's ``6_loop_slack.rpt`` line for line, so runs/loop-slack.rst is current::

    fde loop: worst slack to the column index 0.814 ns (slow corner, func mode), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_cascade.column_index[3]$_DFF_PN0_/D
    fde loop: worst slack to the weight address 2.085 ns (slow corner, func mode), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_weights.u_weights_b/u_macro/A_ADDR[3]

Sign-off's own slow-corner table in ``func`` gives 0.814003 ns at ``u_cascade.column_index[3]$_DFF_PN0_/D`` and 2.085464 ns
at ``u_weights.u_weights_b/u_macro/A_ADDR[3]``, the same endpoints and slacks.

Note that the decision reaches further than these two ends. The worst setup path of the block, +0.091 ns in the same table,
also starts at ``u_cascade.acc[0]$_DFFE_PN0P_/Q`` and ends at the column store's clock gate enable
(``u_columns.u_gate_store.u_cell/GATE``), whose enable is ``store_shift | store_load``. The next ones, from +0.288 ns
on, end at the controller's own row and level registers (``pending_row``, ``levels_done``, ``window_row``, ``window_y``), and
they start at the running score too. ``make loop-slack`` does not include these ends, so its 0.814 ns is not the margin of
every path from the running score.

Sustained workload
------------------

The ``test=workload`` run streams one 64x48 level with four stages, no pixel gaps and ``box_tready`` high. Sign-off ran it on the
RTL and, in its gate-level check, on the final netlist of signoff-3 from three random starts and from all ones. All five runs
printed the same figures::

    fde_tb: case workload: 17 records, STATUS 00110002, SCORE_CYCLES 34429, STAGE_EVALS 2340, STAGE_PASSES 740, ROW_ENDS 34, overrun -2975
    FIGURE scoring_cycles 34429
    FIGURE stage_evaluations 2340
    FIGURE stage_passes 740
    FIGURE row_ends 34

The goal in the limits (``scoring_overrun_cycles``) allows 14 cycles for each stage evaluation and 6 for each stage pass and row
end.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - scoring cycles (``SCORE_CYCLES``)
     - 34,429
     -
   * - stage evaluations
     - 2,340
     - at least 1,785
   * - stage passes
     - 740
     - at least 150
   * - row ends
     - 34
     - at least 34
   * - cycles allowed
     - 37,404
     -
   * - overrun
     - -2,975
     - at most 0
   * - scoring cycles a stage evaluation
     - 14.71
     -

The count is the plan's cost model exactly: 14 cycles for each of the 2,340 evaluations, 3 for each of the 555 passes of a stage
that is not the last, and 4 at the end of the level. The 185 passes of a last stage and the 34 row ends cost nothing. A rerun of
``signoff run signoff/fde.toml --only design,bench`` at ``28efb4e`` printed the same four figures (22 s).

Frame rate
----------

``scripts/frame_rate.sh`` was rerun into ``build/mission/frame_rate`` (30 s on four jobs). Its ``report.txt`` equals that of the
``frame-rate`` step of ``make signoff`` in signoff-3, level for level.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - windows, stage-0 passes
     - 180,570, 18,057
     -
   * - frame, from the start acknowledge to ``irq`` (cycles)
     - 3,639,575
     - at most 3,933,333
   * - scoring cycles, cost model
     - 3,478,463, 3,448,887
     -
   * - frame time at 8.474 ns (us)
     - 30,841.8
     -
   * - frames a second
     - 32.42
     - at least 30
   * - records that differ from the model
     - 0 of 1,233
     - 0

The cycles per level and the causes of the 190,688 cycles over the cost model are in runs/frame-rate-1.rst and have not
changed. The run is on the RTL with the kit's behavioural SRAM models, which have no timing. The conversion to frames a second
uses the 118 MHz clock that sign-off closed on the layout.

Cascade scenario coverage
-------------------------

``make scenario`` ran with ``SCENARIO_DIR=build/mission/scenario`` (3 s). Its unit bench drives ``rtl/fde_cascade.v`` through
eight frames and 15 levels. The trace holds one segment a level and one line a cycle, and the cycle in which a level is taken
closes one segment and opens the next. The checker counts states and state changes inside segments, and an ordered sequence
only when it lies inside one segment. The checker's self-tests and the illegal-state recovery passed in the same run. Trace
lines in each state (1,969 in all):

.. list-table::
   :header-rows: 1

   * - ``IDLE``
     - ``LEVEL``
     - ``START``
     - ``WINDOW``
     - ``ISSUE``
     - ``DRAIN``
     - ``DONE``
   * - 1
     - 36
     - 245
     - 198
     - 1,351
     - 84
     - 54

State changes, each declared one counted:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - count
   * - ``IDLE``
     - ``LEVEL``
     - 1
   * - ``LEVEL``
     - ``START``, ``DONE``
     - 12, 5
   * - ``START``
     - ``ISSUE``, ``LEVEL``
     - 11, 1
   * - ``WINDOW``
     - ``ISSUE``, ``LEVEL``
     - 73, 1
   * - ``ISSUE``
     - ``WINDOW``, ``DRAIN``, ``LEVEL``
     - 74, 21, 1
   * - ``DRAIN``
     - ``ISSUE``, ``LEVEL``
     - 12, 9
   * - ``DONE``
     - ``LEVEL``
     - 4

Ordered sequences, where ``=`` marks an event in the same cycle as the one before and ``+`` one in the next cycle:

.. list-table::
   :header-rows: 1

   * - sequence
     - pattern
     - hits
   * - ``reject_then_full_pass``
     - ``fail0 pass0 pass1 pass2 survive``
     - 1
   * - ``survivor_ends_row``
     - ``survive row_end``
     - 3
   * - ``pass_then_reject``
     - ``pass<s> fail<s+1>``
     - 12
   * - ``row_end_after_pass``
     - ``pass<s>``, then ``fail<s+1>`` or ``survive``, then ``row_end``
     - 3
   * - ``stall_meets_pass``
     - a stall event ``=pass<s>``
     - 1
   * - ``two_survivors``
     - ``survive``, up to three passes, ``survive``
     - 5
   * - ``release_with_decision``
     - a stall event ``=hold +open`` ``=`` a final decision
     - 1
   * - ``last_window_passes``
     - ``pass<s>``, then ``fail<s+1>`` or ``survive``, then ``level_end``
     - 7
   * - ``flush_holds_start``
     - ``flush =hold +open``
     - 1

No hit lies across two levels (``across=0`` for every sequence). Four sequences are hit once only, so a change to the directed
plan in ``tests/cascade/plan.py`` can drop one of them, which the checker then reports as a gap.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks of signoff-3 ran the twelve bench runs on the RTL. Its ``coverage/uncovered.txt`` lists
six points: the ``default`` arms of two case statements in the cascade controller and of one in the gradient, the test-mode arm
of the reset synchronizer, and two branches of the scaler (``rtl/fde_scaler.v`` lines 353 and 537).

.. list-table::
   :header-rows: 1

   * - figure
     - count
     - score
     - bar
   * - lines
     - 1,517 of 1,523
     - 99.6%
     - 90%
   * - branches
     - 656 of 662
     - 99.1%
     - 90%
   * - mutants caught, all modules
     - 27 of 30, with 1 more proved equivalent
     - 90%
     - 85%
   * - mutants caught, control logic
     - 16 of 20, with 2 more proved equivalent
     - 80%
     - 70%

The seven survivors (numbers 3, 4, 15, 96, 102, 106 and 107 of ``mutants.csv``) are the ones argued in tb/README.rst. The
cascade fault run is not counted, because it needs a force inside ``dut`` and is not an entry of ``bench.plusargs``.

Regenerating the tables
-----------------------

``scripts/mission_figures.py`` reads sign-off's ``report.json``, the workload logs of its bench and gate-level checks, the limits,
the loop slack log, the frame-rate report and the scenario checker's output, prints each file as it reads it, and prints the
tables of this record as reStructuredText. It stops with ``FAIL`` when a file, a report section or a line is missing, when an
input of the report differs from the checkout, when the RTL and netlist runs disagree, and when a figure misses its goal.
``scripts/mission.mk`` reruns the three steps into ``build/mission/`` and then the script. After another sign-off run you can
regenerate the figures with the run's name in place of ``NAME``::

    make mission MISSION_RUN=NAME

In mission-1 the Makefile did not include ``scripts/mission.mk`` yet, so the target was run as
``make -f Makefile -f scripts/mission.mk mission``. It took 64 s: loop slack 30 s, frame 30 s, scenario 3 s and the script
under 1 s.

The script was seen to fail on five bad inputs, each made under ``build/mission/bad/``.

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - ``report.json`` without its mutant check
     - ``no section checks.mutants.status``
   * - a final-netlist workload log without its ``stage_passes`` line
     - ``no line matches '^FIGURE stage_passes (\\d+)$'``
   * - ``report.json`` with another digest for ``6_final.gds``
     - ``build/flow/results/ihp-sg13g2/fde/base/6_final.gds differs from the file that sign-off judged``
   * - a scenario log without its ``two_survivors`` line
     - ``no line matches '^SCENARIO two_survivors hits=...``
   * - a loop slack log with -0.120 ns to the column index
     - ``MISSED: loop slack to the column index -0.120 ns``

Each ended with ``mission_figures: FAIL`` and exit status 1.

Not checked
-----------

The scenario coverage is that of the controller's unit bench. The top-level bench and the netlist were not traced for it. The
frame rate is one image, one set of weights and one pass fraction on the RTL, with no back-pressure and no second frame, as in
frame-rate-1. The loop slack is a setup figure at the slow corner, and no other corner was read for it. The loop slack log
does not name the database that it loaded, so the script cannot tie it to the GDS digest as it does sign-off's report.
``frame_rate.sh`` reported "local changes in rtl/" during mission-1 because of an untracked file in ``rtl/`` that is not in
``design.json``. The RTL that it built was the committed one, as the digests show. ``make final`` was not run, and the flow
stages were not rebuilt.
