# Violet-FDE

Violet-FDE is the face detection engine of the camera SoC, hardened as one flat macro, `fde`, on IHP SG13G2 at 118 MHz. The frame
DMA streams a QVGA luma frame once for each of up to 13 pyramid levels. The engine scales each pass by 0.8 a level, forms a gradient
feature map, scores every 14x14 window against a cascade of up to four linear stages on a 14-lane multiply-accumulate array,
suppresses non-maxima and sends 64-bit box records out on AXI4-Stream. Thresholds and weights are loaded through a request and
acknowledge port on a 50 MHz peripheral clock. The block holds about 37,000 logic cells and seven SRAM macros on a
2,120.64 x 1,413.72 um die.

![routed layout](doc/routed.png)

The picture shows the routed layout of run signoff-3: the three SRAM rows, the north logic band (scaler, gradient, feature buffer)
and the south band (column store, scoring array, cascade, suppression, box output). doc/placed.png colours the cells of the same
layout by unit, and doc/congestion.png gives its global route.

**Status: signed off.** Run signoff-3 gave SIGNOFF PASS (29 checks, both modes, three corners) and `signoff.mk: PASS` (every own check). The figures below come from run signoff-3: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout with
an empty build folder, whose final layout was built from commit `6fbea32`; synthesis to routing ran at commit `3139b93`, whose inputs to those stages are the same (runs/signoff-3.rst).

## Targets and results

| target (specification) | result (run signoff-3) | source |
|---|---|---|
| core clock 118 MHz at the slow corner with 5% OCV and 0.25 ns uncertainty, hold at the fast corner too | met: setup +0.091 ns at the slow corner in `func`, +1.295 ns in `shift`; hold +0.048 ns at the fast corner, +0.118 ns typical, +0.210 ns slow, both modes | runs/signoff-3.rst |
| register port clock 50 MHz, asynchronous; crossings bounded at 8 ns | met; crossings check passes | runs/signoff-3.rst |
| modes `func` and `shift`, full scan and clock gating | both modes timed at three corners; every flip-flop is a scan flip-flop; 16 clock gates | runs/signoff-3.rst |
| pixel 3.4 ns, box 4.2 ns, register port 9 ns budgets | in the constraints, from the mean clock arrival; port skew 0.159 ns | constraints/, runs/signoff-3.rst |
| pixel and box ports against a neighbour anywhere in the insertion window (1.65 to 2.7 ns at the slow corner) | met: worst +0.173 ns of setup (`box_tready`) and +0.066 ns of hold (`box_tdata`) | runs/port-timing-2.rst, `make port-timing` |
| insertion delay at most 2.7 ns at every flip-flop and SRAM clock pin, skew within 0.6 ns, every corner and mode | met: 2.455 ns at most (an SRAM clock pin), skew 0.482 ns at the slow corner; 1.172 ns and 0.280 ns at the fast corner; both modes | `make clock-tree` |
| mean `clk` insertion 2.2 ns within 0.25 ns at the slow corner, with 50 ps to each edge | met: 2.193 ns (1.424 ns typical, 0.995 ns fast), 0.24 ns inside either edge | sign-off clocks, doc/integration.rst |
| 3:2 outline at 53% starting utilization, die at most 3,000,000 um2 | met: 2,120.64 x 1,413.72 um (2,997,991 um2, 2,009 um2 under the goal), sized at 0.530 | sign-off goals |
| pixels west, boxes east, register port and interrupt south, scan in west and out east | met | `scripts/check_floorplan.tcl` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the SoC | met; no TopMetal2 shape in the GDS | `make topmetal2`, sign-off routing |
| static IR drop at most 3% per rail, within the LEF's DC current limits | met: 0.07% drop on each rail; worst grid segment (Metal1) at 12.0% of its DC limit | sign-off ir, `make power-grid-em` |
| DRC with no waiver, LVS, antennas | met: 0 DRC markers, LVS passes, sign-off's antenna check passes, and the kit's stricter antenna deck finds no item | runs/signoff-3.rst, runs/antenna-2.rst |
| 30 frames a second on a QVGA pyramid with 10% first-stage passes | 32.42 measured on the RTL (3,639,575 cycles a frame, every record equal to the model) | runs/frame-rate-1.rst, `make frame-rate` |
| 14 cycles a stage, plus at most 6 a pass or row end, on the 64x48 level | 34,429 scoring cycles for 2,340 evaluations, 740 passes and 34 row ends, 2,975 under the limit | bench run `test=workload` |
| 16 scan chains of at most 600 flip-flops, none mixing clocks | 15 `clk` chains of 516 or 517 and one `pclk` chain of 88 (7,839 flip-flops), each shifted in simulation | `make scan-shift`, check_floorplan |
| about 36,000 logic cells after synthesis (the plan's estimate) | 37,378 logic cells (40,008 from synthesis with ABC's buffers), 54,584 placed with tree, hold, diode and fill cells | runs/synth-lanes.rst, runs/signoff-3.rst |
| bench, coverage and mutants | 12 runs pass; lines 99.6%, branches 99.1%; mutants 27 of 30 and 16 of 20 caught, the rest argued in tb/README.rst | `make bench`, `make coverage`, `make mutants` |
| cascade scenario coverage and illegal-state recovery | 7 of 7 states, 13 of 13 transitions, 9 of 9 ordered sequences; the fault run passes on the RTL and on the synthesized netlist | `make scenario`, `make fault`, `make netlist-fault` |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, DR-1 to DR-22), the
bit-exact reference model with its generated cases, the RTL with all seven SRAMs at full size, the top-level bench under
`signoff`, the cascade scenario coverage and its fault recovery at the top level, constraints for `func` and `shift`, the flow
from synthesis to GDS with the sizing ECO as its finish stage, the hand-off views (doc/integration.rst) and the project's own
checks. The decisions of the last review are in the plan: sixteen scan chains, 14 lanes with the size estimate corrected to about
36,000 logic cells, and the tree builder's clock tree with a root chain for the insertion target.

