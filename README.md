# Violet-FDE

Violet-FDE is the face detection engine of the camera SoC, hardened as one flat macro, `fde`, on IHP SG13G2 at 118 MHz. The frame
DMA streams a QVGA luma frame once for each of up to 13 pyramid levels. The engine scales each pass by 0.8 a level, forms a gradient
feature map, scores every 14x14 window against a cascade of up to four linear stages on a 14-lane multiply-accumulate array,
suppresses non-maxima and sends 64-bit box records out on AXI4-Stream. Thresholds and weights are loaded through a request and
acknowledge port on a 50 MHz peripheral clock. The block holds about 37,000 logic cells and seven SRAM macros on a
2,120.64 x 1,413.72 um die.

**Release 2.0** is a power derivative of release 1.1: a new all-layer base with the function of 1.1, the same outline, pins
and abstract, and finer clock gating. Release 1.1 took 58.71 mW on the bench's workload run, and most of it went to flip-flops
that were clocked while they held their value (runs/power-1.rst). 2.0 puts every register group of eight or more flip-flops
that holds its value in most cycles behind a clock gate of its own (108 gates against 16), selects the weight SRAMs only in
cycles that can issue a column, and carries spare cells for later metal-only changes (doc/plan.rst, "Power"). It behaves
exactly as 1.1 at every port in every cycle (`make lockstep` runs every bench case on both designs side by side), and the
interface specification (doc/interface.rst) holds for both.

@@STATUS@@

Release 1.1 is commit `f1db2a3` (run release-1.1-4, runs/release-1.1-4.rst), the routed layout of release 1.0 with functional
ECO 1 applied (doc/eco1.rst). Release 1.0 is commit `43060a1` (run release-1.0). Both stay buildable from their commits:
`make reference` checks out `f1db2a3` in a worktree at build/ref-1.1 and runs `make final eco1` there, which builds the 1.0
layout and then 1.1's, and `make signoff` does so first, since sign-off's `frozen` check holds 2.0 to 1.1's final database.
For 1.0's or 1.1's views, run `make views` in a checkout of its commit. doc/release.rst lists the releases with their figures,
and doc/integration.rst tells you how to place, connect and time the block.

| hand-off item (release 2.0) | file | how to rebuild it |
|---|---|---|
| abstract, equal to 1.1's in size and every pin | `views/fde.lef` | `make final` and `make views` (with `make views-abstract`), then `make views-commit` to copy the text views into views/ |
| timing models of `func` at three corners | `views/fde_slow_1p08V_125C.lib`, `views/fde_typ_1p20V_25C.lib`, `views/fde_fast_1p32V_m40C.lib` | `make views` |
| timing models of `shift` at three corners | `views/fde_shift_slow_1p08V_125C.lib`, `views/fde_shift_typ_1p20V_25C.lib`, `views/fde_shift_fast_1p32V_m40C.lib` | `make views` |
| constraints of `func` and `shift` for flat timing | `views/fde_func.sdc`, `views/fde_shift.sdc` | `make views` |
| layout | `build/views/fde.gds` | `make final`, then `make views` |
| netlists without and with supplies | `build/views/fde.v`, `build/views/fde_power.v` | `make views` |
| parasitics at three corners | `build/views/fde_<corner>.spef` | `make views` |
| RTL and its source list | `rtl/`, `rtl/fde.f` | |
| constraints by mode as the flow reads them | `constraints/func.sdc`, `constraints/shift.sdc`, `constraints/fde.sdc` | |

The GDS, netlists and SPEF are build products, not committed. The flow repeats exactly on its 8 threads.

![routed layout](doc/routed.png)

@@PICTURE@@

## Targets and results

