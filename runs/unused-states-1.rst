Unused state codes in release 1.0
=================================

Synthesis re-encodes the phase registers of the scaler and the gradient as one-hot, and the netlist then holds
state patterns that the RTL cannot name. This record shows what release 1.0 does when those registers take such a
pattern, and lists every other state register of the design with what an unused code does there. It is the reason
for functional ECO 1. No 1.1 result is in it.

The run is ``make unused-state-1.0`` (eco/eco1/unused_state/, with unused_state.mk included by the Makefile or read
with ``make -f``). It read the synthesized netlist ``build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v`` of a build
of commit ``43060a1``, the release 1.0 commit, and was repeated on the final netlist ``6_final.v`` of the same build
with ``eco/eco1/unused_state/unused_state.py --netlist .../6_final.v --expect known-miss``. Both gave the same result
in every case.

Cause
-----

Yosys 0.69, run on the flow's canonicalized input with the flow's two synthesis calls (``synth -run :fine``, then
``keep_hierarchy -min_cost 2000`` and ``synth -flatten -run coarse:fine``), extracts two state machines, both in the
first call. The flow's own log prints no FSM detail. The second call finds none, and the cascade controller's
``state`` keeps its 3-bit code because of its ``fsm_encoding = "none"`` attribute::

    Found FSM state register fde_scaler.phase.
    Found FSM state register fde_gradient.phase.
    Recoding FSM `$fsm$\phase$5925' from module `\fde_scaler' using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.
      0000 -> --------1
      1000 -> -------1-
      ...
      0111 -> 1--------
    Recoding FSM `$fsm$\phase$5935' from module `\fde_gradient' using `auto' encoding:
      00 -> --1
      10 -> -1-
      01 -> 1--

In the scaler, no logic reads ``PHASE_IDLE``, so the ninth bit that the recode gives it has no reader and is removed.
The netlist holds eight flip-flops ``phase[1]`` to ``phase[8]``, and idle is the pattern with no bit set. The gradient
keeps three, with ``phase[0]$_DFF_PN1_`` (``PHASE_SETUP``, set at reset) stored inverted in a flop that clears to 0.
The RTL's ``default`` branches cover the RTL's unused binary codes only. In the one-hot netlist each next-state bit is
the OR of the transitions into it, so a pattern with no bit set has no exit but a frame start or abort, and two bits
set act as both states at once. Equivalence does not see this, because the patterns are unreachable.

How the run works
-----------------

unused_state.py copies ``tb/fde_tb.sv`` into the build folder with unused_state_test.svh included and a test
``+test=unused_state`` added, so the bench's own drivers, model records and frame checks do the checking.
force_file.py finds the phase flops of the netlist by name, or the registers ``u_scaler.phase[8:0]`` (or ``[8:1]``
with idle as no bit, as in the netlist) and ``u_gradient.phase[2:0]`` of an RTL source list, and writes the force
file. It stops the run when a flop is missing,
held twice or of unknown reset value. The bench is built once with Verilator, as ``make netlist-fault`` builds it.

On a falling ``clk`` edge the run forces the stored value of the flops (``IQ`` of the cell model, inverted where the
flop stores the bit inverted) across one rising edge and releases it on the next falling edge. A released variable
keeps the forced value until its next assignment, so the pattern stays until the flop's next clock edge, also while
the unit's clock is stopped. Verilator gives a released variable back its own value instead, so the release writes
the pattern once more. Mid-frame cases force at beat 614 of the 1,536 of the workload case, with the scaler in
``BEATS`` or the gradient in ``COLUMNS``. Between-frame cases first run the regfile case to its end.

After the force the run checks the contract of "Controller fault" in doc/interface.rst: ``fault`` set and ``busy``
and ``frame_done`` clear at the first ``STATUS`` read after 8 cycles, ``irq`` as enabled, and from then on
``pix_tready`` low, no beat and no new record. It then stops the pixel source, writes 1 to ``fault`` and starts the
workload frame, whose records and counters the bench checks strictly against the model. A frame that keeps ``busy``
high is given its own beats again and followed. Each wait has a watchdog of 400 us without a beat or record. A case
that trips it fails by a hang. A missing file or flop, a failed build, a normal frame that does not pass on the build,
a case that stops before its force or a simulation over its wall-clock limit make the run unable to run (exit 2).

Bit mapping
-----------

