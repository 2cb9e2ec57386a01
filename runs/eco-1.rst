Sizing ECO with the SRAM clocks split (not kept)
================================================

eco-1 was the first run of ``make eco`` (``flow/eco.tcl``) on the route-3 database, in the variant ``eco2``. It
read sign-off's own parasitics of route-3 at the slow, typical and fast corners, so that the script's timing
equalled sign-off's before any edit (setup -0.184 ns, TNS -0.664 ns, hold +0.032 ns, and the same four
electrical pins).

The script sized five weak drivers on the failing paths (``u_regs/levels[0]`` to ``sg13g2_sdfrbpq_2``, ``place18389``
to ``sg13g2_buf_2``, ``_22684_`` to ``sg13g2_nand2_2``, ``_24529_`` to ``sg13g2_nor2_2``, ``_26727_`` to
``sg13g2_inv_2``), sized the driver of the two weights A data inputs, put buffers behind ``_20201_`` (already the
largest ``nor2``) and behind weights A's ``A_DOUT[63]``, and moved clock pins with more than 0.15 ns of slow
slew to new leaf buffers. Routing touched 33 nets and ended with no violations and one antenna net left.

The clock step also took three SRAM ``A_CLK`` pins on ``delaynet_46_clk``, since ``all_registers -clock_pins``
counts macros, and put one ``sg13g2_buf_8`` between the SRAMs. Sign-off (``--only timing --out build/so-eco``)
then read::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_weights.u_weights_a/u_macro/A_CLK 0.6051 ns (at most 0.5952)
    fail hold/func/slow_1p08V_125C: -0.26683 ns (at least 0), u_gradient/memory_write_pixels[0]$_DFFE_PP_/Q to u_gradient/u_lines/u_macro/A_DIN[0]; 60 of 16311 endpoints miss, by 5.471 ns in all
    fail hold/func/fast_1p32V_m40C: -0.27848 ns (at least 0), u_weights.access_write$_DFFE_PP_/Q to u_weights.u_weights_a/u_macro/A_MEN; 81 of 16311 endpoints miss, by 4.162 ns in all

Setup met at every corner (+0.155 ns at the slow one, bound by the late SRAM clock), and the clock slew check
passed (108.8 ps worst). The script's own estimate had shown hold at +0.010 ns only, because the new nets had no
parasitics yet. The database was taken back out of ``base``, and the clock step now leaves SRAM pins alone
(eco-2).
