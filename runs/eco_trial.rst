Timing ECO on a routed database
===============================

Run ``eco_trial`` tried the ECO stage (``flow/extract.tcl`` then
``flow/eco.tcl``) on the routed database of ``route_first``, the earlier
netlist, in a scratch copy of the build on 8 threads. The stage extracts the
routed wires in a session of its own, since extraction drops the router's
patches, then repairs setup and hold on the extracted parasitics of both
corners, legalizes only the new and changed cells, takes up the wires of
every net on them, and routes those nets again.

The repair started from the same figures as the final report of
``route_first`` and met hold with 8 buffers::

    eco: routed ss setup WNS -23.1 TNS -155.2, hold WNS 11.1 TNS 0.0 ps
    eco: routed ff setup WNS 134.6 TNS 0.0, hold WNS 0.4 TNS 0.0 ps
    0*    | 0 | 0 | 0 | 0 | 0 | +0.0% | -23.059 | -44.4 | -155.2 | 18 | u_store_gate/u_cell/ENA
    final | 0 | 6 | 0 | 0 | 1 | +0.0% |  -1.435 |  -1.4 |   -1.4 |  1 | u_store_gate/u_cell/ENA
    [INFO RSZ-0032] Inserted 8 hold buffers.

Setup was left at -1.4 ps on the store gate's enable, estimated with the
parasitics of the wires before the change. Only 33 nets had to be routed
again, but the detailed router worked over the whole block. It took 42
minutes, held 38 GB at its peak, and left two markers::

    [INFO DRT-0199]   Number of violations = 194.
    [INFO DRT-0199]   Number of violations = 124.
    [INFO DRT-0199]   Number of violations = 125.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 2.
    eco: 33 nets routed again, 2 violations left

Both are M1 spacing between ``u_traceback/_02762_`` and the flop
``u_traceback/info_length[1][4]``, which sits next to a resized cell. The ECO
therefore costs about as much as a detailed route of the block, and does not
route clean without another round on the nets at the markers. Timing is
better closed before detailed routing, and the stage is kept for the last few
picoseconds. The database after the ECO was not extracted and timed again,
and was not used further.
