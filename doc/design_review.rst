Violet-FDE design review
========================

The plan was reviewed before design work by reading it against the requirements. Each finding below gives the failing case, its
severity, the fix now in the plan and the test or run that covers it. The last column says what has been run. A finding stays open
until that test or run has passed on the current design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - ``box_tready`` held low for thousands of cycles fills the output queue while the scorer cannot wait, so a box is lost. At a
       level end the suppression flush is still pending when the next level overwrites the score words.
     - The scorer stalls at a window boundary while the decision queue lacks room or suppression is flushing. Suppression takes a
       decision only when the box queue has room for what it can release. The stall reaches ``pix_tready``.
     - bench run ``stalls`` (long and random stalls, across a level end, every record compared with the model): passed
   * - DR-2
     - serious
     - ``LANES`` chosen by cell count alone could pick 7 lanes for a slightly large netlist, or 28 lanes, which two 64-bit weight
       SRAMs cannot feed.
     - Legal values are 7 and 14 only. A move to 7 changes the throughput limits and goes back through review.
     - first synthesis at 7 and 14 lanes, recorded in the run table with the choice: 36,158 and 34,149 cells; the rule points
       to 7, which breaks the throughput limits, so ``LANES`` stays 14 until the review decides
   * - DR-3
     - moderate
     - With 13 levels of a 64x48 frame, level 8 is 11x8, so a window count wraps or a level with no windows never ends.
     - Every level consumes its stream. A level under 14 in either direction has no windows and ends with its stream.
     - bench run ``pyramid`` (13 levels of 64x48) and ``small`` (14x14, 13 levels): passed
   * - DR-4
     - moderate
     - Level or stage count written during a frame makes the engine wait for a level that never comes or score a stage with unwritten
       weights. Weight reads during a frame steal the weight SRAM port.
     - Every configuration write and ``start`` during a frame is acknowledged with no effect and sets ``access_error``. A weight read
       during a frame returns zero with the same error.
     - bench run ``config``: passed
   * - DR-5
     - moderate
     - A core reset while the register port captures read data clears it between edges, so ``reg_rdata`` is a mix. A reset during a
       weight write changes SRAM inputs inside the setup window.
     - Registers that launch a crossing or drive an SRAM input take a synchronous reset or none. A transfer that meets a reset
       completes with correct data or is never acknowledged.
     - bench runs ``resets`` (each reset in each cycle of a read and a write transfer): passed
   * - DR-6
     - moderate
     - Charging two cycles a beat on every used row of the scaler costs about 58,000 cycles a frame, the whole throughput margin.
     - A line is written only if a later output row needs it and read only while an output row is formed. Two cycles a beat only
       where a line needs both (levels 1 to 3).
     - full-pyramid frame-rate run with cycles per level (``make frame-rate``): 32.42 frames a second, passed
   * - DR-7
     - moderate
     - Level 2 is 153 rows high. With row slots restarting at zero per level, level 3's first rows overwrite rows still in use.
     - The slot is the row count within the whole frame, modulo 16, for writer and reader alike.
     - bench run ``pyramid`` (level heights 48, 38, 31, 25, 20, 16 of a 64x48 frame): passed
   * - DR-8
     - moderate
     - A driver written from the requirements decodes x and y swapped if the record puts y above x.
     - Level 63:60, x 56:48, y 40:32, score 23:0.
     - every bench run compares whole records with the model, on cases where x differs from y: passed
   * - DR-9
     - moderate
     - The 112-bit column bus crosses the middle row through a 40 um gap with about 99 vertical tracks for about 128 nets.
     - Weights A and B move about 80 um west, which leaves a channel of about 120 um.
     - global-route congestion map of the channel in the first routed run (route-2): Metal4 at 80% of its tracks in the
       channel against 51% over the column store, no overflow: passed
   * - DR-10
     - moderate
     - Useful skew of 0.3 ns at the SRAM clock pins plus the flop arrival spread exceeds the 0.6 ns skew limit.
     - No useful skew at SRAM clock pins, and skew is measured including them.
     - own insertion-delay and skew script on the routed layout (``make clock-tree``): skew 0.547 ns at the slow corner with
       the SRAM clock pins included, passed
   * - DR-11
     - moderate
     - Core-wide Metal5 straps hit the 19 um ``VDDARRAY!`` band of a 64x64 SRAM only by chance.
     - A macro grid for each SRAM with straps over its supply pin bands.
     - sign-off grid and macros checks, and the drop per rail: passed, drop 0.08% (run signoff-1)
   * - DR-12
     - moderate
     - About 500 SRAM inputs need hold delay, and a delay on the shared weight address would cost the loop 0.65 ns.
     - Budget the delay cells, tie unused mask inputs, and put the hold delay on the register-fed inputs of the address select.
     - hold at both corners in sign-off, and the loop's routed slack: hold +0.010 ns at the fast corner (signoff-1), loop
       1.714 ns to the column index and 2.369 ns to the weight address (route-3), passed

