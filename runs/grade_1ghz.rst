Trials of the 1 GHz grade
=========================

These runs take the block from 1,111 ps to 1,000 ps at SS. Each trial ran the
flow's own stages in a build folder of its own, from synthesis, with the
work tree named in its row. The stage reports are ``build/flow/reports``
(``place_func.rpt``, ``cts_func.rpt``, ``grt_func.rpt``), read with the
sign-off SDC in ``func`` at SS, and hold at FF. Slacks are in ps.

The locked bench's workload run gave 0.8716 new pulses per cycle on the RTL
of every trial, 224 new pulses in 257 cycles, one lost cycle a well switch
(``tb/run.sh`` and the function sign-off's bench). One RTL experiment ran
the bench alone: an admission that left the egress room out of the room for
calls, to take the egress off the admission path, lost 24 cycles over 16
well switches in a full-load window (0.8699), which the bench fails, and was
dropped.

recovery_1000
-------------

Run recovery's final database, release 1.2, timed at 1,000 ps with its own
extracted parasitics (``CLOCK_PERIOD_PS=1000 REPORT_STAGE=final
flow/report_stage.tcl``). Every group loses the 111 ps of the shorter period,
and this table set the plan's budgets (the plan, section 1 GHz grade).

::

  ==== final func ss: setup WNS -89.2 ps, TNS -56514.5 ps, hold WNS 27.3 ps, TNS 0.0 ps
  -89.2   slack (VIOLATED)   u_acs_array/g_p3[0].u_bank/label_penalty[86] -> g_state[33].u_unit/metric[3]
  -57.6   slack (VIOLATED)   g_state[32].u_unit/metric[3] -> g_state[40].u_unit/metric[3]
  -84.1   slack (VIOLATED)   u_min_search/done -> u_survivor_store/g_bank[0].u_sram/u_macro/addr_in[7]
  -64.1   slack (VIOLATED)   call_ready -> u_egress/skid_data[8]
  -31.9   slack (VIOLATED)   rst_n -> call_valid

All 704 loop endpoints failed, from -40 to -100 ps, and 1,022 D pins in all.
Strobes that fan out from one register across the die failed too:
``p_write`` into the P3 banks -58.9, ``p_pulse`` into the partial sums -34.5
and ``w_pulse`` into the minimum search -34.4.

The loop's loss of 10.6 ps from run handoff to run recovery at 1,111 ps was
traced on both final databases. The tree stage was level, and global route
had recovery 4.6 ps ahead. Of the loss, 8.2 ps comes from one launch flop,
``g_state[32]`` ``metric[3]``, whose 48 um net to its trellis inverter was
routed on M3 in run handoff and on M5 in run recovery, beside two
``load_metrics`` nets. Its extracted capacitance rose from 7.95 to 12.33 fF
(10.55 fF of it coupling), and clock to QN from 110.5 to 132.3 ps. Leaving
that start point out gives the group +61.6 ps. The other 2.4 ps is a
different setup repair at global route in ``g_state[22]``. The scan chains
stitched again after the tree add 0.13 fF to the mean QN load of the loop
registers, and the worst such path kept +65.3 ps.

base_1ghz
---------

The RTL and flow of release 1.2 with the constraints at 1,000 ps, to
placement and the tree stage.

=============================== ========== ==========
Group at SS                     placement  tree stage
=============================== ========== ==========
worst path                      -51.4      -113.5
ACS loop                        +8.2       +4.4
partial sum to candidate        -1.5       -1.4
P3 penalty to candidate         -4.1       -0.6
to SRAMs                        +6.6       +4.7
from inputs                     -51.4      -51.3
hold at FF                      -10.6      +10.1
SLVT share                      2.9%       3.2%
=============================== ========== ==========

Placement repair alone brought the loop, P3 and partial-sum groups near 0.
The worst placed path was ``rst_n`` to ``call_valid`` (-51.4), because the
NOR of ``call_valid`` stood by ``valid_q`` at x 142 um, 128 um from its pin.
A region meant to hold the egress by the pins had no effect: the placers
honour a region only as an exclusive fence with a group, and such a fence
of 14 by 14 um then made the global placer diverge (``GPL-0305``).

At the tree stage the worst path was the enable of the traceback gate:

::

  Startpoint: u_egress/skid_valid$_SDFFE_PP0P_
  Endpoint: u_traceback_gate/u_cell (rising clock gating-check end-point clocked by clk_core)
                      455.4  455.4   clock network delay (propagated)
                      202.3 1202.3   clock network delay (propagated)
                            -113.5   slack (VIOLATED)

It ran from the egress through the traceback's admission and the ingress's
burst start back to the gate, which stands near the clock port and is clocked
253 ps before its launch register. The traceback gate now opens on decode's
record valid bit, a register, since a burst starts or closes only while
decode holds a record.

compare_csa
-----------

A compare that takes each pair's precedes bit as the top bit of ``p_a - p_b +
(bm_a - bm_b)`` was written for the ACS unit and proved equal to the present
unit by Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``: 200 of 200
and 210 of 210 equivalence cells proved at ``METRIC_WIDTH`` 11 and 12, and a
copy with one tie rule reversed failed). The unit alone, synthesized as the
flow does and timed at SS in LVT with ideal clocks:

