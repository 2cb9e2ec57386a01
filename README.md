# Violet-FDE

Violet-FDE is the face detection engine of the camera SoC, hardened as one flat macro, `fde`, on IHP SG13G2 at 118 MHz. The frame
DMA streams a QVGA luma frame once for each of up to 13 pyramid levels. The engine scales each pass by 0.8 a level, forms a gradient
feature map, scores every 14x14 window against a cascade of up to four linear stages on a 14-lane multiply-accumulate array,
suppresses non-maxima and sends 64-bit box records out on AXI4-Stream. Thresholds and weights are loaded through a request and
acknowledge port on a 50 MHz peripheral clock. The block holds about 33,000 logic cells and seven SRAM macros on a
2,120.64 x 1,413.72 um die.

**Release 2.1** is the current release, commit `c130de5` (run release-2.1, runs/release-2.1.rst). It mends three faults of
release 2.0 on a new all-layer layout with 2.0's outline, pins and abstract:

- A frame started right after a frame whose last level has no windows took the gradient's last rows of the ended frame as its
  first, and gave wrong records. A start now clears the gradient's pipeline and output queue as an abort does (doc/plan.rst,
  "Frame sequence"), and the restart bench (tests/restart/), which sign-off runs as an extra bench, holds such a frame to the
  same frame after reset. 1.0 to 2.0 keep this fault, so 2.1 differs from 1.1 at the ports in that case alone.
- The pixel and box ports are timed against a neighbour clocked anywhere from 1.35 to 2.7 ns at the slow corner and from 0.59 to
  1.23 ns at the fast corner, fixed figures of the DMA and the ISP (doc/integration.rst, "Port timing"), and the flow's spreads
  follow from that window.
- The reset assertion is timed through the clear arcs by `make reset-assertion`, which `make signoff` runs. The stream ports
  follow the reset through an ordinary path: `box_tvalid`, `box_tdata` and `pix_tready` are their registers ANDed with the
  synchronized reset, and those registers clear through their D inputs.

