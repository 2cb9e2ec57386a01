# Violet-FDE

Violet-FDE is the face detection engine of the camera SoC, hardened as one flat macro, `fde`, on IHP SG13G2 at 118 MHz. The frame
DMA streams a QVGA luma frame once for each of up to 13 pyramid levels. The engine scales each pass by 0.8 a level, forms a gradient
feature map, scores every 14x14 window against a cascade of up to four linear stages on a 14-lane multiply-accumulate array,
suppresses non-maxima and sends 64-bit box records out on AXI4-Stream. Thresholds and weights are loaded through a request and
acknowledge port on a 50 MHz peripheral clock. The block holds about 37,000 logic cells and seven SRAM macros on a
2,120.64 x 1,413.72 um die.

**Release 2.1** is in work at the head and not signed off. It mends three faults of release 2.0 on a new layout with 2.0's
outline, pins and abstract:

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

The layout of the head is layout-2.1-10 (runs/layout-2.1-1.rst), built in a working folder from `4a132fb`, whose RTL, flow and
constraints equal the head's (the later commits change only views/, the planted reset-tree fault's script, documents and records). In the flow's final timing it meets
setup (+0.244 ns at the slow corner) and hold (+0.033 ns at the fast corner). On it, sign-off's parasitics, crossings,
electrical, slack, clocks and rebuilt checks pass, and so do the project's `make clock-tree` (skew 0.529 ns at the slow
corner), `make port-timing` (12 of 12) and `make reset-assertion`, so signoff/pending is empty. The views in views/ are
layout-2.1-10's, with a new early copy of each functional timing model for a top level's min analysis (doc/integration.rst).
2.1 is not signed off: no run of `make signoff` from an empty build folder has been made at a 2.1 commit. A full `signoff run`
on layout-2.1-10 in its working folder passed 30 checks (power 36.07 mW on the workload, DRC and LVS among them) and failed
`rebuilt` (started before its views were committed; passed 12 of 12 alone afterwards), `faults` (the planted reset-tree fault's
own search; at `ebfb477` `--only faults` passed 16 of 16) and `record` (compared with 2.0's record, as the run was not made with --record); each of the
project's own checks passed on that layout, run one by one (runs/layout-2.1-1.rst). The figures below are those of release 2.0
unless a line names 2.1.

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
layout and then 1.1's, and `make signoff` does so first, since sign-off's `frozen` check holds 2.0 to 1.1's final database.
To rebuild 2.0, run `make final` and `make views` in a checkout of its commit, or `make signoff` for the whole run. For 1.0's or
1.1's views, run `make views` in a checkout of its commit. doc/release.rst lists the releases with their figures,
and doc/integration.rst tells you how to place, connect and time the block.

| hand-off item | file | how to rebuild it |
|---|---|---|
| abstract, equal to 1.1's in size and every pin | `views/fde.lef` | `make final` and `make views` (with `make views-abstract`), then `make views-commit` to copy the text views into views/ |
| timing models of `func` at three corners | `views/fde_slow_1p08V_125C.lib`, `views/fde_typ_1p20V_25C.lib`, `views/fde_fast_1p32V_m40C.lib` | `make views` |
| early copies of the `func` models, for min analysis (2.1, layout-2.1-10) | `views/fde_<corner>_early.lib` | `make views` |
| timing models of `shift` at three corners | `views/fde_shift_slow_1p08V_125C.lib`, `views/fde_shift_typ_1p20V_25C.lib`, `views/fde_shift_fast_1p32V_m40C.lib` | `make views` |
| constraints of `func` and `shift` for flat timing | `views/fde_func.sdc`, `views/fde_shift.sdc` | `make views` |
| layout | `build/views/fde.gds` | `make final`, then `make views` |
| netlists without and with supplies | `build/views/fde.v`, `build/views/fde_power.v` | `make views` |
| parasitics at three corners | `build/views/fde_<corner>.spef` | `make views` |
| RTL and its source list | `rtl/`, `rtl/fde.f` | |
| constraints by mode as the flow reads them | `constraints/func.sdc`, `constraints/shift.sdc`, `constraints/fde.sdc` | |

The GDS, netlists and SPEF are build products, not committed. The flow repeats exactly on its 8 threads.

![routed layout](doc/routed.png)

release 2.1 in work, layout-2.1-10 (the head's layout, not signed off): runs/layout-2.1-10.png.

The picture shows the layout of run release-2.0 (equal to layout-2.0-2): the three SRAM rows, the north logic band (scaler, gradient, feature buffer) and the south band
(column store, scoring array, cascade, suppression, box output). doc/placed.png colours its cells by unit. The views of release
2.0 stand at its commit `2452b8a`. The views in views/ at the head are those of layout-2.1-10, 2.1's layout in work, which is not
signed off; their first line names run release-2.1, and `make views` in layout-2.1-10's working folder wrote them.

## Targets and results

Figures of release 2.0 come from run release-2.0 (commit `2452b8a`, runs/release-2.0.rst), and those of 1.1 from run
release-1.1-4.

| target (specification) | 2.0, run release-2.0 | 1.1, run release-1.1-4 | source |
|---|---|---|---|
| power on the workload at most 47.0 mW (2.0's goal, 20% below 1.1) | met: 37.20 mW, 36.6% below 1.1 (clock network 14.12, sequential 8.19, SRAM macros 10.94, combinational 3.95); 13.25 uJ for the workload against 20.92 | 58.71 mW | sign-off power and goals |
| core clock 118 MHz at the slow corner with 5% OCV and 0.25 ns uncertainty, hold at the fast corner too | met: setup +0.171 ns at the slow corner in `func` (+1.443 ns in `shift`), hold +0.014 ns at the fast corner | setup +0.096 ns, hold +0.050 ns | sign-off slack |
| pixel and box ports against a neighbour anywhere in the fixed windows (1.35 to 2.7 ns slow, 0.59 to 1.23 ns fast), each layout on its own sign-off parasitics | met: +0.199 ns of setup and +0.025 ns of hold, both at `box_tready` (layout-2.1-head, 2.0's layout) | +0.173 ns of setup and +0.045 ns of hold, both at `box_tready` (runs/port-timing-3.rst) | `make port-timing` |
| insertion delay at most 2.7 ns at every flip-flop and SRAM clock pin, skew within 0.6 ns, every corner and mode | met: 2.526 ns at most, skew 0.579 ns at the slow corner; 1.123 ns and 0.275 ns at the fast corner; both modes | 2.456 ns, skew 0.485 ns | `make clock-tree` |
| mean `clk` insertion 2.2 ns within 0.25 ns at the slow corner | met: 2.184 ns (1.397 ns typical, 0.955 ns fast) | 2.199 ns | sign-off clocks, views |
| outline 2,120.64 x 1,413.72 um, pins, pin order and layers of 1.1 (drop-in replacement) | equal to 1.1's final database (sign-off `frozen`), abstract equal in size and every pin (`make views-abstract`) | | sign-off frozen |
| same function as 1.1 | every bench case and seven more seeds equal at every port in every cycle; the units' lockstep runs and the scaler's register proof pass | | `make lockstep`, `make unit-lockstep` |
| static IR drop at most 3% per rail, within the LEF's DC current limits | met: 0.075% drop; worst grid segment (Metal1) at 13.3% of its DC limit | 0.072%, 11.9% | sign-off ir, `make power-grid-em` |
| DRC with no waiver, LVS, antennas | met: DRC and LVS pass, sign-off's antenna check passes, and the stricter deck lists no net up to 110% of its limit | met; the strict deck lists no net (its worst signal net read 198.2 of 200 in runs/antenna-2.rst) | sign-off, `make antenna-strict` |
| signals on Metal1 to Metal5, TopMetal2 left to the SoC | met; no TopMetal2 shape | met | `make topmetal2` |
| 30 frames a second on a QVGA pyramid | 32.42 (RTL unchanged in function) | 32.42 | `make frame-rate` |
| 16 scan chains of at most 600 flip-flops, none mixing clocks | 15 `clk` chains of 517 and one `pclk` chain of 88 (7,843 flip-flops), each shifted in simulation; 27 spare flip-flops held in reset off the chains | 516 or 517, and 88 | `make scan-shift`, check_floorplan |
| bench, coverage and mutants | 12 runs pass on the RTL, the synthesized and the final netlist; lines 99.4%, branches 98.9%; mutants 90% caught, control mutants 85%, survivors argued in tb/README.rst | lines 99.2%, branches 98.8%, mutants 90%, control 75% | sign-off bench, gatesim, coverage, mutants |
| cascade scenario coverage, illegal-state recovery, unit faults | scenario coverage complete; the fault run passes on the RTL and the synthesized netlist; the unused-state run passes 156 of 156 cases on the RTL and both netlists | same | `make scenario`, `make fault`, `make netlist-fault`, `make unused-state` |
| clock gates and spare cells | 108 gates (1.1: 16); 27 spare groups of 15 cells, 1.15% of the logic cells | | doc/plan.rst, doc/integration.rst |

## What is closed and what is open

Closed: release 1.0 (`43060a1`), release 1.1 (`f1db2a3`, run release-1.1-4) and release 2.0 (`2452b8a`, run release-2.0),
each buildable from its commit. Release 2.0 holds the analysis of 1.1's power (runs/power-1.rst, generated by `make power-1`
from the reference build), the plan with its expected gains and bounds (doc/plan.rst, "Power"), the review of the plan and the
RTL (doc/design_review.rst, DR-31 to DR-34), the 2.0 RTL with 108 clock gates and the weight SRAMs' select, the lockstep runs
against 1.1 at the ports and in each gated unit, the unused-state run as a test of the head (tests/unused_state/), the flow
with the kept outline and pins, the spare cells, the power gate before routing (runs/power-2.rst), the views, the sign-off from
an empty build folder and the release run (runs/release-2.0.rst, with the table of 1.1 against 2.0 and the tree by level).

Closed in 2.1 at the head, each run on the head's RTL (`10f4e63`, unchanged since): the start clear and the restart bench (fails
on 2.0's RTL at widths 320, 160, 96 and 40, passes), the locked bench, coverage (in sign-off's run on layout-2.1-10), `make
lockstep` (19 of 19 against 1.1, with its self-test), `make unit-lockstep` (the scaler's register proof against 1.1 with the
port clear given to its reference copy, 1,200 points), `make xcheck` with the SRAM selects held low in reset, the unused-state
run on the RTL (156 of 156), and CI (.ci/run) in a clean clone with an empty HOME at `0c61579`. On layout-2.1-10: the fixed
neighbour windows (`make port-timing`, box hold +0.030 ns at `box_tdata[33]`), the reset assertion (SRAM controls +0.079 ns,
the stream ports on no clear path), the clock tree (skew 0.529 ns), crossings, the views with their model check at every corner
and mode, and the finish stage's mends of the earlier layouts' failures (spare tie-low nets that the extraction left open, SRAM
data slew, weak stages without a stronger size, the latest clock leaves).

Open, all of release 2.1:

- one run of `make signoff` from an empty build folder at the head, with SIGNOFF PASS and `signoff.mk: PASS`, and README,
  doc/release.rst, doc/integration.rst and runs/ quoting it. The run on layout-2.1-10 in its working folder is in
  runs/layout-2.1-1.rst;
- signoff/pending is empty because no check fails on layout-2.1-10; the open items here are runs not yet made and margins;
- the thin margins of layout-2.1-10: the reset assertion at a weight SRAM's `A_MEN` (+0.079 ns; the core reset tree takes up
  to 4.646 ns at the slow corner even with the synchronizer's second stage sized up), box hold against the fixed window
  (+0.030 ns) and hold at the fast corner (+0.033 ns).

Margins of 2.0 to watch: hold +0.014 ns at the fast corner (1.1: +0.050), the loop's pending row +0.229 ns (1.1: +0.726),
clock skew 0.579 ns of 0.6 at the slow corner (1.1: 0.485) and box hold against the fixed neighbour window, +0.025 ns at
`box_tready` (make port-timing on layout-2.1-head, equal to 2.0's layout). runs/release-2.0.rst gives the cause of each of the
first three. Setup at the slow corner (+0.171 ns) and the loop's store gate enable (+0.171 ns) are larger than 1.1's.
Release 2.0 keeps the restart fault, and its reset assertion misses at the box outputs by 1.928 ns (doc/integration.rst,
"Resets").

Noticed and left as they are:

- `make reset-assertion` reports but does not judge the D inputs of same-clock registers without reset and the clock gates in
  front of them, which miss by up to 2.6 ns on 2.0's layout because their paths run from a cleared loop register through the
  whole loop, nor setup at the SRAMs' address, data and mask pins (their hold is judged). doc/integration.rst ("Resets") gives
  the reasons, and `make xcheck` holds every SRAM select low during the core reset.

- The loop's pending row runs through three `sg13g2_buf_1` cells that placement inserted (the first drives 214 fF in 1.11 ns),
  which repair left as they are because the path meets timing. Larger cells there are the first change to try for that
  margin in a later layout run.
- 2.0's clock tree keeps 1.1's `sg13g2_buf_16` leaves and balancing loads. Smaller leaves took 6.9 mW off 1.1's tree in the
  estimate but routed with 0.85 ns of skew (runs/power-2.rst).
- `make same-function` proves a layout against 1.1's RTL register by register. It passes on 1.1's layout and fails on 1.0's
  (2,165 registers differ), and it cannot pass on 2.0, whose gated registers hold values that 1.1 reloads and nobody reads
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
