r16: hand-off views true to the sign-off, on r14's layout
=========================================================

Release 1.0's views did not show the chip top the block that was signed
off: the SPEF was scaled differently from the sign-off's corners, the
netlists left out the antenna diodes that the SPEF names, the timing models
carried no derates and no supply pins, the abstract had no antenna figures,
and the shift mode had no model. This run rebuilt the layout from a clean
checkout with every stage's thread count set in one place, and wrote and
read back the new views on it.

Layout
------

``make gds`` on a clean checkout of commit f2a2832, in an empty build
folder, took 38 min 8 s. Each stage's log names the count that ran: 4
threads for floorplan, scan, grid and placement, 8 for the clock tree,
global and detailed routing, both ECO rounds with their extraction, and
finishing. Release 1.0's flow started the clock tree and global route with
8 threads and then set 4 in the script; both counts give the same layout.

.. list-table::
   :header-rows: 1

   * - File
     - r14 (release 1.0)
     - r16
   * - final DEF, SHA-256
     - ``c2b19df7...0473``
     - ``c2b19df7...0473``
   * - final database, SHA-256
     - ``8afa785c...9036``
     - ``8afa785c...9036``
   * - GDS, SHA-256
     - ``d1448a01...143b``
     - ``f1bf7c65...fe95``
   * - GDS without header dates (``make layout_digest``)
     - ``6cd2408c...2e25``
     - ``6cd2408c...2e25``

The two GDS files differ in 1,932 bytes, all in the dates of the BGNLIB and
BGNSTR records, which KLayout stamps with the time of writing. The digest
leaves those dates out and reads every other record; with one byte of one
polygon changed it gave another value (``4a414926...2fef``). The place,
clock tree, global route, route and ECO databases equal those of the
earlier build that holds r14's final database.

Derates in the timing models
----------------------------

``make views_derate_probe`` writes the functional model at the slow corner
three times from one session, each after another set of derates:

::

  derates 0.95/1.05: m_axis_tready setup slack 0.4371 ns, model model_1.05.lib
  derates 1.00/1.00: m_axis_tready setup slack 0.7724 ns, model model_1.0.lib
  derates 0.50/1.50: m_axis_tready setup slack -2.5805 ns, model model_1.5.lib
  model_1.05.lib and model_1.0.lib are identical
  model_1.05.lib and model_1.5.lib are identical

The slack follows the derates and the three models are byte for byte the
same, so OpenSTA's ``write_timing_model`` does not apply the session's
derates. A Liberty ``ocv_derate`` group on a test cell was read but not
applied either. ``flow/views.tcl`` therefore annotates every cell and net
arc of the timing graph with its derated delay (the minimum times 0.95, the
maximum times 1.05, 544,152 arcs), sets the derates to 1.0, checks that the
worst setup and hold slack are unchanged (0.2267 and 0.0832 ns at func
slow), and writes the model. An SDF round trip was tried first and lost the
delays of conditional arcs. The outputs are timed without their 20 fF load
while the delays are annotated, since the model writer adds the load's
delay from the driving cell's table. An early model with the early delays
comes beside each model, since a Liberty arc holds one delay table.

Views against the sign-off
--------------------------