In a clean clone of `c130de5` with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` built 1.1's layout from
`f1db2a3`, the 2.1 layout and its views, and ended in SIGNOFF PASS for fde (32 checks, power 36.07 mW against the goal of
47.0, `frozen` against 1.1) and in `signoff.mk: PASS` with every own check (the port timing against the fixed windows and the
reset assertion among them), the unused-state, lockstep and unit runs. The release run (`signoff run signoff/fde.toml --release`) in the same folder at `c130de5` passed 32 checks, `record` among them,
and failed `faults` in the build of one planted fault, `box_hold_buffer`, whose script looked for 2.0's hold delay cell. With
the script mended (`b9f77f2`) and nothing else changed, the release run passed in the same folder: SIGNOFF PASS fde, 33 checks,
faults 19 of 19, record 20 of 20. The layout is layout-2.1-10 of the
working folder (runs/layout-2.1-1.rst): its DEF has the same cells, places and wires, with two ECO buffers' names swapped (see
below), and the views built in the run agree with the committed ones within 0.05 ps (sign-off `rebuilt`, 12 of 12).
The commits after `c130de5` change only documents, records and the script of the planted fault `box_hold_buffer`
(`b9f77f2`).

**Release 2.0** is a power derivative of release 1.1: a new all-layer base with the function of 1.1, the same outline, pins
and abstract, and finer clock gating. Release 1.1 took 58.71 mW on the bench's workload run, and most of it went to flip-flops
that were clocked while they held their value (runs/power-1.rst). 2.0 puts every register group of eight or more flip-flops
that holds its value in most cycles behind a clock gate of its own (108 gates against 16), selects the weight SRAMs only in
cycles that can issue a column, and carries spare cells for later metal-only changes (doc/plan.rst, "Power"). It behaves
exactly as 1.1 at every port in every cycle (`make lockstep` runs every bench case on both designs side by side), and the
interface specification (doc/interface.rst) holds for both, apart from the restart case that 2.1 mends.

Release 2.0 is commit `2452b8a` (run release-2.0, runs/release-2.0.rst), whose design is that of `da169d4`; the commits
between them change only documents, records and sign-off's planted faults. In a clean clone with an empty build folder,
`make signoff` built 1.1's layout from `f1db2a3`, the 2.0 layout and its views, and ended in SIGNOFF PASS for fde (32 checks,
power 37.20 mW against the goal of 47.0, `frozen` against 1.1) and in `signoff.mk: PASS` with every own check, the unused-state,
lockstep and unit runs. `signoff run signoff/fde.toml --release` passed in the same folder. The layout equals layout-2.0-2
of the working folder (runs/layout-2.0-1.rst) in its final netlist and DEF, and the views built there equal the committed ones.
The commits from `2452b8a` to `1431483` add the run's record and two analysis targets (`make rtl-activity` for 2.0,
`make power-2.0`), and change no input of the layout or of sign-off. The commits after `1431483` are release 2.1's.

Release 1.1 is commit `f1db2a3` (run release-1.1-4, runs/release-1.1-4.rst), the routed layout of release 1.0 with functional
ECO 1 applied (doc/eco1.rst). Release 1.0 is commit `43060a1` (run release-1.0). Both stay buildable from their commits:
`make reference` checks out `f1db2a3` in a worktree at build/ref-1.1 and runs `make final eco1` there, which builds the 1.0
layout and then 1.1's, and `make signoff` does so first, since sign-off's `frozen` check holds the head to 1.1's final database.
To rebuild 2.1 or 2.0, run `make final` and `make views` in a checkout of its commit, or `make signoff` for the whole run. For 1.0's or
1.1's views, run `make views` in a checkout of its commit. doc/release.rst lists the releases with their figures,
and doc/integration.rst tells you how to place, connect and time the block.

| hand-off item | file | how to rebuild it |
|---|---|---|
| abstract, equal to 1.1's in size and every pin | `views/fde.lef` | `make final` and `make views` (with `make views-abstract`), then `make views-commit` to copy the text views into views/ |
| timing models of `func` at three corners | `views/fde_slow_1p08V_125C.lib`, `views/fde_typ_1p20V_25C.lib`, `views/fde_fast_1p32V_m40C.lib` | `make views` |
| early copies of the `func` models, for min analysis (from 2.1) | `views/fde_<corner>_early.lib` | `make views` |
| timing models of `shift` at three corners | `views/fde_shift_slow_1p08V_125C.lib`, `views/fde_shift_typ_1p20V_25C.lib`, `views/fde_shift_fast_1p32V_m40C.lib` | `make views` |
| constraints of `func` and `shift` for flat timing | `views/fde_func.sdc`, `views/fde_shift.sdc` | `make views` |
| layout | `build/views/fde.gds` | `make final`, then `make views` |
| netlists without and with supplies | `build/views/fde.v`, `build/views/fde_power.v` | `make views` |
| parasitics at three corners | `build/views/fde_<corner>.spef` | `make views` |
| RTL and its source list | `rtl/`, `rtl/fde.f` | |
| constraints by mode as the flow reads them | `constraints/func.sdc`, `constraints/shift.sdc`, `constraints/fde.sdc` | |

The GDS, netlists and SPEF are build products, not committed. The flow repeats on its 8 threads, with one exception: the
finish stage's ECO orders the pins it buffers by their object handles (flow/eco.tcl, `lsort -unique` of the pins), so two
of its buffers can swap their names and their nets' names between runs. Run release-2.1 gave layout-2.1-10's cells, places
and wires with `eco_buffer_0` and `eco_buffer_1` swapped, and timing models within 0.05 ps of the committed ones.

![routed layout](doc/routed.png)

The picture shows the layout of run release-2.1 (equal to layout-2.1-10): the three SRAM rows, the north logic band (scaler,
gradient, feature buffer) and the south band (column store, scoring array, cascade, suppression, box output). doc/placed.png
colours its cells by unit. Both were drawn by flow/picture.py, with the commands of `make routed-picture` and `make placed-picture`
and REVIEW_RUN=release-2.1, from the run's final database. The views in
views/ are those of run release-2.1; their first line names the run. The views of release 2.0 stand at its commit `2452b8a`.

## Targets and results

Figures of release 2.1 come from run release-2.1 (commit `c130de5`, runs/release-2.1.rst), those of 2.0 from run release-2.0
(commit `2452b8a`, runs/release-2.0.rst), and those of 1.1 from run release-1.1-4, unless a line names another run.

| target (specification) | 2.1, run release-2.1 | 2.0, run release-2.0 | 1.1, run release-1.1-4 | source |
|---|---|---|---|---|
| power on the workload at most 47.0 mW (2.0's goal, 20% below 1.1) | met: 36.07 mW, 38.6% below 1.1 (clock network 12.98, sequential 8.19, SRAM macros 10.93, combinational 3.97); 12.85 uJ for the workload | 37.20 mW (14.12, 8.19, 10.94, 3.95); 13.25 uJ for the workload | 58.71 mW; 20.92 uJ | sign-off power and goals |
| core clock 118 MHz at the slow corner with 5% OCV and 0.25 ns uncertainty, hold at the fast corner too | met: setup +0.244 ns at the slow corner in `func` (+1.322 ns in `shift`), hold +0.033 ns at the fast corner | +0.171 ns (+1.443 ns), hold +0.014 ns | +0.096 ns, hold +0.050 ns | sign-off slack |
| pixel and box ports against a neighbour anywhere in the fixed windows (1.35 to 2.7 ns slow, 0.59 to 1.23 ns fast), each layout on its own sign-off parasitics | met: +0.105 ns of setup (`box_tready`) and +0.030 ns of hold (`box_tdata[33]`); pixel +1.036 ns and +0.161 ns | +0.199 ns and +0.025 ns, both at `box_tready` (layout-2.1-head, 2.0's layout) | +0.173 ns and +0.045 ns, both at `box_tready` (runs/port-timing-3.rst) | `make port-timing` |
| reset assertion through the clear arcs: outputs against their budgets, SRAM inputs against the macros' checks | met: the stream ports on no clear path; SRAM controls +0.079 ns (setup, slow), SRAM address hold +0.973 ns (fast); register port +7.977 / +0.465 ns | fails at the box outputs by 1.928 ns (doc/integration.rst, "Resets") | not timed | `make reset-assertion` |
| insertion delay at most 2.7 ns at every flip-flop and SRAM clock pin, skew within 0.6 ns, every corner and mode | met: 2.473 ns at most, skew 0.529 ns at the slow corner; 1.169 ns and 0.325 ns at the fast corner; both modes | 2.526 ns, skew 0.579 ns | 2.456 ns, skew 0.485 ns | `make clock-tree` |
| mean `clk` insertion 2.2 ns within 0.25 ns at the slow corner | met: 2.181 ns (1.394 ns typical, 0.952 ns fast) | 2.184 ns | 2.199 ns | sign-off clocks, views |
| outline 2,120.64 x 1,413.72 um, pins, pin order and layers of 1.1 (drop-in replacement) | equal to 1.1's final database (sign-off `frozen`), abstract equal in size and every pin (`make views-abstract`) | same | | sign-off frozen |
| same function as 1.1, apart from the restart case that 2.1 mends | every bench case and seven more seeds equal at every port in every cycle; the units' lockstep runs and the scaler's register proof pass; the restart bench passes | same, without the restart bench | | `make lockstep`, `make unit-lockstep`, sign-off bench |
| static IR drop at most 3% per rail, within the LEF's DC current limits | met: 0.076% drop; worst grid segment (Metal1 of VDD) at 18.8% of its DC limit | 0.075%, 13.3% | 0.072%, 11.9% | sign-off ir, `make power-grid-em` |
| DRC with no waiver, LVS, antennas | met: DRC and LVS pass, sign-off's antenna check passes, and the stricter deck lists no net up to 110% of its limit | same | met | sign-off, `make antenna-strict` |
| signals on Metal1 to Metal5, TopMetal2 left to the SoC | met; no TopMetal2 shape | met | met | `make topmetal2` |
| 30 frames a second on a QVGA pyramid | 32.42 | 32.42 | 32.42 | `make frame-rate` |
| 16 scan chains of at most 600 flip-flops, none mixing clocks | 15 `clk` chains of 517 and one `pclk` chain of 88 (7,843 flip-flops), each shifted in simulation; 26 spare flip-flops held in reset off the chains | 15 `clk` chains of 517 and one `pclk` chain of 88 (7,843 flip-flops); 27 spare flip-flops held in reset off the chains | 516 or 517, and 88 | `make scan-shift`, check_floorplan |
| bench, coverage and mutants | the locked bench and the restart bench pass on the RTL, gate-level runs on the synthesized and the final netlist pass; lines 99.4%, branches 98.9%; mutants 90% caught, control mutants 90%, survivors argued in tb/README.rst | lines 99.4%, branches 98.9%, mutants 90%, control 85% | lines 99.2%, branches 98.8%, mutants 90%, control 75% | sign-off bench, gatesim, coverage, mutants |
| cascade scenario coverage, illegal-state recovery, unit faults | scenario coverage complete; the fault run passes on the RTL and the synthesized netlist; the unused-state run passes 156 of 156 cases on the RTL and both netlists | same | same | `make scenario`, `make fault`, `make netlist-fault`, `make unused-state` |
| clock gates and spare cells | 108 gates (1.1: 16); 26 spare groups of 15 cells | 108 gates; 27 spare groups of 15 cells | 16 gates, no spares | doc/plan.rst, doc/integration.rst |

## What is closed and what is open

Closed: release 1.0 (`43060a1`), release 1.1 (`f1db2a3`, run release-1.1-4), release 2.0 (`2452b8a`, run release-2.0) and
release 2.1 (`c130de5`, run release-2.1), each buildable from its commit. Release 2.1 holds the start clear of the gradient and
the restart bench (fails on 2.0's RTL at widths 320, 160, 96 and 40, passes on 2.1's), the fixed neighbour windows and the
flow's spreads derived from them, the reset assertion check with the stream ports gated by the synchronized reset, the early
timing models, the finish stage's mends (spare tie-low nets that the extraction leaves open, SRAM data slew, weak stages
without a stronger size, the latest clock leaves), the layout and its views, and the sign-off from an empty build folder
(runs/release-2.1.rst). The trial layouts of 2.1 and their failures are in runs/layout-2.1-1.rst. Release 2.0 holds the power
work: the analysis of 1.1's power (runs/power-1.rst), the plan with its expected gains and bounds (doc/plan.rst, "Power"), the
review (doc/design_review.rst, DR-31 to DR-34), 108 clock gates and the weight SRAMs' select, the lockstep runs against 1.1 and
the spare cells (runs/release-2.0.rst).

Open: nothing of release 2.1. signoff/pending is empty, and no check is skipped, waived or unmet beyond sign-off's own notes
(the kit's extra DRC rules and density are not run for a release of this size, and `levels` does not apply).

Margins to watch on 2.1: the reset assertion at a weight SRAM's `A_MEN` (+0.079 ns; the core reset tree takes up to
4.646 ns at the slow corner even with the synchronizer's second stage sized up), box hold against the fixed window
(+0.030 ns) and hold at the fast corner (+0.033 ns). Against the same windows 1.1's box hold is +0.045 ns and 2.0's
+0.025 ns (runs/port-timing-3.rst).

Noticed and left as they are:

- The finish stage's ECO orders the pins that it buffers by their object handles, so two buffers of run release-2.1 carry each
  other's names against layout-2.1-10 (the paragraph under the hand-off table). Sorting them by name would fix it; that is a
  flow change for a later release, since it renames cells of the signed-off layout.
- `make reset-assertion` reports but does not judge the D inputs of same-clock registers without reset and the clock gates in
  front of them, which miss by up to 2.6 ns on 2.0's layout because their paths run from a cleared loop register through the
  whole loop, nor setup at the SRAMs' address, data and mask pins (their hold is judged). doc/integration.rst ("Resets") gives
  the reasons, and `make xcheck` holds every SRAM select low during the core reset.
- On 2.0's layout the loop's pending row ran through three `sg13g2_buf_1` cells that placement inserted (the first drove
  214 fF in 1.11 ns), which repair left as they were because the path met timing (runs/release-2.0.rst).
- The clock tree of 2.0 and 2.1 keeps 1.1's `sg13g2_buf_16` leaves and balancing loads. Smaller leaves took 6.9 mW off 1.1's tree in the
  estimate but routed with 0.85 ns of skew (runs/power-2.rst).
- `make same-function` proves a layout against 1.1's RTL register by register. It passes on 1.1's layout and fails on 1.0's
  (2,165 registers differ), and it cannot pass on 2.0 or 2.1, whose gated registers hold values that 1.1 reloads and nobody reads
  (DR-32). The function bound is the lockstep at the ports instead.
- The new mutant survivor `u_cascade.queued_width` is argued by reasoning only (tb/README.rst).
- The lockstep starts the 113 variables that only 2.0 holds (gate latches, renamed queues) at random values, and a
  mismatch they caused would fail it, never pass it silently (tests/README.rst).
- The locked bench passes with a weight SRAM select that misses each level's first column; only the lockstep runs catch it
  (tests/power/README.rst).
- The power estimate of a placed database has no clock tree, so the gate before routing judges the database after the tree.
- The functional timing models' arcs of the `pclk` outputs lie below the latest path on the netlist, by up to 0.16 ns at
  `reg_rdata[0]` at 20 fF at the slow corner (timed by hand on layout-2.1-5; cause not found). The views' model check times
  `box_tdata[0]` alone and does not see it (doc/integration.rst).
- The flow's extraction leaves a net open now and then where LVS finds it whole (three spare tie-low nets of layout-2.1-5, one
  of layout-2.1-7). The finish stage gives each cut-off part a tie cell of its own and stops on any other open net; it has not
  been seen on a signal net.

## Using it

The required tools are the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME`
with the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`, about 15 minutes): model check, bench, coverage, mutants, scenario coverage, the fault run, four-state check, the file list check, the lockstep run against 1.1, the flow through placement with its gate, the early sign-off run and the floorplan check, and the fault run on CI's synthesized netlist |
| `make model` | regenerates tests/cases/ from the reference model |
| `make bench`, `make coverage`, `make mutants` | sign-off's function checks |
| `make lockstep`, `make unit-lockstep` | the head against 1.1 at every port in every cycle, on every bench case and seven more seeds, with its self-test; the units' own runs against 1.1 (tests/README.rst) |
| `make scenario` | cascade unit bench, scenario checker and its self-tests |
| `make fault`, `make netlist-fault` | the cascade fault run on the RTL, and on the synthesized netlist |
| `make unused-state`, `make unused-state-rtl`, `make unused-state-synth`, `make unused-state-final`, `make unused-state-self-test` | the forced-state run of every register that can stop the engine (156 cases) on the RTL and both netlists, and its self-test |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make frame-rate` | full QVGA pyramid on the RTL, cycles per level and frames a second |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the physical flow into build/flow/, each stage redone when its inputs change; `make route` first runs `make power-gate` |
| `make power-estimate`, `make power-gate` | the workload's power of any placed or routed database (own estimate, runs/power-2.rst); the gate before routing, which fails above 47.0 mW after the tree |
| `make final` | the final layout: the finish stage runs the sizing ECO on the routed base, then fill, report and GDS |
| `make reference`, `make reference-power` | release 1.1's layout, built from `f1db2a3` in build/ref-1.1, and sign-off's power run on it |
| `make rtl-activity`, `make power-1`, `make power-1-check`, `make power-2.0` | the RTL's clock gate enables and register loads on the workload, the tables of runs/power-1.rst, and the same tables for 2.0 from the head's sign-off run |
| `make same-function` | proves a layout register by register against 1.1's RTL with sign-off's `rtl` check (signoff/fde-same.toml) |
| `make signoff` | builds the 1.1 reference beside the head's layout, then the views, signs the head off with every own check, then the unused-state, lockstep and unit runs (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make views`, `make views-abstract` | hand-off views from the final layout with their check, and the abstract against 1.1's |
| `make views-commit`, `make views-flat` | copy the text views into views/, and time the netlist flat with the views alone |
| `make spare-table` | the spare cell groups of the final database, for doc/integration.rst |
| `make filelist`, `make integration-tables` | elaborate the RTL source list, and write the pin, supply and chain tables of doc/integration.rst |
| `make port-timing`, `make reset-assertion`, `make loop-slack`, `make clock-tree`, `make antenna-strict` | own checks of the final layout (also run by `make signoff`); `make reset-assertion` times the reset's assertion through the clear arcs |
| `make placed-picture`, `make routed-picture`, `make congestion-picture`, `make hold-report` | pictures and reports of the final layout for review |

`build/` may be a link to a folder elsewhere. Every result under it is rebuilt by make.
