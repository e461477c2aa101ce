Clock tree and SRAM clocks
==========================

Both runs built the tree on the placement of run ``place_select_w11``
(commit a447696, before P3 moved into the ACS array), with the eight clock
gates moved to 15 um from the ``clk_core`` port on the line to the centroid
of their sinks, clock wires estimated on M5, and setup and hold repaired at
SS and FF after the SDC was read again with the tree built. Figures are the
sign-off SDC in func with placement estimates (``make cts``, report
``build/flow/reports/cts_func.rpt``).

Tree builder stop
-----------------

The first two attempts stopped inside ``clock_tree_synthesis`` before any
figure was written::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.
    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L.

The second came after the RVT and SLVT inverters were barred, so the lookup
fails for every dummy load cell, although each master is in the database. The
tree is now built with ``-dont_use_dummy_load``.

Run cts_tables_on_leaf
----------------------

The two emission tables were taken off ``branch_clk`` before the tree was
built and hung afterwards on the nearest leaf net of the branch register
tree. That leaf was far from them, because the tables stand at the die's west
corners and the 34 branch flops near x = 54 um::

    cts: u_ipd_table/u_macro clk on clknet_2_1__leaf_branch_clk, 77.0 um from its driver
    cts: u_wa_table/u_macro clk on clknet_2_0__leaf_branch_clk, 152.1 um from its driver

The tables were then clocked at 593 and 607 ps at SS, against a register
mean of 448 ps, and hold repair started from a miss at a table input::

    0 |  0 |    0 | 0 | +0.0% | -134.259 | -16553.777 | u_ipd_table/u_macro/wd_in[29]
    [INFO RSZ-0032] Inserted 1912 hold buffers.

Run cts_macro_trees
-------------------

Every SRAM now stays on the macro tree that the tree builder gives it. The
tables arrive at 450 ps or less, and the five store banks 333 to 394 ps at
SS, ahead of the registers, which leaves their inputs room for the 50 ps hold
of the fakeram Liberty. Hold repair started from a scan path instead, with
40% fewer buffers::

    0 |  0 |    0 | 0 | +0.0% | -72.643 | -7504.978 | u_ingress/saved_two_back_color[48][1]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 1153 hold buffers.

======================================= ================== ================
Figure                                  cts_tables_on_leaf cts_macro_trees
======================================= ================== ================
Setup WNS, func SS (ps)                 -37.1              -39.2
Setup TNS, func SS (ps)                 -4,966.6           -5,095.2
Hold WNS, func SS / FF (ps)             +14.8 / +1.5       +11.8 / +7.2
Hold WNS, shift SS / FF (ps)            +14.8 / +7.2       +11.8 / +7.2
Worst hold before repair (ps)           -134.3             -72.6
Hold buffers                            1,912              1,153
SRAM clock arrival, SS (ps)             333 to 607         333 to 450
Register arrival spread, SS (ps)        404 to 493         404 to 493
ACS loop registers, skew SS / FF (ps)   30.6 / 21.3        30.6 / 21.3
Cells, standard-cell area (um2)         124,019, 14,551    123,313, 14,503
======================================= ================== ================

The worst setup path in both runs is the P3 penalty path from the
configuration unit into the loop (-39.2 ps), which the RTL of commit 4b4fde3
removes. Its clock was launched at 437 ps and captured at 385 ps, because
the configuration and ACS subtrees part at the root and the 5% derates act on
the whole of both. Paths inside the ACS subtree share its trunk: the loop
itself has +75.4 ps, partial sum to candidate +6.1 ps, into the SRAMs
+32.5 ps, out of them +414.5 ps and the ports +22.6 ps.

The loop's registers spread by 30.6 ps at SS, above the plan's 20 ps skew
budget, while the loop still meets timing. The always-on flops are padded to
493 ps by the 39 delay buffers of the latency balancing, 45 ps above the
register mean. Clock-pin slew at the typical corner was not measured, since
the flow reads only SS and FF.
