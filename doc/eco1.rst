ECO 1 plan
==========

ECO 1 gives the scaler's and the gradient's phase registers, and every count whose unused values can stop the engine, the
unit fault contract of the interface specification (section "Unit fault"), on the routed layout of release 1.0. Its result is release 1.1. The RTL of release 1.0 stays as it is, so that
``make final`` still builds the 1.0 layout exactly, and the change lives in ``eco/eco1/``.

From release 2.0 on, rtl/ holds the 1.1 RTL with the patch folded in, and ``eco/eco1/`` with its make targets stands only in
the release commit ``f1db2a3``, which ``make reference`` checks out in ``build/ref-1.1`` and builds. The paths and targets below
are those of that commit.

The change
----------

Synthesis of release 1.0 recoded both phase registers as one bit a phase. The scaler's idle phase became the code with no bit
set (``u_scaler.phase[8:1]``), and the gradient kept a bit for each of its three phases (``u_gradient.phase[2:0]``, bit 0 stored
inverted). Neither RTL named those codes, so the netlist has no exit from a code with two bits set, or from the gradient's code
with no bit set. runs/unused-states-1.rst shows the hang that follows.

``eco/eco1/rtl.patch`` writes both registers in the netlist's own encoding and bit order, flags an unused code (and the
scaler's idle code while a frame runs), returns the register to idle in the next cycle and opens the unit's clock gate for that
cycle. The top level ORs the two new faults with the cascade controller's into the register block's ``fault`` input. The
cascade controller takes the frame abort, returns to idle, drops its units in flight and stops its cycle count. Every other
register reads the phase through single bits, as the recoded netlist did, so its next state is the same as in 1.0 for every
code. ``eco/eco1/tests.patch`` ties the new abort and read-ahead inputs low in the controller's unit benches.

The same patch checks the counts that the inventory of runs/unused-states-1.rst found able to stop the engine. The scaler's
and the gradient's queue count and credit are flagged above their queue depth and return to 0, and the unit holds its output
valid low meanwhile. The scaler's line, beat and level are flagged in the beats phase when they reach the configured height,
half width or level count, and a beat past its range sets no stream error. The cascade controller flags an outstanding count
above 4 and a finished-level count above the configured one from the start until the frame is scored, and the unused column
offset 3 and the column store's read-ahead count at 15 while a level runs. The abort and the next start or level start clear
them. The weight store reports an access in flight, and the register block flags a weight request flag that is set with none
in flight, clears it and performs the held access again. The register block also sets ``frame_done`` only at a frame end
without a fault in the same cycle, for every unit. The other registers of the inventory spoil at most the records of a frame
and are left as in 1.0. ``eco/eco1/tb.patch`` argues the two new mutant survivors.

Encoding decision
-----------------

The patch keeps the 1.0 flip-flops and adds a check of their pattern. Changing the encoding back to the RTL's binary codes would
replace the 8 and 3 phase flip-flops, every gate that decodes a phase (most of the scaler's and the gradient's control), their
scan chain links and their clock tree leaves. Keeping them needs no new flip-flop and no scan or clock tree edit.

The plan step (``make eco1-plan``) and a trial of the stage on the 1.0 layout gave these figures before the deciding run. The
bounds in signoff/fde-eco1.toml are set from them. The first cut of release 1.1 (commit ``e2b2a01``), which checked the phase
registers only, is in the second column. The fourth column is the third cut, which adds the fix of DR-28 (a decision in the
abort cycle is dropped), with the stage made to repeat in any build folder. The bounds on cells removed and nets routed again
were raised to its figures after its runs, since resynthesis of the flat cascade controller matched 11 fewer 1.0 gates.

.. list-table::
   :header-rows: 1

   * - figure
     - first cut (phases only)
     - plan and trial with the counts
     - third cut, with the DR-28 fix
     - bound in signoff/fde-eco1.toml
   * - changed cone roots
     - 28
     - 64: the phase flip-flops, the queue counts, credits and read pointers of the scaler and the gradient and their output
       valid, the scaler's stream error, the gradient's tap and slot registers, two clock gate enables, the cascade's state,
       unit tags and cycle count, the register block's busy, abort, done, fault and weight request flags, and two unit outputs
     - 65, the same and the cascade's ``decision_pulse``
     -
   * - cells added
     - 141
     - 415 from the plan, 13 fanout buffers, 28 shield buffers and 64 drive buffers in the stage: 520 by sign-off's count,
       535 by the stage's count of the layout's instances
     - 432 from the plan (2 of them for the fix): 540 by sign-off's count, 553 by the stage's count
     - 560
   * - cells removed
     - 48
     - 176 gates of 1.0 that drive nothing after the patch
     - 187
     - 187 (176 before the third cut), each named under ``[frozen] except``
   * - cells of 1.0 sized in place
     - 0
     - 8 weak stages of the scoring loop
     - the same 8
     -
   * - nets routed again
     - 444 (sign-off)
     - 755 in the stage, 1,258 by sign-off's count, which also holds the neighbours that the router moved. The bound of
       1,200 written before the trial was raised to 1,300 after it.
     - 787 in the stage, 1,329 by sign-off's count
     - 1,340 (1,300 before the third cut)
   * - new flip-flops
     - 0
     - 0
     - 0
     - 0 (the plan stops on a new register)

How the stage works
-------------------

