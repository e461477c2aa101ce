# jackdaw-PBC base caller

The base caller is the 64-state Viterbi pulse-to-base caller of one quadrant of
a real-time sequencing analysis chip. It takes the pulse records of its
quadrant's pulse detector on a 64-bit valid/ready stream, decodes each burst of
pulses of one well with an add-compare-select array of 64 states, keeps a
metric snapshot of each of 64 wells so that the next burst resumes where the
last one overlapped, traces the survivors back from the best state, and sends
one 32-bit call word for every pulse. Configuration records in the same stream
write the emission tables and the penalty and control registers and are read
back on the call stream. The block is flat on ASAP7 with seven SRAM macros.
Main is signed off at the specification's clock, `clk_core` at 1,111 ps
(900 MHz) at SS 0.63 V 100 C. Its flow lays the block out at 1,000 ps, the
1 GHz grade, which is not closed yet (section 1 GHz grade).

![Layout of run reserve: SRAM macros, unit regions and pins](runs/final.png)

The signed-off database is that of run `reserve` (`runs/reserve.rst`). One
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 0d0929d with
an empty build folder built it from synthesis to GDS in 205 minutes on 8
threads. Its sign-off at 1,000 ps was stopped once the final stage report
showed -22.2 ps. Commit 7d30863 set sign-off to 1,111 ps without changing an
input of any flow stage, and `make signoff SIGNOFF_FLAGS=--record` of that
commit, in a copy of the run's build folder, found every stage up to date and
printed SIGNOFF PASS (28 checks passed, 6 not applicable) in both modes at SS,
TT and FF. The seven own checks passed beside it. The views check failed 3
items there, because it read its reference SDC at the flow's 1,000 ps, and
after commit 930ad98 had mended that, `make views` in the same build folder
wrote every view again and its check passed 84 of 84. Every figure in the table below comes from that
database unless another run is named, and the picture above was drawn from
it by `make picture`. No release has been cut from it: `--release` and a new
user's try have not run.

Since release 1.2 (commit 8ba13a1, run recovery, the last release) the RTL
has changed where path reports at 1,000 ps called for it (section 1 GHz
grade), and the egress sends a waiting read response after at most one call
(section Egress). The function is held to the same locked bench, and the
outline and every pin stand as in the integration notes, section Outline and
ports.

## Targets and results

