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
split between layers compares. Timing was not measured on this database: the
extracted figures belong to the final stage, which fills the rows and writes
the SPEF. The router's checker was not run again afresh, nor KLayout's deck.
