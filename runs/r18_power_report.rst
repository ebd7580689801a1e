r18: power of release 1.0.1 at the peak workload
=================================================

Release 1.1 is to bring the peak workload's power from 167.9 mW to at most
150 mW. Before choosing what to change we split r14's power (release 1.0.1)
by group, unit and register with ``make power_report``, which reads the
sign-off's own power run of r17 (the per-instance table that the power check
writes, the activity of bench run ``peak`` that it was computed with, typical
corner) and the final netlist for the clock tree's loads.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Macros, simulated
     - 20.83
   * - Macros, drop-budget addition (8 x 6.10 + 4 x 3.29)
     - 61.96
   * - Registers (6,852)
     - 40.67
   * - Clock network
     - 37.65
   * - Combinational logic
     - 6.74
   * - Total (sign-off ``power_mw``)
     - 167.86

Each flip-flop draws about 5.8 uW at its clock pin alone, so the registers'
power is almost all clocking: 6,852 x 5.8 uW = 39.7 mW of the 40.67 mW. 4,986
of them load through an enable (Yosys names them ``$_DFFE_``), holding 29.07 mW.
The clock network's 37.65 mW includes 1.96 mW in 300 dummy loads
(``clkload*``, sg13g2_buf_16) that the tree builder adds and that drive
nothing.

Power by unit
-------------

The clock tree's power is shared among the registers and macros below each
tree cell. Combinational cells lost their hierarchy in flat synthesis
(6.11 mW at the top level, 0.63 mW inside ``u_link``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock mW
     - Registers mW
     - Macros mW (simulated)
     - Total mW
   * - u_txbuf
     - 11.63
     - 13.15
     - 10.42
     - 35.20
   * - u_rxbuf
     - 8.03
     - 8.70
     - 10.42
     - 27.15
   * - u_link.u_lane_tx
     - 3.08
     - 3.88
     -
     - 6.96
   * - u_rxout
     - 2.20
     - 2.55
     -
     - 4.75
   * - u_counters
     - 2.24
     - 2.40
     -
     - 4.63
   * - u_link.u_rx_realign
     - 1.91
     - 2.32
     -
     - 4.23
   * - u_mbist
     - 1.92
     - 2.14
     -
     - 4.06
   * - u_txpack
     - 1.22
     - 1.79
     -
     - 3.02
   * - u_link.u_rx_classify
     - 0.64
     - 0.83
     -
     - 1.47
   * - u_regs
     - 0.51
     - 0.57
     -
     - 1.08
   * - u_link.u_tx_wordgen
     - 0.44
     - 0.59
     -
     - 1.04
   * - u_link.u_lane_rx
     - 0.43
     - 0.56
     -
     - 0.99
   * - u_apb
     - 0.47
     - 0.51
     -
     - 0.98

Register groups
---------------

The largest groups, with the mean number of output toggles per bit and
cycle. A group with an enable and almost no toggles is clocked for nothing in
nearly every cycle.

::

  register                                  bits  enable   mW   Q toggles/cycle
  u_txbuf.g_map_vc.g_map_row.entry0          768  yes    4.46   0.0000
  u_txbuf.g_map_vc.g_map_row.entry1          768  yes    4.45   0.0000
  u_link.u_lane_tx.g_entry.stored            576  yes    3.28   0.0103
  u_rxout.g_queue.entry                      304  yes    1.80   0.0182
  u_rxbuf.map1_end                           256  yes    1.49   0.0001
  u_rxbuf.map0_end                           256  yes    1.49   0.0001
  u_rxbuf.map1_first                         256  yes    1.48   0.0000
  u_rxbuf.map0_first                         256  yes    1.48   0.0000
  u_link.u_rx_realign.g_hold.bytes           224  yes    1.29   0.0000
  u_mbist.tx_capture                         160  no     0.95   0.0282
  u_rxbuf.capture                            160  no     0.95   0.0281
  u_mbist.rx_capture                         160  no     0.94   0.0281
  u_txpack.head                               77  yes    0.75   0.4352
  u_counters.g_vc.err_count                  128  yes    0.74   0.0000
  u_counters.g_vc.tx_count                   128  yes    0.70   0.0156
  u_counters.g_vc.rx_count                   128  yes    0.70   0.0156
  u_rxout.out_beat                            76  yes    0.49   0.0726
  u_txpack.spare                              77  yes    0.47   0.0000

Choice of the gated groups
--------------------------

The end-word maps (2,560 flip-flops, 14.85 mW), the transmit lane skid entries
(576, 3.28 mW), the receive output queue (304, 1.80 mW), the realigner's hold
bytes (224, 1.29 mW), the per-VC counters (384, 2.14 mW), the MBIST capture
registers (320, 1.89 mW), the packer's spare word and the register file are
loaded in few cycles of the peak workload, and together hold about 26 mW of
register power and about as much clock-tree power below them. The data path's
pipeline registers (``r1_data``, ``wr_data``, ``capture``, ``head``) load in
most cycles and stay ungated. This is change P5 in the specification.

The dummy loads were tried away on r14's placement at the clock tree stage
(``clock_tree_synthesis -dont_use_dummy_load``, 8 threads): the 18 branches'
mean arrivals moved by at most 5 ps (2.147 to 2.256 ns before, 2.142 to
2.251 ns after) and setup and hold at the stage were unchanged (WNS +0.002
against -0.000 ns, hold +0.050 ns both). The flow now builds without them.