Before the cases the run watches both registers through a normal workload frame, which passes with 17 of 17 records,
and checks the sequence against the RTL. It confirmed bit 1 ``DONE``, 2 ``LAST_WORD``, 3 ``DIVIDE_WIDTH``, 4
``LINE``, 5 ``LEVEL``, 6 ``DIVIDE_HEIGHT``, 7 ``SUBTRACT`` and 8 ``BEATS`` of the scaler, idle as no bit, and bit 0
``SETUP``, 1 ``DRAIN`` and 2 ``COLUMNS`` of the gradient::

    unused-state: mapping scaler: reset state IDLE, then 102 changes (LEVEL, DIVIDE_WIDTH, SUBTRACT, LAST_WORD,
    DIVIDE_HEIGHT, LINE, BEATS, then LINE and BEATS 48 times, then DONE), each divide [9] cycles
    unused-state: mapping gradient: reset state SETUP, then 156 changes, 51 rows drained in [3] cycles, SETUP held
    [1] cycles, changes outside SETUP to COLUMNS to DRAIN to SETUP: none

Results on release 1.0
----------------------

Every case fails, as expected. ``fault`` is never set by either unit in 1.0, so even the cases that recover break
the contract. Patterns are written ``phase[8:0]`` with ``-`` for the scaler's absent idle bit.

.. list-table::
   :header-rows: 1

   * - case
     - pattern forced
     - after the force
     - next frame
   * - scaler, no bit, mid-frame
     - ``10000000-`` to ``00000000-`` (idle)
     - busy high, no fault, no irq, pix_tready low, 2 records already in the datapath come out
     - start refused (``access_error``), hang: watchdog 452 us after the force, ``STATUS`` 0x00020005
   * - scaler, two bits, mid-frame
     - to ``10001000-`` (BEATS and LINE)
     - busy high, no fault, the line restarts and 196 more beats are taken, then the scaler reaches DONE
     - start refused, hang: watchdog 676 us after the force, ``STATUS`` 0x00170005
   * - scaler, no bit, between frames
     - ``00000001-`` to ``00000000-``
     - no fault, no irq, the pattern stays while the clock is stopped
     - taken, 17 of 17 records equal to the model
   * - scaler, two bits, between frames
     - to ``00010001-`` (DONE and LEVEL)
     - no fault, no irq (enabled), the pattern stays
     - taken, 17 of 17 records equal to the model
   * - gradient, no bit, mid-frame
     - ``100`` to ``000``
     - busy high, no fault, no irq, pix_tready low
     - start refused, hang: watchdog 452 us after the force, ``STATUS`` 0x00020005
   * - gradient, two bits, mid-frame
     - to ``110`` (COLUMNS and DRAIN)
     - busy high, no fault, 167 beats taken
     - start refused; the frame ends 287 us after the force with ``frame_done`` and 21 records against 17, 15 of
       them wrong; a second start then gives 17 of 17
   * - gradient, no bit, between frames
     - ``100`` to ``000``
     - no fault, no irq, the pattern stays
     - taken, 17 of 17 records equal to the model
   * - gradient, two bits, between frames
     - to ``101`` (COLUMNS and SETUP)
     - no fault, no irq (enabled), the pattern stays
     - taken, 17 of 17 records equal to the model

A hang, as the bench prints it::

    UNUSED_STATE forced unit=scaler from=10000000- to=00000000- seen=00000000- beat=614 of 1536 record=0 ...
    UNUSED_STATE contract first_status=00000001 busy_low_cycles=-1 observed_us=50.3 status=00020001 fault=0
    frame_done=0 busy=1 irq=0 irq_expected=1 ready_high=0 beats_late=0 records_late=2 phase=00000000-
    UNUSED_STATE start status=00020005 busy=1 access_error=1 config_error=0 refused=1
    UNUSED_STATE watchdog frame=forced after_us=400.0 since_force_us=451.8 status=00020005 beats=614 of 1536
    records=2 pix_tready=0 phase=00000000-
    unused-state: 8 of 8 cases fail, as expected of release 1.0 (known miss of 1.0)

Only ``rst_n`` ends such a hang, because ``busy`` falls only at the frame end or on a cascade fault, and a start
while ``busy`` is refused.

