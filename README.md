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

The design is not signed off. It has been carried from synthesis to a routed
database, a GDS and the hand-off views, and judged by a whole `signoff` run
in both modes at SS, TT and FF (run `route_second`). Every check passes
except three, which stand in `signoff/pending`: setup at SS (-18.2 ps on the
P3 penalty path into the ACS loop), hold at FF (-9.4 ps on one scan hop),
and slew (11 data pins over 320 ps at SS, 8 clock pins over 60 ps at TT).
With those rows the verdict is SIGNOFF OPEN (26 checks passed). The RTL is not frozen yet,
because the P3 path may need a change in the RTL.

## Targets and results

Each figure names the run that gave it. The run table and the records of the runs are under `runs/`; `runs/signoff.csv` holds the main figures of the last whole sign-off run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, func mode | 1,111 ps at SS with OCV | setup WNS -18.2 ps, TNS -749.5 ps, 158 of 10,746 endpoints, on extracted parasitics (open) | route_second, `signoff` slack |
| Hold, every corner and mode | no violation | +9.3 ps at SS, +5.9 ps at TT, -9.4 ps at FF on one scan hop (open) | route_second, `signoff` slack |
| Shift mode, 100 MHz | met | setup +7.58 ns at SS; hold as func | route_second, `signoff` slack |
| ACS loop | single cycle, no exception | single cycle, +62.1 ps at SS | route_second |
| ACS loop skew | within the plan's 20 ps | 32.3 ps at SS, 23.2 ps at FF (open) | route_second, own check clock_skew |
| Port registers | within 5% of the period of the mean | 33.7 ps at SS, 21.9 ps at TT, 15.6 ps at FF | route_second, `signoff` clocks |
| Clock-pin slew | 60 ps at TT | 74.0 ps on 8 of 4,825 pins (open) | route_second, `signoff` clocks |
| Pulse records in | input 445 ps, ready out 500 ps | in the SDC; worst input path +17.7 ps | route_second |
| Base calls out | output 610 ps, ready in 555 ps | in the SDC; worst output path +62.2 ps | route_second |
| Throughput | at least 0.85 new pulses per cycle | 0.8716, on the RTL and on the final netlist | bench `+test=workload`; own check idle_power |
| Outline | 1.6:1, 48% starting utilization | 269.028 x 169.020 um, 47.97% at floorplan, 51.0% routed | own check utilization |
| Cells | 96,000 planned (at most 144,000 synthesized) | 120,730 synthesized (115,660 without buffers and ties), 123,818 routed | `signoff` size; route_second |
| Layers | M1-M7 signal, M8-M9 power | signals on M2-M7, none above M7; supplies on the M1 and M2 rails and M8-M9 | route_second, `signoff` routing |
| Static IR drop | 2.5% per rail | 0.65% VDD, 0.64% VSS at TT on the workload's power | route_second, `signoff` ir |
| SLVT share | at most 25% of cells | 3.9% | route_second, own check vt_share |
| Idle power | at most 15% of full load | 1.4% (0.560 of 39.921 mW of standard-cell power) | route_second, own check idle_power |
| Power, workload | reported | 69.1 mW at TT, macros' Liberty and stated powers included | route_second, `signoff` power |
| DRC, LVS | clean | no marker beyond the classes that stock blocks break, on 92 of 459 windows; LVS clean, SRAMs as black boxes | route_second, `signoff` drc, lvs |
| Bench, coverage, mutants | pass | 12 runs pass on the RTL, and on the synthesized and final netlists; coverage and mutants pass | `signoff` bench, gatesim, coverage, mutants |
| Equivalence | final netlist equals the synthesized one and the RTL | proved, with `scan_en` at 0 | `signoff` equiv, rtl |
| Scan | 8 chains balanced within one flop | 8 chains of 603 or 604 flops, each shifted through | own check scan_shift on route_second |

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
| `make eco` | Timing ECO on the routed database (not part of `make final`) |
| `make views` | Hand-off views in `build/flow/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS |
| `make own-checks` | The project's own checks of the targets that `signoff` does not measure |
| `make signoff` | Everything to GDS and the views, then `signoff` and the own checks |

Stages are rebuilt when the content of their inputs changes. `build/` is a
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
with what covers each finding, and the verification plan (reference model,
cases and bench).

## Open items

Open items of the sign-off stand in `signoff/pending`.
