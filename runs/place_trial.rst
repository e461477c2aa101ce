Trial placement
===============

Two placements of the full design, both with scan flops swapped in, eight
chains stitched, placement repair, ideal clocks, the 5% derates and the 33 ps
setup uncertainty of the sign-off SDC.

First run: carry-save compare, 12-bit metrics
---------------------------------------------

The ACS unit compared candidates by reducing the four terms of
``c(a) - c(b)`` in carry-save form, and synthesis kept each unit as its own
module. Synthesis gave 168,689 cells, of which the ACS array took about
112,000 (1,749 cells and 200 um2 a unit in the speed-mapped netlist). That is
above the specification's planned 96,000 cells and would have needed a die of
about 285 x 178 um at 48% utilization. Placed timing met the loop with
61.8 ps to spare::

    setup WNS -67.7 ps, TNS -81.7 ps
    hold WNS 24.3 ps, TNS 0.0 ps

The unit benches of the array showed that a carry-select compare (the metric
difference of the upper bits, corrected by the low-byte carries) came out at
66,100 cells and 6,997 um2 for the array, against 90,300 cells and 9,320 um2
for the carry-save form, with the loop at 695 ps on ideal wires. The array
took that form, the metrics went to 11 bits (the narrower accepted width,
which the candidate spread of 1,020 still fits), and synthesis moved to ABC's
area script, which on this block was both smaller and faster than the speed
script.

Second run: carry-select compare, 11-bit metrics
------------------------------------------------

Synthesis gave 121,913 cells (5,348 of them buffers) and 13,314 um2 of
standard cells. The die is 269.838 x 169.560 um (core 267.678 x 167.400 um),
48% utilization at the floorplan and 50.4% after placement. Global routing
in estimation mode found no overflow (19.3% usage; M2 38.4%, M3 31.3%, M4
22.0%).

======================================= ========== ===========
Path group, func SS                     Slack (ps) Endpoints
======================================= ========== ===========
ACS loop (metric to metric)             +63.9
Partial sum to candidate                +4.7
P3 penalty to candidate                 -23.0      107 failing
From the SRAMs                          +406.1
To the SRAMs                            +15.3
Ports (``rst_n`` to ``call_valid``)     +21.2
======================================= ========== ===========

The worst path starts at a P3 penalty register in the configuration unit at
the west edge and crosses the die to the ACS array before the loop's own work
begins::

    u_config/penalty[4][83]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_SL)   69.6
    u_config/_05449_/Y (INVx8_ASAP7_75t_R)                   fanout 17  102.5
    load_slew1280/Y (BUFx16f_ASAP7_75t_R)                    fanout 12  155.6
    load_slew1278/Y (BUFx16f_ASAP7_75t_R)                     fanout 7  226.4
    u_acs_array/wire1277/Y (BUFx16f_ASAP7_75t_SL)            fanout 25  289.5
    ...
    u_acs_array/g_state[37].u_unit/metric[9]$_DFF_P_/D                1071.9
    data required time                                                 1048.9

The fix is in the RTL: P3 is held inside the ACS array, behind its clock
gate, so that its registers are placed among the units. Hold at FF misses by
11.3 ps at the metric banks' write-data inputs (27 endpoints); hold is
repaired after the clock tree, so the placement run does not repair it.

Third run: P3 in the ACS array
------------------------------

With P3 held in the ACS array (commit a33add0), the P3 group got worse, not
better: -31.9 ps, TNS -5,561 ps. The register now sits among the units, but
each P3 bit still feeds the 16 units of one label, and those are spread over
the whole array, so the net spans it wherever the register stands::

    u_acs_array/label_penalty[20]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   79.5
    u_acs_array/_0646_/Y (INVx6_ASAP7_75t_R)                 fanout 7  115.9
    u_acs_array/wire3510/Y (BUFx16f_ASAP7_75t_R)            fanout 12  194.2
    u_acs_array/load_slew3509/Y (BUFx16f_ASAP7_75t_R)       fanout 19  293.9

The run also showed ``call_ready`` reaching the egress data registers through
their load enable (fanout 31) at -17.6 ps.

Fourth run: ``call_ready`` as the last select
---------------------------------------------

The egress now forms both next words ahead of ``call_ready``, which only
selects between them (commit 9ccd7c9). Synthesis gave 120,730 cells and
13,181 um2, on a die of 269.028 x 169.020 um.

======================================= ============== ============
Path group, func SS, slack (ps)         place_p3_array place_egress
======================================= ============== ============
ACS loop (metric to metric)             +31.3          +71.1
Partial sum to candidate                -17.9          +0.6
P3 penalty to candidate                 -31.9          -12.4
Into registers from inputs              -17.6          +1.0
To outputs                              +13.2          +5.4
======================================= ============== ============

Setup WNS is -12.4 ps and TNS -303.7 ps, hold at FF -11.5 ps before hold
repair, no global-route overflow, and SLVT 1.1% of the cells. Placement
varies from run to run by some 30 ps on these paths, so the P3 group is
judged again after the clock tree, where repair works with real clocks.

Only the second and later runs meet the placement target of the trial netlist, a worst
setup slack no worse than -56 ps. Neither run has a clock tree,
so skew, clock slew and the port budgets against real latency are not
measured here.
