# Violet-FDE

Violet-FDE is the face detection engine of the camera SoC, hardened as one flat macro, `fde`, on IHP SG13G2 at 118 MHz. The frame
DMA streams a QVGA luma frame once for each of up to 13 pyramid levels. The engine scales each pass by 0.8 a level, forms a gradient
feature map, scores every 14x14 window against a cascade of up to four linear stages on a 14-lane multiply-accumulate array,
suppresses non-maxima and sends 64-bit box records out on AXI4-Stream. Thresholds and weights are loaded through a request and
acknowledge port on a 50 MHz peripheral clock. The block holds about 37,000 logic cells and seven SRAM macros on a
2,120.64 x 1,413.72 um die.

**Release 1.1** is in sign-off. It adds functional ECO 1 (doc/eco1.rst, eco/eco1/), which gives the scaler's and the
gradient's phase registers the unit fault contract of doc/interface.rst, on the routed layout of release 1.0. Until its release
run is recorded, the figures below are release 1.0's.

**Release 1.0** is commit `43060a1`, signed off by run release-1.0 (runs/release-1.0.rst). From a clean checkout of that commit
with an empty build folder, `make signoff` rebuilt the layout, the views, the sign-off run and every own check, and ended in
SIGNOFF PASS and `signoff.mk: PASS`. `signoff run signoff/fde.toml --release` then passed too, every planted fault caught.
signoff/pending is empty. doc/release.rst lists each target with its figure, what was run and what was not, and
doc/integration.rst tells you how to place, connect and time the block. The commits after `43060a1` change only documents,
records and the CI's tool check.

| hand-off item | file | how to rebuild it |
|---|---|---|
| abstract | `views/fde.lef` | `make views`, then `make views-commit` to copy the text views into views/ |
| timing models of `func` at three corners | `views/fde_slow_1p08V_125C.lib`, `views/fde_typ_1p20V_25C.lib`, `views/fde_fast_1p32V_m40C.lib` | `make views` |
| constraints of `func` and `shift` for flat timing | `views/fde_func.sdc`, `views/fde_shift.sdc` | `make views` |
| layout | `build/views/fde.gds` | `make final`, then `make views` |
| netlists without and with supplies | `build/views/fde.v`, `build/views/fde_power.v` | `make views` |
| parasitics at three corners | `build/views/fde_<corner>.spef` | `make views` |
| RTL and its source list | `rtl/`, `rtl/fde.f` | `make filelist` elaborates it |
| constraints by mode as the flow reads them | `constraints/func.sdc`, `constraints/shift.sdc`, `constraints/fde.sdc` | |

The GDS, netlists and SPEF are build products, not committed. The flow repeats exactly on its 8 threads, so `make final` and
`make views` in a checkout of the release commit give the files of run release-1.0, and sign-off's `rebuilt` check holds the
committed views to those just built.

![routed layout](doc/routed.png)

The picture shows the routed layout of runs signoff-3 and release-1.0, which are the same layout: the three SRAM rows, the north
logic band (scaler, gradient, feature buffer) and the south band (column store, scoring array, cascade, suppression, box output).
doc/placed.png colours the cells of the same layout by unit, and doc/congestion.png gives its global route.

The figures below come from run release-1.0 at commit `43060a1`. Its final netlist, DEF and GDS are equal to those of run
signoff-3, whose records in runs/ therefore hold for the release layout too.

## Targets and results