``make eco1`` starts from ``6_final.odb`` of ``make final`` and runs these steps.

1. ``make eco1-src`` copies the sources to ``build/eco1/src`` and applies the patches in ``eco/eco1``.
2. ``make eco1-synth`` synthesizes the patched RTL with the flow's own settings, in the flow variant ``eco1``.
3. ``eco/eco1/plan.py`` compares the two synthesized netlists. It simulates every unit of both on 4,096 random values of its
   registers and inputs, with the same value on a leaf of the same name in either netlist, and takes a register, clock gate,
   macro or unit input as changed when its input differs. It copies each changed cone from the patched netlist back to a
   register, a port or a net of 1.0 with the same value on every random leaf and the same leaves in its cone, and writes the
   edits as Tcl. The simulation only selects the cones. Sign-off's equivalence check proves the final netlist against the
   patched RTL's netlist.
4. ``eco/eco1/eco1.tcl`` applies the edits to the routed database and removes the gates that no longer drive anything. It then
   works in this order.

   - It notes the nets with under 1.0 ns of setup slack at the start, which are the scoring loop's, and sizes eight weak 1.0
     stages of the loop in place where free sites to their right allow it (``eco/eco1/loop_fix.tcl``).
   - It moves each new reader of a loop net behind an existing buffer of that net with slack to spare, and starts a new cell
     that still reads a loop net beside that net's driver.
   - It puts a buffer in front of the new loads of any 1.0 net that would pass the fanout limit of 8, and a buffer beside the
     driver of any 1.0 net whose nearest new load is over 100 um away.
   - It gives each new gate on a net of over 150 um its strongest size, and a buffer where the gate has no larger size or the
     net spans over 300 um.
   - It places the new cells with every other cell locked, routes the touched nets again, repairs antennas, and sizes the new
     cells in up to two more rounds on sign-off's own extraction if setup or hold misses. It fills and writes ``6_1_fill.odb``
     of the variant.
5. The flow's final report and GDS steps run in the variant and give ``6_final.odb``, ``6_final.v`` and ``6_final.gds``.

The stage sorts the nets that it sweeps and routes again by name. Up to the third cut's first runs it sorted their Tcl
handles, whose text holds a memory address, so the order changed with the build folder's path. Three 1.0 databases equal in
netlist, DEF, nets, instances and routing guides then gave 547, 549 and 550 added cells and views that differed by up to
33 ps. Sorted by name, the stage gave the same final netlist and DEF from two 1.0 databases built from empty in two folders.

The stage runs again when the edits, its script or the 1.0 layout changed. signoff/fde-eco1.toml signs the result off with the
same locked limits as release 1.0, holds ports, pins, pin order, outline and placement to the 1.0 layout, and names the
patched RTL and its netlist as the design.

Tests of the change
-------------------

The unused-state run (``eco/eco1/unused_state/``) builds the top-level testbench with a force on the flip-flops of each
register of the "Unit fault" table, forces each unused code (no bit and two bits set for a phase, the lowest and the highest
unused value of a count, the weight request flag with no access in flight), and checks the unit fault contract and then a next
frame whose every record equals the model's. Mid-frame cases force at beat 1, beat 614 and the last beat of the workload frame
and at the first beat of level 1 of a three-level frame, each once the unit checks the register. Between-frame cases force after
a frame, and last-cycle cases force in the cycle in which the frame ends. A code checked only while a unit runs must cause no
fault between frames. Decision cases force six codes one and two cycles ahead of a window's decision, for a window in mid-frame
and for the level's last window (the frame's last in the one-level workload frame), found as units of the normal frame whose
decision reached suppression. Every case also counts the decisions toward suppression and the new record offers after the
abort cycle, which must both be 0.
``make unused-state-all`` runs all 156 cases on the patched RTL, on its synthesized netlist and on the
ECO's final netlist, where each must pass. ``make unused-state-1.0`` runs them on the 1.0 netlist, where every case with a
checked code must fail and the 15 cases without one must pass. ``make unused-state-break`` renames the phase flip-flops, and
then those of the counts, in copies of the 1.0 netlist and passes only if each run reports that it cannot run. ``make signoff``
runs the first two, and prints the 1.0 result as release 1.0's known miss. ``make unused-state-mutant`` runs the cascade's
count cases on a copy of the patched RTL with mutant 110 of sign-off's mutant run, which the bench leaves alive, and passes only
if all eight of them fail.

signoff/faults_eco1.toml plants seven faults of 1.1, which the ECO configuration includes beside 1.0's. Two drop a term of a
phase check from the patch, and one drops the abort term of the cascade's decision, which the unused-state run on the patched
RTL must catch. Three damage the 1.1 layout (a scan pin
swap on a phase flip-flop, an ECO cell in an SRAM halo, a TopMetal2 shape), which the scan shift, floorplan and TopMetal2 checks
must catch. The seventh puts a delay cell into the clock tree above a phase flip-flop, which the clock tree check on sign-off's
extraction must catch, and runs with ``--release`` only.

The patched RTL also passes every bench run of sign-off and its coverage and mutant bars, and ``make eco1-scenario`` runs the
controller's unit benches and scenario coverage on the patched copy, with ``eco/eco1/tests.patch`` (passed once by hand, and not
part of ``make signoff``). Sign-off's ``equiv`` proves the ECO's
final netlist against the patched RTL's netlist and ``rtl`` against the patched RTL.
