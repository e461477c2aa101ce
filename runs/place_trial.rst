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

Only the second run meets the placement target of the trial netlist, a worst
setup slack no worse than -56 ps. Neither run has a clock tree,
so skew, clock slew and the port budgets against real latency are not
measured here.
