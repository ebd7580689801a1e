r15: r14 rebuilt from a clean checkout
======================================

``make signoff NUM_CORES=8`` on a clean checkout of commit 060216e, with an
empty build folder: the flow from synthesis to GDS, then ``signoff run``
whole and every own check. It took 74 min 46 s of wall time and ended with
``SIGN-OFF PASSED``.

With the stage thread counts pinned as in r14 (4 up to placement, 8 from
the clock tree on), every stage repeated r14: the placement and clock tree
reports, the chain summary and the ECO's report are byte for byte the same,
and so is the final DEF. The GDS differs only in its header's time stamp.

The sign-off printed ``SIGNOFF PASS spfi_port: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, its record check comparing the figures
with r14's in ``runs/signoff.csv`` (18 of 18 items). All 13 own check
targets passed with r14's figures (clock insertion 2.050 ns, skew 0.448
ns, slew 0.182 ns; utilization 51.99%; MBIST 2,581 cycles; 8 chains, 6,820
flip-flops), and ``check_views`` read back the views that the run wrote.