| target (specification) | result (run release-1.1-4) | source |
|---|---|---|
| core clock 118 MHz at the slow corner with 5% OCV and 0.25 ns uncertainty, hold at the fast corner too | met: setup +0.096 ns at the slow corner in `func` (1.0: +0.091), +1.095 ns in `shift` (1.0: +1.295); hold +0.050 ns at the fast corner, +0.115 ns typical, +0.207 ns slow, both modes | runs/release-1.1-4.rst |
| register port clock 50 MHz, asynchronous; crossings bounded at 8 ns | met; crossings check passes | runs/release-1.1-4.rst |
| modes `func` and `shift`, full scan and clock gating | both modes timed at three corners; every flip-flop is a scan flip-flop; 16 clock gates | runs/release-1.1-4.rst |
| pixel 3.4 ns, box 4.2 ns, register port 9 ns budgets | in the constraints, from the mean clock arrival; port skew 0.147 ns | constraints/, runs/release-1.1-4.rst |
| pixel and box ports against a neighbour anywhere in the insertion window (1.65 to 2.7 ns at the slow corner) | met: worst +0.173 ns of setup (`box_tready`) and +0.065 ns of hold (`box_tdata`) | runs/release-1.1-4.rst, `make port-timing` |
| insertion delay at most 2.7 ns at every flip-flop and SRAM clock pin, skew within 0.6 ns, every corner and mode | met: 2.456 ns at most (an SRAM clock pin), skew 0.485 ns at the slow corner; 1.175 ns and 0.286 ns at the fast corner; both modes | `make clock-tree` |
| mean `clk` insertion 2.2 ns within 0.25 ns at the slow corner, with 50 ps to each edge | met: 2.199 ns (1.429 ns typical, 0.999 ns fast), 0.24 ns inside either edge | sign-off clocks, `make clock-tree` |
| 3:2 outline at 53% starting utilization, die at most 3,000,000 um2 | met: 2,120.64 x 1,413.72 um (2,997,991 um2, 2,009 um2 under the goal), sized at 0.530 in release 1.0 and kept | sign-off goals, `frozen` |
| pixels west, boxes east, register port and interrupt south, scan in west and out east | met | `scripts/check_floorplan.tcl` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the SoC | met; no TopMetal2 shape in the GDS | `make topmetal2`, sign-off routing |
| static IR drop at most 3% per rail, within the LEF's DC current limits | met: 0.072% drop on each rail; worst grid segment (Metal1) at 11.9% of its DC limit | sign-off ir, `make power-grid-em` |
| DRC with no waiver, LVS, antennas | met: 0 DRC markers, LVS passes, sign-off's antenna check passes, and the kit's stricter antenna deck finds no item | runs/release-1.1-4.rst, `make antenna-strict` |
| 30 frames a second on a QVGA pyramid with 10% first-stage passes | 32.42 measured on the 1.1 RTL (every record equal to the model); 32.42 on 1.0 | runs/release-1.1-4.rst, `make frame-rate` |
| 14 cycles a stage, plus at most 6 a pass or row end, on the 64x48 level | 34,429 scoring cycles for 2,340 evaluations, 740 passes and 34 row ends, 2,975 under the limit | bench run `test=workload`, runs/mission-1.rst |
| 16 scan chains of at most 600 flip-flops, none mixing clocks | 15 `clk` chains of 516 or 517 and one `pclk` chain of 88 (7,839 flip-flops), each shifted in simulation | `make scan-shift`, check_floorplan |
| about 36,000 logic cells after synthesis (the plan's estimate) | 1.0 has 37,378 logic cells (40,008 from synthesis with ABC's buffers); the ECO added 540 cells, removed 187 and sized 8 | runs/synth-lanes.rst, runs/release-1.1-4.rst |
| hand-off views | abstract, timing models of `func` and `shift` at three corners and two mode constraints committed and equal to those rebuilt (sign-off `rebuilt`, 9 of 9); GDS, netlists and SPEF built by `make views`; the views check passes at every corner and mode | runs/release-1.1-4.rst, `make views` |
| bench, coverage and mutants | 12 runs pass on the 1.1 RTL; lines 99.2%, branches 98.8%; mutants 27 of 30 and 15 of 20 caught, the rest argued in tb/README.rst (two new arguments in `eco/eco1/tb.patch`, one of them a mutant that `make unused-state-mutant` catches) | `make eco1-bench`, sign-off of signoff/fde-eco1.toml |
| scoring loop's routed slack at the slow corner, recorded | +0.096 ns at the loop's worst end, the enable of the column store's clock gate, over 190 ends in 13 groups found by query (1.0: +0.091); 0.726 ns to the pending row, 0.824 ns to the column index, 2.134 ns to the weight address, with sign-off's parasitics | `make loop-slack`, runs/loop-slack.rst |
| cascade scenario coverage and illegal-state recovery | 7 of 7 states, 13 of 13 transitions, 9 of 9 ordered sequences; the fault run passes on the RTL and on the synthesized netlist; the unused-state run passes 156 of 156 cases on the 1.1 RTL, its synthesized netlist and its final netlist, 24 of them ahead of a window's decision, and shows 141 known misses on 1.0 | `make scenario`, `make fault`, `make netlist-fault`, `make unused-state-all`, runs/mission-1.rst |

