# jackdaw-PBC base caller

The base caller is the 64-state Viterbi pulse-to-base caller of one quadrant of
a real-time sequencing analysis chip. It takes the pulse records of its
quadrant's pulse detector on a 64-bit valid/ready stream, decodes each burst of
pulses of one well with an add-compare-select array of 64 states, keeps a
metric snapshot of each of 64 wells so that the next burst resumes where the
last one overlapped, traces the survivors back from the best state, and sends
one 32-bit call word for every pulse. Configuration records in the same stream
write the emission tables and the penalty and control registers and are read
back on the call stream. The block is flat on ASAP7 with seven SRAM macros and
is timed at 900 MHz (`clk_core`, 1,111 ps) at SS 0.63 V 100 C.

![Placed design: macros and placement density](runs/place.png)

The design is not signed off. It has been carried through synthesis,
floorplan, power grid, scan, placement, clock tree, global routing and
detailed routing (no router marker left); fill, the GDS, the hand-off views
and the full sign-off run are still open. The clock tree and routing were run
on an earlier netlist (commit a447696), before the last two RTL timing fixes.

## Targets and results

Each figure names the run that gave it. The run table and the records of the runs are under `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, func mode | 1,111 ps at SS with OCV | setup WNS -12.4 ps, TNS -303.7 ps after placement, ideal clocks | place_egress (9ccd7c9) |
| Clock, after global route | 1,111 ps at SS with OCV | setup WNS -24.2 ps, TNS -872.8 ps on routed estimates | grt_layers (a447696) |
| Hold, every corner | no violation | +12.8 ps at SS, +10.0 ps at FF after global route and hold repair | grt_layers (a447696) |
| ACS loop skew | within the plan's 20 ps | 28.1 ps at SS, 19.7 ps at FF (estimate) | cts_macro_trees, own check clock_skew |
| ACS loop | single cycle, no exception | single cycle, +71.1 ps after placement | place_egress |
| Throughput | at least 0.85 new pulses per cycle | 0.8716 | bench `+test=workload` (9ccd7c9) |
| Pulse records in | input 445 ps, ready out 500 ps | in the SDC; worst input path +1.0 ps after placement | place_egress |
| Base calls out | output 610 ps, ready in 555 ps | in the SDC; worst output path +5.4 ps after placement | place_egress |
| Outline | 1.6:1, 48% starting utilization | 269.028 x 169.020 um, 48% at floorplan | place_egress |
| Cells | 96,000 planned (at most 144,000 synthesized) | 120,730 synthesized | place_egress |
| Layers | M1-M7 signal, M8-M9 power | signals routed on M2-M7, none above M7; supply straps also on M5-M7 (open) | route_first (a447696) |
| Static IR drop | 2.5% per rail | not measured | |
| SLVT share | at most 25% of cells | 1.1% after placement repair, 1.49% after the clock tree | place_egress; cts_macro_trees |
| Idle power | at most 15% of full load | 1.3% (0.529 of 39.401 mW), estimate on placement parasitics | cts_macro_trees, own check idle_power |
| Bench, coverage, mutants | pass | 12 runs pass; coverage and mutants pass (30 of 30, 20 of 20) | `signoff --only bench,coverage,mutants` (9ccd7c9) |

`METRIC_WIDTH` is 11, the narrower of the accepted widths, because it comes
nearer the planned cell count. The candidate spread of 1,020 still fits the
modulo compare at 11 bits, and the `spread` case drives it.

## Using the repository

The test command, which CI runs, is

    make check

It runs the reference model's tests, regenerates the bench cases and compares
them with the committed ones, runs `signoff` on the design, bench, coverage
and mutants, runs the flow through global placement with its own checks, runs
`signoff --early` on the placed database, and tests the floorplan check on bad
inputs. It ends in a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | All bench runs on the RTL with the project's Verilator runner |
| `make unit` | Unit benches of the datapath modules |
| `make place` | Synthesis, floorplan, power grid, scan and placement with repair |
| `make cts`, `make route-global`, `make route`, `make final` | Clock tree, global and detailed routing, fill and GDS |
| `make views` | Hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS (not yet run) |
| `make own-checks` | The project's own checks of the targets that `signoff` does not measure |
| `make signoff` | Everything to GDS and the views, then `signoff` and the own checks |

Stages are rebuilt when the content of their inputs changes. `build/` is a
link to a folder under `/var/cache`, made by hand and never committed.

## Tools

The project needs the `signoff` command installed on the machine; only its
SIGNOFF PASS counts as signed off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with pytest,
which `.ci/run` installs.

## Documents

The documents are in `doc/`: the interface specification (ports, records,
address map, decoder, bursts, ordering, reset, throughput), the plan (pipeline,
clocking, floorplan, power grid and budgets), the design review of the plan
with what covers each finding, and the verification plan (reference model,
cases and bench).

## Open items

Open items of the sign-off stand in `signoff/pending`.