================================ ========= =========
Unit ``g_state[0]``              present   three-operand
================================ ========= =========
predecessor metric to metric D   519.6     406.2
partial sum to metric D          742.1     729.2
cells                            1,341     2,225
area (um2)                       144.4     241.6
================================ ========= =========

The whole block synthesized to 179,652 cells and 27,792 um2 with it, against
122,901 cells and 21,463 um2, beyond the size check's 144,000 cells. It was
not taken.

place_copies and place_margin
-----------------------------

Both trials carry the strobe copies (one per quarter of the array for the
partial-sum load, step and load, one per P3 bank for the P3 write, one per
group of four first-stage comparators for the search start), the start
decode off the survivor address, the traceback gate on decode's record valid
bit, and the egress held on a grid in a 16 um box by its east pins through
global placement. Run place_margin repairs placement with a 20 ps setup
margin, run place_copies without one. The netlist has 123,388 cells (122,901
in release 1.2).

=============================== ============ ============ ============
Group at SS                     place_copies place_margin place_margin
                                placement    placement    tree stage
=============================== ============ ============ ============
worst path                      -12.4        +14.0        -44.1
ACS loop                        +11.7        +26.9        +6.4
partial sum to candidate        -1.3         +19.3        0.0
P3 penalty to candidate         -1.8         +18.9        -0.1
to SRAMs                        +69.0        +67.6        +10.5
from inputs                     +2.6         +20.8        -23.5
to outputs                      +2.6         +25.9        +26.3
hold at FF                      -11.1        -11.1        +9.9
SLVT share                      2.6%         2.8%         3.0%
loop skew SS / FF                                         23.5 / 15.5
=============================== ============ ============ ============

The copies and the start decode took the to-SRAM group from +6.6 to +69.0
at placement, and the egress box took ``rst_n`` to ``call_valid`` from
-51.4 to +25.9. The margin cost 317 SLVT cells. At the tree stage the loop
kept its skew inside the budgets of 30 ps at SS and 28.9 ps at FF, and two
paths failed:

- The enable of the configuration gate, -44.1 ps, from ``u_egress/skid_valid``
  through the admission and ``error_overrun`` (an issued pulse that ends a
  burst early) into the gate, clocked 246 ps before its launch register.
- ``rec_valid`` to the record register, -23.5 ps. The load enable of the 64
  record bits runs through a chain of twelve buffers that repair built, and
  the ingress registers are clocked 39 ps before the mean arrival that the
  input delay counts from.

The configuration gate now opens on a possible overrun, a pulse that ends
its burst before its last position, without the issue decision, and the
ingress gate on the waiting record in place of the issue and close
decisions. Both are taken before any register that they gate changes.

Run place_margin went on to global route. Overflow was 0 on every layer, and
the stage's repair took 28 minutes, against 7 at 1,111 ps:

