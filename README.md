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

![Routed design](runs/final.png)

The design is not signed off. One `make signoff` from a clean checkout
(run `p3_banks`, 3 hours on 8 threads) built it from synthesis to GDS and
the hand-off views and judged it with the `signoff` command in both modes at
SS, TT and FF. Every check of the command passed on the design; that run
printed SIGNOFF FAIL only because five pending rows of the earlier pass had
no miss left under them. With those rows removed, a second run of the
command on the same database printed SIGNOFF PASS (29 checks passed, 5 not
applicable). The design is still not signed off, because one own check
misses: the clock skew over the ACS metric registers is 26.3 ps at SS
against the plan's 20 ps budget. It stands in `signoff/pending`.

The RTL is frozen (the plan, section RTL freeze). The outline is fixed at
270.648 x 170.100 um.

## Targets and results

Each figure names the run that gave it. The run table and the records of the runs are under `runs/`; `runs/signoff.csv` holds the main figures of the last whole sign-off run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, func mode | 1,111 ps at SS with OCV | setup WNS +1.7 ps at SS, +167.6 ps at TT, +239.9 ps at FF, no endpoint missing, on extracted parasitics | p3_banks, `signoff` slack |
| Hold, every corner and mode | no violation | +5.0 ps at SS, +5.9 ps at TT, +0.5 ps at FF (func and shift) | p3_banks, `signoff` slack |
| Shift mode, 100 MHz | met | setup +7.747 ns at SS; hold as func | p3_banks, `signoff` slack |
| ACS loop | single cycle, no exception | single cycle, +43.1 ps at SS | p3_banks, final stage report |
| ACS loop skew | within the plan's 20 ps | 26.3 ps at SS (open), 16.2 ps at FF | p3_banks, own check clock_skew |
| Port registers | within 5% of the period of the mean | 36.2 ps at SS, 38.6 ps at TT, 39.4 ps at FF | p3_banks, `signoff` clocks |
| Clock-pin slew | 60 ps at TT | 33.9 ps, on 5,209 register clock pins | p3_banks, `signoff` clocks |
| Pulse records in | input 445 ps, ready out 500 ps | in the SDC; worst input path +16.3 ps | p3_banks, final stage report |
| Base calls out | output 610 ps, ready in 555 ps | in the SDC; worst output path +16.3 ps | p3_banks, final stage report |
| Throughput | at least 0.85 new pulses per cycle | 0.8716, on the RTL and on the final netlist | bench `+test=workload`; own check idle_power |
| Outline | 1.6:1, 48% starting utilization | 270.648 x 170.100 um, 47.96% at floorplan, 50.80% routed | p3_banks, own check utilization |
| Cells | 96,000 planned (at most 144,000 synthesized) | 122,568 synthesized (117,308 without buffers and ties), 124,935 routed | p3_banks, `signoff` size |
| Layers | M1-M7 signal, M8-M9 power | signals on M2-M7, none above M7; supplies on the M1 and M2 rails and M8-M9 | p3_banks, `signoff` routing |
| Static IR drop | 2.5% per rail | 0.773% VDD, 0.639% VSS at TT on the workload's power | p3_banks, `signoff` ir |
| SLVT share | at most 25% of cells | 2.2% | p3_banks, own check vt_share |
| Idle power | at most 15% of full load | 1.3% (0.519 of 40.548 mW of standard-cell power) | p3_banks, own check idle_power |
| Power, workload | reported | 69.74 mW at TT, macros' Liberty and stated powers included | p3_banks, `signoff` power |
| Electrical | 320 ps slew, Liberty capacitance | no pin over, worst slew 297.6 ps at FF | p3_banks, `signoff` electrical |
| DRC, LVS | clean | no marker beyond the classes that stock blocks break, on 101 of 504 windows; LVS clean, SRAMs as black boxes | p3_banks, `signoff` drc, lvs |
| Bench, coverage, mutants | pass | 12 runs pass on the RTL, and on the synthesized and final netlists; coverage and mutants pass | p3_banks, `signoff` bench, gatesim, coverage, mutants |
| Equivalence | final netlist equals the synthesized one and the RTL | proved, with `scan_en` at 0 | p3_banks, `signoff` equiv, rtl |
| Scan | 8 chains balanced within one flop | 8 chains of 651 or 652 flops, each shifted through | p3_banks, own check scan_shift |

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
| `make cts`, `make route-global`, `make route` | Clock tree, global and detailed routing |
| `make eco` | Timing ECO on the routed database: extraction, repair of slews, setup and hold, and a route of the touched nets |
| `make final` | The ECO, then fill, the final database, netlist, SPEF and GDS |
| `make views` | Hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, the final netlist, and the SDC of `func` and `shift`; then the views check reads them back |
| `make power` | Idle and full-load power reports at TT and SS, by group and by unit, with the activity of each window, in `build/flow/power` |
| `make picture` | The layout picture `runs/final.png` from the final database (`PICTURE_TITLE` names the run) |
| `make own-checks` | The project's own checks of the targets that `signoff` does not measure |
| `make signoff` | Everything to GDS and the views, then `signoff`, the power reports and the own checks |

Stages are rebuilt when the content of their inputs changes. `make signoff
SIGNOFF_FLAGS=--record` also writes the run's figures to `runs/signoff.csv`. `build/` is a
link to a folder under `/var/cache`, made by hand and never committed. The
global-route stage stops the flow when setup at SS is more than 30 ps short;
`make signoff` goes on past that, as does any target with
`FLOW_ROUTE_ANYWAY=1`.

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
with what covers each finding, the verification plan (reference model, cases
and bench), and the integration notes for placing the block at the chip top.

## Open items

Open items of the sign-off stand in `signoff/pending`.