Second review
-------------

These cases came from a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-13
     - serious
     - A stall rule that counts only the windows in flight lets a window issue when the box queue is full. Its decision completes a
       neighbourhood, and the box it releases meets a full queue.
     - Decisions go into a queue of their own in front of suppression. A window issues only when that queue has room for every
       undecided window and the new one, and suppression takes a decision only when the box queue has room for the two boxes it can
       release.
     - bench run ``stalls``, with ``box_tready`` held low until the queue is full while survivors keep coming: passed
   * - DR-14
     - serious
     - A core-only reset during a register access was allowed to leave it unacknowledged. The master then holds ``reg_req`` forever and
       the port is dead until ``pclk`` is reset too.
     - The ``pclk`` side holds the access as a request level, and a core reset clears only the acknowledge level, so the access is
       performed and acknowledged once the core leaves reset. Only ``prst_n`` may abandon an access.
     - bench runs ``resets`` (core reset in each cycle of a transfer, every access acknowledged exactly once): passed
   * - DR-15
     - moderate
     - With asynchronous assertion, a reset edge just before a clock edge clears source registers at different times while the read
       data register captures a mix and the acknowledge still rises.
     - Each reset is synchronized for assertion as well as release, and that reset drives every register of its domain, so all clear
       on one edge. The minimum reset length counts the two synchronizer cycles.
     - bench runs ``resets`` and the recovery and removal checks of sign-off timing: passed. ``make reset-assertion`` times the
       assertion itself, through the reset tree and the clear arcs, to the outputs, the SRAM controls, the hold of the SRAM
       address, data and mask pins, and the other domain's registers, and ``make xcheck`` requires every SRAM select low during
       the core reset. On the layout of release 2.0 the
       check fails at the box outputs alone (doc/integration.rst, Resets). 2.1 holds the box port and ``pix_tready`` low with the
       synchronized reset and clears their registers through D. In run release-2.1 every judged end passes (SRAM controls
       +0.079 ns at the slow corner, SRAM address hold +0.973 ns at the fast corner)
   * - DR-16
     - moderate
     - Port budgets count from each block's own mean clock arrival. A neighbour whose tree meets the same cap and skew but arrives
       0.9 ns later takes 0.9 ns from the pixel input's setup and from ``pix_tready``'s hold at the DMA.
     - The plan sets a target mean insertion delay and tolerance for the SoC, and the integration notes give the measured mean
       arrival at each corner, so that the DMA and the ISP close to the same figure.
     - own insertion-delay script on the routed layout, with the measured mean against the target: 1.953 ns at the slow
       corner (signoff-1), inside the window by only 3 ps. Later, a chain of root buffers brings the mean to the target and
       ``make port-timing`` times the pixel and box ports against a neighbour anywhere in the window: on run signoff-3 the
       mean is 2.193 ns and the worst port slacks are +0.173 ns of setup and +0.066 ns of hold (runs/port-timing-2.rst)

