Closure, from a clean checkout
==============================

Run ``closure`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 27aa32d with an empty build folder, on 8 threads: synthesis
to GDS, the hand-off views, the sign-off command and the own checks. It
carries one RTL change and five flow changes, each from a report of run
``p3_banks``.

Cause and change
----------------

The worst setup path of ``p3_banks`` was the store gate's enable, +1.7 ps at
SS, and it met only because four BUFx4 delayed the gate's clock by about
60 ps (``final_func.rpt`` of that run)::

    489.4 v u_min_search/done$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
    563.0 v u_traceback/_08146_/Y (NOR2x1_ASAP7_75t_SL)
    679.3 v u_traceback/wire370/Y (BUFx16f_ASAP7_75t_SL)
   1001.5 ^ u_survivor_store/_809_/Y (NAND2x2_ASAP7_75t_SL)
   1196.0 ^ u_store_gate/u_cell/ENA (ICGx1_ASAP7_75t_L)
      1.7   slack (MET)

The enable was the survivor store's read enable, decoded from the traceback's
start condition. The traceback now gives the store a ``read_request`` made of
its registers alone (a traceback active, either bank pending, or a search
done), and the SRAM enables still pick the cycles. The tree stage no longer
delays any gate's clock. The bench (12 runs), the unit benches (14), and the
sign-off command's design, bench, coverage and mutants checks passed on the
changed RTL before the run; equivalence and the netlist benches ran in the
run's sign-off.

The flow changes:

- The floorplan script sets the outline frozen at RTL freeze (die 270.648 x
  170.100 um, core 268.488 x 167.940 um) instead of deriving it from the
  synthesized area. The floorplan check holds the die and core to it, and its
  test in CI fails on a die one row taller
  (``FAIL die outline: 270.648 x 170.370 um``).
- Placement calls ``repair_timing`` until a call gains less than 1 ps. In
  ``p3_banks`` the one call ended at -30.0 ps with 494 endpoints failing
  (RSZ-0062) after one pass over them.
- Hold is repaired with 15 ps of margin in the tree and global-route stages
  (10 before) and 12 ps in the ECO (5 before). Sign-off read the scan inputs'
  hold about 4 ps worse than the flow's session in ``p3_banks`` (+0.5 against
  +4.3 ps at FF), and flat timing at the chip top may take 4 to 6 ps more.
- The clock delay buffers of the SRAMs are named ``clock_delay_N`` and their
  nets ``clock_delay_N_net``. The final stage no longer renames nets and stops
  on any net that shares an instance's name.
- The clock_skew check holds the ACS metric registers to 38.5 ps at SS and
  480.2 ps at FF, derived from the worst loop path of ``p3_banks`` less 20 ps
  of kept loop slack (the plan, section Clock skew budget of the ACS loop).

Stages
------

Timing is in ps, func mode, at SS for setup and at FF for hold. The flow
columns are the stage's own repair on the flow SDC (``scan_en`` free); the
report columns are the stage report on the sign-off SDC.

=============== ===================== ===================== ===================== ==========================================
Stage           p3_banks report       closure flow          closure report        Notes
=============== ===================== ===================== ===================== ==========================================
placement       -32.6, -11.1          +0.03                 -10.0, -10.1          ideal clocks, one repair call met
clock tree      -25.6, -18.1          +0.02, +15.0          +0.7, +13.5           2,550 hold buffers at 15 ps of margin
global route    +2.6, +8.7            +0.16, +15.0          +12.3, +14.3          no overflow, 18.11% usage
detailed route  --                    -24.8, +0.1           --                    extracted, at the ECO's start
ECO             --                    +10.9, +12.1          --                    4 slew buffers, 3 resized, 4 pin swaps, 25 hold buffers
final           +1.7, +5.6            --                    +10.9, +11.5          extracted, sign-off SDC
=============== ===================== ===================== ===================== ==========================================

Placement converged in its first ``repair_timing`` call (WNS +0.03 ps with
1,029 resized cells and 33 buffers), so the loop stopped there::

    place: repair_timing call 1, WNS 0.0 ps

The larger hold margin of the tree stage inserted 2,550 hold buffers where
``p3_banks`` had 62, almost all on scan hops between neighbouring flops. They
add 938 cells and 84 um² to the routed design.

Global route had no overflow. Detailed route took 47 minutes and left no
marker, with 646,151 um of wire::

    [INFO DRT-0199]   Number of violations = 17951.
    [INFO DRT-0199]   Number of violations = 1695.
    [INFO DRT-0199]   Number of violations = 907.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The ECO read the routed database's SPEF without any STA-1652 message (the
clock delay nets now have names of their own), found setup at -24.8 ps and
hold at +0.1 ps at FF, and mended both. It routed the 61 touched nets again
in 33 minutes without a marker::

    eco: routed ss setup WNS -24.8 TNS -65.5, hold WNS 5.1 TNS 0.0 ps
    eco: routed ff setup WNS 128.6 TNS 0.0, hold WNS 0.1 TNS 0.0 ps
    eco: 61 nets to route again
    eco: 0 violations left

Final database
--------------

The final report on the extracted SPEF, read for each corner, with the
sign-off SDC (``build/flow/reports/final_func.rpt``)::

    final func ss: setup WNS 10.9 ps, TNS 0.0 ps, hold WNS 19.0 ps, TNS 0.0 ps
    final func ff: setup WNS 128.6 ps, TNS 0.0 ps, hold WNS 11.5 ps, TNS 0.0 ps
    final func ss: clock acs_loop            704    411.4    425.6    438.7     27.4
    final: 125873 cells, 14811 um2 of standard cells, SLVT 0.9%

The worst setup path at SS is now a datapath, from a traceback register to
a call queue entry (+10.9 ps). By path group at SS:

============================ ========== ==========
Path group                   p3_banks   closure
============================ ========== ==========
worst path                   +1.7       +10.9
store gate enable            +1.7       above +10.9
ACS loop                     +43.1      +40.8
partial sum to candidate     +25.0      +23.6
P3 penalty to candidate      +24.7      +19.0
from SRAMs                   +364.9     +431.1
to SRAMs                     +114.6     +17.5
from inputs                  +16.3      +28.3
to outputs                   +16.3      +28.3
hold at FF, final report     +5.6       +11.5
============================ ========== ==========

The path into the SRAMs lost most. Its capture clock at survivor bank 0
arrives at 287.6 ps (early arrival, SS), where bank 1's arrived at 348.4 ps
in ``p3_banks``, because the store gate's clock, which also clocks the
banks, is no longer delayed. Its launch is the traceback register of the
worst path.

Sign-off
--------

The sign-off command of ``make signoff`` passed every check and printed
SIGNOFF PASS, with the figures written to ``runs/signoff.csv`` (excerpts in
``closure_excerpts.txt``)::

    PASS  slack        36 of 36 items passed, 912 s
    PASS  clocks       10 of 10 items passed, 1276 s
    PASS  electrical   13 of 13 items passed, 909 s
    PASS  routing      6 of 6 items passed, 1844 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS basecaller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    real	178m9.795s

A second whole run of the command on the same database, from a clone of
commit 48f0b18 holding this run's ``runs/signoff.csv``, passed too, with the
recorded figures compared (``build/signoff/basecaller/report.json``: verdict
PASS, 29 checks passed, record among them, and frozen, antenna, rebuilt,
levels and faults not applicable). It was started by a ``make -n signoff``,
whose recipe line runs the command because it calls make; its power and own
checks only printed their commands, so they are not counted here.

Figures of the run, per mode and corner, on the extracted parasitics:

============================ ========== ========== ==========
Check                        SS         TT         FF
============================ ========== ========== ==========
setup, func (ps)             +10.9      +92.4      +128.6
setup, shift (ns)            +7.628     +7.700     +7.741
hold, func and shift (ps)    +19.0      +15.9      +11.5
============================ ========== ========== ==========

Against ``p3_banks``, hold rose from +5.0, +5.9 and +0.5 ps to at least
+11.5 ps, and the worst hold path at FF is no longer a scan input. No
endpoint misses, so TNS is 0 in every mode and corner. The other checks:
clock-pin slew 30.3 ps at TT; port registers within 34.6 ps of the mean;
no pin over the slew or capacitance limits; routing with no marker, open or
short and no net above M7; DRC with no marker outside the 15 classes that
stock blocks break (27,405 markers in those, on 101 of 504 windows); LVS
clean with the SRAMs as black boxes; IR drop 0.584% on VDD and 0.639% on VSS
at TT; 69.49 mW at TT on the workload; 117,614 cells without buffers and
ties (122,894 synthesized), against 144,000; die area 46,037 um² within the
locked 46,030 to 46,045; equivalence of the RTL, the synthesized and the
final netlists (``scan_en`` at 0); the bench on both netlists (24 runs);
throughput 0.8716 new pulses a cycle. The kit has no antenna rules, so
antenna is not applicable.

Own checks
----------

The own checks ran beside the sign-off command on the final database and
its SPEF, and all six passed:

=============== ======================================================= ======
Check           Result                                                  Status
=============== ======================================================= ======
reset_x         every control output known in all 536 samples after
                reset, 24 of 24 calls                                   pass
vt_share        SLVT 0.94% (1,180 of 125,873 cells)                     pass
utilization     48.02% at the floorplan, 50.99% routed, outline kept    pass
clock_skew      ACS metric registers 25.0 ps at SS (budget 38.5 ps),
                15.0 ps at FF (budget 480.2 ps); port registers within
                34.6 ps of the mean                                     pass
scan_shift      8 chains of 651 or 652 flops, each shifted through      pass
idle_power      0.500 of 40.300 mW, 1.2%                                pass
=============== ======================================================= ======

Release, views and power
------------------------

``signoff run signoff/basecaller.toml --release`` ran on the same database
from the run's clone, in a folder of its own (``--out
build/signoff/release``)::

    PASS  routing      6 of 6 items passed, 1901 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS basecaller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    real	31m57.283s

Its report marks the run as a release run (``"release": true``), and it
compared the figures with the ``runs/signoff.csv`` that the run recorded.

The hand-off views and the power reports were written from the run's final
database by ``make views`` and ``make power`` of commit 48f0b18, whose
changes touch no input of a flow stage. The views check read every view
back (35 passed, 0 failed). It compares the port slacks of each Liberty view
in a wrapper with flat timing of the netlist and SPEF under the same budgets:

====== ============================== ==============================
Corner Setup, view minus flat (ps)    Hold, view minus flat (ps)
====== ============================== ==============================
SS     +1.2 to +42.7                  +23.9 to +82.7
TT     +0.8 to +34.0                  +15.5 to +64.2
FF     +1.0 to +27.9                  +11.6 to +49.5
====== ============================== ==============================

No port path has another slack sign beyond 10 ps of zero. On a copy of the
views with ``call_ready`` removed from the LEF and the SS Liberty, the check
failed as it should (own-check tests, 7 passed, 0 failed, on the
``p3_banks`` views)::

    views_check: FAIL LEF pins: 118 signal pins for 119 netlist ports, missing call_ready

``make power`` simulated the workload on the final netlist (BENCH PASS) and
reported both windows at TT and SS in 17.6 minutes. The idle ratio is 1.24%
at TT (0.500 of 40.300 mW of standard-cell power) and 5.83% at SS, where
leakage weighs more in the idle window. The summary is in
``closure_excerpts.txt``.

The own checks of commit 48f0b18, whose idle_power check takes the ratio
from those power reports, passed on the same database (``make own-checks``,
8 minutes, 6 passed, 0 failed)::

    idle_power: PASS idle ratio at TT: 0.500 / 40.300 mW = 1.2%, limit 15%
    idle_power: PASS idle ratio at SS: 1.964 / 33.689 mW = 5.8%, limit 15%

New user's try
--------------

A fresh clone of commit b730267, the release's records, ran ``.ci/run``
with an empty HOME: ``7 passed, 0 failed`` in 10 minutes 49 seconds. A
second fresh clone of the same commit ran ``make
VIEWS_SOURCE=<build of run closure>/flow VIEWS_BUILD=<own folder> views``
on the release database: every view was written and the views check ended
``35 passed, 0 failed``, in 12 minutes 45 seconds. Neither needed a step
that the README does not give.

Not done and weak points
------------------------

- The Liberty views are optimistic on port hold by up to 82.7 ps and on
  setup by up to 42.7 ps at SS against flat timing, because each output has
  one clock-to-output arc with late-derated delays. The views check judges
  only the slack sign. Until views with early and late arcs exist, the
  boundary's hold must be timed flat with the delivered netlist and SPEF.
- The SPEF of the three corners is one nominal extraction, since the kit's
  rules file holds a single process corner.
- The delivered func SDC measures its port budgets from one register chosen
  at SS. Timed flat with it, a scan input's hold at FF reads +8.3 ps where
  the sign-off SDC gives +14.9 ps.
- The tree stage's 15 ps hold margin inserted 2,550 hold buffers, mostly on
  scan hops, where 62 had served at 10 ps.
- The SRAM figures rest on typical-only Liberty views with a doubled derate,
  and the SRAMs are empty cells in the GDS.
- No whole ``make signoff`` of the release commit was run. Its flow stages'
  inputs equal those of 27aa32d, and its views, power reports, own checks and
  a second sign-off run were run on the database of this run.
