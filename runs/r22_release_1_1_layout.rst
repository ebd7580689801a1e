r22: the release 1.1 layout
===========================

Run r22 built commit eb0debf with ``make gds``: the gated RTL of r21, the
register file, counters and bridge held in the central band during global
placement, repair at global route with a slew margin of 60% and a setup
margin of 0.1 ns, and ECO margins at release 1.0's sign-off slacks (0.25 ns
setup, 0.065 ns hold). The first ECO round of commit 22b3b61 was stopped
when its margins were raised, and the ECO ran again from the same routed
database.

Cause of r14's routing gap, and its fix
----------------------------------------

r14 lost 0.646 ns of setup between global route (+0.011 ns) and the
extracted route (-0.635 ns) on one endpoint, ``u_apb.response_rdata[31]``.
Of the 736 endpoints in both top-1,000 lists, the median gained 0.155 ns
once extracted, so the estimate was not biased. The placer had split
``u_regs`` and ``u_apb`` on both sides of the transmit flag macro
``u_txbuf.u_ram_b1_flag``. No vertical layer crosses a macro row, so the
read path went round it three times:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Half perimeter
     - Global route
     - Routed
     - Wire load, estimated and extracted
     - Driver slew, global route and routed
   * - ``read_select[1]`` (sdfrbpq_1)
     - 279 um
     - 1,152 um
     - 1,078 um
     - 0.209 and 0.256 pF
     - 1.42 and 1.71 ns
   * - ``net18089`` (buf_1)
     - 245 um
     - 1,030 um
     - 932 um
     - 0.162 and 0.196 pF
     - 1.16 and 1.37 ns
   * - ``_67168_`` (nand2_1)
     - 179 um
     - 1,066 um
     - 1,029 um
     - 0.198 and 0.258 pF
     - 1.92 and 2.48 ns

The detours were already in the global routes, and the routed lengths are
0.93 to 0.94 of them. Over the 1,359 nets longer than 300 um the extracted
wire load is 0.995 of the estimate at the median, 0.75 to 1.22 from the
10th to the 90th percentile. These three nets lay at the high end of that
scatter, and their weak drivers at 1.4 to 1.9 ns of slew turned it into
0.94 ns of path delay. The repair at global route held slew only to 2.0 ns
and setup only to zero, so nothing stopped it.

Both causes are fixed where they arise:

- ``flow/place.tcl`` holds the core_clk registers of ``u_regs``,
  ``u_counters`` and ``u_apb``, with the logic whose every load is in that
  group, in a region at the top of the central band against the
  corridor's west edge during global placement (585 flip-flops, 3,493
  cells, at a density of 0.42), then drops the region. That is the empty
  west half of the band, where the specification's floorplan puts the
  registers and counters.
- ``flow/grt.tcl`` repairs to 1.0 ns of slew and 0.1 ns of setup margin.

On r14's netlist the two changes gave +0.054 ns at global route, the read
path +4.01 ns (was +0.076), and 57 nets longer than 300 um at more than 2.5
times their half perimeter (was 121, with 69.7 mm of extra wire, now 33.4
mm).

Result of r22
-------------

The detailed route kept the global route's figure: +0.102 ns after global
route and +0.079 ns routed and extracted, before any ECO. The first ECO
round added 40 cells and laid 469 nets again, most of them the trunk's
non-default nets (laid whole in every round) and hold repairs at gated
registers; a second round repaired one macro output over its capacitance
limit (``u_rxbuf.u_ram_b0_lo.u_macro/B_DOUT[11]``, 0.07 against 0.06 pF)
with 5 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r22
   * - Setup WNS at placement / clock tree (ns)
     - -0.061 / -0.000
     - -0.251 / -0.011
   * - Setup / hold WNS after global route (ns)
     - +0.011 / +0.050
     - +0.102 / +0.051
   * - Global route overflow
     - 0
     - 0
   * - Setup / hold WNS routed and extracted, before the ECO (ns)
     - -0.635 / +0.042
     - +0.079 / +0.013
   * - Setup / hold WNS after the ECO, flow's extraction (ns)
     - +0.226 / +0.054
     - +0.268 / +0.067
   * - ECO cells added / nets laid again
     - 40 / 175
     - 40 + 5 / 469 + 402
   * - Clock insertion / skew, slow corner (``check_clock_tree``)
     - 2.050 / 0.448 ns
     - 2.138 / 0.494 ns
   * - Worst clock slew, three modes and two corners
     - 0.182 ns
     - 0.328 ns
   * - Macros ahead of the registers' mean, slow corner
     - 0.217 ns
     - 0.209 ns
   * - Utilization without the tree, delay cells and diodes
     - 51.99%
     - 51.13%

Power at the peak workload
--------------------------

From the sign-off's power run (``make power_report``), same bench run and
the same window rule (from 400 cycles after link-up, 20 us; here 15,558 to
35,561 ns, as the bench reported it), typical corner:

.. list-table::
   :header-rows: 1

   * - Group
     - r14 (mW)
     - r22 (mW)
   * - Registers
     - 40.67
     - 16.78
   * - Clock network
     - 37.65
     - 19.06
   * - Combinational logic
     - 6.74
     - 5.92
   * - Macros, simulated
     - 20.83
     - 20.84
   * - Macros, drop-budget addition
     - 61.96
     - 61.96
   * - Total
     - 167.86
     - 124.55

.. list-table::
   :header-rows: 1

   * - Unit (clock, registers, macros simulated)
     - r14 total (mW)
     - r22 total (mW)
   * - u_txbuf
     - 35.20
     - 20.14
   * - u_rxbuf
     - 27.15
     - 17.69
   * - u_link.u_lane_tx
     - 6.96
     - 2.50
   * - u_rxout
     - 4.75
     - 2.83
   * - u_counters
     - 4.63
     - 1.27
   * - u_link.u_rx_realign
     - 4.23
     - 2.60
   * - u_mbist
     - 4.06
     - 1.02
   * - u_txpack
     - 3.02
     - 2.55

The drop budget's macro figures stay 6.10 and 3.29 mW: the lowest simulated
instances are again 2.015 mW (``u_rxbuf.u_ram_b1_hi``) and 1.124 mW
(``u_rxbuf.u_ram_b1_flag``), against 8.11 and 4.41 mW at full access.

Pictures: ``runs/img/r22_place.png`` (placed, registers by unit; the
register file is the block at the corridor's foot in the band) and
``runs/img/r22_final.png`` (routed and filled).
