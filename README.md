# Violet-FDE

Violet-FDE is the face detection engine of the camera SoC, hardened as one flat macro, `fde`, on IHP SG13G2 at 118 MHz. The frame
DMA streams a QVGA luma frame once for each of up to 13 pyramid levels. The engine scales each pass by 0.8 a level, forms a gradient
feature map, scores every 14x14 window against a cascade of up to four linear stages on a 14-lane multiply-accumulate array,
suppresses non-maxima and sends 64-bit box records out on AXI4-Stream. Thresholds and weights are loaded through a request and
acknowledge port on a 50 MHz peripheral clock. The block holds about 36,000 standard cells and seven SRAM macros.

![placed layout](doc/placed.png)

The picture shows the placed design of run place-3: the three SRAM rows, the north logic band (scaler, gradient, feature buffer) and
the south band (column store, scoring array, cascade, suppression, box output).

**Status: not signed off.** The design is placed, not yet routed. The figures below come from commit `FIGURES_COMMIT`.

## Targets and results

| target (specification) | result | source |
|---|---|---|
| core clock 118 MHz at the slow corner with 5% OCV and 0.25 ns uncertainty | placed worst slack +0.615 ns, ideal clocks; +0.013 ns after a first stock clock tree, estimated parasitics | runs/place-3.rst, runs/cts-1.rst |
| placed worst slack at least -0.42 ns with scan flops and clock gates in | met (+0.615 ns) | runs/place-3.rst |
| insertion delay at most 2.7 ns, skew within 0.6 ns | open: the first stock tree reaches 2.90 ns | runs/cts-1.rst |
| 14 cycles a stage, plus at most 6 a pass or row end, on the 64x48 level | 34,429 scoring cycles for 2,340 evaluations, 740 passes and 34 row ends, 2,975 under the limit | bench run `test=workload` |
| 30 frames a second on a QVGA pyramid with 10% first-stage passes | 32.42 measured on the RTL (3,639,575 cycles a frame, every record equal to the model) | runs/frame-rate-1.rst, `make frame-rate` |
| 3:2 outline at 53% starting utilization | 2,114.88 x 1,409.94 um die, 0.531 at the start, 0.563 placed | runs/place-3.rst |
| eight scan chains of at most 600 flip-flops | open: 7,864 flip-flops make seven `clk` chains of about 1,107 | runs/synth-lanes.rst |
| port budgets, drivers, loads, crossings bounded at 8 ns | constraints by mode; the early sign-off run passes on the placed database | constraints/, runs/ci-2.rst |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | set in the flow; not yet checked on a routed layout | flow/ |
| static IR drop at most 3% per rail | not run | |
| bench, coverage and mutants | 12 runs pass in 4 s of simulation; mutants 27 of 30 and 17 of 20 caught, the other six argued in tb/README.rst | `make bench`, `make mutants` |
| cascade scenario coverage | 7 of 7 states, 13 of 13 transitions, 9 of 9 ordered sequences | `make scenario` |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review table (doc/design_review.rst); the bit-exact reference
model and its generated cases; the full RTL with all seven SRAMs at full size; the top-level bench under `signoff`; the cascade
scenario coverage and illegal-state recovery checks; constraints for `func` and `shift`; the flow through detailed placement with
placed timing inside the target.

Open, with the figures in signoff/pending: the scan chain length (the flip-flop count is about 1.6 times what eight chains of 600
hold), the clock tree to the architecture's plan, routing, GDS, the full sign-off run in both modes, and the project's own layout
scripts. `LANES` stays at 14: by the count rule 7 lanes would come nearer 31,000 cells, but 7 lanes halve the frame rate and break
the locked throughput limits, so that move goes back to design review (runs/synth-lanes.rst).

## Using it

The required tools are the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the IHP
SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): model check, bench, mutants, scenario coverage, four-state check, flow through global placement with the early sign-off run and the floorplan check |
| `make model` | regenerates tests/cases/ from the reference model |
| `make bench` | `signoff run signoff/fde.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make scenario` | cascade unit bench, scenario checker and its self-tests |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make frame-rate` | full QVGA pyramid on the RTL, cycles per level and frames a second |
| `make synth`, `make floorplan`, `make place`, `make gds` | the physical flow, into build/flow/ |
| `make views` | hand-off views from the final database: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode (doc/integration.rst) |
| `make signoff` | rebuilds to GDS, runs the full sign-off and every own script |

`build/` may be a link to a folder elsewhere; every result under it is rebuilt by make.
