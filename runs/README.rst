Runs
====

Each row is one run of the flow that decided something. The stage is the last
one the run reached. Timing is the func mode at SS with the sign-off SDC
(setup) and at FF (hold), in ps. Area is the standard-cell area after the
stage, without the 8,179 um2 of macros. DRC counts the router's markers and is
empty before detailed routing.

=================== ========== ======= ========= ====== ======= ======== ======== ===== =========
Run                 Date       Commit  Stage     WNS    TNS     Hold WNS Overflow DRC   Area um2
=================== ========== ======= ========= ====== ======= ======== ======== ===== =========
place_csa_w12       2026-12-25 f747bb0 placement -67.7  -81.7   +24.3    0              not kept
place_select_w11    2026-12-25 a447696 placement -23.0  -874.0  -11.3    0              13,314
place_p3_array      2026-12-25 a33add0 placement -31.9  -5,561  -9.1     0              13,009
place_egress        2026-12-25 9ccd7c9 placement -12.4  -303.7  -11.5    0              13,181
pdn_m8_m9           2026-12-25 775b724 placement -23.0  -874.0           0
cts_tables_on_leaf  2026-12-25 a447696 clock     -37.1  -4,967  +1.5                    14,551
cts_macro_trees     2026-12-25 a447696 clock     -39.2  -5,095  +7.2                    14,503
grt_layers          2026-12-25 a447696 global    -24.2  -872.8  +10.0    0
route_first         2026-12-25 a447696 final     -23.1  -155.2  +0.4     0        0     14,617
cts_store_root      2026-12-25 87dcea9 clock     -13.7  -73.8   +9.0                    14,429
cts_balance_levels  2026-12-25 87dcea9 clock     -19.6  -278.9  +6.9                    14,333
place_gate_latency  2026-12-25 87dcea9 placement -68.7  -33,511 -11.5
cts_store_delay     2026-12-25 b3413e5 clock     -9.4   -54.1   +6.6                    14,501
grt_store_delay     2026-12-25 b3413e5 global    -38.6  -13,828 +10.0    0
eco_trial           2026-12-25 b3413e5 ECO       -1.4           +4.2              2
route_second        2026-12-25 b3413e5 final     -18.2  -749.5  -9.4     0        0     14,536
p3_banks            2026-12-25 b185797 final     +1.7   0.0     +0.5     0        0     14,727
cts_small_clusters  2026-12-25 b185797 clock     -27.9  -30.1   -18.5
closure             2026-12-26 27aa32d final     +10.9  0.0     +11.5    0        0     14,811
pins_north          2026-12-26 128fea8 placement -3.6   -21.9   -12.8    0
pins_east           2026-12-26 128fea8 clock     -12.7  -220.1  +13.3                   14,707
pin_plan_nw         2026-12-26 128fea8 clock     -53.1  -190.9  +13.4                   14,718
pin_plan_x90        2026-12-26 128fea8 clock     -53.1  -194.0  +13.4                   14,715
pin_plan_x110       2026-12-26 128fea8 clock     -52.4  -179.7  +13.4                   14,714
handoff             2026-12-26 d19f2ec final     +14.0  0.0     +11.7    0        0     14,762
restitch            2026-12-26 fa01cc3 global    +15.2  0.0     +9.7     0              14,640
restitch_m14        2026-12-26 fa01cc3 clock     -11.1  -139.2  +13.1                   14,601
restitch_cost       2026-12-26 0b38c0b clock     -10.5  -151.2  +10.1                   14,591
recovery            2026-12-26 8ba13a1 final     +21.8  0.0     +9.7     0        0     14,642
recovery_1000       2026-12-26 8ba13a1 final     -89.2  -56,514 +9.7     0        0     14,642
base_1ghz           2026-12-26 34fee84 clock     -113.5 -834.7  +10.1                   14,680
place_copies        2026-12-26 0677b24 placement -12.4  -19.5   -11.1
place_margin        2026-12-27 0677b24 global    -42.6  -483.5  +10.3    0
gates_1ghz          2026-12-27 65f4b18 ECO       +0.6   0.0     +12.1             0
gain_buffer         2026-12-27 65f4b18 placement -46.8
first_1ghz          2026-12-27 0677b24 global    -52.9  -1,521  +10.5    0
record_slices       2026-12-27 94efe89 global    -2.4   -17.7   +10.2    0
reserve             2026-12-27 0d0929d final     +88.8  0.0     +9.1     0        0     14,477
reserve_1000        2026-12-27 0d0929d final     -22.2  -262.4  +9.1     0        0     14,477
=================== ========== ======= ========= ====== ======= ======== ======== ===== =========

The records are ``place_trial.rst`` for the placement runs,
``cts_sram_clocks.rst`` for both clock tree runs of the earlier netlist,
``cts_store_gate.rst`` for the tree runs of the current one and the
``place_gate_latency`` trial, ``eco_trial.rst`` for the ECO on the database of
``route_first``, ``route_second.rst`` for the second routed pass,
``p3_banks.rst`` for the P3 banks, built by one ``make signoff`` from a clean
checkout with the ECO in the chain, and the ``cts_small_clusters`` trial,
``closure.rst`` for the closing run from a clean checkout, with its sign-off,
release, views and power excerpts in ``closure_excerpts.txt``, ``pin_plan.rst``
for the trials of the clock and reset pins, which ran from the work tree of
128fea8 with other pin plans, ``handoff.rst`` for the run of release 1.1,
built from a clean checkout of 128fea8 and finished by d19f2ec in the same
build folder, with excerpts in ``handoff_excerpts.txt``, ``cell_purpose.rst``
for the inserted cells of run handoff sorted by purpose, ``restitch.rst`` for
the trials of the scan stitch after the tree, which started from run
handoff's placement, ``restitch`` and ``restitch_m14`` with the work tree of
fa01cc3 and the first stitch cost, ``restitch_cost`` with the stitch of
0b38c0b, ``recovery.rst`` for the run of release 1.2, built by one
``make signoff`` from a clean checkout of 8ba13a1, ``grade_1ghz.rst`` for the
runs of the 1 GHz grade (``recovery_1000`` is run recovery's final database
timed at 1,000 ps, ``base_1ghz`` ran 34fee84 with the constraints at 1,000
ps, ``place_copies`` ran 0677b24 without the placement margin,
``gain_buffer`` ran 65f4b18 with gain buffering at placement, and
``first_1ghz`` was a clean run of 0677b24 stopped in detailed routing),
``reserve.rst`` for the clean run of the egress mend, signed off at 1,111 ps
with sign-off set there by 7d30863 (``reserve_1000`` is the same database
timed at 1,000 ps), ``grt_layers.rst`` for the
global route and ``route_first.rst`` for the detailed route and the final
database, timed on its extracted SPEF. ``pdn_m8_m9.rst`` records the grid on
M8 and M9, placed on the floorplan of ``place_select_w11`` with that run's
netlist. The clock tree and routing runs start
from the placement of ``place_select_w11``, and their stage scripts were not
yet committed when they ran.
