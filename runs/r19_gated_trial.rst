r19 and r20: first layouts with clock gates
============================================

Run r19 took the RTL of commit 23dd6d5 (101 clock gates, 4,601 gated
flip-flops) through synthesis, placement, the clock tree and global route
in a scratch build, with the flow of commit b201465's parent. Run r20 was a
whole ``make gds`` of commit b201465, the same RTL with the global-route
repair's slew margin raised to 50%. r20 was stopped in detailed routing,
once r19 had shown the clock fault below.

Clock tree
----------

The clock tree stage put each zone's gates on a gated branch, and the
branch means after padding lay between 2.468 and 2.562 ns (r19,
``cts/balance.txt``), the macros at 2.255 and 2.264 ns. But a gate's group
need not lie in one zone. After global route the latest clock pin was far
behind the rest::

   0.80         network latency u_regs.err_reg[4]$_DFF_PN0_/CLK     (fast corner)
           3.19 network latency u_mbist.tx_capture[67]$_DFF_P_/CLK

The 160 transmit MBIST captures stood beside the macro pins of three
channel sides and had one gate, five tree levels deep, on the gated branch
of channel 1418 west, next to the 11-flop ``ERR`` gate two levels deep.
Branch padding cannot even out gates of one branch, so ``ERR`` was padded
with the branch and the captures stayed late, over the 3.0 ns insertion
limit. The design review of the change (row G3) had predicted this from
r14's placement.

Fix: the MBIST captures now have one gate per macro (12 in place of 2), and
balancing first pads every gate of a gated branch, in front of its clock
pin, to the branch's latest gate (commit c6c88ce). On r19's placement the
clock tree stage then padded the ``ERR`` gate by 6 stages and the receive
map gates by one, with setup at +0.005 ns and hold at +0.051 ns.

Timing at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r19
     - r20
   * - Setup WNS after the clock tree (ns)
     - -0.000
     - -0.170
     - -0.170
   * - Setup WNS before repair at global route (ns)
     - -1.979
     - -2.544
     - -2.580
   * - Setup WNS after global route (ns)
     - +0.011
     - -0.097
     - -0.380
   * - Setup TNS after global route (ns)
     - 0.000
     - -0.097
     - -1.466
   * - Hold WNS after global route (ns)
     - +0.050
     - +0.050
     - -0.012
   * - Global route overflow
     - 0
     - 0
     - 0

r19's one miss was the enable of a counter's gate
(``u_counters.g_vc[0].u_rx_gate``), timed at the gate's clock pin 0.88 ns
ahead of its launching flop, through a long net from the bridge. r20's
worst path ran through a placement buffer (``sg13g2_buf_1``) driving
0.366 pF at 2.30 ns of slew after the repair, so the tighter slew margin
alone did not remove the weak drivers on long nets. The margin stays in the
flow, and r21 is judged with it.