These are the targets at 900 MHz and the figures of run reserve. Each figure names the run that gave it. The run table and the records of the runs are under `runs/`; `runs/signoff.csv` holds the main figures of run reserve.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, func mode | 1,111 ps at SS with OCV | setup WNS +88.8 ps at SS, +196.6 ps at TT, +218.6 ps at FF, no endpoint missing, on extracted parasitics | reserve, `signoff` slack |
| Hold, every corner and mode | no violation, with at least 5 ps kept for flat timing at the top | +26.6 ps at SS, +16.7 ps at TT, +9.1 ps at FF (func and shift) | reserve, `signoff` slack |
| Shift mode, 100 MHz | met | setup +7.676 ns at SS; hold as func | reserve, `signoff` slack |
| ACS loop | single cycle, no exception | single cycle, +22.0 ps at SS at 1,000 ps | reserve, final stage report |
| ACS loop skew | within the budgets of the plan, section 1 GHz grade: 30 ps at SS (setup), 28.9 ps at FF (hold) | 21.9 ps at SS, 15.8 ps at FF | reserve, own check clock_skew |
| Port registers | within 5% of the period of the mean | worst 30.5 ps from the mean | reserve, `signoff` clocks |
| Clock-pin slew | 60 ps at TT | 29.1 ps, on 5,257 register clock pins | reserve, `signoff` clocks |
| Pin plan | fixed edge, layer and position for every signal pin, buses in index order, records alone on the abutted west edge | 119 of 119 pins on the plan in the final layout and in the LEF | reserve, own checks check_floorplan and views_check |
| Pulse records in | input 445 ps, ready out 500 ps | in the SDC; worst `rec_valid`, `rec_data` path +142.6 ps (`rec_valid` to the ingress gate's enable) and worst `rec_ready` path +168.7 ps (`rst_n` to `rec_ready`) at SS | reserve, the sign-off SDC on the final SPEF |
| Base calls out | output 610 ps, ready in 555 ps | in the SDC; worst `call_ready` path +128.7 ps and worst `call_valid`, `call_data` path +155.7 ps (`rst_n` to `call_valid`) at SS | reserve, the sign-off SDC on the final SPEF; `signoff` slack |
| Timing views | never more optimistic than flat timing beyond a stated tolerance (2 ps), func and shift | setup and hold of every timed port within -0.35 to +0.65 ps of flat at SS, TT and FF, in func (117 ports) and in shift (118 ports) | reserve, views check |
| Delivered SDC | port slacks of the sign-off SDC within 1 ps, every corner and mode | within 0.00 ps, same reference register as sign-off | reserve, views check |
| Hold buffers on scan hops | fewer than 10% of run handoff's 1,764 | 54 (3.1%) | reserve, `checks/cell_purpose.py` |
| Standard-cell area and power | lower than run handoff's (14,762 um2, 40.215 mW at full load and TT) | 14,477 um2, 39.969 mW | reserve, `signoff` size, `make power` |
| Throughput | at least 0.85 new pulses per cycle | 0.8716, on the RTL and on the final netlist | reserve, `signoff` bench; `make power` |
| Response wait | a read answered while calls flow (the interface specification, section Ordering) | at n = 0, worst 10 words and 12 cycles against the bounds of 19 and 14 | `make smoke`, response-wait bench |
| Outline | 270.648 x 170.100 um (46,030 to 46,045 um2), 48% starting utilization | 46,037 um2, 47.56% at the floorplan, 50.25% routed (macros and logic cells over the core area, without taps, end caps and fill) | reserve, `signoff` goals; own check utilization |
| Cells | requirements' estimate about 48,000; planned 122,568 after trial synthesis; size check at most 144,000 (1.5 times the specification's 96,000) | 122,133 synthesized (116,867 without buffers and ties), 123,868 routed | reserve, `signoff` size (the plan, section Cell count) |
| Layers | M1-M7 signal, M8-M9 power | no signal above M7; supplies on the M1 and M2 rails and M8-M9 | reserve, `signoff` routing |
| Static IR drop | 2.5% per rail | 0.563% VDD, 0.639% VSS at TT on the workload's power | reserve, `signoff` ir |
| SLVT share | at most 25% of cells | 4.87% | reserve, own check vt_share |
| Idle power | at most 15% of full load | 1.40% at TT (0.559 of 39.969 mW of standard-cell power), 6.89% at SS | reserve, `make power` and own check idle_power |
| Power, workload | reported | 69.14 mW at TT, macros' Liberty and stated powers included | reserve, `signoff` power |
| Electrical | 320 ps slew, Liberty capacitance | no pin over either limit (worst slew 290.4 ps) | reserve, `signoff` electrical |
| DRC, LVS | clean | no marker beyond the 12 rules that stock blocks break (26,895 there), on 101 of 504 windows; LVS clean, SRAMs as black boxes | reserve, `signoff` drc, lvs |
| Bench, coverage, mutants | pass | 12 runs pass on the RTL, and on the synthesized and final netlists; coverage and mutants pass | reserve, `signoff` bench, gatesim, coverage, mutants |
| Equivalence | final netlist equals the synthesized one and the RTL | proved, with `scan_en` at 0 | reserve, `signoff` equiv, rtl |
| Scan | 8 chains balanced within one flop | 8 chains of 657 or 658 flops, each shifted through | reserve, own check scan_shift |

`METRIC_WIDTH` is 11, the narrower of the accepted widths, because it comes
nearer the planned cell count. The candidate spread of 1,020 still fits the
modulo compare at 11 bits, and the `spread` case drives it.

## Egress

Configuration reads are answered on the call stream. A waiting response goes
out after at most one call. One that begins to wait while a traceback reads
the last six positions of its burst, when the bank turn counts on the egress
room, is held until that traceback finishes (at most 12 calls), and then goes
out after at most one call. A response that begins to wait outside such a hold
reserves its two slots, so the room leaves them out and the response goes at
the next free slot, hold or not. The interface specification, section
Ordering, bounds the wait: at most 19 + 15n words after the read, whatever
`call_ready` does, and 14 + 11n cycles with `call_ready` high, where n is the
number of earlier responses still waiting. `tests/smoke/response_wait_tb.sv`
checks both on long and short bursts at full, alternate and random
`call_ready` (`make smoke`, also in `make check`). The egress change is
`rtl/bc_egress.sv` in commit 0d0929d.

