Promotion checks and the review's S3 case
=========================================

The design review's case S3 asks that a tile never promote a bank with a
header that is not its own group's. Its tile assertions covered a header for
the bank during the promotion's walk, but the review table still listed the
case of a header that arrives while the bank's promotion is pending, before
the request, as planned.

A standalone testbench of the promotion unit (``tests/promote_checks/``,
``make promote-checks-selftest``) now models the window banks from the plan
and checks every FP32 result against its own group's scales. Four groups with
the other bank's header arriving during each walk pass. Each of five broken
sequences must stop on its own assertion, and the first run showed one gap:
a header for the bank in its request cycle stopped nothing, and the walk then
took that header's scales.

The unit already records, for each bank, that a header has arrived and waits
for its promotion (``header_ready``). A new assertion stops the simulation
when a header for a bank arrives while that flag is set, which covers the
request cycle and the whole pending window before it. Synthesis drops
assertions, so the logic is unchanged.

==========================================  ==========  ==========
run                                         before      after
==========================================  ==========  ==========
promotion self-test, cases as expected      5 of 6      6 of 6
tile bench runs                             3 of 3      3 of 3
engine bench runs                           15 of 15    15 of 15
==========================================  ==========  ==========

The bench figures come from ``--only design,bench`` runs of the sign-off
command on commit 12896f7's RTL. A header for the bank between the group's
last answer and the request is not driven by the self-test, whose cases come
in at the unit's ports; it sets the same flag, so the same assertion covers
it.
