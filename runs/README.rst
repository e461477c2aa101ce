Runs
====

Each row is one run of the flow that decided something. The stage is the last
one the run reached. Timing is the func mode at SS with the sign-off SDC
(setup) and at FF (hold), in ps. Area is the standard-cell area after the
stage, without the 8,179 um2 of macros. DRC counts the router's markers and is
empty before detailed routing.

=================== ========== ======= ========= ====== ====== ======== ======== ===== =========
Run                 Date       Commit  Stage     WNS    TNS    Hold WNS Overflow DRC   Area um2
=================== ========== ======= ========= ====== ====== ======== ======== ===== =========
place_csa_w12       2026-12-25 f747bb0 placement -67.7  -81.7  +24.3    0              not kept
place_select_w11    2026-12-25 a447696 placement -23.0  -874.0 -11.3    0              13,314
place_p3_array      2026-12-25 a33add0 placement -31.9  -5,561 -9.1     0              13,009
place_egress        2026-12-25 9ccd7c9 placement -12.4  -303.7 -11.5    0              13,181
pdn_m8_m9           2026-12-25 775b724 placement -23.0  -874.0          0              
cts_tables_on_leaf  2026-12-25 a447696 clock     -37.1  -4,967 +1.5                    14,551
cts_macro_trees     2026-12-25 a447696 clock     -39.2  -5,095 +7.2                    14,503
grt_layers          2026-12-25 a447696 global    -24.2  -872.8 +10.0    0
route_first         2026-12-25 a447696 final     -23.1  -155.2 +0.4     0        0     14,617
=================== ========== ======= ========= ====== ====== ======== ======== ===== =========

The records are ``place_trial.rst`` for the placement runs,
``cts_sram_clocks.rst`` for both clock tree runs, ``grt_layers.rst`` for the
global route and ``route_first.rst`` for the detailed route and the final
database, timed on its extracted SPEF. ``pdn_m8_m9.rst`` records the grid on
M8 and M9, placed on the floorplan of ``place_select_w11`` with that run's
netlist. The clock tree and routing runs start
from the placement of ``place_select_w11``, and their stage scripts were not
yet committed when they ran.