The run was seen to fail where it should. A copy of the netlist with the phase flops renamed gives
``cannot run: found no flip-flop for scaler phase[1, 2, 3, 4, 5, 6, 7, 8]`` and exit 2 (``make unused-state-break``
requires exactly that). The 1.0 RTL gives ``cannot run`` because its ``phase`` is 4 bits, a 2 s wall-clock limit gives
``cannot run`` on the normal frame, ``make unused-state`` on the 1.0 netlist ends in ``0 of 8 cases pass`` and exit 1,
and ``--expect known-miss`` on a case that passes ends in exit 1.

To see the run pass, it was also run on a copy of the RTL in the build folder, not kept, with one-hot phase
registers whose pattern check feeds the register block's ``fault`` input. The four between-frame cases passed. The
four mid-frame cases met the contract and gave 17 of 17 right records, but ``SCORE_CYCLES`` was 34,430 against the
cost model's 34,429. ``frame_abort`` reaches every unit but the cascade controller, which in 1.0 only ever aborts on
its own fault. With ``frame_abort`` added to the controller in that copy, all eight cases passed. A fault of another
unit must therefore also return the controller to idle.

Inventory of state registers
----------------------------

The table lists every control register of rtl/, with its encoding in the 1.0 netlist, which the flop names show
(``name[i]$_DFF...``, one flop a bit unless said). Apart from the two phase registers every register is binary as
written. "Forced" means a run of ``unused_state.py --probe unit.register=bits@mid|between`` on the 1.0 netlist,
which forces that register in the same way, once at beat 614 of the workload frame and once between frames.

