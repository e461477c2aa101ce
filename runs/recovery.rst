Release 1.2, from a clean checkout
==================================

Run ``recovery`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 8ba13a1 with an empty build folder, on 8 threads: synthesis
to GDS, the sign-off command, and beside it the hand-off views with their
check, the power reports, the inserted cells by purpose and the own checks
(208 minutes). Nothing was rerun. The RTL, the outline and the pin plan are
those of run handoff. The flow changed in two places, and the views gained
shift mode.

Cause and change
----------------

- Scan hold buffers. The tree stage repaired every path to 15 ps of hold, and
  the placement stitch joined flops of different clock leaves wherever the
  layout put them side by side. 1,683 hold buffers went onto scan hops at the
  tree stage of run handoff and 1,764 were in its final database
  (``cell_purpose.rst``). The chains are now stitched again after the tree,
  leaf by leaf, and scan hops are repaired to a margin of their own, 10 ps
  at the tree stage and global route and 9 ps at the ECO (``restitch.rst``,
  and the plan, sections Scan and Hold margins).
- Shift views. The Liberty views modelled func only. The characteriser now
  also writes early and late views for shift at each corner, with
  ``scan_en``, ``scan_in`` and ``scan_out`` timed at the test clock, and the
  views check holds them to flat shift timing within 2 ps, both ways.

Stages
------

Timing is in ps, func mode, at SS for setup and at FF for hold. The flow
columns are the stage's own repair on the flow SDC (``scan_en`` free); the
report columns are the stage report on the sign-off SDC.

=============== ===================== ===================== ========================================
Stage           handoff report        recovery report       recovery notes
=============== ===================== ===================== ========================================
clock tree      -12.7, +13.3          -10.5, +10.1          42 hold buffers on scan hops (1,683)
global route    +13.1, +14.6          +14.8, +9.9           no overflow, 17.97% usage, 2 hold buffers
detailed route  --                    --                    0 markers, 641,169 um, 47 minutes
ECO             --                    --                    3 slew buffers, 6 hold buffers, 17 nets
final           +14.0, +12.0          +21.8, +9.7           extracted, sign-off SDC
=============== ===================== ===================== ========================================

The tree stage stitched the chains again as run restitch_cost had, from the
same placement::

    scan_restitch: 4410 hops within a leaf, 650 to a sibling leaf, 141 to another leaf, 460 to a later clock
    scan_restitch: chain wire 12939 um before, 14504 um after (flop to flop, Manhattan), 0 buffers removed
    hold: 5201 scan hops at 10.0 ps, every other path at 15.0 ps
    [INFO RSZ-0032] Inserted 432 hold buffers.
    [INFO RSZ-0032] Inserted 42 hold buffers.

The global route had no overflow and left -3.4 ps on its own estimate
(+14.8 ps in its report). The ECO found one functional endpoint and five scan
hops under their margins on the extracted wires, and routed the 17 touched
nets again in 47 minutes without a marker::

    eco: routed ss setup WNS 21.8 TNS 0.0, hold WNS 14.9 TNS 0.0 ps
    eco: routed ff setup WNS 156.5 TNS 0.0, hold WNS -3.5 TNS -3.5 ps
    hold: 5201 scan hops at 9.0 ps, every other path at 12.0 ps
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 0 violations left

The ECO's route of 17 nets took longer than run handoff's of 47 (30
minutes), because each detailed route of the whole block starts from its
first passes whatever the number of nets.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 1489 s
    PASS  electrical   13 of 13 items passed, 1476 s
    PASS  clocks       10 of 10 items passed, 1869 s
    PASS  ir           2 of 2 items passed, 2082 s
    PASS  routing      6 of 6 items passed, 2709 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS basecaller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/basecaller.toml --release`` on the same database
(``--out build/signoff/release``) printed::

    PASS  routing      6 of 6 items passed, 2003 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS basecaller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 33 minutes and compared the 19 recorded figures with the
``runs/signoff.csv`` that the run wrote.

Figures of the run on the extracted parasitics
(``build/signoff/basecaller/report.json``):

============================ ========== ========== ==========
Check                        SS         TT         FF
============================ ========== ========== ==========
setup, func (ps)             +21.8      +128.2     +156.5
setup, shift (ns)            +7.644     +7.719     +7.763
hold, func and shift (ps)    +27.3      +16.7      +9.7
port registers (ps)          39.7       26.6       19.8
============================ ========== ========== ==========

The worst setup path at SS runs from a P3 penalty register into an ACS
metric register (+21.8 ps). The worst hold at TT and FF is the scan hop from
``u_config/penalty[1][10]`` to ``u_config/penalty[2][10]`` (+9.7 ps at FF),
and at SS a scan hop into ``u_config/penalty[0][28]`` (+27.3 ps). The other
checks: clock-pin slew 30.4 ps at TT; no pin over the slew or capacitance
limits (worst slew 284.9 ps, at SS); routing with no marker, open or short and
no net above M7; DRC with no marker outside the 15 classes that stock blocks
break (26,484 markers in those, on 101 of 504 windows); LVS clean with the
SRAMs as black boxes; IR drop 0.559% on VDD and 0.781% on VSS at TT; 69.36 mW
at TT on the workload; 117,614 cells without buffers and ties (122,894
synthesized), against 144,000; equivalence of the RTL, the synthesized and
the final netlists (``scan_en`` at 0); the bench on both netlists (24 runs);
throughput 0.8716 new pulses a cycle.

Own checks
----------

All seven passed beside the sign-off command (``build/own_checks.log``):

=============== ======================================================= ======
Check           Result                                                  Status
=============== ======================================================= ======
reset_x         every control output known in all 536 samples after
                reset, 24 of 24 calls                                   pass
vt_share        SLVT 0.87% (1,076 of 123,614 cells)                     pass
utilization     48.02% at the floorplan, 50.61% routed, outline kept    pass
check_floorplan outline, macros, 119 of 119 pins on the pin plan, 8
                chains of 651 or 652 flops connected in the new order   pass
clock_skew      ACS metric registers 23.2 ps at SS (budget 38.5 ps),
                16.0 ps at FF (budget 46.3 ps); port registers within
                39.7 ps of the mean                                     pass
scan_shift      8 chains shifted through, 651 or 652 flops each         pass
idle_power      1.25% at TT, 5.81% at SS, limit 15%                     pass
=============== ======================================================= ======

Views
-----

``make views`` ran beside the sign-off command, and its check passed 84 of 84
(``build/views.log``)::

    views_check: PASS LEF pins on the pin plan: 0 of 119 signal pins off the plan within 0.001 um
    views_check: PASS views against flat timing at SS: 234 port paths, 0 optimistic and 0 pessimistic beyond 2 ps, 0 timed on one side only
    views_check: PASS shift views against flat timing at SS: 236 port paths, 0 optimistic and 0 pessimistic beyond 2 ps, 0 timed on one side only
    views_check: setup, view minus flat (ps): SS -0.29 to +0.00, TT -0.26 to +0.00, FF -0.22 to +0.00; tolerance 2 ps
    views_check: hold, view minus flat (ps): SS +0.00 to +0.59, TT +0.00 to +0.42, FF +0.00 to +0.32; tolerance 2 ps
    views_check: shift setup, view minus flat (ps): SS -0.29 to +0.00, TT -0.26 to +0.00, FF -0.22 to +0.00; tolerance 2 ps
    views_check: shift hold, view minus flat (ps): SS +0.00 to +0.59, TT -0.00 to +0.42, FF +0.00 to +0.32; tolerance 2 ps
    84 passed, 0 failed

Before and after
----------------

Run handoff against run recovery, on their final databases. The inserted
cells are those of ``checks/cell_purpose.py``, counted the same way in both.
Power is that of ``make power`` with each run's own workload activity,
except the rows by purpose, which ``checks/cell_purpose.py`` took from the
same activity.

====================================== ==================== ====================
Figure                                 handoff              recovery
====================================== ==================== ====================
hold buffers, scan hops                1,764 (128.60 um2)   49 (3.57 um2)
hold buffers, functional paths         105 (7.65 um2)       98 (7.14 um2)
hold buffers, ports                    331 (24.13 um2)      337 (24.57 um2)
slew, capacitance and fanout repair    4,098 (1,005.79)     4,122 (1,009.62)
setup repair                           349 (35.02)          361 (36.60)
clock tree, port buffers, tie copies   848, 118, 67         848, 118, 67
all inserted cells                     7,680 (1,370.71)     6,000 (1,251.02)
cells routed                           125,294              123,614
standard-cell area (um2)               14,762               14,642
utilization, routed                    50.88%               50.61%
wire (um)                              640,411              641,184
full load TT: clock / regs / comb      4.701 / 6.053 /      4.698 / 6.063 /
(mW)                                   29.465               29.408
full load TT, standard cells (mW)      40.215               40.166
full load SS, standard cells (mW)      33.615               33.577
full load SS: clock / regs / comb      3.827 / 5.097 /      3.826 / 5.107 /
(mW)                                   24.692               24.646
idle TT / SS, standard cells (mW)      0.501 / 1.952        0.501 / 1.950
idle ratio TT / SS                     1.246% / 5.81%       1.247% / 5.81%
hold buffers on scan hops, TT (mW)     0.0765               0.0070
total at TT, sign-off (mW)             69.41                69.36
setup func SS / TT / FF (ps)           +14.0 / +105.3 /     +21.8 / +128.2 /
                                       +134.2               +156.5
setup shift SS / TT / FF (ns)          +7.644 / +7.718 /    +7.644 / +7.719 /
                                       +7.763               +7.763
hold SS / TT / FF, both modes (ps)     +21.4 / +18.1 /      +27.3 / +16.7 /
                                       +11.7                +9.7
loop skew SS / FF (own check, ps)      22.9 / 16.7          23.2 / 16.0
port registers SS / TT / FF (ps)       40.0 / 27.1 / 20.2   39.7 / 26.6 / 19.8
views, func setup error (ps)           SS -0.30 to 0.00,    SS -0.29 to 0.00,
                                       TT -0.27, FF -0.23   TT -0.26, FF -0.22
views, func hold error (ps)            SS 0.00 to +0.61,    SS 0.00 to +0.59,
                                       TT +0.44, FF +0.33   TT +0.42, FF +0.32
views, shift setup error (ps)          none                 SS -0.29 to 0.00,
                                                            TT -0.26, FF -0.22
views, shift hold error (ps)           none                 SS 0.00 to +0.59,
                                                            TT +0.42, FF +0.32
====================================== ==================== ====================

The recovery removed 1,715 hold buffers from scan hops, 97.2% of them, so
those left are 2.8% of run handoff's. The standard-cell area fell by 120 um2,
of which the scan hops' hold buffers give 125 um2 and the other repairs take
back 5 um2 (setup 1.6, slew and fanout 3.8 um2). Full-load standard-cell
power at TT fell by 0.049 mW. The removed buffers give 0.070 mW of it, the
other inserted cells 0.016 mW back (setup repair +0.013), and the
synthesized cells take 0.005 mW more, where the chains' flop-to-flop wire grew
by 1,565 um on flop outputs that also toggle in func.

By path group at SS (final stage report, ``build/flow/reports/final_func.rpt``):

============================ ========== ==========
Path group                   handoff    recovery
============================ ========== ==========
worst path                   +14.0      +21.8
ACS loop                     +64.0      +53.4
partial sum to candidate     +29.6      +27.7
P3 penalty to candidate      +16.0      +21.8
from SRAMs                   +443.3     +446.9
to SRAMs                     +14.0      +26.9
from inputs                  +45.6      +46.9
to outputs                   +54.6      +79.1
============================ ========== ==========

These figures are worse than in run handoff:

- Hold at FF, +9.7 ps against +11.7 ps, and at TT, +16.7 ps against +18.1 ps.
  The worst hold is now a scan hop, which the ECO repairs to 9 ps and not 12
  ps (the plan, section Hold margins). It keeps more than the 5 ps meant for
  flat timing at the top.
- The ACS loop group at SS, +53.4 ps against +64.0 ps, and the partial sum
  group, +27.7 ps against +29.6 ps. The worst loop path starts at
  ``g_state[32]`` ``metric[3]``, whose QN drives its trellis inverter 48 um
  away (14.0 fF, 132 ps at SS). Its scan hop is 1.9 um long and on the same
  leaf, so the new chain order adds little load there. The placement is run
  handoff's, and the difference comes from the repairs after it, which met a
  changed netlist. It was not traced further. Both groups stay above the
  block's worst path.
- The idle ratio at TT, 1.247% against 1.246%. The idle power is the same
  0.501 mW, and the full-load power below it fell.

Not done and weak points
------------------------

- The saving in power is small (0.12% of standard-cell power), because the
  buffers' inputs toggle little in the workload (0.0765 mW for 1,764 buffers
  in run handoff).
  The slew, capacitance and fanout repair of placement (4,122 buffers, 1,010
  um2, 5.6 mW at TT) is the largest inserted group, and this release does not
  touch it.
- The scan margin was derived from run handoff's change between the tree
  stage and the final database. Run recovery's ECO found 5 scan hops under 9
  ps, where that change applied to run restitch's tree stage predicted about
  62, so the margin could be smaller still. It was not tried lower.
- The Liberty views still take the block's clock tree into every arc, so the
  top must set the block cell's derate to 1.0, and the three SPEFs are one
  nominal extraction.
- The shift views and their check time ``scan_en`` free, because with
  ``scan_en`` held at 1 OpenSTA passes no clock edge through the clock gates.
  Sign-off times shift with ``scan_en`` at 1.

New user's try and check tests
------------------------------

A fresh clone of the release commit 8ba13a1 ran ``.ci/run`` with an empty
HOME, before the run started::

    check: finished in 589 s
    8 passed, 0 failed

Another fresh clone of 8ba13a1 ran ``make views`` from the release database
(``VIEWS_SOURCE`` at the run's build folder, its own ``VIEWS_BUILD``), and its
views check gave the same differences as the run's own and ended::

    views_check: shift hold, view minus flat (ps): SS +0.00 to +0.59, TT -0.00 to +0.42, FF +0.00 to +0.32; tolerance 2 ps
    84 passed, 0 failed
    real	30m44.712s

``tests/checks/run.sh`` (``make own-checks-tests``) in the run's clone showed
every own check failing on its bad input, on the run's placed, tree and
final databases and its views, in 1,253 s (12 passed, 0 failed). The new case
is the shift view with a fast arc::

    views_check: FAIL shift views against flat timing at SS: 236 port paths, 1 optimistic and 0 pessimistic
      beyond 2 ps, 0 timed on one side only: scan_out[5] setup flat +7745.7, view +7765.7
    PASS views_check_fast_shift_arc