## What is closed and what is open

Closed: release 1.0 and release 1.1 (run release-1.1-4, built from an empty build folder). The specification (doc/plan.rst, doc/interface.rst, with the unit
fault of each release), the review table (doc/design_review.rst, DR-1 to DR-30, the reviews of ECO 1 included, DR-28 fixed in
the third cut), the bit-exact reference model with its generated cases, the RTL with all seven SRAMs at full size and its
source list, the top-level bench under `signoff`, the cascade scenario coverage and its fault recovery, constraints for `func`
and `shift`, the flow from synthesis to GDS, ECO 1 as a scripted stage that repeats in any build folder, with its own sign-off
configuration (signoff/fde-eco1.toml, with a `[frozen]` table and bounds on its size), the forced-state run of every register
that can stop the engine (156 cases, with the frame's last cycle and the cycles ahead of a decision), planted faults of the 1.1
patch and layout (signoff/faults_eco1.toml), the hand-off views with shift-mode models, the integration notes, the project's
own checks with a planted fault for each (tests/README.rst), and the release records (doc/release.rst, runs/release-1.0.rst,
runs/release-1.1.rst, runs/release-1.1-2.rst, runs/release-1.1-3.rst, runs/release-1.1-4.rst). signoff/pending is empty: no
item of sign-off or of the project's own is open.

Open: no item of release 1.1. The limits and weaknesses that stay with the design are listed below and in doc/release.rst.

Margins to watch: setup at the slow corner is +0.096 ns, hold at the fast corner +0.050 ns, hold at the box outputs against a late
neighbour +0.065 ns (1 ps under 1.0's), and the die lies 2,009 um2 under the outline goal. The layouts of 1.0 and 1.1 hold no
spare cells, so any later fix is again an ECO on all layers. The items that are allowed by name, the limits of the models and
the weaknesses found are listed in doc/release.rst.

Checks that do not apply: flat timing across levels, because `fde` is one flat macro, and an own clock-slew check, because the
constraints set no `set_max_transition` on clock paths (sign-off's clocks check judges the clock-pin slew).

Noticed and left as they are:

- Five groups of the scoring loop's ends lost slack against 1.0 while the loop's worst end gained 5 ps: the controller state
  (553 ps) and the unit tags (186 ps), whose cones are the patch's own, the column fetch (36 ps), the accumulator (12 ps) and
  the scoring counters (7 ps). Each keeps over 0.4 ns (runs/loop-slack.rst). The worst end lost 28 ps against the second cut,
  where the DR-28 fix reads the decision's net.
- The eight mutant survivors of the 1.1 RTL are argued in tb/README.rst (two in the 1.1 copy only). Two of the arguments
  (`u_nms.center_middle`, `u_gradient.read_stage1`) rest on the kit's behavioural SRAM model holding `A_DOUT` through a write,
  which its datasheet does not promise.
- The fault and unused-state runs need a force inside `dut`, which sign-off's bench may not contain, so they run in their own
  builds and sign-off's coverage and mutants do not count them. The unused-state run uses one seed and cells of no delay.
- Registers whose unused codes spoil at most the records of a frame (the scaler's input count and read queue, the gradient's
  slots, the feature queue, the suppression queue, the box queue and pointers, the register block's settle count) are not
  checked in either release. An upset to a legal but wrong value is not seen by any check, so software keeps a time-out on
  `busy` with `rst_n` as the last resort (doc/interface.rst, "Unit fault").
- The ECO stage puts a drive buffer on every new gate with a net of over 300 um (64 in 1.1), more than timing needs.
- The bounds on cells removed and nets routed again were raised after the third cut's runs (176 to 187, 1,300 to 1,340), since
  resynthesis of the flat cascade controller matched 11 fewer 1.0 gates (doc/eco1.rst).
- The decision cases of the unused-state run judge the decision that reaches suppression. On the 17-record workload frame no
  late decision of the second cut kept a box, so no case saw a late record on the port (runs/unused-states-3.rst).
- The benches under tests/cascade/ share about 80 lines of DUT hookup.

## Using it

The required tools are the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME`
with the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`, about 15 minutes): model check, bench, coverage, mutants, scenario coverage, the fault run, four-state check, the file list check, the lockstep run against 1.1, the flow through placement with its gate, the early sign-off run and the floorplan check, and the fault run on CI's synthesized netlist |
| `make model` | regenerates tests/cases/ from the reference model |
| `make bench`, `make coverage`, `make mutants` | sign-off's function checks |
| `make lockstep`, `make unit-lockstep` | 2.0 against 1.1 at every port in every cycle, on every bench case and seven more seeds, with its self-test; the units' own runs against 1.1 (tests/README.rst) |
| `make scenario` | cascade unit bench, scenario checker and its self-tests |
| `make fault`, `make netlist-fault` | the cascade fault run on the RTL, and on the synthesized netlist |
| `make unused-state`, `make unused-state-rtl`, `make unused-state-synth`, `make unused-state-final`, `make unused-state-self-test` | the forced-state run of every register that can stop the engine (156 cases) on the RTL and both netlists, and its self-test |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make frame-rate` | full QVGA pyramid on the RTL, cycles per level and frames a second |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the physical flow into build/flow/, each stage redone when its inputs change; `make route` first runs `make power-gate` |
| `make power-estimate`, `make power-gate` | the workload's power of any placed or routed database (own estimate, runs/power-2.rst); the gate before routing, which fails above 47.0 mW after the tree |
| `make final` | the final layout: the finish stage runs the sizing ECO on the routed base, then fill, report and GDS |
| `make reference`, `make reference-power` | release 1.1's layout, built from `f1db2a3` in build/ref-1.1, and sign-off's power run on it |
| `make rtl-activity`, `make power-1`, `make power-1-check` | the RTL's clock gate enables and register loads on the workload, and the tables of runs/power-1.rst |
| `make same-function` | proves a layout register by register against 1.1's RTL with sign-off's `rtl` check (signoff/fde-same.toml) |
| `make signoff` | builds the 1.1 reference, the 2.0 layout and its views, signs 2.0 off with every own check, then the unused-state, lockstep and unit runs (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make views`, `make views-abstract` | hand-off views from the 2.0 layout with their check, and the abstract against 1.1's |
| `make views-commit`, `make views-flat` | copy the text views into views/, and time the netlist flat with the views alone |
| `make spare-table` | the spare cell groups of the final database, for doc/integration.rst |
| `make filelist`, `make integration-tables` | elaborate the RTL source list, and write the pin, supply and chain tables of doc/integration.rst |
| `make port-timing`, `make loop-slack`, `make clock-tree`, `make antenna-strict` | own checks of the final layout (also run by `make signoff`) |
| `make placed-picture`, `make routed-picture`, `make congestion-picture`, `make hold-report` | pictures and reports of the final layout for review |

`build/` may be a link to a folder elsewhere. Every result under it is rebuilt by make.