::

  route_global: routed ss setup WNS -81.7 TNS -40613.7, hold WNS 13.9 TNS 0.0 ps
  route_global: repaired ss setup WNS -52.9 TNS -1163.0, hold WNS 18.6 TNS 0.0 ps
  route_global: STOP, overflow 0, func SS setup WNS -52.9 ps

=============================== ============
Group at SS, global route       place_margin
=============================== ============
worst path                      -42.6
ACS loop                        +14.2
partial sum to candidate        +15.9
P3 penalty to candidate         +14.2
to SRAMs                        +22.3
from inputs                     -11.9
to outputs                      +26.9
hold at FF                      +10.3
SLVT share                      4.0%
=============================== ============

The loop, P3 and partial-sum groups closed with SLVT at 4.0% of the cells.
Two paths still failed, both caused by the egress box:

- ``u_egress/skid_valid`` to ``u_ingress/record[26]``, -42.6 ps. The egress
  room feeds the traceback's admission, which decides in the same cycle
  whether decode takes a first pulse and so whether the record register
  loads. With the egress at the east edge the path crosses the die twice, and
  the record register at the west edge is clocked 112 ps before the egress
  registers.
- ``call_ready`` to ``u_egress/call_data[9]``, -11.9 ps. The two hold buffers
  on the port take 64 ps, and the select reaches its 64 loads through a chain
  of five buffers (150 ps) that repair built instead of a tree.

gates_1ghz
----------

The work tree of place_margin with the configuration and ingress gates
opened as above, to the tree stage. The tree stage met setup within 0.2 ps:

::

  cts func ss: setup WNS -0.2 ps, TNS -0.4 ps, hold WNS 15.4 ps, TNS 0.0 ps
  cts func ff: setup WNS 98.5 ps, TNS 0.0 ps, hold WNS 0.7 ps, TNS 0.0 ps

=============================== ============ ============
Group at SS                     placement    tree stage
=============================== ============ ============
worst path                      +4.3         -0.2
ACS loop                        +21.5        +5.1
partial sum to candidate        +19.2        +1.8
P3 penalty to candidate         +18.0        -0.1
to SRAMs                        +41.5        +7.0
from inputs                     +20.3        +36.6
to outputs                      +36.7        +37.6
SLVT share                      3.8%         3.9%
loop skew SS / FF                            23.0 / 15.5
=============================== ============ ============

The tree stage has 124,158 cells and 14,719 um2 of standard cells. Its
least hold slack at FF, +0.7 ps, is on ``call_ready`` into
``u_egress/skid_data[28]``, a port path that the tree stage should have
repaired to 15 ps. Global route and the ECO repair hold again, and why the
tree stage left it was not traced.

Run gates_1ghz went on to global route, with no overflow on any layer. The
stage's own estimate and the stage report, which reads the SPEF that the
stage writes, disagree by 16 ps, and the report met:

::

  route_global: routed ss setup WNS -153.3 TNS -41717.1, hold WNS 14.1 TNS 0.0 ps
  route_global: repaired ss setup WNS -3.0 TNS -28.7, hold WNS 24.4 TNS 0.0 ps
  route_global: func ss setup WNS -6.1 TNS -37.4, hold WNS 24.4 TNS 0.0 ps
  route_global: ready for detailed route, func SS setup WNS -6.1 ps
  grt func ss: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 22.8 ps, TNS 0.0 ps

=============================== ============
Group at SS, global route       gates_1ghz
=============================== ============
worst path                      +10.0
ACS loop                        +15.0
partial sum to candidate        +16.2
P3 penalty to candidate         +15.8
to SRAMs                        +16.2
from inputs                     +23.8
to outputs                      +34.3
hold at FF                      +9.8
SLVT share                      4.9%
loop skew SS / FF               25.1 / 17.6
=============================== ============

The worst path still runs from ``u_egress/skid_valid`` through the admission
into the ingress, now to a color-history register, with +10.0 ps. The stage
has 125,054 cells and 14,808 um2 of standard cells.