Third review
------------

The third review read the design as built, after the first routed layout (run eco-2).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-17
     - serious
     - The cascade controller sends its unused state code 7 back to idle, but idle leaves only on a start of frame and the
       frame ends only from the done state. After an upset in mid-frame ``pix_tready`` stays low, ``busy`` stays set, a new
       start is refused with ``access_error`` and only ``rst_n`` clears the block. The unit bench checks the controller's own
       strobes against stubs, so it passed.
     - The controller reports a fault while its state is illegal. The register block sets the sticky ``fault`` flag, raises the
       interrupt where enabled, clears ``busy`` and sends a one-cycle frame abort that returns every datapath unit to idle. A
       record on offer stays until taken.
     - ``make fault`` (top-level bench, state forced to 7 at three points, then a clean frame): passed on the RTL, in CI and in
       run signoff-3
   * - DR-18
     - serious
     - Yosys's FSM pass may re-encode the state register and drop the unused code with its recovery, and equivalence against
       the synthesized netlist would not show it.
     - The state register carries ``fsm_encoding = "none"``. Before the change Yosys left it alone only by its heuristic
       (``Users of register don't seem to benefit from recoding``), and it extracted the scaler's and the gradient's phase
       registers.
     - ``make netlist-fault`` (the three state flip-flops found under their names, the same fault run on the synthesized
       netlist): passed in CI and on the netlist of run signoff-3
   * - DR-19
     - moderate
     - The ``resets`` runs started from the simulator's zeros, so registers without a reset (the held request and read data,
       the suppression window) never started random on the RTL, although three mutant arguments rest on what they hold.
     - The four ``resets`` runs start from random values, one seed each.
     - bench runs ``resets`` seeds 1 to 4: passed
   * - DR-20
     - minor
     - The argument for the surviving mutant in ``u_nms.center_middle`` needs the SRAM to hold ``A_DOUT`` through a write with
       ``A_REN`` low, which the kit's behavioural model does and its datasheet does not promise.
     - tb/README.rst says so plainly. No bench check can catch the mutant on that model, and the design is not changed for it.
       The new survivor in ``u_gradient.read_stage1`` rests on the same behaviour.
     - argument only, not a test
   * - DR-21
     - minor
     - tb/README.rst said that the ``stalls`` run holds ``box_tready`` low from three records before a level's last.
     - The description now says what the bench does: it asks for the hold when three records of the level remain, and one or
       two more pass before ``box_tready`` falls.
     - bench run ``stalls`` prints both counts
   * - DR-22
     - minor
     - The column store's cells, and each of its two gated clock branches, spread over most of the middle of the core.
     - An exclusive fence beside the scoring array and under feature B was tried at placement and not kept: it lengthened the
       wires by 42%, tripled the placer's routing overflow and did not legalize.
     - run place-5: not kept

Review of ECO 1
---------------

