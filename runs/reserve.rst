Run reserve, the egress mend laid out
=====================================

Run ``reserve`` lays out the egress change of commit 0d0929d, in which a read's
response reserves its two egress slots and goes after at most one call. Before
it, a response went only in a cycle with the call queue empty, so a steady call
stream held it until the records stopped: 4,070 cycles with ``call_ready``
high behind 600 six-pulse bursts. The change is the only one to RTL,
constraints and flow since run record_slices (94efe89). The bound that the
interface specification now states (section Ordering) is checked by
``tests/smoke/response_wait_tb.sv``, which fails 6 of its checks on the RTL
before the change and passes 27 of 27 a width after it.

The run is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
0d0929d with an empty build folder, on 8 threads. It reached the final
database in 205 minutes, with the flow's SDC at 1,000 ps. Its final stage
report read -22.2 ps at SS, so its sign-off at 1,000 ps was stopped after
23 seconds and no verdict was taken from it. Commit 7d30863 then set sign-off,
the design's target, the views, the power reports and the clock-skew check to
the specification's 1,111 ps, and changed no input of a flow stage. ``make
signoff SIGNOFF_FLAGS=--record`` of 7d30863 in a copy of the run's build
folder found every stage up to date and judged the same database::

    flow: eco is up to date
    flow: final is up to date
    flow: final-report is up to date
    SIGNOFF PASS basecaller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views check beside it failed 3 of 84 items, because it read its sign-off
reference SDC at the SDC's default of 1,000 ps while the delivered SDC was at
1,111 ps (117 of 234 func port paths 111 ps apart). Commit 930ad98 gives the
reference the specification's period. The check alone, run again on the same
views, passed 84 of 84, and then ``make views`` of e91b2b5 in the same build
folder wrote every view again and its check passed 84 of 84 (32 minutes)::

    views_check: PASS SDC func SS against sign-off: 234 port paths, 0 differ by more than 1 ps, 0 timed on one side only; largest +0.00 ps at call_data[0] setup (sign-off +237.5, delivered +237.5)
    views_check: finished in 432 s
    84 passed, 0 failed

Stages
------

Timing is in ps, func mode, at SS for setup and at FF for hold, from the stage
reports on the sign-off SDC at 1,000 ps.

=============== ============== ====================================================
Stage           Setup, hold    Notes
=============== ============== ====================================================
placement       +13.3, +27.2   SS hold; repair with the 20 ps margin
clock tree      -0.8, -4.7     TNS -0.9 ps, loop skew 21.7 ps at SS, 15.8 at FF, 122,832 cells, SLVT 4.1%
global route    +7.3, +9.9     no overflow, 17.81% usage; the stage's own estimate -24.8 ps
detailed route  --             0 violations, 635,904 um, 67 minutes
ECO             -52.7 to +0.3  on its own extraction; 8 slew buffers, 12 hold buffers, 4 clones, 47 nets routed again in 39 minutes
final           -22.2, +9.1    123,868 cells, 14,477 um2, SLVT 4.9%
=============== ============== ====================================================

The ECO repaired the extracted routed database from -52.7 ps (53 endpoints) to
+0.3 ps with 4 clones and 2 Vt swaps, and the route of the touched nets gave
back 22.5 ps::

    eco: routed ss setup WNS -52.7 TNS -1382.9, hold WNS 15.1 TNS 0.0 ps
    eco: routed ff setup WNS 107.6 TNS 0.0, hold WNS -2.0 TNS -2.4 ps
    eco: 47 nets routed again, 0 violations left
    final func ss: setup WNS -22.2 ps, TNS -182.9 ps, hold WNS 26.6 ps, TNS 0.0 ps

At 1,000 ps
-----------

``signoff run signoff/basecaller.toml --only slack -D period_ps=1000 --out
build/signoff_1000`` on the same database::

    FAIL  slack        35 of 36 items passed, 691 s
            fail setup/func/SS: -0.022194 ns (at least 0), u_ingress/rst_q$_DFF_P_/QN to u_traceback/_14834_/D; 40 of 11610 endpoints miss, by 0.2624 ns in all
    figures: period_ns=1 setup_slack_ns=-0.022194 hold_slack_ns=0.009142

