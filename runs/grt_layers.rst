Global route layer adjustments
==============================

Run ``grt_layers`` routed the database of ``cts_macro_trees`` globally with
the layer adjustments of ``flow/route_global.tcl``, repaired slews, setup and
hold on the routed estimates, and routed the moved cells again
(``make route-global``, 43 minutes on 8 threads while other jobs shared the
machine).

Adjustments
-----------

The placement's route had kept 25% of every layer back and still put most of
the demand on M2 and M3, the layers that the cells' pins are reached from.
Tallied from its guides in 10 um tiles, the worst M2 tile (in the ACS array)
used 98% of the tracks and the worst M5 to M7 tiles a third or less. M2 now
keeps 35% back, M3 30%, M4 25% and M5 to M7 15%, which moves about 85 tracks
out of the worst M2 tile into 121 free on M4 and M6 there. The demand moved
as intended, with no overflow on any layer:

====== ================== ================== =========
Layer  Placement, 0.25    grt_layers, routed Overflow
====== ================== ================== =========
M2     387,279            339,780            0
M3     404,392            380,262            0
M4     219,441            261,999            0
M5     59,726             89,701             0
M6     51,682             67,076             0
M7     2,410              2,622              0
====== ================== ================== =========

Timing on routed estimates
--------------------------

The first estimate after routing was far below the tree stage, with the ACS
loop itself worst::

    routed ss setup WNS -157.4 TNS -57142.2, hold WNS 12.3 TNS 0.0 ps
    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -153.011 | -11212.6 | -58555.9 | 931 | u_acs_array/g_state\[6\].u_unit/metric\[8\]$_DFF_P_/D

Setup and hold repair took 33 minutes (2,686 threshold swaps, 263 upsized cells,
930 buffers, 64 clones) and left 92 endpoints, the worst of them the store
gate's enable. Hold repair then added 90 buffers::

    final | 3 | 2949 | 930 | 64 | 437 | +0.5% | -13.263 | -153.1 | -317.7 | 92 | u_store_gate/u_cell/ENA
    func ss setup WNS -24.2 TNS -872.8, hold WNS 12.8 TNS 0.0 ps
    func ff setup WNS 141.6 TNS 0.0, hold WNS 10.0 TNS 0.0 ps

=============================== =============== ==========
Func, sign-off SDC (ps)         cts_macro_trees grt_layers
=============================== =============== ==========
Setup WNS, SS                   -39.2           -24.2
Setup TNS, SS                   -5,095.2        -872.8
Hold WNS, SS                    +11.8           +12.8
Hold WNS, FF                    +7.2            +10.0
Overflow                                        0
=============================== =============== ==========

The result is within the 30 ps that the stage allows before detailed routing.
The cause of the 118 ps drop from the tree stage to the first routed estimate
was not isolated: no route with the old adjustments was timed, so it is not
known how much of it the adjustments caused. Shift mode was not timed at this
stage, and antenna repair had nothing to do, since the kit's LEF has no
antenna rules.
