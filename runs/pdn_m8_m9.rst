Power grid on M8 and M9
=======================

The grid of the trial placement had straps on M5, M6 and M7, which the
requirements leave to signals. It was rebuilt so that the supplies use only M8
and M9 above the rails. Every run below started from the floorplan database of
the trial placement (commit 775b724, die 269.838 x 169.560 um) and went through
scan, global placement, repair and the placement report on 4 threads. The IR
figures are estimates, since they rest on default activity, an ideal clock and
the typical-only SRAM models.

Grid
----

The M1 and M2 rails are stacked straight up to vertical M9 straps, which are
also the block pins. M8 holds the landings of these stacks and, over the SRAMs
only, horizontal straps that join the M9 straps crossing each SRAM. The M4
supply pins of each SRAM are stacked up to the M9 straps above them.

========== ============================ =========== ==================== =====================
Layer      Shapes                       Width (um)  Pitch (um)           Joined to
========== ============================ =========== ==================== =====================
M1, M2     rails along the rows         0.018       0.54 a net           each other, M9
M8         straps over the SRAMs only   1.6         21.6 a net           M9
M8         stack landings               0.1 or more one a stack          the stack
M9         vertical straps, block pins  1.0         5.4 a net            rails, SRAM pins, M8
========== ============================ =========== ==================== =====================

============================ ===================== ================
Stack                        Cuts a level          Cut pitch (um)
============================ ===================== ================
M2 to M9 at each rail        one                   0.114
M4 to M9 at each SRAM pin    two (V5 one)          0.114
M8 to M9 where straps cross  full array            0.114
============================ ===================== ================

Every SRAM is crossed by straps of both nets (the 256x32 tables by two VDD and
one VSS strap). Each table has at least 35 stacks a net, each 64x256 bank at
least 205 and each 256x128 bank at least 207.

No M8 over the rows
-------------------

The first attempt put M8 straps over the whole core, as in the plan's section
Power grid. A horizontal M8 strap lies along the rails under it for their
whole length, so the stacks of those rails cannot pass it, and pdngen stops::

    [WARNING PDN-0178] Remaining channel (1.0800, 49.4010) - (216.7560, 50.4990) on M2 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Narrow M8 straps centered on a rail of their own net, and a connection from
M2 to M8, failed the same way. M8 therefore carries straps over the SRAMs,
where there are no rows, and the landings of the stacks.

First grid and its drop
-----------------------

The first complete grid had M9 straps 1.6 um wide every 10.8 um a net and
stacks two cuts wide. Its static drop at TT was close to the limit::

    Net              : VDD
    Worstcase IR drop: 1.47e-02 V
    Percentage drop  : 2.11 %
    Net              : VSS
    Worstcase IR drop: 1.67e-02 V
    Percentage drop  : 2.38 %

The mean drop was 1.3 mV. The worst points were rail ends beside the SRAMs,
up to 9 um past the last stack of their net, under cells that draw 3.6 to
7 W/mm² in this estimate, and a cluster of clock gates at such a row end west of metric
bank 2 (``u_config_gate`` and ``u_ingress_gate``, 49 uW each). Four grids were
then built on the same placed database and solved the same way.

============ ============ ============ ============ ============ ============ ============
M9 pitch     Stack cuts   VDD (mV)     VSS (mV)     M3 tracks    M5 tracks    M7 tracks
============ ============ ============ ============ ============ ============ ============
10.8         2            14.7         16.7         3.4%         4.2%         4.9%
10.8         4            11.8         13.8         8.1%         8.2%         9.0%
5.4          2            9.1          5.4          6.8%         8.2%         9.3%
5.4          1            12.0         6.9          2.7%         6.0%         6.7%
============ ============ ============ ============ ============ ============ ============

The last row was kept. It takes the fewest M3 tracks, the busiest vertical
layer, and cuts the worst drop of VSS by more than half. Its worst VDD point is the same
cluster of clock gates, which before the clock tree drive their gated nets
alone.

Deck checks of the grid
-----------------------

