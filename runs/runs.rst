..
   ----------------------------------------------------------------------------
   runs.rst  Table of flow and sign-off runs
   ----------------------------------------------------------------------------

================
Melfi-SIC Runs
================

Every run that reached a stage of the flow or of sign-off is listed below,
newest last. Times are at SS (0.63 V, 100 C) in mode ``func`` unless the row
says otherwise. WNS and TNS are setup slack in ps, hold is the worst hold
slack in ps, and overflow is the global-route overflow in edges. A record of
each run that decided something stands beside this table.

Runs
====

The table is filled as runs complete.

===  ==========  ===========  =========  =====  =========  ======  ========  =====  =========  ==========================
No.  Level       Commit       Stage      WNS    TNS        Hold    Overflow  DRC    Area um2   Record
===  ==========  ===========  =========  =====  =========  ======  ========  =====  =========  ==========================
===  ==========  ===========  =========  =====  =========  ======  ========  =====  =========  ==========================