The contract change of the unit fault (interface specification, section "Unit fault") and the ECO 1 plan were reviewed before
the layout run by a reviewer who had no part in them and read only the specification and the change. The reviewer simulated the
patched scaler, gradient, register block and cascade controller with Icarus, 373 forced codes over a small frame, on the RTL
and on a Yosys netlist of it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-23
     - serious
     - The cascade controller had no abort input. After a scaler or gradient fault it kept scoring, so ``count_cycle`` ran on and
       the next frame's ``SCORE_CYCLES`` came out one higher than after a reset (34,430 against 34,429 on the workload).
     - The controller takes ``frame_abort``. It returns to idle, drops the units in flight and stops the cycle count. Nothing
       else in it changes, so a controller fault behaves as in release 1.0.
     - ``make unused-state-all``, every mid-frame case checks the next frame's counters and records: passed on the 1.1 RTL
   * - DR-24
     - moderate
     - A scaler or gradient fault in the last cycle of a frame set ``frame_done`` together with ``fault``, against the contract.
       In 1.0 the controller's own fault masked its done output, but the front end's done was not masked.
     - The register block sets ``frame_done`` only at a frame end with no fault in the same cycle. The first fix, which held
       the scaler's done back at the top level, covered only the scaler and the gradient and was replaced when the counts
       were added.
     - ``make unused-state-all``, last-cycle cases: see runs/unused-states-2.rst
   * - DR-25
     - serious
     - An upset that clears the scaler's one set phase bit leaves the idle code in mid-frame. Idle is legal, so no fault was
       flagged, and the engine hung as in release 1.0.
     - The scaler also flags idle while ``busy`` is high outside the start cycle. After a frame it stays in its done phase, so
       idle in mid-frame has no legal cause.
     - ``make unused-state-all``, case ``scaler_no_bit_mid_frame``: passed on the 1.1 RTL
   * - DR-26
     - minor
     - The table of state registers omitted the bit of each phase and the gradient's inverted bit 0, and nothing told software
       which release it runs on.
     - The interface specification gives the bit map and the inversion, and says that the engine has no version register, so
       software keeps a ``busy`` time-out with ``rst_n`` as its last resort on either release.
     - documentation
   * - DR-27
     - moderate
     - The plan cut a copied cone at any 1.0 net with the same value on the 4,096 random leaves. A net that differs only in a
       case that random values never hit (a wide compare) could be taken. The first trial of the plan did so: the scaler's
       fault was cut at a 1.0 gate of the line compare, which added 4 ns to its path.
     - A cut point must also read the same leaves as the patch's net, and a root whose cone reads other leaves counts as
       changed. Sign-off's equivalence check proves the final netlist against the patched RTL's netlist with no hint from the
       plan.
     - sign-off ``equiv`` of signoff/fde-eco1.toml

Review of the counts in ECO 1
-----------------------------

The extension of the contract to the counts (interface specification, section "Unit fault") was reviewed after run
release-1.1-2, not before the layout run, by a reviewer who had no part in it and read only the specification and the patch.
The reviewer simulated the patched RTL with Icarus, with a model of the clock gate cell of its own, injecting each code of the
table at random times and in the cycle before a decision, with random back-pressure on the box output. Every code of the table
set ``fault`` alone, cleared ``busy`` and gave a clean next frame in the normal case, no false fault was seen in normal frames
from 14x14 to part of a 320x240 frame, and the weight access recovery performed each access once with the right data.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-28
     - serious
     - A fault of any unit other than the cascade controller's state, one cycle before a decision, lets that decision reach
       suppression after the abort: the unit tag of the last stage was loaded before the abort acted, so ``decide`` fires in
       the abort cycle and ``decision_valid`` one cycle later. 155 of 166 such runs took a late decision, 9 offered a new
       record after the abort, and when the late decision was a level's last window, suppression flushed its row after the
       abort (57 records of a 320x14 frame). Suppression clears on the abort only, so a quick restart ran into the flush and
       the next frame gave 112 records against 57. Release 1.0's own fault gates ``decide`` with the legal decode and does not
       leak. The first cut of 1.1 has the same fault for the scaler and the gradient.
     - Fixed in the third cut of 1.1. The cascade controller loads ``decision_pulse`` with ``finish`` only outside the abort
       cycle, so no decision follows the abort into suppression, which the abort has emptied. ``decide`` itself is left as
       it is, since it lies on the scoring loop and its other effects are cleared by the next start. Suppression is then
       empty after every abort, so it needs no clear on the frame start.
     - The unused-state run forces six codes of four units one and two cycles ahead of a window's decision, for a
       window in mid-frame and for the last window of the one-level workload frame, and counts decisions toward suppression after the abort
       (24 cases). The 12 cases one cycle ahead failed on the second cut's RTL and pass with the fix, and the planted fault
       ``eco1_late_decision`` drops the fix again (runs/unused-states-3.rst).
   * - DR-29
     - moderate
     - The table of the interface specification said that it gives each code as the netlist holds it, and gave the gradient's
       unused codes as "no bit or two bits set". Read on the flip-flops, whose bit 0 is inverted, that calls the three legal
       codes faults and misses three unused ones.
     - The specification now says that codes are bit values before any inversion, and gives the legal codes in both forms.
     - documentation
   * - DR-30
     - minor
     - "Performs the held access again" is inexact for a weight request flag set during a frame: no weight access can start
       while busy, so the held access is a blocked one, performed for the first time. The fault also ends the frame, which
       the text did not say.
     - The specification now says that the held access is performed once, and that this fault ends a running frame too.
     - documentation; the reviewer's simulation saw one access and one acknowledge