The sign-off figures are its ``report.json`` on r14. "Flat" is the block
timed with the views' netlist, SPEF and SDC of that mode and corner
(``check_views_timing``). "Model" is the largest difference, over the
port groups with a budget, between a group's slack through the model and
the block timed flat with its derates (``check_views_liberty``; 13 groups
in ``func`` and ``shift``, 10 in ``linkoff``, where the lane groups are
unconstrained). All figures in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, flat
     - Hold, sign-off
     - Hold, flat
     - Model, setup
     - Model, hold
   * - func
     - slow
     - 0.2261
     - 0.2261
     - 0.0832
     - 0.0832
     - +0.0040
     - +0.0020
   * - func
     - typ
     - 1.8293
     - 1.8293
     - 0.0847
     - 0.0847
     - +0.0030
     - +0.0012
   * - func
     - fast
     - 2.6041
     - 2.6041
     - 0.0541
     - 0.0541
     - +0.0025
     - +0.0006
   * - linkoff
     - slow
     - 0.2888
     - 0.2888
     - 0.0832
     - 0.0832
     - +0.0037
     - +0.0020
   * - linkoff
     - typ
     - 1.8278
     - 1.8278
     - 0.0847
     - 0.0847
     - +0.0027
     - +0.0012
   * - linkoff
     - fast
     - 2.5988
     - 2.5988
     - 0.0541
     - 0.0541
     - +0.0021
     - +0.0006
   * - shift
     - slow
     - 5.2241
     - 5.2241
     - 0.0832
     - 0.0832
     - +0.0040
     - +0.0020
   * - shift
     - typ
     - 6.1497
     - 6.1497
     - 0.0847
     - 0.0847
     - +0.0030
     - +0.0012
   * - shift
     - fast
     - 6.6866
     - 6.6866
     - 0.0541
     - 0.0541
     - +0.0025
     - +0.0006

Flat timing agrees with the sign-off to 0.1 ps everywhere (limit 10 ps).
With release 1.0's views the same read-back read 0.0576 ns of setup at func
slow and 0.2103 ns at linkoff slow, 31 to 48 ps too much at typ and fast,
and 33 drivers on diode nets without parasitics. Two causes made that: the
SPEF's scaling, and the SDC read ahead of the SPEF, which made the port
budgets count from a register that the timer picked without parasitics
(0.072 ns early at slow). Through the models every group lies within 4.0 ps
of the block (limit 20 ps), the worst being ``scan_core`` outputs at
setup, where the load's share of the output delay carries no derate. In
the earlier read-back the block's ``m_axis_tready`` setup read 0.4588 ns and
the model 0.7962 ns.

The reset, power-good and power-request groups carry no budget. They are
bounded inside the block by ``set_max_delay`` without clock latency, which
a model's clock-based arcs cannot express, so their slacks through the
models are printed but not compared.

Read-backs
----------

``make check_views`` on the views of this layout (written in 496 s):

::

  PASS views_present 37 views, 267 MB
  PASS views_liberty 9 models with their early models, 216 group slacks within 0.020 ns of the block timed with its derates (worst 0.0040 ns), supplies of 424 pins as in spfi_port.pwr.v, 210 s
  PASS views_lef 424 signal pins on their planned edges and layers, 16 supply pins on TopMetal1 at the taps, obstructions up to TopMetal1, nothing above, 2548 antenna figures on 403 pins as recomputed from the final DEF, 21 unconnected pins without
  PASS views_netlists both netlists link with no unresolved cell and hold every instance with devices, 35 s
  PASS views_upf 8895 cells on VDD_LINK, all in PD_LINK and none else; 351 clamps on VDD_CORE
  PASS views_timing 18 slacks within 0.01 ns of the sign-off, 109 s

``make check_views_fails`` caught every damaged view, the five new ones
among them: the ``m_axis_tready`` setup arc put back to its underated
values (``derates``), ``lane_rx_valid[0]`` given ``VDD_CORE``
(``supply``), the antenna lines of ``lane_rx_data[0]`` removed
(``antenna_pin``) and one partial metal area changed (``antenna_value``),
an antenna diode removed from the power-aware netlist (``diode``), and the
slow SPEF given the fast corner's capacitance unit (``spef_corner``).

Other figures: the netlists hold 50,559 of the layout's 179,420 instances,
the other 128,861 being fill cells, whose subcircuits in the kit's CDL are
empty; the models put the 160 lane pins on ``VDD_LINK`` and 264 pins on
``VDD_CORE``; the largest antenna ratio of the block's own metal to gate
area at an input is 94 (``scan_in[6]``), against the kit's 200.

Not done here
-------------

- The power-aware netlist was not run through a chip-level LVS; it was
  compared with the final DEF and linked against the kit.
- No router other than OpenROAD read the abstract's antenna lines.
- The rule for an input that reaches cells of both domains (``VDD_CORE``
  wins) is not exercised, since no port of r14 does.