Open: nothing. signoff/pending is empty, and the decisions above took the former open items (the scan chain length, the lane
count and the clock tree) off the list. Margins to watch: the die lies only 2,009 um2 under the outline goal, because the flow
sizes it from the synthesized area, so an RTL change that adds area needs a floorplan decision; setup at the slow corner is
+0.091 ns; hold at the box outputs against a late neighbour is +0.066 ns.

The stricter antenna deck reports only items over its limits, so the worst ratios per net class come from a second run of it
with lowered limits, made by hand on the final GDS (runs/antenna-2.rst).

Checks that do not apply: flat timing across levels, because `fde` is one flat macro, and an own clock-slew check, because the
constraints set no `set_max_transition` on clock paths (sign-off's clocks check judges the clock-pin slew).

Noticed and left as they are:

- Yosys re-encodes the scaler's and the gradient's phase registers as one-hot, so their return from an unused code is not the
  RTL's. Only the cascade controller's encoding is kept on purpose.
- Seven mutant survivors are argued in tb/README.rst. Two of the arguments (`u_nms.center_middle`, `u_gradient.read_stage1`) rest
  on the kit's behavioural SRAM model holding `A_DOUT` through a write, which its datasheet does not promise.
- The fault run needs a force inside `dut`, which sign-off's bench may not contain, so it runs in its own build and sign-off's
  coverage and mutants do not count it.
- The benches under tests/cascade/ share about 80 lines of DUT hookup.

## Using it

The required tools are the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME`
with the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`, about 12 minutes): model check, bench, coverage, mutants, scenario coverage, the fault run, four-state check, the flow through placement with its gate, the early sign-off run and the floorplan check, and the fault run on CI's synthesized netlist |
| `make model` | regenerates tests/cases/ from the reference model |
| `make bench`, `make coverage`, `make mutants` | sign-off's function checks |
| `make scenario` | cascade unit bench, scenario checker and its self-tests |
| `make fault`, `make netlist-fault` | the cascade fault run on the RTL, and on the synthesized netlist |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make frame-rate` | full QVGA pyramid on the RTL, cycles per level and frames a second |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the physical flow into build/flow/, each stage redone when its inputs change |
| `make final` | the final layout: the finish stage runs the sizing ECO on the routed base, then fill, report and GDS |
| `make signoff` | rebuilds the final layout, runs the full sign-off and every own check; about 75 minutes from an empty build folder on 8 threads (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make views` | hand-off views from the final layout: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode |
| `make port-timing`, `make loop-slack`, `make clock-tree`, `make antenna-strict` | own checks of the final layout (also run by `make signoff`) |
| `make placed-picture`, `make routed-picture`, `make congestion-picture`, `make hold-report` | pictures and reports of the final layout for review |

`build/` may be a link to a folder elsewhere. Every result under it is rebuilt by make.