## 1 GHz grade

The 1 GHz grade closes the same block at 1,000 ps at SS, with every other
target kept (the plan, section 1 GHz grade, which derives the budgets; the
design review, rows 18 to 25). The flow's SDC and synthesis run at 1,000 ps,
and `signoff run signoff/basecaller.toml -D period_ps=1000` times a database
there. It is not closed: the database of run reserve misses setup at SS by
22.2 ps at 1,000 ps (40 of 11,610 endpoints, 262.4 ps in all, hold +9.1 ps,
run reserve_1000). The five worst paths run from the synchronous reset's
register `u_ingress/rst_q` at the west edge through nine buffers across the
die to the traceback's reset flops by the east pins. Every path group of the
plan meets 1,000 ps in the final stage report (ACS loop +22.0, partial sum
+22.6, P3 penalty +21.5, to SRAMs +12.3, from inputs +17.7, to outputs
+44.7 ps). Copies of the reset register by region are the next fix, and they
are not made yet. These changes for the grade are on main, each with the path
that called for it (runs in `runs/grade_1ghz.rst`):

- The pipeline strobes that fanned out from one register across the die have
  copies: the partial-sum load, step and load per quarter of the ACS array,
  the P3 write per bank and the search start per group of the minimum search
  (`p_write` -58.9, `p_pulse` -34.5, `w_pulse` -34.4 ps in run
  recovery_1000).
- The traceback's start decode is off the survivor bank's address (-84.1 ps
  into `addr_in`, run recovery_1000; +67.6 ps placed in run place_margin).
- The traceback, configuration and ingress gates open on registers, not on
  the admission through the traceback and the egress (-113.5 ps at the tree
  stage of run base_1ghz, -44.1 ps in run place_margin).
- The egress stands in a 16 um box by its east pins (`rst_n` to `call_valid`
  -51.4 ps placed in run base_1ghz, +25.9 ps in run place_margin).
- Placement repairs setup with a 20 ps margin, which placed the loop at +26.9
  ps and the P3 and partial-sum groups at +18.9 and +19.3 ps with 2.8% SLVT.
- The record and skid registers of the ingress load in four slices, each
  with its own enable, where one enable for 128 flops was buffered as a chain
  of a dozen buffers (295 ps on the worst global-route path of run
  place_margin).
- The loop skew budgets are fixed at 30 ps at SS and 28.9 ps at FF, and the
  scan ports keep 222.2 ps in `func`.

| Run | Stage | Setup WNS at SS at 1,000 ps | Loop | SLVT |
|---|---|---|---|---|
| recovery_1000 (release 1.2 at 1,000 ps) | final | -89.2 ps | -57.6 ps | 0.9% |
| base_1ghz | tree | -113.5 ps | +4.4 ps | 3.2% |
| place_margin | global route | -42.6 ps | +14.2 ps | 4.0% |
| gates_1ghz | tree | -0.2 ps | +5.1 ps | 3.9% |
| gates_1ghz | ECO repair on the extracted routed database | -12.8 ps before, +0.6 ps after | | |
| reserve | tree | -0.8 ps | | 4.1% |
| reserve | ECO repair on the extracted routed database | -52.7 ps before, +0.3 ps after | | |
| reserve_1000 | final, sign-off | -22.2 ps | +22.0 ps | 4.9% |

## Release 1.2

Release 1.2 is commit 8ba13a1, whose one `make signoff` in a fresh clone with
an empty build folder built the final database of run `recovery`
(`runs/recovery.rst`, 208 minutes on 8 threads, SIGNOFF PASS at 1,111 ps with
+21.8 ps of setup at SS). The commits after it add the records and the
documents and change no input of a flow stage or a view. To build release
1.2, check out 8ba13a1 and run `make signoff` there. It changes the following from 1.1, with the RTL,
the outline and the pin plan unchanged:

- After the clock tree, each scan chain is stitched again in a new order,
  leaf by leaf of the tree, with the same flops, column and pins. Hold is
  repaired by path class, scan hops to 10 ps at the tree stage and global
  route and 9 ps at the ECO, every other path to 15 and 12 ps as before (the
  plan, sections Scan and Hold margins). Hold buffers on scan hops fell from
  1,764 to 49, the standard-cell area from 14,762 to 14,642 um2, and the
  full-load standard-cell power at TT from 40.215 to 40.166 mW, of which the
  removed buffers give 0.070 mW (`runs/recovery.rst`). The worst hold at FF
  is now a scan hop, +9.7 ps against +11.7 ps in 1.1.
- The Liberty views cover shift as well: an early and a late view per corner
  for each mode, with `scan_en`, `scan_in` and `scan_out` timed at the test
  clock in the shift views. The views check holds every port's setup and hold
  in both modes within 2 ps of flat timing. A top can now time shift through
  the views (the integration notes, section Views).
- `checks/cell_purpose.py` sorts every inserted cell by what it serves, with
  its area and full-load power, and `make signoff` runs it at TT and SS.

| View | Target | Where |
|---|---|---|
| GDS (SRAMs as empty cells) | `make final`, copied by `make views` | `build/flow/views/basecaller.gds` |
| Abstract LEF, pins of the pin plan | `make views` | `build/flow/views/basecaller.lef` |
| Liberty for func, early and late, at SS, TT and FF | `make views` | `build/flow/views/basecaller_{SS,TT,FF}_{early,late}.lib` |
| Liberty for shift, early and late, at SS, TT and FF | `make views` | `build/flow/views/basecaller_{SS,TT,FF}_shift_{early,late}.lib` |
| Final netlist | `make views` | `build/flow/views/basecaller.v` |
| SPEF of each corner (one nominal extraction) | `make views` | `build/flow/views/basecaller_{SS,TT,FF}.spef` |
| SDC of `func` and `shift` at each corner | `make views` | `build/flow/views/basecaller_{func,shift}_{SS,TT,FF}.sdc` |
| Idle and full-load power reports at TT and SS with the activity of each window | `make power` | `build/flow/power/` |
| Inserted cells by purpose, at TT and SS | `make signoff` (`make cell-purpose`) | `build/checks/cell_purpose_{TT,SS}/` |

The sign-off verdict of run recovery is SIGNOFF PASS (28 passed, not
applicable: frozen, antenna, rebuilt, levels, faults, record). `signoff run
signoff/basecaller.toml --release` on the same database printed SIGNOFF PASS
(29 passed, the 19 recorded figures compared; not applicable: frozen,
antenna, rebuilt, levels, faults). The views check read every view back and
passed 84 of 84.

A fresh clone of 8ba13a1 ran `.ci/run` with an empty HOME (8 passed, 0
failed, 589 seconds), and another fresh clone of 8ba13a1 ran `make views`
from the release database (views check 84 passed, 0 failed, 30 minutes 45
seconds). The record of run recovery gives both, and the tests of the own
checks on bad inputs (`make own-checks-tests`, 12 passed, 0 failed) on the
databases of the run.

## Release 1.1

Release 1.1 is commit d19f2ec, whose `make signoff` built the final database
of run `handoff` (`runs/handoff.rst`), the second in the build folder of a
first that failed on 12 pins 2.1 ps over the slew limit at FF. The commits after it add the records and the
documents and change no input of a flow stage or a view. It changes the
following from 1.0, for a top that places four copies with the pulse detector
abutting each:

- Every signal pin has a fixed edge, layer and position from the pin plan,
  buses in index order, placed before placement and the same in every run, so
  the detector can be designed against the west pins. In 1.0 the placer put
  the pins in any order.
- `clk_core` enters at the middle of the north edge and `rst_n` on the east
  edge, so that only records cross the abutted west edge. In 1.0 both sat
  among the record pins, and the detector would have needed feedthroughs.
- The Liberty views are an early and a late view per corner from an own
  characteriser (`flow/characterise.tcl`), read with `read_liberty -min` and
  `-max`. Port setup and hold read through them lie within 2 ps of flat
  timing. In 1.0 they were up to 82.7 ps optimistic on hold.
