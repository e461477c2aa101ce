First detailed route
====================

Run ``route_first`` routed the database of ``grt_layers`` in detail on 8
threads (``make route``), with signals on M2 to M7 as the flow settings give
them.

The first attempt stopped at once, because this OpenROAD release no longer
takes the routing layers as arguments of the router::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The flags were removed, since the settings already call
``set_routing_layers -signal M2-M7``. The second attempt took 44 minutes.
Its first two iterations took 14 and 15 minutes and held up to 36 GB::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 16767.
    [INFO DRT-0267] cpu time = 01:42:22, elapsed time = 00:14:13, memory = 32051.91 (MB), peak = 33920.54 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1613.
    [INFO DRT-0267] cpu time = 01:50:24, elapsed time = 00:15:06, memory = 32727.19 (MB), peak = 36274.80 (MB)

    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 667548 um.
    Total number of vias = 1154235.

The router left no marker, and ``check_antennas`` found no violation (the
kit's LEF has no antenna rules). No signal wire is above M7.

====== =================== ====================
Layer  grt_layers, guides  route_first, wire um
====== =================== ====================
M2     339,780             163,373
M3     380,262             224,314
M4     261,999             182,340
M5     89,701              53,932
M6     67,076              41,752
M7     2,622               1,836
====== =================== ====================

The guide column is the global router's demand in its own units, so only the
split between layers compares.

The final stage (``make final``, 84 s) filled the rows with 709,792 fillers of
all three flavors, after a first attempt stopped with ``[ERROR DPL-0050] No
fillers found for RVTN.`` on LVT fillers alone. It wrote ``6_final.odb``, the
DEF, the netlist and the SPEF, and streamed ``build/flow/final.gds`` with the
kit's KLayout technology, read from the DEF's folder. The SRAMs stay empty
cells in the GDS, since the kit has no layout for them.

Timing on the extracted SPEF, read for each corner, in func with the sign-off
SDC (``build/flow/reports/final_func.rpt``)::

    final func ss: setup WNS -23.1 ps, TNS -155.2 ps, hold WNS 11.1 ps, TNS 0.0 ps
    final func ff: setup WNS 134.6 ps, TNS 0.0 ps, hold WNS 0.4 ps, TNS 0.0 ps
    final func ss: clock acs_loop            704    414.3    424.5    437.3     23.0

=================================== ========== ===========
Func (ps)                           grt_layers route_first
=================================== ========== ===========
Setup WNS, SS                       -24.2      -23.1
Setup TNS, SS                       -872.8     -155.2
Hold WNS, SS                        +12.8      +11.1
Hold WNS, FF                        +10.0      +0.4
ACS loop, SS                                   +73.7
P3 penalty to candidate, SS                    +4.4
Into the SRAMs, SS                             -9.0
ACS loop register skew, SS / FF                23.0 / 19.1
=================================== ========== ===========

The hold margin of 10 ps used in repair was mostly spent at FF (+0.4 ps
left). The worst setup path overall was not printed by this run's report,
which listed only the worst path of each group; the report now prints it.
The router's checker was not run again afresh, nor KLayout's DRC deck or an
LVS.
