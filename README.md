# Violet-FDE

Violet-FDE is the face detection engine of the camera SoC, hardened as one flat macro, `fde`, on IHP SG13G2 at 118 MHz. The frame
DMA streams a QVGA luma frame once for each of up to 13 pyramid levels. The engine scales each pass by 0.8 a level, forms a gradient
feature map, scores every 14x14 window against a cascade of up to four linear stages on a 14-lane multiply-accumulate array,
suppresses non-maxima and sends 64-bit box records out on AXI4-Stream. Thresholds and weights are loaded through a request and
acknowledge port on a 50 MHz peripheral clock. The block holds about 36,000 standard cells and seven SRAM macros on a
2,114.88 x 1,409.94 um die.

![routed layout](doc/routed.png)

The picture shows the routed layout of run eco-2: the three SRAM rows, the north logic band (scaler, gradient, feature buffer) and
the south band (column store, scoring array, cascade, suppression, box output).

**Status: not signed off.** The last full `signoff run` on the final layout gives SIGNOFF PASS in both modes at three corners, and
every own script passes on it except one: the scan chains are longer than the plan allows (listed in signoff/pending). The figures
below come from commit `5171d24` (layout of run eco-2, RTL of commit `728c075`).

## Targets and results

| target (specification) | result | source |
|---|---|---|
| core clock 118 MHz at the slow corner with 5% OCV and 0.25 ns uncertainty, hold at the fast corner too | met: setup +0.447 ns at the slow corner (`func`), +1.598 ns in `shift`; hold +0.029 ns at the fast corner | runs/signoff-2.rst |
| register port clock 50 MHz, asynchronous; crossings bounded at 8 ns | met; crossings check passes | runs/signoff-2.rst |
| modes `func` and `shift`, full scan and clock gating | both modes timed; every flip-flop is a scan flip-flop; 16 clock gates | runs/signoff-2.rst |
| pixel 3.4 ns, box 4.2 ns, register port 9 ns budgets | in the constraints, from the mean clock arrival; port skew 0.189 ns | constraints/, runs/signoff-2.rst |
| insertion delay at most 2.7 ns at every flip-flop and SRAM clock pin, skew within 0.6 ns | 2.230 ns at most, skew 0.534 ns, at the slow corner with the SRAM pins, in both modes; mean 1.952 ns | `make clock-tree`, runs/signoff-2.rst |
| 3:2 outline at 53% starting utilization | 2,114.88 x 1,409.94 um, 0.531 at the start | runs/place-3.rst |
| pixels west, boxes east, register port and interrupt south | met | `scripts/check_floorplan.tcl` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the SoC | met; no TopMetal2 shape in the GDS | `make topmetal2`, sign-off routing |
| static IR drop at most 3% per rail, within the LEF's DC current limits | 0.08% drop on each rail; worst grid segment (Metal1) at 14.4% of its DC limit | sign-off ir, `make power-grid-em` |
| 30 frames a second on a QVGA pyramid with 10% first-stage passes | 32.42 measured on the RTL (3,639,575 cycles a frame, every record equal to the model) | runs/frame-rate-1.rst |
| 14 cycles a stage, plus at most 6 a pass or row end, on the 64x48 level | 34,429 scoring cycles for 2,340 evaluations, 740 passes and 34 row ends, 2,975 under the limit | bench run `test=workload` |
| eight scan chains of at most 600 flip-flops | **missed**: 7,864 flip-flops, seven `clk` chains of 1,107 | runs/synth-lanes.rst, signoff/pending |
| about 31,000 cells | 36,036 logic cells after synthesis, 53,540 placed with tree, hold and fill cells | runs/synth-lanes.rst |
| bench, coverage and mutants | 12 runs pass in 5 s of simulation; lines 99.4%, branches 98.9%; mutants 27 of 30 and 17 of 20 caught, the rest argued in tb/README.rst | `make bench`, `make coverage`, `make mutants` |
| cascade scenario coverage | 7 of 7 states, 13 of 13 transitions, 9 of 9 ordered sequences | `make scenario` |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the bit-exact reference
model with its generated cases, the full RTL with all seven SRAMs at full size, the top-level bench under `signoff`, the cascade
scenario coverage and illegal-state recovery checks, constraints for `func` and `shift`, the flow to a routed GDS with a scripted
ECO, the hand-off views (doc/integration.rst) and the project's own checks.

**RTL freeze** is declared at commit `728c075`. A later RTL change needs a reason from a report, a review finding or a failing test.

Open, each with its figure in signoff/pending:

- The scan chains are too long. The RTL has 7,864 flip-flops against the 4,800 places of eight chains of 600. The column store alone
  holds 3,435 (its 14 columns, the 14-column read-ahead of the next row, staging and the select register), so the chain plan or the
  register count needs an architecture decision.
- `LANES` stays at 14. By the count rule 7 lanes would come nearer 31,000 cells (34,149 against 36,158), but 7 lanes halve the frame
  rate and break the locked throughput limits, so that move goes back to design review (runs/synth-lanes.rst).
- The clock tree is the stock tree builder's, with repeaters every 250 um, not the planned trunk along the middle row. The trunk
  missed the 2.7 ns cap because the column store's two gated branches are each 1,568 flip-flops over most of the die
  (runs/cts-4.rst). The stock tree meets the cap and the skew limit.
- The stricter antenna deck of the kit notes was not run, and `make signoff` was not run from an empty build folder. Its `final`
  stage repeats by script the ECO that was copied into the routed base by hand for run eco-2.
- The slow-corner mean insertion delay (1.952 ns) lies only 2 ps inside the target window of 2.2 ns within 0.25 ns, and the
  agreement of that target with the DMA and the ISP is still to be made (DR-16).

Flat timing across levels does not apply: `fde` is one flat macro. No own clock-slew check applies, because the constraints set no
`set_max_transition` on clock paths. Sign-off's own clock-pin slew limit is judged by its clocks check.

## Using it

The required tools are the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME` with
the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): model check, bench, coverage, mutants, scenario coverage, four-state check, and the flow through placement with its gate, the early sign-off run and the floorplan check |
| `make model` | regenerates tests/cases/ from the reference model |
| `make bench`, `make coverage`, `make mutants` | sign-off's function checks |
| `make scenario` | cascade unit bench, scenario checker and its self-tests |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make frame-rate` | full QVGA pyramid on the RTL, cycles per level and frames a second |
| `make synth`, `make place`, `make cts`, `make gds` | the physical flow into build/flow/, each stage redone when its inputs change |
| `make eco`, `make final` | the sizing ECO on the routed layout, and the final layout (routed base with the ECO) |
| `make views` | hand-off views from the final layout: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode |
| `make signoff` | rebuilds the final layout, runs the full sign-off and every own check; takes hours |
| `make loop-slack`, `make congestion`, `make clock-report` | reports of the routed layout |

`build/` may be a link to a folder elsewhere. Every result under it is rebuilt by make.