- The SDC is delivered per mode and corner, each giving the sign-off port
  slacks. In 1.0 one func SDC, written at SS, read a scan input's FF hold as
  +8.3 ps where sign-off read +14.9 ps.
- The clock_skew check bounds the loop skew at FF by the loop's shortest
  path's hold (46.3 ps) instead of by setup (480.2 ps, a bound that could not
  fail).
- The ECO repairs slews to 10% (32 ps) under the limit, because sign-off, which
  extracts afresh, found 12 pins 2.1 ps over it at FF where the ECO's own
  extraction had met it.

| View | Target | Where |
|---|---|---|
| GDS (SRAMs as empty cells) | `make final`, copied by `make views` | `build/flow/views/basecaller.gds` |
| Abstract LEF, pins of the pin plan | `make views` | `build/flow/views/basecaller.lef` |
| Liberty, early and late, at SS, TT and FF | `make views` | `build/flow/views/basecaller_{SS,TT,FF}_{early,late}.lib` |
| Final netlist | `make views` | `build/flow/views/basecaller.v` |
| SPEF of each corner (one nominal extraction) | `make views` | `build/flow/views/basecaller_{SS,TT,FF}.spef` |
| SDC of `func` and `shift` at each corner | `make views` | `build/flow/views/basecaller_{func,shift}_{SS,TT,FF}.sdc` |
| Idle and full-load power reports at TT and SS with the activity of each window | `make power` | `build/flow/power/` |

The sign-off verdict of run handoff is SIGNOFF PASS (28 passed, not
applicable: frozen, antenna, rebuilt, levels, faults, record). `signoff run
signoff/basecaller.toml --release` on the same database printed SIGNOFF PASS
(29 passed, the recorded figures compared; not applicable: frozen, antenna,
rebuilt, levels, faults). The views check read every view back and passed 61
of 61.

A fresh clone of d19f2ec ran `.ci/run` with an empty HOME (8 passed, 0
failed, 10 minutes 19 seconds), and another fresh clone of d19f2ec ran `make
views` from the release database (views check 61 passed, 0 failed, 16 minutes
26 seconds). The record of run handoff gives both, and the tests of the own
checks on bad inputs (`make own-checks-tests`, 11 passed, 0 failed) on the
databases of the run.

## Release 1.0

Release 1.0 is commit b730267. Its database is that of run `closure`
(commit 27aa32d). The commits between the two change the
views, the power reports, the picture, the documents and the records, and no
input of a flow stage, so `make signoff` on the release rebuilds the same
database. The views and the power reports of the release were written by
`make views` and `make power` of the release's code from that database.

| View | Target | Where |
|---|---|---|
| GDS (SRAMs as empty cells) | `make final`, copied by `make views` | `build/flow/views/basecaller.gds` |
| Abstract LEF | `make views` | `build/flow/views/basecaller.lef` |
| Liberty at SS, TT and FF, each in its own session, without the driving cell | `make views` | `build/flow/views/basecaller_{SS,TT,FF}.lib` |
| Final netlist | `make views` | `build/flow/views/basecaller.v` |
| SPEF of each corner (one nominal extraction) | `make views` | `build/flow/views/basecaller_{SS,TT,FF}.spef` |
| SDC of `func` and `shift` | `make views` | `build/flow/views/basecaller_{func,shift}.sdc` |
| Idle and full-load power reports at TT and SS with the activity of each window | `make power` | `build/flow/power/` |

The sign-off verdict of run closure is SIGNOFF PASS (28 passed, not
applicable: frozen, antenna, rebuilt, levels, faults, record). `signoff run
signoff/basecaller.toml --release` on the same database printed SIGNOFF PASS
(29 passed, the recorded figures compared; not applicable: frozen, antenna,
rebuilt, levels, faults). The views check read every view back and passed 35 of
35. The Liberty views carry late-derated delays and one clock-to-output arc a
port, so port hold read through them is up to 82.7 ps better than flat timing
(the integration notes, section Views): time the block boundary's hold flat.

