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

``eco/eco1/rtl.patch`` writes both registers in the netlist's own encoding and bit order, flags an unused code, returns the
register to idle in the next cycle and opens the unit's clock gate for that cycle. The top level ORs the two new faults with the
cascade controller's into the register block's ``fault`` input, so the register block itself is unchanged. Every other register
reads the phase through single bits, as the recoded netlist did, so its next state is the same as in 1.0 for every code.

Encoding decision
-----------------

The patch keeps the 1.0 flip-flops and adds a check of their pattern. Changing the encoding back to the RTL's binary codes would
replace the 8 and 3 phase flip-flops, every gate that decodes a phase (most of the scaler's and the gradient's control), their
scan chain links and their clock tree leaves. Keeping them needs no new flip-flop, no scan or clock tree edit, and only the
cones of the 11 phase flip-flops and of the two clock gate enables change, with one new gate at the top.

The plan step (``make eco1-plan``) gave these figures on the 1.0 layout before the first layout run:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - bound in signoff/fde-eco1.toml
   * - changed cone roots
     - 16 (11 phase flip-flops, 2 clock gate enables, 2 unit outputs, the register block's fault input)
     -
   * - cells added by the patch
     - 92
     - 150, which leaves room for repair buffers
   * - cells removed
     - 16, the 1.0 gates of the changed cones
     - 16, each named under ``[frozen] except``
   * - nets routed again
     - 151 in the first routing round
     - 300
   * - new flip-flops
     - 0
     - 0

How the stage works
-------------------

``make eco1`` starts from ``6_final.odb`` of ``make final`` and runs these steps.

1. ``make eco1-src`` copies the sources to ``build/eco1/src`` and applies the patches in ``eco/eco1``.
2. ``make eco1-synth`` synthesizes the patched RTL with the flow's own settings, in the flow variant ``eco1``.
3. ``eco/eco1/plan.py`` compares the two synthesized netlists. It simulates every unit of both on 4,096 random values of its
   registers and inputs, with the same value on a leaf of the same name in either netlist, and takes a register, clock gate,
   macro or unit input as changed when its input differs. It copies each changed cone from the patched netlist back to a
   register, a port or a net of 1.0 with the same value on every random leaf, and writes the edits as Tcl. The simulation only
   selects the cones. Sign-off's equivalence check proves the final netlist against the patched RTL's netlist.
4. ``eco/eco1/eco1.tcl`` applies the edits to the routed database, removes the gates that no longer drive anything, places the
   new cells with every other cell locked, routes the touched nets again, repairs antennas, repairs setup and hold in up to two
   more rounds on sign-off's own extraction, fills, and writes ``6_1_fill.odb`` of the variant.
5. The flow's final report and GDS steps run in the variant and give ``6_final.odb``, ``6_final.v`` and ``6_final.gds``.

The stage runs again when the edits, its script or the 1.0 layout changed. signoff/fde-eco1.toml signs the result off with the
same locked limits as release 1.0, holds ports, pins, pin order, outline and placement to the 1.0 layout, and names the
patched RTL and its netlist as the design.