The detailed route of gates_1ghz ended with no violation (18,422 after the
first iteration, 1,855 after the second, against 17,007 and 1,605 in run
recovery) and 646,936 um of wire (641,169 um in run recovery), in 71 minutes.
The ECO then timed the extracted routed database and repaired it:

::

  route_detail: 0 violations left
  eco: routed ss setup WNS -12.8 TNS -227.3, hold WNS 1.6 TNS 0.0 ps
  eco: routed ff setup WNS 98.2 TNS 0.0, hold WNS -4.8 TNS -4.8 ps
  [INFO RSZ-0094] Found 29 endpoints with setup violations.
      final |  0 |  3 |  0 |  1 |  0 | +0.0% |  0.578 |  0.0 |  0.0 |  0 | u_ingress/saved_one_back_color\[44\]\[1\]$_DFFE_PP_/D
  [INFO RSZ-0046] Found 10 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 11 hold buffers.

Before its repair, 29 endpoints missed by at most 12.8 ps at SS, the worst
into a P3 bank register, and 10 missed hold at FF by at most 4.8 ps. The
repair left setup at +0.6 ps at SS, on a color-history register of the
ingress, with three cells swapped to SLVT and one cloned, and hold met with
11 buffers. The detailed route of the ECO's touched nets was still running
at the stop, so the run has no final database, stage report or sign-off.

gain_buffer
-----------

The placement of gates_1ghz with ``repair_design -buffer_gain 4.0`` in place
of plain ``repair_design``, to replace the chains of slew buffers on the
record register's load enable by fanout trees. Setup repair then ended at
-46.8 ps after four calls, against +4.3 ps with plain repair, so it was
stopped after placement and not taken.

::

  place: repair_timing call 1, WNS -109.4 ps
  place: repair_timing call 4, WNS -46.8 ps

first_1ghz
----------

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 0677b24
with an empty build folder, meant as the grade's clean run. Its tree stage
and global route equalled run place_margin's, figure for figure, since the
flow is deterministic at a fixed thread count, so it missed by -52.9 ps at
global route. It went on into detailed routing, as ``make signoff`` does, and
was stopped there after 16 minutes in favour of gates_1ghz, which carries the
fix of its worst path. It gave no sign-off verdict.

record_slices
-------------

Commit 94efe89: the record and skid registers of the ingress load in four
slices of 16 bits, each enabled by its own copy of the load decode, so that
no single net enables 128 flops. In run gates_1ghz's placement that enable
was buffered as a chain of a dozen buffers (``load_slew218`` to
``load_slew230`` on the path from ``rec_valid``). In this run no chain of
slew buffers is left on the record paths, and the worst input path is
``call_ready`` to ``u_egress/call_data[9]`` (+21.5 ps) through three
buffers of its select.

=============================== ============ ============
Group at SS, placement          gates_1ghz   record_slices
=============================== ============ ============
worst path                      +4.3         +7.1
ACS loop                        +21.5        +24.1
partial sum to candidate        +19.2        +15.5
P3 penalty to candidate         +18.0        +10.5
to SRAMs                        +41.5        +33.8
from inputs                     +20.3        +21.5
to outputs                      +36.7        +27.9
SLVT share                      3.8%         3.8%
=============================== ============ ============

The P3 group lost 7.5 ps although the slices do not touch it, since the
whole placement changes with the netlist.

At the tree stage the run had -3.1 ps at SS (TNS -8.9 ps), the loop -2.3 ps
and loop skew 24.6 ps, against -0.2 ps in gates_1ghz. Global route, with no
overflow, came closer than in gates_1ghz by the stage's own estimate:

::

  cts func ss: setup WNS -3.1 ps, TNS -8.9 ps, hold WNS 22.5 ps, TNS 0.0 ps
  route_global: routed ss setup WNS -94.2 TNS -35624.7, hold WNS 24.8 TNS 0.0 ps
  route_global: func ss setup WNS -2.4 TNS -17.7, hold WNS 20.3 TNS 0.0 ps
  route_global: ready for detailed route, func SS setup WNS -2.4 ps

gates_1ghz had -6.1 ps (TNS -37.4 ps) on the same estimate. The stage report
of this run and its detailed route were not reached.

