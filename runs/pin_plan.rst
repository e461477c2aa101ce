Pin plan trials
===============

Until run closure the pins were given an edge region only and placed again
after global placement, so the bits of a bus landed in any order and moved
with every change upstream, and ``clk_core`` and ``rst_n`` sat among the
record pins on the west edge, where the pulse detector abuts. The pin plan
fixes every pin before placement (the plan, section Ports). These runs chose
where the clock and the reset stand. Each ran the flow from synthesis in the
work tree of commit 128fea8 with only the pin plan different, and was stopped
once its stage report had decided the question. The record, call and scan
pins stood as in the final plan in every run.

Runs
----

================= ================================ ================================
Run               ``clk_core``                     ``rst_n``
================= ================================ ================================
pins_north        north edge, x 135.324            north edge, x 133.404
pins_east         north edge, x 135.324            east edge, y 96.348
pin_plan_nw       north edge, x 12.444             east edge, y 96.348
pin_plan_x90      north edge, x 90.012, moved       east edge, y 96.348
pin_plan_x110     north edge, x 109.980, moved      east edge, y 96.348
================= ================================ ================================

The two moved ports of pin_plan_x90 and pin_plan_x110 were placed on the
placed database of pin_plan_nw just before the tree stage, so those runs
share its placement. Timing is func mode at SS on the stage report's sign-off
SDC, in ps.

================= ========= ============ ============ ============ =========== ====================
Run               Stage     WNS, TNS     Loop         Port paths   ACS mean    Worst path
================= ========= ============ ============ ============ =========== ====================
closure           clock     +0.7, 0.0    +6.1         +1.8         449.6       partial sum
pins_north        placement -3.6, -21.9  +46.7        +6.8                     P3 to candidate
pins_east         placement -21.2, -234  +51.8        +7.0
pins_east         clock     -12.7, -220  +33.4        +10.0        420.4       ``a_pulse`` broadcast
pin_plan_nw       placement -10.6, -25.2 +62.0        +7.3
pin_plan_nw       clock     -53.1, -191  +38.7        +16.6        471.5       traceback gate enable
pin_plan_x90      clock     -53.1, -194  +38.7        +8.4         440.9       traceback gate enable
pin_plan_x110     clock     -52.4, -180  +38.7        +8.2         435.9       traceback gate enable
================= ========= ============ ============ ============ =========== ====================

Reset
-----

In pins_north the worst port path was ``rst_n`` to ``call_valid``, +6.8 ps
at placement. Its AND stands beside ``valid_q`` of the egress, which
placement puts near the middle of the die (x 126 to 142 um), so the reset
runs in to the middle and back out to the east edge wherever its pin stands.
With the pin on the east edge (pins_east) the same path kept +10.0 ps after
the tree, and the path to ``rec_ready`` has 110 ps more budget. The reset
stays on the east edge, which the top reaches with the detector flush and
which leaves the north edge to the clock and the scan inputs.

Clock
-----

The clock gates stand 15 um from the port, so each unit's insertion delay
grows with its distance from the port. With the port at the middle of the
north edge (pins_east), the ingress registers were clocked after the ACS
array, and the tree stage's repair ended on the ``a_pulse`` broadcast into
the array (``cts_func.rpt``)::

    472.1  472.1   clock network delay (propagated)
    595.7 ^ u_ingress/a_pulse$_SDFFE_PN0P_/QN (SDFHx2_ASAP7_75t_SL)
   1064.7 v u_acs_array/wire936/Y (BUFx16f_ASAP7_75t_R)
   1443.8 v u_acs_array/g_state[37].u_unit/metric[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    363.5 1474.5   clock network delay (propagated)
    -12.7   slack (VIOLATED)

Moving the port to the west end of the north edge (pin_plan_nw) put the
gates at the north-west corner. The traceback gate's enable, which runs from
the egress through the traceback and the ingress back to the gate, was then
the worst path at -366.6 ps before the repair and -56.6 ps after it
(RSZ-0062), where pins_east and closure repaired it fully::

    492.9  492.9   clock network delay (propagated)
    541.2 v u_egress/skid_valid$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
   1285.9 v _23_/Y (OR3x4_ASAP7_75t_SL)
   1319.0 v u_traceback_gate/u_cell/ENA (ICGx1_ASAP7_75t_SL)
    226.8 1337.8   clock network delay (propagated)
    -53.1   slack (VIOLATED)

pin_plan_x90 and pin_plan_x110 moved only the port of that placement, and
the enable was left at -56.7 and -56.1 ps. The enable path therefore depends
on where placement puts its logic far more than on the port. The middle of
the north edge is kept: it is closest to all registers, gives the lowest
insertion delay, and its one miss after the tree is a datapath, which the
global-route stage and the ECO can buffer. The a_pulse skew stays as a risk
of that choice, and run handoff shows how it closed.

Not run
-------

None of these runs reached global route. The congestion at the pin spans
was read from the placement stage's global route only (no overflow, 17.7%
usage, in pins_east and pin_plan_nw). A fresh placement with the port at
x 90 or x 110 was not run.