The five worst paths all start at ``u_ingress/rst_q``, the register of the
synchronous reset at the west edge. Its tree crosses the die to the
traceback's reset flops by the east pins through nine BUFx16f buffers, about
850 ps from its clock pin to the last of them. Every path group of the
plan meets 1,000 ps in the final stage report: ACS loop +22.0, partial sum
+22.6, P3 penalty +21.5, to SRAMs +12.3, from inputs +17.7 (``call_ready``),
to outputs +44.7 ps (``rst_n`` to ``call_valid``). Copies of the reset
register by region, as the strobes have, are the fix that the 1 GHz grade
still needs. They are not made here.

Sign-off at 1,111 ps
--------------------

======================================= ==================== ====================
Figure                                  recovery (1.2)       reserve
======================================= ==================== ====================
Setup func SS / TT / FF                 +21.8 / +128.2 /     +88.8 / +196.6 /
                                        +156.5 ps            +218.6 ps
Worst setup path at SS                  P3 penalty           ``rst_q`` to traceback reset
Hold SS / TT / FF, func and shift       +27.3 / +16.7 / +9.7 +26.6 / +16.7 / +9.1 ps
Setup shift SS                          +7.644 ns            +7.676 ns
Worst output path at SS                 +79.1 ps             +155.7 ps (``rst_n`` to ``call_valid``)
Loop skew SS / FF (own check)           23.2 / 16.0 ps       21.9 / 15.8 ps (budgets 30 / 28.9)
Port registers from the mean            39.7 ps              30.5 ps (at most 55.6)
Clock-pin slew at TT                    30.4 ps              29.1 ps
Cells synthesized / routed              122,894 / 123,614    122,133 / 123,868
Standard-cell area                      14,642 um2           14,477 um2
SLVT share                              0.87%                4.87% (6,028 cells)
Routed utilization (own check)          50.61%               50.25%
Wire                                    641,184 um           636,041 um
Full-load standard-cell power TT / SS   40.166 / 33.577 mW   39.969 / 33.866 mW
Idle standard-cell power TT / SS        0.501 / 1.950 mW     0.559 / 2.333 mW
Idle ratio TT / SS                      1.25% / 5.81%        1.40% / 6.89%
Power on the workload (sign-off, TT)    69.36 mW             69.14 mW
Static IR drop VDD / VSS                0.559 / 0.781%       0.563 / 0.639%
Worst slew (limit 320 ps)               284.9 ps             290.4 ps
Bench, new pulses per cycle             0.8716               0.8716
Views check                             84 of 84             84 of 84 (``make views`` of e91b2b5)
======================================= ==================== ====================

The worst path of each port group at SS comes from an OpenROAD session on
``final.odb`` with ``6_final.spef``, the sign-off SDC read with
``CLOCK_PERIOD_PS`` at 1111, and ``find_timing_paths`` from or to the ports::

    port rec_in slack 142.6 from rec_valid to u_ingress_gate/u_cell/ENA
    port rec_ready slack 168.7 from rst_n to rec_ready
    port call_ready slack 128.7 from call_ready to u_egress/skid_data[12]$_DFFE_PP_/D
    port call_out slack 155.7 from rst_n to call_valid

The standard-cell power at SS and the idle power grew with the SLVT cells
that the 1,000 ps flow placed (leakage at SS). Inserted cells by purpose at
TT, from ``make cell-purpose``:

=================================== ===== ======== ======
Purpose                             Cells Area um2 mW
=================================== ===== ======== ======
Clock tree                          857   159.33   4.7932
Hold on scan hops                   54    3.94     0.0028
Hold on functional paths            117   8.53     0.0092
Hold at ports                       409   29.82    0.0542
Slew, capacitance and fanout repair 3,921 929.26   5.4072
Setup repair                        1,459 136.57   0.3790
Port buffers                        118   8.76     0.0216
Tie copies                          66    2.89     0
All inserted                        7,001 1279.09  10.6672
=================================== ===== ======== ======

Not done
--------

- ``signoff run signoff/basecaller.toml --release`` was not run on this
  database, and a fresh clone has not run ``make views`` from it.
- The integration notes still give the figures of run recovery. Ports, pins,
  outline and budgets are unchanged, and the figures of this database are in
  this record and in the README.
