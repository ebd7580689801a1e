r13: March C-, settling chain ends, and the trunk in the ECO
============================================================

The RTL of commit adecde0 (memory test rewritten as March C-, review row
P4) and the flow of commit 9dc7f09: each scan chain now ends on a flop
that settles after reset (its data and clock-gate enable reach, through
logic, only ports, ties and flops that settle in turn), in place of r10's
last flop with a reset.

.. image:: img/r13_place.png
   :width: 500

Chain ends, from ``scan_chains.txt`` of the placement stage: the five core
chains end on ``u_core_rst_sync.stage2`` and four packet event registers of
``u_counters``, the ``apb_clk`` chain on ``u_apb.u_apb_rst_sync.stage2``,
and the two link chains (where no flop settles by this rule) on a reset
flop of the lane output queue with no macro data in its cone.
``check_x_after_reset`` passed on the placed netlist::

    PASS check_x_after_reset 38 of 39 control bits unknown at the start, all known in
         220 core_clk cycles from reset assertion and 200 after release; RTL too

Where the registers of each unit landed (median and 10th to 90th
percentile in um, written by ``make picture``)::

    unit              cells  x median        x 10-90%  y median        y 10-90%
    rx_write            176       752     324-1176          248     206-584
    rx_map             1024      1300    1131-1454          667     448-860
    tx_capture          163       567     318-842          1828    1465-1869
    tx_map             1536      1189     939-1482         1125     920-1412
    tx_scheduler        159       520     349-844          1227    1015-1469

Stage figures (slow corner, setup WNS): placement -0.061 ns, clock tree
+0.004 ns, global route -2.382 ns before repair and -0.001 ns after,
routed and extracted -0.190 ns (hold -0.028 ns).

The ECO failed the clock tree twice:

.. list-table::
   :header-rows: 1

   * - ECO round 1
     - Trunk nets
     - Setup / hold on its wires
     - Worst clock slew
   * - before (routed)
     - as routed
     - -0.190 / -0.028 ns
     - 0.267 ns at the far north-west channel branch
   * - flow of r10
     - all laid again
     - -0.002 / +0.024 ns
     - 0.488 ns, same pin (hub net 0.27 -> 0.33 pF)
   * - trunk kept
     - left in place
     - -0.110 / -0.017 ns
     - 0.516 ns; 12 trunk nets with no extracted wire

With the trunk laid again, the north hub's net, which feeds the four
channel branches and the macro branch of its half over about 3 mm of wire,
grew by a fifth and the slew at its far branch went over the 0.40 ns limit
(r12 failed the same way). Left in place, the router broke the trunk's
nets open, as it had in r07 (``clock net driven by clock_root/X has no
extracted parasitics``). The second round and the sign-off were not run on
either.

Decision: the ECO goes back to laying the trunk again whole, and the
clock tree stage gives the far channel of each half a relay buffer of the
trunk's kind in the corridor, on a trunk net of its own, so that each
hub's net carries only the near channel and the macro branch (run r14).
