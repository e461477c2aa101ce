Clock tree on the current netlist
=================================

These runs built the tree on the placement of this netlist (``make place`` at
commit 87dcea9, the same figures as ``place_egress``) with the supply grid on
M8 and M9. Figures are the sign-off SDC in func with placement estimates
(``build/flow/reports/cts_func.rpt``).

Run cts_store_root
------------------

The first run kept all eight clock gates 15 um from the ``clk_core`` port and
added the SRAM clock delay step. Setup repair after the tree started from a
miss of 494 ps at the enable of the store gate and took 20 minutes::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -494.186 | -12918.1 | -19721.8 | 1040 | u_store_gate/u_cell/ENA

It ended at -13.7 ps on the same pin. The enable is decoded from the
traceback position through the survivor store's request logic, launched at
474 ps, while the gate at the root is clocked at 113 ps::

    473.8  473.8   clock network delay (propagated)
           u_traceback/position[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    ...
           1160.8 ^ u_store_gate/u_cell/ENA (ICGx1_ASAP7_75t_L)
    112.8 1223.8   clock network delay (propagated)
           -13.7   slack (VIOLATED)

The route_first database, on the earlier netlist, had the same path as its
worst (-23.1 ps), which its report did not print.

The delay step took the store banks from 345 to 380 ps up to 430 to 442 ps,
against a register mean of 477 ps, with one to four BUFx4 cells each. After
setup repair the report read 360 to 445 ps at the SRAMs again. The cause was
not found: the delay buffers, the store gate and the buffers of the store
tree kept their cells and places.

Run cts_store_sinks
-------------------

The store gate was then placed at the centroid of its sinks (194, 70.5 um)
before the tree was built, to clock it later. Its clock still arrived at
113 ps, because the root tree balances every gate to the same latency
wherever it stands. The run was stopped during setup repair.

Run cts_store_delay
-------------------

The store gate stands near the root again, and after the tree its clock pin
gets BUFx4 cells until it is 60 ps later. Three were needed::

    cts: u_store_gate/u_cell/CLK clock 128.1 -> 208.5 ps at SS, 3 buffers

The store banks then arrived at 428 to 489 ps against a register mean of
476 ps, so the SRAM step added nothing. Setup repair took 13 minutes instead
of 20. The enable path still started from a large miss and ended just short,
with the flow SDC::

       0* | 0 |    0 |   0 |  0 |   0 | +0.0% | -420.347 | -11556.0 | -18722.2 | 998 | u_store_gate/u_cell/ENA
    final | 9 | 1412 | 285 | 15 | 154 | +0.1% |   -5.770 |     -5.8 |     -5.8 |   1 | u_store_gate/u_cell/ENA

The placement stage times the clocks as ideal, so there the enable had a
whole cycle and its logic was never sped up. A clock latency on the gates'
clock pins during placement would show the miss there; it was not tried. The survivor banks are now clocked with the
registers, so their inputs took most of the 2,056 hold buffers (1,153 in
``cts_macro_trees``)::

    0 | 0 | 0 | 0 | +0.0% | -72.315 | -11615.875 | u_survivor_store/g_bank[1].u_sram/u_macro/wd_in[42]

The worst path is now the P3 penalty into the loop (-9.4 ps). A P3 bit fans
out through three levels of buffers to its states, about 200 ps, and the
capture is derated by 5% of a 460 ps latency::

    470.3  470.3   clock network delay (propagated)
           u_acs_array/label_penalty[27]$_SDFFE_PN0P_/CLK
    ...
    409.5 1520.5   clock network delay (propagated)
           u_acs_array/g_state[2].u_unit/metric[9]$_DFF_P_
            -9.4   slack (VIOLATED)

The build continued to global routing from this tree.

Run place_gate_latency
----------------------

To let placement repair see the enable paths as the tree will clock them, a
scratch copy of the build gave the flow SDC, before the tree only, a clock
latency of -360 ps on each gate's clock pin and 0 on its gated output, so
that the gated registers keep the ideal clock. On the placed database this
timed the store gate's enable at -352.6 ps and left the other paths as they
were. Placement repair then started from -727.6 ps at the traceback gate's
enable and ended far worse than without the latency::

    0*    |  0 |    0 |   0 | 0 |   0 | +0.0% | -727.556 | -74684.5 | -297515.0 | 1628 | u_traceback_gate/u_cell/ENA
    final | 11 | 3222 | 344 | 9 | 172 | +0.2% |  -57.895 |  -7667.7 |  -33208.3 |  839 | u_acs_array/g_state\[57\].u_unit/metric\[4\]$_DFF_P_/D

With the sign-off SDC the placement read -68.7 ps, TNS -33,511 ps, against
-12.4 ps and -303.7 ps without it. The run was stopped there and the change
was not kept.

Run cts_balance_levels
----------------------

The same database was given to ``clock_tree_synthesis`` with
``-balance_levels -sink_clustering_max_diameter 30`` in a scratch copy, to
bring the loop registers closer together. It made them spread further.

Loop leaf trims
---------------

Two trims of the leaf buffers of the loop registers were tried on the
database of cts_store_root, outside the flow. A BUFx2 in front of each leaf
more than 14 ps early added about 40 ps and overshot: the skew went from 37.4
to 33.2 ps, with the latest register at 495 ps instead of 478 ps. Making such
leaves one size smaller in each round went from 37.4 to 50.6, 45.8 and
47.2 ps, since a smaller leaf slows by more than the gap on a loaded net.
Neither was kept.

================================= =============== ================== =================
Figure                            cts_store_root  cts_balance_levels cts_store_delay
================================= =============== ================== =================
Setup WNS, func SS (ps)           -13.7           -19.6              -9.4
Setup TNS, func SS (ps)           -73.8           -278.9             -54.1
Hold WNS, func SS / FF (ps)       +18.7 / +9.0    +16.7 / +6.9       +17.7 / +6.6
ACS loop skew, SS / FF (ps)       37.4 / 20.6     33.3 / 23.0        37.4 / 20.6
Register arrival, SS (ps)         360 to 503      360 to 504         418 to 503
Cells                             122,469         121,911            123,468
Standard-cell area (um2)          14,429          14,333             14,501
SLVT share                        2.3%            1.7%               2.1%
================================= =============== ================== =================

By group, cts_store_delay had the loop at +47.2 ps, partial sum to candidate
+0.5 ps, P3 penalty to candidate -9.4 ps, into the SRAMs +87.1 ps (+2.2 ps
in cts_store_root), out of them +404.9 ps and ``rst_n`` to ``call_valid``
-2.6 ps. The register spread ("Register arrival") counts SRAM pins too. One
loop register, ``g_state[31]`` bit 1, stands apart at (79, 95) um on a leaf
of its own and arrives 10 ps before the next, which alone is 9 ps of the
loop skew.
