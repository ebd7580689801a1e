r11: scan output gates, failed
==============================

Run r10 with an AND of each ``scan_out`` and ``scan_en`` placed at its pin
(commit a2a37e5), so that no ``scan_out`` is unknown after reset whatever
flop a chain ends on. Flow to GDS as in r10: placement -0.074 ns, clock
tree -0.014 ns, global route -1.952 ns before repair and +0.004 ns after,
routed and extracted -0.185 ns, first ECO 68 cells, second ECO nothing to
repair (setup +0.231 ns, hold +0.034 ns on the first round's wires).

.. image:: img/r11_place.png
   :width: 500

The whole sign-off on a clean checkout of 803316b failed::

    FAIL  structure    fail loop: 2 combinational loops not listed under [[allow]]
                       what = "loop": (scan_out_gate_6), (scan_out_gate_7)
                       fail drivers: 2 nets with drivers that can fight: scan_out[6], scan_out[7]
    FAIL  equiv        fail loops: only in the final netlist: the loop through scan_out[6], ...
    FAIL  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between:
                       scan_out[0], ...
    PASS  slack        63 of 63 items passed

The own checks agreed: ``check_x_after_reset`` passed, but
``check_scan_shift`` saw ``scan_out`` unknown on chains 6 and 7 and the
isolation bench did not elaborate on the nets named ``scan_out[6]`` and
``scan_out[7]``.

Cause: a link chain leaves through a clamp whose output net is named after
the port (``scan_out[6]``). The gate took that net as its input and the
port moved to a new net, but the netlist writer, finding an internal net
with the port's name, joined the two again, which closed a loop through
the gate and put two drivers on the port. The gates also drove the pins
directly: ``buffer_ports`` passes over outputs that case analysis holds
constant.

Decision: the gates were taken out of the committed flow again (commit
707d09e), which returns to r10's flow and layout. The fix renames a chain
net that carries the port's name and puts a buffer after each gate; run
r12 tries it.
