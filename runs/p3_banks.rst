P3 banks, from a clean checkout
===============================

Run ``p3_banks`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit b185797 with an empty build folder, on 8 threads: synthesis
to GDS, the hand-off views, the sign-off command and the own checks. It is
the first pass with P3 in four banks and the first with the ECO stage in the
main chain.

Cause and change
----------------

The worst setup path of run ``route_second`` started at one P3 register and
reached the ACS unit only after about 260 ps of fan-out buffering
(``build/flow/reports/final_func.rpt`` of that run)::

    447.0 ^ u_acs_array/label_penalty[118]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_SL)
    516.2 ^ u_acs_array/label_penalty[118]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_SL)
    543.6 v u_acs_array/_0672_/Y (INVx6_ASAP7_75t_SL)
    626.4 v u_acs_array/wire3362/Y (BUFx16f_ASAP7_75t_R)
    705.8 v u_acs_array/wire3361/Y (BUFx16f_ASAP7_75t_R)
    -18.2   slack (VIOLATED)

P3 is now held in four equal banks (``bc_penalty_bank``), each serving the
four units of every label whose states share predecessors. Each bank is a
module of its own, which the hierarchical synthesis keeps, so the equal
registers are not merged. A ``keep`` attribute on the registers in one
module did not survive the flow's synthesis (128 flops came out, not 512).
The bank adds 384 flops (5,209 in all) and 131 um² of cells.

The same pass carries three flow changes, each from a miss of
``route_second``:

- The tree stage moves a leaf buffer to the centroid of its registers where
  their clock pins estimate over 50 ps at SS. Two leaves were moved, and none
  was left over the bound::

      cts: leaf clkbuf_2_1_0_branch_clk_regs with 9 registers moved from 62.3 61.2 to 27.9 85.4 um
      cts: leaf clkbuf_1_0__f_clk_core_regs with 8 registers moved from 76.5 83.8 to 43.9 86.9 um
      cts: 2 leaf buffers moved, 0 leaf nets still over 50.0 ps at SS

- The tree and global-route stages repair slews with a 15% margin, for the
  scan enables of the clock gates that the tree builder moves to their
  registers.
- The ECO stage runs between detailed route and the final stage.

Stages
------

Timing is in ps, func mode, at SS for setup and at FF for hold. The flow
columns are the stage's own repair on the flow SDC (``scan_en`` free); the
report columns are the stage report on the sign-off SDC.

=============== ===================== ===================== ==========================
Stage           Flow setup, hold      Report setup, hold    Notes
=============== ===================== ===================== ==========================
placement       -30.0                 -32.6, -11.1          ideal clocks, before hold repair
clock tree      -30.0, -10.0          -25.6, -18.1          the store gate's enable
global route    -0.7, +10.0           +2.6, +8.7            no overflow
detailed route  -4.3, -8.4            --                    extracted, at the ECO's start
ECO             +16.3, +5.3           --                    1 slew buffer, 1 pin swap, 18 hold buffers
final           --                    +1.7, +5.6            extracted, sign-off SDC
=============== ===================== ===================== ==========================

Placement repair stopped early. Its one ``repair_timing`` call ended at
-30.0 ps after 24 buffers and 2,349 resized cells, where ``route_second``'s
had reached +0.02 ps. A second call on the same database, in a scratch
session, reached +0.15 ps with 255 resized cells and 3 buffers. The tree
stage's repair recovered every path except the store gate's enable, so the
placement script was left as it is for this pass.

Global route had no overflow, with layer usage within 2% of
``route_second``, and on its estimates the P3 group had +18.7 ps, the loop
+27.3 ps and the partial sums +20.3 ps. Detailed route took 55 minutes and
left no marker::

    [INFO DRT-0199]   Number of violations = 18550.
    [INFO DRT-0199]   Number of violations = 1883.
    [INFO DRT-0199]   Number of violations = 1010.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 646464 um.

The ECO extracted the routed database, found one setup miss (the store
gate's enable, -4.3 ps) and 16 hold misses at FF (-8.4 ps, all on scan
inputs), and mended them with one pin swap and 18 hold buffers. Repair of
slews added one buffer. It routed the 38 touched nets again in 34 minutes
without a marker, so the second routing round for markers was not needed::

    eco: routed ss setup WNS -4.3 TNS -4.3, hold WNS 16.5 TNS 0.0 ps
    eco: routed ff setup WNS 124.4 TNS 0.0, hold WNS -8.4 TNS -22.7 ps
    [INFO DRT-0199]   Number of violations = 268.
    [INFO DRT-0199]   Number of violations = 146.
    [INFO DRT-0199]   Number of violations = 128.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 violations left

The ECO read parasitics in which three nets of the store gate's clock delay
share their buffer's name (``clock_delay_0`` to ``clock_delay_2``). OpenSTA
took their inner nodes for pins (``STA-1652``), so those three nets were
timed there without their full parasitics. The final stage renames them
before its own extraction, so the final report and sign-off are not
affected.

Final database
--------------

The final stage filled the rows, renamed the clock delay nets, and wrote the
database, netlist, SPEF and GDS in 84 s. Its report on the extracted SPEF,
read for each corner, with the sign-off SDC
(``build/flow/reports/final_func.rpt``)::

    final func ss: setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps
    final func ff: setup WNS 124.4 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps
    final func ss: clock acs_loop            704    414.3    429.7    442.9     28.6
    final: 124935 cells, 14727 um2 of standard cells, SLVT 2.2%

By path group at SS, against ``route_second``:

============================ ============== ==========
Path group                   route_second   p3_banks
============================ ============== ==========
P3 penalty to candidate      -18.2          +24.7
partial sum to candidate     -0.6           +25.0
ACS loop                     +62.1          +43.1
from SRAMs                   --             +364.9
to SRAMs                     --             +114.6
from inputs                  +17.7          +16.3
to outputs                   +62.2          +16.3
worst (store gate enable)    --             +1.7
============================ ============== ==========

Sign-off
--------

The whole sign-off run of ``make signoff`` passed every check on the
design. It printed SIGNOFF FAIL only because the five pending rows of
``route_second`` (setup, hold in both modes, data-pin slew, clock-pin slew)
had nothing left to fail under them::

    FAIL  electrical   13 of 14 items passed, 845 s
            fail pending/slew/*: nothing fails under the pending row basecaller:electrical:slew/*: remove the row
    FAIL  slack        36 of 39 items passed, 846 s
            fail pending/setup/func/SS: nothing fails under the pending row basecaller:slack:setup/func/SS: remove the row
    FAIL  clocks       10 of 11 items passed, 1192 s
            fail pending/slew/*: nothing fails under the pending row basecaller:clocks:slew/*: remove the row
    SIGNOFF FAIL basecaller (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    real	181m32.235s

Those rows are removed, and ``signoff/pending`` keeps only the own check's
loop skew. A second whole run of the command on the same database, in a
folder of its own (``--out build/signoff/verdict``, 35 minutes), compared the
figures with the ``runs/signoff.csv`` that the first run had recorded::

    PASS  slack        36 of 36 items passed, 811 s
    PASS  clocks       10 of 10 items passed, 1148 s
    PASS  electrical   13 of 13 items passed, 806 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS basecaller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The design is not signed off yet, because the own check of the loop skew
fails (see Own checks).

Figures of the run, per mode and corner, on the extracted parasitics:

============================ ========== ========== ==========
Check                        SS         TT         FF
============================ ========== ========== ==========
setup, func (ps)             +1.7       +167.6     +239.9
setup, shift (ns)            +7.747     +7.806     +7.839
hold, func and shift (ps)    +5.0       +5.9       +0.5
output hold (ps)             +90.2      +58.8      +40.2
data-pin slew, worst (ps)    292.0      279.7      297.6
clock-pin slew (ps)          --         33.9       --
port registers from mean     36.2 ps    38.6 ps    39.4 ps
============================ ========== ========== ==========

No endpoint misses, so TNS is 0 in every mode and corner. The other checks:
routing with no marker, open or short and no net above M7; DRC with no
marker outside the 14 classes that stock blocks break (27,504 markers in
those, on 101 of 504 windows); LVS clean with the SRAMs as black boxes; IR
drop 0.773% on VDD and 0.639% on VSS at TT; 69.74 mW at TT on the workload;
117,308 cells without buffers and ties (122,568 synthesized), against 144,000; equivalence of the
RTL, the synthesized and the final netlists (``scan_en`` at 0); the bench on
both netlists (24 runs); throughput 0.8716 new pulses a cycle. The kit has no
antenna rules, so antenna is not applicable.

Own checks
----------

The own checks ran beside the sign-off command on the final database and
its SPEF:

=============== ======================================================= ======
Check           Result                                                  Status
=============== ======================================================= ======
reset_x         every control output known in all 536 samples after
                reset, 24 of 24 calls                                   pass
vt_share        SLVT 2.15% (2,688 of 124,935 cells)                     pass
utilization     47.96% at the floorplan, 50.80% routed, outline kept    pass
clock_skew      ACS metric registers 26.3 ps at SS, 16.2 ps at FF;
                port registers within 36.2 ps of the mean               fail
scan_shift      8 chains of 651 or 652 flops, each shifted through      pass
idle_power      0.519 of 40.548 mW, 1.3%                                pass
=============== ======================================================= ======

The loop skew fails the plan's 20 ps budget at SS by 6.3 ps and stays in
``signoff/pending``. It was 32.3 ps in ``route_second``; the loop itself has
+43.1 ps of setup.

Not done and weak points
------------------------

- Hold at FF has +0.5 ps, from ``scan_in[4]`` to a metric register's scan
  input, with the scan inputs' minimum input delay of 0. A top level that
  times this block flat may read hold a few ps worse.
- The worst setup path, +1.7 ps, is the store gate's enable, which the tree
  stage's clock delay and the ECO's pin swap close between them.
- The placement stage's repair stopped early (see Stages). A second
  ``repair_timing`` call there is not in the flow yet.

Trial after the run: smaller clusters
-------------------------------------

Run ``cts_small_clusters`` built the tree again on this run's placed
database, in a scratch clone, with ``-sink_clustering_size 10
-sink_clustering_max_diameter 30`` and no other change, to see whether
smaller leaf clusters bring the loop skew within 20 ps. The own check
clock_skew read both trees on placement estimates:

=================================== =========== ===================
Figure                              p3_banks    cts_small_clusters
=================================== =========== ===================
ACS metric skew, SS / FF (ps)       23.4 / 16.0 25.4 / 15.9
register arrival spread at SS (ps)  81.7        73.4
tree buffers                        808         676
store gate enable after repair (ps) -30.0       -34.9
stage report, setup SS / hold FF    -25.6/-18.1 -27.9/-18.5
=================================== =========== ===================

The loop skew got worse, so the setting was not kept. With the earlier
trials of ``runs/cts_store_gate.rst`` (balanced levels, two trims of the
loop's leaves), four changes to the tree have now missed the 20 ps budget
at SS. The ACS subtree drives 1,856 registers spread over about 155 x
104 um behind one gate, and at SS its leaves differ by 23 to 26 ps however
they are clustered.

The check lines of the second sign-off run, the final stage's summary and
the own checks' results are in ``p3_banks_excerpts.txt``.
