r17: release 1.0.1
==================

Release 1.0.1 is r14's layout with the hand-off views of run r16. This run
built both from a clean checkout of commit 93f2953 in an empty build
folder, then ran the sign-off with ``--release``, every own check and the
damaged-view cases of the views.

Layout
------

``make gds`` took 38 min 54 s, and ``make layout_digest`` printed:

::

  c2b19df7c6e6a28d00c1d53a76870eead567ac710fccfc5deacf191d187e0473  spfi_port.final.def
  8afa785c99647c9cb19a9d5e04fb00ab45bb7556716c8bd06f4a2ae5ee6c9036  spfi_port.final.odb
  6cd2408c78fe3e85e74f0f884015db46d63c36a78521333af180975751e22e25  build/flow/final/spfi_port.gds  (8093786 records, dates left out)

The DEF and the database are r14's (the database's checksum is the one in
r14's sign-off report), and the GDS digest is that of r14's GDS (run r16).
The ECO's extraction, now written by the procedure that the views share,
gave the same SPEF files as r16's apart from their date line.

Sign-off
--------

``signoff run signoff/spfi_port.toml --release -j 6`` on the clone, in
14 min 39 s:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS spfi_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone lies outside the workspace, so the lock check had nothing to
compare. The same command on a worktree of commit 93f2953 inside the
workspace, on the same layout, printed ``SIGNOFF PASS spfi_port: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, the lock check passing.
``signoff/pending`` is empty. The figures are r14's: setup slack 0.22611
ns, hold slack 0.054056 ns, 167.86 mW, die 3,537,539 um2.

Picture and report lines
------------------------

The layout is r14's, so its picture is ``runs/img/r14_final.png``. Lines
from r17's own reports:

::

  global route (flow/grt/grt.log)
  Total          1686122        417769           24.78%             0 /  0 /  0
  sign-off report.json
  setup_slack_ns 0.226112  hold_slack_ns 0.054056  power_mw 167.86  drc_violations 0  router_violations 0
  drop (ir/*.log)
  VDD_CORE  Worstcase IR drop: 7.36e-03 V  Percentage drop  : 0.61 %
  VDD_LINK  Worstcase IR drop: 1.46e-03 V  Percentage drop  : 0.12 %
  VSS       Worstcase IR drop: 9.00e-03 V  ir_drop_pct 0.75

Every mode and corner
---------------------

Setup and hold WNS in ns, from r17's files. "Sign-off" is the
``--release`` run's report, "flat" the block timed with the views'
netlist, SPEF and SDC (``check_views_timing``, limit 10 ps). "Ports, block"
is the worst slack over the port groups with a budget in the block timed
flat with its derates, and "ports, model" the same through the timing
model in its wrapper (``check_views_liberty``, each group within 20 ps).
The port columns leave out the registers inside, so they differ from the
first two. The shift mode's ports are timed at the 40 ns shift clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, flat
     - Setup, ports, block
     - Setup, ports, model
     - Hold, sign-off
     - Hold, flat
     - Hold, ports, block
     - Hold, ports, model
   * - func
     - slow
     - 0.2261
     - 0.2261
     - 0.4535
     - 0.4535
     - 0.0832
     - 0.0832
     - 0.2953
     - 0.2953
   * - func
     - typ
     - 1.8293
     - 1.8293
     - 1.8391
     - 1.8391
     - 0.0847
     - 0.0847
     - 0.1571
     - 0.1571
   * - func
     - fast
     - 2.6041
     - 2.6041
     - 2.6096
     - 2.6096
     - 0.0541
     - 0.0541
     - 0.0690
     - 0.0690
   * - linkoff
     - slow
     - 0.2888
     - 0.2888
     - 0.4551
     - 0.4551
     - 0.0832
     - 0.0832
     - 0.2939
     - 0.2939
   * - linkoff
     - typ
     - 1.8278
     - 1.8278
     - 1.8377
     - 1.8377
     - 0.0847
     - 0.0847
     - 0.1584
     - 0.1584
   * - linkoff
     - fast
     - 2.5988
     - 2.5988
     - 2.6044
     - 2.6044
     - 0.0541
     - 0.0541
     - 0.0737
     - 0.0737
   * - shift
     - slow
     - 5.2241
     - 5.2241
     - 25.7825
     - 25.7864
     - 0.0832
     - 0.0832
     - 0.2953
     - 0.2953
   * - shift
     - typ
     - 6.1497
     - 6.1497
     - 27.4278
     - 27.4307
     - 0.0847
     - 0.0847
     - 0.1571
     - 0.1571
   * - shift
     - fast
     - 6.6866
     - 6.6866
     - 28.3310
     - 28.3335
     - 0.0541
     - 0.0541
     - 0.0690
     - 0.0690

Views and own checks
--------------------

``make views`` wrote the 37 views in 537 s. ``make own_checks`` passed
every own check with r14's figures (clock insertion 2.050 ns, skew 0.448
ns, slew 0.182 ns, utilization 51.99%, 8 chains with 6,820 flip-flops,
MBIST 2,581 cycles, 8 MBIST fault cases, isolation, reset, receive
latency), and the six view read-backs among them:

::

  PASS views_present 37 views, 267 MB
  PASS views_liberty 9 models with their early models, 216 group slacks within 0.020 ns of the block timed with its derates (worst 0.0040 ns), supplies of 424 pins as in spfi_port.pwr.v, 237 s
  PASS views_lef 424 signal pins on their planned edges and layers, 16 supply pins on TopMetal1 at the taps, obstructions up to TopMetal1, nothing above, 2548 antenna figures on 403 pins as recomputed from the final DEF, 21 unconnected pins without
  PASS views_netlists both netlists link with no unresolved cell and hold every instance with devices, 34 s
  PASS views_upf 8895 cells on VDD_LINK, all in PD_LINK and none else; 351 clamps on VDD_CORE
  PASS views_timing 18 slacks within 0.01 ns of the sign-off, 131 s

``make check_views_fails`` caught all ten damaged views.