| target (specification) | result (run release-1.0) | source |
|---|---|---|
| core clock 118 MHz at the slow corner with 5% OCV and 0.25 ns uncertainty, hold at the fast corner too | met: setup +0.091 ns at the slow corner in `func`, +1.295 ns in `shift`; hold +0.048 ns at the fast corner, +0.118 ns typical, +0.210 ns slow, both modes | runs/release-1.0.rst |
| register port clock 50 MHz, asynchronous; crossings bounded at 8 ns | met; crossings check passes | runs/release-1.0.rst |
| modes `func` and `shift`, full scan and clock gating | both modes timed at three corners; every flip-flop is a scan flip-flop; 16 clock gates | runs/release-1.0.rst |
| pixel 3.4 ns, box 4.2 ns, register port 9 ns budgets | in the constraints, from the mean clock arrival; port skew 0.159 ns | constraints/, runs/release-1.0.rst |
| pixel and box ports against a neighbour anywhere in the insertion window (1.65 to 2.7 ns at the slow corner) | met: worst +0.173 ns of setup (`box_tready`) and +0.066 ns of hold (`box_tdata`) | runs/release-1.0.rst, `make port-timing` |
| insertion delay at most 2.7 ns at every flip-flop and SRAM clock pin, skew within 0.6 ns, every corner and mode | met: 2.455 ns at most (an SRAM clock pin), skew 0.482 ns at the slow corner; 1.172 ns and 0.280 ns at the fast corner; both modes | `make clock-tree` |
| mean `clk` insertion 2.2 ns within 0.25 ns at the slow corner, with 50 ps to each edge | met: 2.193 ns (1.424 ns typical, 0.995 ns fast), 0.24 ns inside either edge | sign-off clocks, doc/integration.rst |
| 3:2 outline at 53% starting utilization, die at most 3,000,000 um2 | met: 2,120.64 x 1,413.72 um (2,997,991 um2, 2,009 um2 under the goal), sized at 0.530 | sign-off goals |
| pixels west, boxes east, register port and interrupt south, scan in west and out east | met | `scripts/check_floorplan.tcl` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the SoC | met; no TopMetal2 shape in the GDS | `make topmetal2`, sign-off routing |
| static IR drop at most 3% per rail, within the LEF's DC current limits | met: 0.07% drop on each rail; worst grid segment (Metal1) at 12.0% of its DC limit | sign-off ir, `make power-grid-em` |
| DRC with no waiver, LVS, antennas | met: 0 DRC markers, LVS passes, sign-off's antenna check passes, and the kit's stricter antenna deck finds no item | runs/release-1.0.rst, `make antenna-strict` |
| 30 frames a second on a QVGA pyramid with 10% first-stage passes | 32.42 measured on the RTL (3,639,575 cycles a frame, every record equal to the model) | runs/mission-1.rst, `make frame-rate` |
| 14 cycles a stage, plus at most 6 a pass or row end, on the 64x48 level | 34,429 scoring cycles for 2,340 evaluations, 740 passes and 34 row ends, 2,975 under the limit | bench run `test=workload`, runs/mission-1.rst |
| 16 scan chains of at most 600 flip-flops, none mixing clocks | 15 `clk` chains of 516 or 517 and one `pclk` chain of 88 (7,839 flip-flops), each shifted in simulation | `make scan-shift`, check_floorplan |
| about 36,000 logic cells after synthesis (the plan's estimate) | 37,378 logic cells (40,008 from synthesis with ABC's buffers), 54,584 placed with tree, hold, diode and fill cells | runs/synth-lanes.rst, runs/release-1.0.rst |
| hand-off views | abstract, three timing models and two mode constraints committed and equal to those rebuilt (sign-off `rebuilt`); GDS, netlists and SPEF built by `make views`; the views check passes at every corner | runs/release-1.0.rst, `make views` |
| bench, coverage and mutants | 12 runs pass; lines 99.6%, branches 99.1%; mutants 27 of 30 and 16 of 20 caught, the rest argued in tb/README.rst | `make bench`, `make coverage`, `make mutants` |
| scoring loop's routed slack at the slow corner, recorded | 0.814 ns to the column index, 2.085 ns to the weight address, with sign-off's parasitics | `make loop-slack`, runs/mission-1.rst |
| cascade scenario coverage and illegal-state recovery | 7 of 7 states, 13 of 13 transitions, 9 of 9 ordered sequences; the fault run passes on the RTL and on the synthesized netlist | `make scenario`, `make fault`, `make netlist-fault`, runs/mission-1.rst |

## What is closed and what is open

Closed: release 1.0. The specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, DR-1 to
DR-22), the bit-exact reference model with its generated cases, the RTL with all seven SRAMs at full size and its source list,
the top-level bench under `signoff`, the cascade scenario coverage and its fault recovery at the top level, constraints for
`func` and `shift`, the flow from synthesis to GDS with the sizing ECO as its finish stage, the hand-off views, the integration
notes (doc/integration.rst), the project's own checks with a planted fault for each (tests/README.rst), and the release record
(doc/release.rst, runs/release-1.0.rst).

Open: nothing. signoff/pending is empty. Margins to watch: the die lies only 2,009 um2 under the outline goal, because the flow
sizes it from the synthesized area, so an RTL change that adds area needs a floorplan decision; setup at the slow corner is
+0.091 ns; hold at the box outputs against a late neighbour is +0.066 ns. The items that are allowed by name, the limits of the
models and the weaknesses found while the planted faults were written are listed in doc/release.rst.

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
| `make ci` | what CI runs (`.ci/run`, about 12 minutes): model check, bench, coverage, mutants, scenario coverage, the fault run, four-state check, the file list check, the flow through placement with its gate, the early sign-off run and the floorplan check, and the fault run on CI's synthesized netlist |
| `make model` | regenerates tests/cases/ from the reference model |
| `make bench`, `make coverage`, `make mutants` | sign-off's function checks |
| `make scenario` | cascade unit bench, scenario checker and its self-tests |
| `make fault`, `make netlist-fault` | the cascade fault run on the RTL, and on the synthesized netlist |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make frame-rate` | full QVGA pyramid on the RTL, cycles per level and frames a second |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the physical flow into build/flow/, each stage redone when its inputs change |
| `make final` | the final layout: the finish stage runs the sizing ECO on the routed base, then fill, report and GDS |
| `make signoff` | rebuilds the final layout, builds the views, runs the full sign-off and every own check; 91 minutes from an empty build folder on 8 threads (run release-1.0) (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make views` | hand-off views from the final layout: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, with their check |
| `make views-commit`, `make views-flat` | copy the text views into views/, and time the netlist flat with the views alone |
| `make filelist`, `make integration-tables` | elaborate the RTL source list, and write the pin, supply and chain tables of doc/integration.rst |
| `make mission` | loop slack, frame rate and scenario coverage again, then the tables of runs/mission-1.rst |
| `make port-timing`, `make loop-slack`, `make clock-tree`, `make antenna-strict` | own checks of the final layout (also run by `make signoff`) |
| `make placed-picture`, `make routed-picture`, `make congestion-picture`, `make hold-report` | pictures and reports of the final layout for review |

`build/` may be a link to a folder elsewhere. Every result under it is rebuilt by make.
