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
=================== ========== ======= ========= ====== ====== ======== ======== ===== =========

The records are ``place_trial.rst`` for both placement runs.