Before the release, a fresh clone of b730267 ran `.ci/run` with an empty
HOME (7 passed, 0 failed, 10 minutes 49 seconds), and another fresh clone
ran `make views` from the release database (views check 35 passed, 0
failed). The record of run closure gives both.

## Using the repository

The test command, which CI runs, is

    make check

It runs the reference model's tests, regenerates the bench cases and the pin
plan and compares them with the committed ones, runs `signoff` on the design, bench, coverage
and mutants, runs the control smoke bench and the response-wait bench at both
metric widths, runs the flow through global placement with its own checks, runs
`signoff --early` on the placed database, and tests the floorplan check on bad
inputs. It ends in a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | All bench runs on the RTL with the project's Verilator runner |
| `make unit` | Unit benches of the datapath modules |
| `make smoke` | Top-level smoke benches at both metric widths: control, throughput and reset, and the wait of responses behind calls against the bound of the interface specification, section Ordering |
| `make place` | Synthesis, floorplan, power grid, scan and placement with repair |
| `make cts`, `make route-global`, `make route` | Clock tree, global and detailed routing |
| `make eco` | Timing ECO on the routed database: extraction, repair of slews, setup and hold, and a route of the touched nets |
| `make final` | The ECO, then fill, the final database, netlist, SPEF and GDS |
| `make views` | Hand-off views in `build/flow/views`: GDS, abstract LEF, early and late Liberty of `func` and `shift` and SPEF at SS, TT and FF, the final netlist, and the SDC of `func` and `shift` at each corner; then the views check reads them back and times them against flat timing |
| `make power` | Idle and full-load power reports at TT and SS, by group and by unit, with the activity of each window, in `build/flow/power` |
| `make cell-purpose` | Every inserted buffer, inverter and delay cell sorted by purpose, with count and area, and power when `CHECKS_PURPOSE_VCD` names an activity file |
| `make picture` | The layout picture `runs/final.png` from the final database (`PICTURE_TITLE` names the run) |
| `make own-checks` | The project's own checks of the targets that `signoff` does not measure |
| `make signoff` | Everything to GDS, then `signoff`, with the views, the power reports and the own checks beside it |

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

`signoff/pending` is empty: sign-off at 1,111 ps passes on the database of
run reserve. The 1 GHz grade is open, 22.2 ps short at SS on the reset tree
(section 1 GHz grade). No release has been cut from run reserve, so
`--release`, a fresh clone's `make views` from its database and the
integration notes' figures are still those of release 1.2 (run recovery),
while the ports, pins, outline and budgets are unchanged. The known weaknesses are in the records of runs
recovery and reserve and in `runs/grade_1ghz.rst`. In short:

- The power saving of release 1.2 is small (0.049 mW at TT), because the
  removed hold buffers toggled little. The largest inserted group, the slew,
  capacitance and fanout repair of placement (4,122 buffers, 1,010 um2, 5.6
  mW at TT), is untouched; in run reserve it is 3,921 buffers, 929 um2 and
  5.4 mW. It buffers the synchronous reset across the die in nine stages,
  the worst path at 1,000 ps (run reserve_1000).
- The layout of run reserve was made at 1,000 ps, so it carries 4.87% SLVT
  cells, against 0.87% in release 1.2, and its idle ratio at SS is 6.89%
  (5.81% in release 1.2).
- The response-wait bounds of the interface specification are derived in the
  plan, section Configuration, and checked by simulation on the streams of
  the response-wait bench. No formal proof covers them.
- The thinnest hold margin is a scan hop at FF, +9.1 ps in run reserve (+9.7
  ps in release 1.2), which the ECO repairs to its class margin of 9 ps. The thinnest port margin is
  the hold of `scan_in` at FF, +13.6 ps.
- The Liberty views take the block's clock tree into every arc, so the top
  must set the block cell's derate to 1.0, and the three SPEF views are one
  nominal extraction.
- The shift views and their check time `scan_en` free, because with
  `scan_en` held at 1 OpenSTA passes no clock edge through the clock gates.
  Sign-off times shift with `scan_en` at 1.
- `make lint` stops on three Verilator warnings (`scan_in` unused at the
  top, the padding bits of the metric store's write word, and the low bits
  of the compare's low-byte difference).