Review of release 2.0
---------------------

The power plan of release 2.0 (plan, section "Power") and its RTL changes against release 1.1 were reviewed before the layout
run by a reviewer who had no part in them and read the specification, the plan, the interface specification and the change. The
reviewer traced each new gate's enable against the 1.1 code, timed the clock tree database of the first 2.0 run with placement
parasitics, and found no wrong function.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-31
     - serious
     - The spare flip-flops are added after the chains are stitched, and the floorplan check counted every scan flip-flop as
       one that a chain must hold. On the first placed database it failed with 7,870 scan flip-flops against 7,843 on the
       chains, in CI and in sign-off alike. A spare cannot join a chain, since its reset is tied low.
     - The floorplan check counts a spare apart and requires its reset, data and scan inputs on its group's tie-low net. Every
       other scan flip-flop must still be on a chain.
     - ``scripts/check_floorplan.tcl`` passes on the placed database (27 spares held, 7,843 flip-flops chained), and the
       planted fault ``spare_reset_live`` moves one spare's reset onto the core reset and fails it.
   * - DR-32
     - moderate
     - The plan asked for 2.0's netlist to equal 1.1's RTL register by register. On lines 0 to 2 of a level the gradient's
       token stages are empty while its unit gate is open, so 1.1 reloads ``taps`` in every cycle and 2.0, whose ``taps`` gate
       follows the token, holds it. The same holds for the gradient's arithmetic stages, ``u_mac.products`` and
       ``column_sum``, ``u_weights.captured_a/b``, the column store's read request and suppression's ``score_word``.
     - The bound is restated as equality at every port in every cycle on every bench run (``make lockstep``), the units'
       lockstep runs and the scaler's register proof. ``make same-function`` stays as a record of the registers that
       differ.
     - ``make lockstep``, ``make unit-lockstep``; the result of ``make same-function`` on the 2.0 layout is kept in the release
       record
   * - DR-33
     - moderate
     - On the first 2.0 tree the estimate after the tree runs from 2.316 to 2.808 ns at the slow corner with a mean of
       2.51 ns, over the cap of 2.7 ns and the window's top of 2.45 ns. The latest sinks are the new small gated branches and
       the SRAMs, and the 108 gates' clock pins now share the macro tree. 1.1's estimate at that stage read 0.37 to 0.39 ns
       above its sign-off values, and the same offset gives 2.0 about 2.42 ns latest, so no miss is shown.
     - The routed tree is judged by ``make clock-tree`` and sign-off, and the stage's offset is recorded. The miss showed: with
       the tree's non-default rules taken off every clock net, the first routed layout ran to 2.811 ns with 0.627 ns of skew,
       and with the rules kept but on the delay nets the second read 2.045 to 2.652 ns (0.607 ns of skew) in the flow's report,
       and 1.948 to 2.526 ns (0.579 ns) in ``make clock-tree`` on sign-off's parasitics, which judges the limit.
     - ``make clock-tree`` on layouts 2.0-1 and 2.0-2 (runs/layout-2.0-1.rst)
   * - DR-34
     - minor
     - The plan's clock paragraph still gave release 1.1's branches (gradient 1,350 flip-flops, scaler 748), and "every
       flip-flop is a scan flip-flop on 16 chains" contradicted the spare flip-flops.
     - Both paragraphs now describe release 2.0.
     - documentation