.. list-table::
   :header-rows: 1

   * - register
     - codes in use, netlist
     - unused codes
     - what an unused code does
     - evidence
   * - ``u_scaler.phase``
     - 9 states, one-hot in 8 flops, idle is no bit
     - 247 patterns
     - no bit (idle) or two bits in mid-frame: hang; between frames kept until the next start clears it
     - forced (cases)
   * - ``u_scaler.credit``, ``queue_count``
     - 0 to 8 each, 4 bits
     - 9 to 15
     - credit blocks every emit and ``done``: hang mid-frame; a start does not clear either, so the next frame hangs
       (credit) or gets stale pixels (queue_count); queue_count 15 mid-frame: hang
     - forced
   * - ``u_scaler.input_count``
     - 0 to 2, 2 bits
     - 3
     - stale beats enter the lines: the frame ends with 20 records against 17; a start does not clear it, the next
       frame's records are wrong
     - forced
   * - ``u_scaler.line``, ``beat``, ``level``, ``row``, ``column``, ``port_*``
     - up to the configured size
     - values past it
     - line 255 or 48 (of 48 lines) and beat 255: the engine waits for beats the port never takes, hang
     - forced (line, beat); the rest by the RTL
   * - ``u_scaler.div_count``
     - 0 to 8
     - 9 to 15
     - a wrong level size if hit during the 18 divide cycles of a level, reloaded at each divide
     - RTL; forced outside a divide: no effect
   * - ``u_scaler.read_count``, ``read_put``, ``read_take``
     - 0 to 5, 0 to 4
     - 6, 7 and 5 to 7
     - wrong pixels on blended lines, cleared by the next start
     - RTL; forced: no effect, because level 0 blends no line
   * - ``u_gradient.phase``
     - 3 states, one-hot, SETUP stored inverted
     - 5 patterns
     - no bit mid-frame: hang; two bits: wrong records, frame ends; between frames cleared by the next start
     - forced (cases)
   * - ``u_gradient.credit``, ``queue_count``
     - 0 to 16 each, 5 bits
     - 17 to 31
     - hang mid-frame; not cleared by a start, so the next frame hangs (credit) or has wrong records (queue_count)
     - forced
   * - ``u_gradient.line_slot``, ``flush_slot``, ``last_slot``
     - 0 to 5
     - 6, 7
     - wrong line slots: 20 records against 17; line_slot is cleared by a start
     - forced (line_slot)
   * - ``u_gradient.rows_below``
     - 0 to 2
     - 3
     - one more flush row at a level end; loaded when the flush starts
     - RTL; forced outside a flush: no effect
   * - ``u_gradient.drain_count``
     - 0 to 3, 3 is its resting value
     - none
     - 
     - forced: no effect
   * - ``u_feature.queue_count``
     - 0 to 2
     - 3
     - one record wrong, the frame ends; cleared by a start
     - forced
   * - ``u_columns.ahead_received``
     - 0 to 14
     - 15
     - the read-ahead never completes: hang mid-frame; cleared by a level start
     - forced
   * - ``u_columns.ahead_requested``
     - 0 to 14
     - 15
     - 15 more reads, the frame ends right; cleared by a level start
     - forced
   * - ``u_cascade.state``
     - 7 states, 3 bits kept by ``fsm_encoding``
     - 7
     - ``fault``, the frame ends without ``frame_done`` (the contract)
     - ``make netlist-fault``
   * - ``u_cascade.outstanding``
     - 0 to 4
     - 5 to 7
     - no room for a window: hang mid-frame; cleared by a start
     - forced (5 and 7)
   * - ``u_cascade.levels_done``
     - 0 to the level count
     - 14, 15 and values above the count
     - never equals the level count: hang mid-frame; cleared by a start
     - forced
   * - ``u_cascade.offset``
     - 0 to 2
     - 3
     - in ISSUE replaced at the window's last unit, frame right; in START or WINDOW no window starts, hang
     - forced in ISSUE; START and WINDOW by the RTL
   * - ``u_cascade.column``
     - 0 to 13
     - 14, 15
     - runs through its wrap to 13, frame right
     - forced
   * - ``u_cascade.tag_valid``, ``tag_last``
     - a shift of unit tags
     - a tag with no unit
     - a decision for no window lowers ``outstanding`` below 0, which wraps to 7: hang
     - RTL
   * - ``u_nms.queue_space``
     - 0 to 4, bit 2 stored inverted
     - 5 to 7
     - stale entries taken; head and tail stay offset, since a start does not clear them: the next frame is 210
       cycles over the cost model; between frames 2 records go out with no frame running
     - forced
   * - ``u_nms.step_read`` to ``step_release``
     - one token
     - two tokens
     - a step is repeated, drains in 4 cycles
     - RTL
   * - ``u_box.queue_free``
     - 0 to 8, bit 3 stored inverted
     - 9 to 15
     - too much room, kept across frames: under ``box_tready`` stalls the ring is overwritten and records are lost
     - forced (no stall: no effect) and RTL
   * - ``u_box.read_pointer``, ``write_pointer``
     - 0 to 6
     - 7
     - wraps to 0, frame right
     - forced
   * - ``u_weights.access`` to ``write_finished``
     - one token
     - a token with no access
     - a ``weight_done`` that the register block ignores unless a weight access waits
     - RTL
   * - ``u_regs.weight_pending``
     - one bit, set only while a weight access is in flight
     - set with none in flight
     - no access is ever performed or acknowledged again: the register port stops until ``rst_n``
     - forced
   * - ``u_regs`` four-phase request: ``request_level``, ``complete``, ``settle``, ``ack_level``
     - settle 0 to 4
     - settle 5 to 7; request_level with no capture
     - settle counts down, the next capture comes later; a stray request_level performs the held access once more
       and acknowledges it with no access open
     - forced (settle 7); RTL
   * - ``u_regs`` frame and flag bits, ``fde_sync`` and ``fde_reset_sync`` stages, ``u_mac``
     - single bits or two-stage shifts
     - none
     - 
     - 

The registers whose unused codes can hang the block are the scaler's and the gradient's ``phase``, ``credit`` and
``queue_count``, the scaler's line and beat counters, ``u_columns.ahead_received``, and ``u_cascade.outstanding``,
``levels_done``, ``offset`` and the unit tags. ``u_regs.weight_pending`` stops the register port. Between frames the
scaler's and the gradient's ``credit`` and ``queue_count`` and the scaler's ``input_count`` are not cleared by a start
and spoil the next frame as well.

Not checked
-----------

- Each mid-frame case forces at one moment, beat 614 of a one-level frame, so other moments, the level start and
  the flush at a level end are covered by the RTL reading only. Level 0 blends no line, so the line-memory read
  queue of the scaler was not exercised.
- The runs used seed 1 only. Cells have no delay, as in ``make netlist-fault``.
- The inventory's forced runs force one register at a time and had no expected outcome. ``offset`` in START and
  WINDOW, the unit tags, ``rows_below`` during a flush and the box ring under stalls rest on the RTL.
- The 1.1 RTL and netlists do not exist yet, so the passing cases were seen only on a copy made for the check.