The grid was checked with the kit's KLayout deck, on a GDS of the power grid
database with the cells removed and M1 and V1 left out (the rails and their
vias are unchanged). The first build had three new classes. Every stack
landing on M8 was 40 nm tall, under the 60 nm of M8.W.2, and stacks beside the
SRAM M8 straps, then 0.48 um wide, stood closer to them than M8.S.8 (1 um) and
M8.S.6 allow.
The landings are now widened to 0.1 um after pdngen, and the SRAM M8 straps
are 1.6 um wide, at which pdngen keeps the stacks 1.006 um clear. The remaining
classes are all found in the grid it replaces.

============== =================== ===================
Class          Earlier grid        This grid
============== =================== ===================
V2.M3.AUX.2    24,154
V4.M5.AUX.2    56,367              23,934
V5.M6.AUX.2    6,200               26,431
V6.M7.AUX.2    43,400
V7.M8.AUX.2    58,800              28,928
============== =================== ===================

No V6 or V8 spacing marker was found. The router's own checker cannot stand in
here, because it does not judge spacing between supply shapes (a VDD M9 wire
planted 20 nm from a VSS strap gave no marker).

Results
-------

``check_power_grid`` passes on both nets of the grid database, and the landing
checks (``make place-check``) pass on the placed one::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    check_place: PASS grid VDD: check_power_grid
    check_place: PASS grid VSS: check_power_grid
    check_place: PASS supply pins connected: every cell and macro
    check_floorplan: PASS routing layers: signals on M1 to M7, M8 and M9 for supplies

Placement and its global route, before and after, with the same netlist and
flow settings:

========================================= ================ ================
Figure                                    Straps M5 to M9  Straps M8, M9
========================================= ================ ================
Global route usage                        19.26%           18.44%
Global route overflow                     0                0
M3 resource (derated)                     1,293,668        1,331,887
M4 resource                               996,591          995,301
M5 resource                               1,043,144        1,086,733
M6 resource                               745,800          837,616
M7 resource                               751,734          834,252
Wire length (um)                          826,331          825,227
Placer's final weighted congestion        0.9818           0.9476
Setup WNS, TNS at SS, func (ps)           -23.0, -874.0    -23.0, -874.0
========================================= ================ ================

Signal tracks under the supply shapes of each grid, counted over the core
outside the SRAMs for M3 and M4:

======= ========================= ================ ================
Layer   Measure                   Straps M5 to M9  Straps M8, M9
======= ========================= ================ ================
M3      tracks                    5.4%             2.7%
M4      track length              1.9%             2.1%
M5      tracks                    7.2%             5.9%
M6      track length              14.2%            4.0%
M7      tracks                    12.0%            6.6%
======= ========================= ================ ================

Static drop of the final grid on the placed database. ``report_power`` at TT
with default activity gave 101.7 mW (13.5 mW of it the SRAMs' own Liberty
power). The macro powers of the requirements were added to each SRAM by
``set_pdnsim_inst_power``, for 112.9 mW in all. M8 and M9 got 0.01 kohm/um
(0.4 ohm a square) by ``set_layer_rc``, as the sign-off check takes them, and
``analyze_power_grid -source_type FULL`` fed each net over its M9 block pins.

============================= ========== ========== ==========
Supply                        Net        Worst (mV) Worst (%)
============================= ========== ========== ==========
0.7 V, as sign-off            VDD        12.0       1.72
0.7 V, as sign-off            VSS        7.1        1.01
0.63 V, same power            VDD        13.3       2.12
0.63 V, same power            VSS        7.8        1.24
============================= ========== ========== ==========

The mean drop is 0.9 mV on each net. The worst VDD point is the cluster of
clock gates west of metric bank 2, and the worst VSS point is under the two
emission tables.

Not run
-------

The grid has not been routed, so sign-off's grid, IR and DRC checks were not
run on it, and the routed database of the main build still has the earlier
grid. The drop has not been solved with the workload's activity, with a clock
tree or at SS power. The deck did not see M1, V1 or the inside of the SRAMs.
pdngen warns 69 times that an SRAM pin under the edge of a strap got no via
(PDN-0110) and 82 times that it removed such vias (PDN-0195), all at the edges
of the SRAMs.
