Hand-off, from a clean checkout
===============================

Run ``handoff`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 128fea8 with an empty build folder, on 8 threads: synthesis
to GDS, the sign-off command, and beside it the hand-off views with their
check, the power reports and the own checks (174 minutes). Its sign-off
failed on 12 pins 2.1 ps over the slew limit at FF (section First sign-off).
Commit d19f2ec gave the ECO's repair a slew margin, and ``make signoff
SIGNOFF_FLAGS=--record`` of that commit in the same clone and build folder
rebuilt the ECO and every stage after it, took every earlier stage as up to
date by its inputs' content, and judged the new final database. The RTL and the outline are
those of run closure. The pins, the views, the delivered SDC and one bound of
the clock_skew check changed, each for a fault that a top placing four copies
would meet.

Cause and change
----------------

- Pins. The pins had an edge region each and were placed again after global
  placement, so the bits of a bus landed in any order and moved with every
  upstream change. The floorplan now places every signal pin from the pin
  plan (``flow/pins.csv``, written by ``flow/pin_plan.py``) and fixes it
  before placement. Buses run in index order on every fourth track. The
  floorplan check holds every pin of the placed and the final layout to the
  plan, and its CI test fails on ``rec_data[17]`` moved by one track
  (``FAIL pin plan: 1 pins off the plan: rec_data[17] on M4 at (0.042
  82.140), plan M4 at (0.042 82.092)``).
- Clock and reset. ``clk_core`` and ``rst_n`` sat among the record pins on
  the west edge, where the detector abuts. The clock now enters at the middle
  of the north edge and the reset on the east edge, chosen by the trials in
  ``pin_plan.rst``.
- Liberty views. ``write_timing_model`` gave each output one late-derated
  clock-to-output arc, so port hold read through the views was up to 82.7 ps
  better than flat timing at SS. The views are now an early and a late view
  per corner from an own characteriser (``flow/characterise.tcl``), and the
  views check holds every port's setup and hold through them to within 2 ps
  of flat timing, both ways.
- SDC. The delivered func SDC was written at SS and referred the budgets to
  the register nearest the SS mean, while sign-off takes the register nearest
  each corner's mean. The SDC is now written per mode and corner, and the
  views check compares its port slacks with the sign-off SDC's at every
  corner and mode, to 1 ps.
- Loop skew at FF. The FF bound of the clock_skew check came from setup at
  FF (480.2 ps), which no tree approaches. It now comes from the shortest
  loop path's hold at FF in run closure, 46.3 ps (the plan, section Clock
  skew budget of the ACS loop).

Stages
------

Timing is in ps, func mode, at SS for setup and at FF for hold. The flow
columns are the stage's own repair on the flow SDC (``scan_en`` free); the
report columns are the stage report on the sign-off SDC.

=============== ===================== ===================== ===================== ==========================================
Stage           closure report        handoff flow          handoff report        Notes
=============== ===================== ===================== ===================== ==========================================
placement       -10.0, -10.1          -8.9, then 0.0        -21.2, -10.6          ideal clocks, two repair calls
clock tree      +0.7, +13.5           -11.8, +15.0          -12.7, +13.3          2,115 hold buffers at 15 ps of margin
global route    +12.3, +14.3          -1.9, +15.0           +13.1, +14.6          no overflow, 17.96% usage
detailed route  --                    +14.5, +1.5           --                    extracted, at the ECO's start
ECO             --                    --                    --                    5 slew buffers, 19 hold buffers, 47 nets
final           +10.9, +11.5          --                    +14.0, +12.0          extracted, sign-off SDC
=============== ===================== ===================== ===================== ==========================================

The placement took two ``repair_timing`` calls, the first ending at -8.9 ps,
so the loop that placement gained in run closure served here::

    place: repair_timing call 1, WNS -8.9 ps
    place: repair_timing call 2, WNS 0.0 ps

After the tree the worst path was the ``a_pulse`` broadcast from the ingress
into the ACS array (-12.7 ps at SS, 27 endpoints left by the repair), because
with the clock at the middle of the north edge the ingress registers are
clocked after the array (``pin_plan.rst``). The global-route stage's repair
mended it (-1.9 ps on its own estimate, +13.1 ps in its report), with no
overflow and 17.96% usage against 18.11% in run closure.

The congestion at the pin spans was read from the global-route guides, as
the share of each layer's tracks that the guides take in each 0.57 um gcell
(pin access stacks included), over the west span (x 0 to 15 um, y 75 to 95
um) and the east span (x 255 to 270.6 um, y 85 to 100 um):

============ ================= ================= ================= =================
Span, layer  closure mean, max handoff mean, max closure die mean  handoff die mean
============ ================= ================= ================= =================
west, M2     0.61, 1.51        0.63, 1.64        0.38              0.38
west, M3     0.46, 1.33        0.49, 1.39        0.25              0.26
west, M4     0.16, 0.76        0.13, 0.76        0.17              0.17
west, M5     0.10, 0.76        0.13, 1.01        0.06              0.05
east, M2     0.18, 1.30        0.22, 1.51        0.38              0.38
east, M3     0.10, 1.01        0.13, 0.95        0.25              0.26
east, M4     0.08, 0.59        0.12, 0.42        0.17              0.17
============ ================= ================= ================= =================

The record pins in index order take the same tracks as the placer's order
did, and the east span stays below the die's mean.

Detailed route took 44 minutes and left no marker, with 640,377 um of wire::

    [INFO DRT-0199]   Number of violations = 16891.
    [INFO DRT-0199]   Number of violations = 1589.
    [INFO DRT-0199]   Number of violations = 863.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

The ECO read the routed database's SPEF without any STA-1652 message, found
setup met and hold at +1.5 ps at FF, and with the slew margin of d19f2ec
inserted 5 buffers on the 4 nets with a slew over 288 ps, 10% under the
limit, and 19 hold buffers. It routed the 47 touched nets again in 30 minutes
without a marker::

    eco: routed ss setup WNS 14.5 TNS 0.0, hold WNS 2.8 TNS 0.0 ps
    eco: routed ff setup WNS 134.2 TNS 0.0, hold WNS 1.5 TNS 0.0 ps
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    eco: 47 nets to route again
    eco: 0 violations left

Final database
--------------

The final report on the extracted SPEF, read for each corner, with the
sign-off SDC (``build/flow/reports/final_func.rpt``)::

    final func ss: setup WNS 14.0 ps, TNS 0.0 ps, hold WNS 21.4 ps, TNS 0.0 ps
    final func ff: setup WNS 134.2 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps
    final func ss: clock acs_loop            704    389.7    400.4    414.5     24.8
    final: 125294 cells, 14762 um2 of standard cells, SLVT 0.9%

The worst setup path at SS runs from a traceback register into survivor
bank 0 (+14.0 ps). By path group at SS:

============================ ========== ==========
Path group                   closure    handoff
============================ ========== ==========
worst path                   +10.9      +14.0
ACS loop                     +40.8      +64.0
partial sum to candidate     +23.6      +29.6
P3 penalty to candidate      +19.0      +16.0
from SRAMs                   +431.1     +443.3
to SRAMs                     +17.5      +14.0
from inputs                  +28.3      +45.6
to outputs                   +28.3      +54.6
hold at FF, final report     +11.5      +12.0
============================ ========== ==========

The ``a_pulse`` broadcast that the tree stage left at -12.7 ps is above the
worst path, so it has at least +14.0 ps.

First sign-off
--------------

The sign-off command of the first ``make signoff`` passed every check but
one (``build/signoff/basecaller/report.json``)::

    FAIL  electrical   11 of 13 items passed, 805 s
    slew/func/FF: 12 pins over; worst u_traceback/_12308_/B 0.3221 ns (at most 0.32),
      u_traceback/_12305_/B 0.3218 ns (at most 0.32)
    SIGNOFF FAIL basecaller (not signed off): 27 passed; failed: electrical; not applicable:
      frozen, antenna, rebuilt, levels, faults, record

The worst of them read 303.4 ps at TT, and no pin passed 306 ps at SS. The ECO's
``repair_design`` had met the 320 ps limit on its own extraction of the
routed database, while sign-off extracts afresh, so a few pins a few ps under
the limit in the flow end up just over it in sign-off. Run closure had no pin
within that distance. The ECO now repairs slews to 10% (32 ps) under the limit
(commit d19f2ec). Everything else of that first sign-off passed, and its
views check (61 passed, 0 failed), power reports and own checks (7 passed)
also passed on that database.

Sign-off
--------

After the ECO's slew margin (d19f2ec), ``make signoff SIGNOFF_FLAGS=--record``
in the same clone and build folder rebuilt the ECO, the final stage and its
report, and judged the new database in 72 minutes. The stages before the ECO
were up to date by their inputs' content::

    flow: route is up to date
    flow: route-extract is up to date
    flow: running eco
    ...
    PASS  electrical   13 of 13 items passed, 974 s
    PASS  slack        36 of 36 items passed, 978 s
    PASS  clocks       10 of 10 items passed, 1287 s
    PASS  routing      6 of 6 items passed, 1893 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS basecaller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run, per mode and corner, on the extracted parasitics
(``build/signoff/basecaller/report.json``), the least of the register and
port paths:

============================ ========== ========== ==========
Check                        SS         TT         FF
============================ ========== ========== ==========
setup, func (ps)             +14.0      +105.3     +134.2
setup, shift (ns)            +7.644     +7.718     +7.763
hold, func and shift (ps)    +21.4      +18.1      +11.7
port registers (ps)          40.0       27.1       20.2
============================ ========== ========== ==========

The worst setup path at SS runs from a traceback register into survivor bank
0, and the worst hold at FF from ``scan_in[7]`` into the scan input of a
traceback register. The other checks: clock-pin slew 30.3 ps at TT; no pin
over the slew or capacitance limits (worst slew 279.3 ps, at SS); routing
with no marker, open or short and no net above M7; DRC with no marker
outside the 15 classes that stock blocks break (26,726 markers in those, on
101 of 504 windows); LVS clean with the SRAMs as black boxes; IR drop 0.568%
on VDD and 0.787% on VSS at TT; 69.41 mW at TT on the workload; 117,614
cells without buffers and ties (122,894 synthesized), against 144,000; die
area 46,037 um2; equivalence of the RTL, the synthesized and the final
netlists (``scan_en`` at 0); the bench on both netlists (24 runs);
throughput 0.8716 new pulses a cycle.

``signoff run signoff/basecaller.toml --release`` on the same database
(``--out build/signoff/release``, 31 minutes) passed too, with the recorded
figures compared against the ``runs/signoff.csv`` that the run wrote::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS basecaller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Own checks
----------

The own checks ran beside the sign-off command on the final database and its
SPEF, and all seven passed (``build/own_checks.log``):

=============== ======================================================= ======
Check           Result                                                  Status
=============== ======================================================= ======
reset_x         every control output known in all 536 samples after
                reset, 24 of 24 calls                                   pass
vt_share        SLVT 0.88% (1,103 of 125,294 cells)                     pass
utilization     48.02% at the floorplan, 50.88% routed, outline kept    pass
check_floorplan outline, macros, 119 of 119 pins on the pin plan,
                chains and layers of the final layout                   pass
clock_skew      ACS metric registers 22.9 ps at SS (budget 38.5 ps),
                16.7 ps at FF (budget 46.3 ps); port registers within
                40.0 ps of the mean                                     pass
scan_shift      8 chains shifted through, 651 or 652 flops each         pass
idle_power      1.24% at TT, 5.81% at SS, limit 15%                     pass
=============== ======================================================= ======

Views and power
---------------

``make views`` ran beside the sign-off command and its check passed (61
passed, 0 failed, ``build/views.log``). Every LEF pin stands on the pin plan,
the delivered SDC of each mode and corner gives the sign-off SDC's port
slacks with the same reference register, and the Liberty views give every
port's setup and hold within these differences of flat timing (tolerance 2
ps, derived in the integration notes, section Views)::

    views_check: PASS LEF pins on the pin plan: 0 of 119 signal pins off the plan within 0.001 um
    views_check: PASS SDC func FF against sign-off: 234 port paths, 0 differ by more than 1 ps,
      0 timed on one side only; largest +0.00 ps at call_data[0] setup (sign-off +313.7, delivered +313.7)
    views_check: PASS views against flat timing at SS: 234 port paths, 0 optimistic and 0 pessimistic beyond 2 ps
    views_check: setup, view minus flat (ps): SS -0.30 to +0.00, TT -0.27 to +0.00, FF -0.23 to +0.00; tolerance 2 ps
    views_check: hold, view minus flat (ps): SS -0.00 to +0.61, TT -0.00 to +0.44, FF -0.00 to +0.33; tolerance 2 ps
    61 passed, 0 failed

``make power`` gave 69.27 mW at TT and 62.67 mW at SS over the workload
(standard cells 40.22 and 33.62 mW), and 12.60 mW at TT and 14.05 mW at SS
at idle (standard cells 0.501 and 1.952 mW).

Before and after
----------------

Run closure against run handoff, on their final databases. The port slacks
are the least of each group in func mode on the sign-off SDC, one corner to a
session (the integration notes, section Timing at the boundary). Hold is the
sign-off's. The views' error is the view's slack less the flat one over all
port paths, as the views check of each run printed it.

=================================== =========================== ======================
Figure                              closure                     handoff
=================================== =========================== ======================
``rec_*`` in, setup SS / hold FF    +69.7 / +24.0               +145.4 / +22.2
``rec_ready``, setup SS / hold FF   +196.0 / +76.4              +158.7 / +70.5
``call_ready``, setup SS / hold FF  +45.2 / +51.6               +43.5 / +32.6
``call_*`` out, setup SS / hold FF  +28.3 / +102.3              +54.6 / +97.0
``rst_n``, setup SS / hold FF       +28.3 / +18.8               +54.6 / +31.3
``scan_in``, setup SS / hold FF     +621.5 / +14.9              +628.0 / +11.7
``scan_out``, setup SS / hold FF    +516.8 / +48.6              +532.6 / +53.2
hold SS / TT / FF (sign-off)        +19.0 / +15.9 / +11.5       +21.4 / +18.1 / +11.7
loop skew SS / FF (own check)       25.0 / 15.0                 22.9 / 16.7
mean insertion SS / TT / FF         404.4 / 305.8 / 250.5       388.1 / 294.4 / 241.4
port registers from the mean, SS    -2.6 to +34.6               +22.5 to +40.0
cells routed, cell area             125,873, 14,811 um2         125,294, 14,762 um2
views' hold error, SS               +23.9 to +82.7              0.00 to +0.61
views' hold error, TT               +15.5 to +64.2              0.00 to +0.44
views' hold error, FF               +11.6 to +49.5              0.00 to +0.33
views' setup error, SS              +1.2 to +42.7               -0.30 to 0.00
views' setup error, TT              +0.8 to +34.0               -0.27 to 0.00
views' setup error, FF              +1.0 to +27.9               -0.23 to 0.00
delivered SDC against sign-off      6.6 (``scan_in`` hold, FF)  0.00
=================================== =========================== ======================

The port registers now sit later than the mean at every corner (+22.5 to
+40.0 ps at SS), because with the clock at the middle of the north edge the
ingress and egress registers are farther from the port than the array. They
stay within the 55.6 ps limit. Hold at ``scan_in`` and ``call_ready`` is
thinner than in run closure (+11.7 and +32.6 ps at FF).

New user's try and check tests
------------------------------

A fresh clone of the release commit d19f2ec ran ``.ci/run`` with an empty
HOME::

    check: finished in 618 s
    8 passed, 0 failed
    real	10m19.230s

Another fresh clone of d19f2ec ran ``make views`` from the release database
(``VIEWS_SOURCE`` at the run's build folder, its own ``VIEWS_BUILD``), and its
views check ended ``61 passed, 0 failed`` in 16 minutes 26 seconds.

``tests/checks/run.sh`` (``make own-checks-tests``) showed every own check
failing on its bad input, on the run's placed, tree and final databases and
its views, in 851 s::

    clock_skew: FAIL ACS metric skew at FF: 14.1 ps over 704 registers (236.0 to 250.1 ps,
      latest u_acs_array/g_state[0].u_unit/metric[8]$_DFF_P_), budget 14.0 ps
    views_check: FAIL LEF pins on the pin plan: 1 of 119 signal pins off the plan within
      0.001 um: rec_valid at 0.042,84.972 on M4, plan 0.042,85.068 on M4
    views_check: FAIL views against flat timing at SS: 234 port paths, 1 optimistic and 0
      pessimistic beyond 2 ps, 0 timed on one side only: call_data[18] setup flat +185.1, view +205.1
    views_check: FAIL SDC func FF against sign-off: 234 port paths, 231 differ by more than 1 ps,
      0 timed on one side only; largest +6.69 ps at call_data[24] setup (sign-off +310.7, delivered +317.4)
    11 passed, 0 failed

The FF loop skew of that test is the tree stage's, on placement estimates
(14.1 ps), and the bound just below it failed as required.


Not done and weak points
------------------------

- The run was not one ``make signoff`` from an empty build folder. Its first
  sign-off failed on electrical, and the ECO's fix was judged by a second
  ``make signoff`` in the same build folder, which rebuilt the ECO and every
  later stage and took the earlier ones as up to date by content. A clean
  run of d19f2ec was not made; its stages up to detailed route have the same
  inputs as 128fea8's.
- The Liberty views model func only. ``scan_en`` has no arcs, and shift is
  not modelled. A top must apply a derate of 1.0 to the ``basecaller`` cell,
  because the views carry the block's OCV.
- The three SPEF views are one nominal extraction, because the kit has one
  rules file.
- The hold of ``scan_in`` at FF is +11.7 ps, the thinnest port margin, and
  flat timing at the top may take 4 to 6 ps of it.
- The tree stage leaves the ``a_pulse`` broadcast failing (-12.7 ps) with
  the clock at the middle of the north edge, and only the global-route
  stage's repair mends it. With the clock at the west end of the north edge
  the traceback gate's enable failed instead (-56.6 ps). Both depend on
  placement, and a change upstream may bring either back.
- The congestion at the pin spans was read from the global-route guides with
  an ad hoc count, not from the router's own congestion map.
- The views check and the characteriser run flat timing in openroad with the
  kit's LEF. In sta alone the sign-off SDC counts the SRAMs among the
  registers and picks another reference register at SS.
