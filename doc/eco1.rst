ECO 1 plan
==========

ECO 1 gives the scaler's and the gradient's phase registers the unit fault contract of the interface specification (section
"Unit fault"), on the routed layout of release 1.0. Its result is release 1.1. The RTL of release 1.0 stays as it is, so that
``make final`` still builds the 1.0 layout exactly, and the change lives in ``eco/eco1/``.

The change
----------

Synthesis of release 1.0 recoded both phase registers as one bit a phase. The scaler's idle phase became the code with no bit
set (``u_scaler.phase[8:1]``), and the gradient kept a bit for each of its three phases (``u_gradient.phase[2:0]``, bit 0 stored
inverted). Neither RTL named those codes, so the netlist has no exit from a code with two bits set, or from the gradient's code
with no bit set. runs/unused-states-1.rst shows the hang that follows.

``eco/eco1/rtl.patch`` writes both registers in the netlist's own encoding and bit order, flags an unused code (and the
scaler's idle code while a frame runs), returns the register to idle in the next cycle and opens the unit's clock gate for that
cycle. The top level ORs the two new faults with the cascade controller's into the register block's ``fault`` input and holds
the scaler's done back while either faults, so the register block itself is unchanged. The cascade controller takes the frame
abort, returns to idle, drops its units in flight and stops its cycle count. Every other register reads the phase through single
bits, as the recoded netlist did, so its next state is the same as in 1.0 for every code. ``eco/eco1/tests.patch`` ties the new
abort input low in the controller's unit benches, and ``eco/eco1/tb.patch`` adds the argument for one new mutant survivor.

Encoding decision
-----------------

The patch keeps the 1.0 flip-flops and adds a check of their pattern. Changing the encoding back to the RTL's binary codes would
replace the 8 and 3 phase flip-flops, every gate that decodes a phase (most of the scaler's and the gradient's control), their
scan chain links and their clock tree leaves. Keeping them needs no new flip-flop and no scan or clock tree edit.

The plan step (``make eco1-plan``) and a trial of the stage on the 1.0 layout gave these figures before the deciding run. The
bounds in signoff/fde-eco1.toml are set from them.

.. list-table::
   :header-rows: 1

   * - figure
     - plan and trial
     - bound in signoff/fde-eco1.toml
   * - changed cone roots
     - 28: 11 phase flip-flops, 2 clock gate enables, 2 unit outputs, 2 register block inputs, the cascade's 3 state, 4 unit
       tag and 1 cycle count flip-flops, and 3 bits of the gradient's slot register whose cone reads other leaves
     -
   * - cells added
     - 131 from the plan, 4 fanout buffers and 6 drive buffers in the stage: 141 in the trial
     - 160
   * - cells removed
     - 48 gates of 1.0 that drive nothing after the patch, in the trial
     - 48, each named under ``[frozen] except``
   * - nets routed again
     - 223 nets of the new cells and of the moved pins in the trial, plus whatever the router moves beside them
     - 600
   * - new flip-flops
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
4. ``eco/eco1/eco1.tcl`` applies the edits to the routed database and removes the gates that no longer drive anything. It puts
   a buffer in front of the new loads of any 1.0 net that would pass the fanout limit of 8, gives each new gate on a net of over
   150 um its strongest size or a buffer, places the new cells with every other cell locked, routes the touched nets again,
   repairs antennas, and sizes the new cells in up to two more rounds on sign-off's own extraction if setup or hold misses. It
   fills and writes ``6_1_fill.odb`` of the variant.
5. The flow's final report and GDS steps run in the variant and give ``6_final.odb``, ``6_final.v`` and ``6_final.gds``.

The stage runs again when the edits, its script or the 1.0 layout changed. signoff/fde-eco1.toml signs the result off with the
same locked limits as release 1.0, holds ports, pins, pin order, outline and placement to the 1.0 layout, and names the
patched RTL and its netlist as the design.

Tests of the change
-------------------

The unused-state run (``eco/eco1/unused_state/``) builds the top-level testbench with a force on the phase flip-flops, forces each
unit's phase to a code with no bit set and to one with two bits set, once in mid-frame and once between frames, and checks the
unit fault contract and then a next frame whose every record equals the model's. ``make unused-state-all`` runs its eight cases
on the patched RTL, on its synthesized netlist and on the ECO's final netlist, where each must pass. ``make unused-state-1.0``
runs them on the 1.0 netlist, where every case with an unused code must fail and the scaler's idle code between frames, which
is legal in both releases, must pass. ``make unused-state-break`` renames the phase flip-flops in a copy of the 1.0 netlist and
passes only if the run then reports that it cannot run. ``make signoff`` runs the first two, and prints the 1.0 result as
release 1.0's known miss.

The patched RTL also passes every bench run of sign-off and its coverage and mutant bars, and ``make eco1-scenario`` runs the
controller's unit benches and scenario coverage on the patched copy, with ``eco/eco1/tests.patch`` (passed once by hand, and not
part of ``make signoff``). Sign-off's ``equiv`` proves the ECO's
final netlist against the patched RTL's netlist and ``rtl`` against the patched RTL.
