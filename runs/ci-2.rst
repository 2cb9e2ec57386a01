First CI run through the early sign-off
=======================================

``make flow-ci`` (ci-2) ran synthesis, floorplan and global placement in 5 min 35 s on 8 threads, and the
placement gate passed. The early sign-off run then failed, because ``signoff/fde.toml`` has no ``[[mode]]`` yet,
so one default mode read ``constraints/fde.sdc`` without case analysis::

    FAIL  constrained  11 of 12 items passed
            fail input_delay/func: 1 inputs have no set_input_delay: test_mode
    FAIL  sdc          10 of 13 items passed
            fail input_delay/func: scan_en, scan_in[0], scan_in[1] and 6 more: no [[timing.port]] gives input_ns

A scratch configuration under ``build/`` added the two modes (each mode's case analysis file ahead of
``constraints/fde.sdc``). That showed the shift problem of place-2 and one more rule: every port delay in a mode
needs a ``[[timing.port]]`` entry for that mode, and the locked limits give budgets to the functional ports in func
and to the scan ports in shift only::

    fail input_delay/shift: box_tready: no [[timing.port]] gives input_ns (the SDC has [0, 4.2] ns as written)
    fail crossings/shift: clk to pclk: no bound on the paths to u_regs/ack_pulse$_DFF_PN0_/SCE ...

Fix
---

``test_mode`` has an input delay in every mode, and ``scan_en`` is bounded in shift (see place-2). The functional
ports keep their budgets in shift and the scan ports theirs in func, so that no endpoint is left unconstrained.
The sign-off configuration needs port entries for those two cases; with them the early run on the CI placement
gives::

    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    SIGNOFF PARTIAL fde (not signed off): 4 passed; not applicable: placement

Since then
----------

CI now places through legalization, because the floorplan check counted 360 cells of the global placement in the
halos. The next run (ci-3) took 10 min 5 s on 8 threads from synthesis to the last check. The gate passed, and
it failed as expected on the two open items: the committed ``signoff/fde.toml`` still lacks the modes and port
entries (``FAIL sdc 10 of 13 items passed``), and the floorplan check fails the seven ``clk`` chains of 1,107
flip-flops against the limit of 600.
