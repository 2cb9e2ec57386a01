Frame rate on a full QVGA pyramid
=================================

frame-rate-1 is the first measured frame on the RTL. ``make frame-rate`` (``scripts/frame_rate.sh``) ran the RTL of
commit ``728c075``, unchanged at ``c497737`` where the run was made, in Verilator 5.046 with the kit's SRAM models
(``FUNCTIONAL``) and the kit's cell model for ``sg13g2_slgcp_1``. ``model/frame_case.py`` wrote the case: a 320x240
frame of ten faces on a shaded and noisy background, 13 levels, 4 stages and shift 8. Its stage-0 threshold (66,896)
lets 18,057 of the 180,570 windows pass (10.00%), and the thresholds of stages 1 to 3 are -2^23, so every one of them
passes all four stages. Suppression keeps 1,233 of those. The DMA sent every beat with no gap, and ``box_tready``
stayed high.

The frame took 3,639,575 ``clk`` cycles from the acknowledge of the ``CTRL`` start write to the rise of ``irq``, which is
32.42 frames a second at 118 MHz against the 30 that the specification requires. The limit is 3,933,333 cycles, so
the margin is 293,758 cycles (7.5%). The plan's cost model gives 3,698,887 cycles and 31.9 frames a second. ::

    report: frame 3,639,575 cycles from the start acknowledge to irq (30,841.8 us at 8.474 ns), busy 3,639,575 cycles
    report: cost model 3,448,887 scoring cycles plus 250,000 for level starts and small levels, 3,698,887 cycles, 31.9 frames a second
    report: 1233 records received, 1233 expected, 0 differ from the model
    report: 32.42 frames a second at 118 MHz, 30 required

Every record matched the model bit for bit and in order. ``STATUS`` (``04d10002``), ``STAGE_EVALS`` (234,741),
``STAGE_PASSES`` (72,228) and ``ROW_ENDS`` (955) read as the model gives them, and so did each level's evaluations,
passes, row ends and records.

Cycles per level
----------------

A level's cycles run from the last decision of the level before it to its own last decision. For level 0 they run
from the start acknowledge. The scoring column counts the level's ``SCORE_CYCLES`` pulses. The cost model applies the
plan's costs (14 cycles a stage evaluation, 3 a pass of a stage that is not the last, nothing for a last-stage pass or
a row end) to the level's own evaluations and passes. The pass rate differs from level to level (8.5% on level 0, 12.0%
on level 4), while the frame total is exactly the 10% of the cost model.

.. list-table::
   :header-rows: 1

   * - level
     - size
     - windows
     - stage-0 passes
     - cycles
     - scoring cycles
     - cost model
   * - 0
     - 320x240
     - 69,689
     - 5,914
     - 1,282,824
     - 1,277,264
     - 1,277,260
   * - 1
     - 256x192
     - 43,497
     - 4,279
     - 831,013
     - 827,191
     - 827,187
   * - 2
     - 205x153
     - 26,880
     - 2,946
     - 530,515
     - 526,570
     - 526,566
   * - 3
     - 164x123
     - 16,610
     - 1,946
     - 335,597
     - 331,790
     - 331,786
   * - 4
     - 131x98
     - 10,030
     - 1,207
     - 206,539
     - 201,981
     - 201,977
   * - 5
     - 105x79
     - 6,072
     - 756
     - 129,083
     - 123,568
     - 123,564
   * - 6
     - 84x63
     - 3,550
     - 474
     - 80,830
     - 73,878
     - 73,874
   * - 7
     - 67x51
     - 2,052
     - 268
     - 51,108
     - 42,400
     - 42,396
   * - 8
     - 54x41
     - 1,148
     - 147
     - 39,790
     - 27,975
     - 23,569
   * - 9
     - 43x33
     - 600
     - 83
     - 37,824
     - 21,621
     - 12,633
   * - 10
     - 35x26
     - 286
     - 22
     - 37,439
     - 14,788
     - 5,126
   * - 11
     - 28x21
     - 120
     - 12
     - 38,705
     - 8,776
     - 2,292
   * - 12
     - 22x17
     - 36
     - 3
     - 38,028
     - 661
     - 657
   * - after level 12
     -
     -
     -
     - 280
     -
     -
   * - frame
     -
     - 180,570
     - 18,057
     - 3,639,575
     - 3,478,463
     - 3,448,887

Levels 0 to 7 are bound by scoring. Their scoring cycles are the cost model plus the four pipeline cycles at the
level's end, so nothing stalled the scorer inside them. Each of them takes 3,811 to 8,712 cycles more than the cost
model, 42,899 in all, nearly all of it before its first window while the stream fills the rows that the window needs.
Levels 8 to 12 are bound by the stream. Each takes close to the 38,400 cycles of one level's stream at a beat a cycle,
and on levels 8 to 11 the scorer also waits for rows inside the level. These five levels cost 191,786 cycles against
44,277 in the cost model. With the 280 cycles after level 12's last decision (the rest of its stream, then the
interrupt), the overhead is 190,688 cycles, under the plan's allowance of 250,000.

The stream never limits levels 1 to 3, where the scaler takes two cycles for some beats (the case of design review
finding DR-6), because the scorer is slower than the stream on those levels.

Failing on a bad input
----------------------

A run with ``--fps 40`` reported the same 32.42 frames a second and ended ``frame_rate: FAIL`` with exit status 1. A run
on a copy of the case with the lowest score bit of record 500 flipped (``--keep-case``) failed the same way::

    ERROR at 15431.5 us: record 500 mismatch: got 1086007a00036bba (level 1, x 134, y 122, score 224186), expected 1086007a00036bbb (level 1, x 134, y 122, score 224187)

The whole run takes about 40 s: 23 s for the model, 7 s for the build on four jobs and 8 s of simulation.

Not checked
-----------

The run is one image, one set of weights and one pass fraction, on the RTL with ideal clocks, not on a netlist. The
DMA had no gaps and ``box_tready`` never fell, so back-pressure at either stream would add cycles that this figure
leaves out. A second frame started right after the first was not run, so the time to restart between frames is not in
the figure. ``LANES = 7`` was not run. The SRAM and clock gate models are the kit's functional models without their
timing, and no activity was written for power.
