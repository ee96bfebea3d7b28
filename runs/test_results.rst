.. ============================================================================
.. test_results.rst
.. BIST, scan and reset results on the final netlists
.. ============================================================================

.. Written by scripts/test_table.py from the reports of make netlist-tests.
.. Do not edit.

Test results
============

The following table gives the results of run R15 on its assembled final
netlists, in which the top's netlist
(``build/cheviot_fht/results/asap7/cheviot_fht/base/6_final.v``) is linked with
those of the routed lane
(``build/fht_lane/results/asap7/fht_lane/base/6_final.v``) and statistics
(``build/fht_stats/results/asap7/fht_stats/base/6_final.v``) partitions. The
SRAM macros are their behavioural models, and the simulations are functional,
without delays.

* ``make netlist-mbist FHT_NETLIST_RUN=R15`` ran the top bench's March C- run
  once without a fault, which took 2580 cycles, and once with a fault in one
  macro of each type.
* ``make netlist-idle FHT_NETLIST_RUN=R15`` ran the top bench's workload and
  mbist runs and checked every scan output against 0 in each cycle after the
  first reset.
* ``make netlist-scan FHT_NETLIST_RUN=R15`` traced and shifted every scan chain
  of the top with its partitions.
* ``make netlist-reset FHT_NETLIST_RUN=R15`` ran the top bench's reset tests,
  each from a random start state at every seed.

1. Macros and scan chains
-------------------------

The following table gives the March C- result of every macro and the shift and
idle results of every scan chain.

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 42

   * - Item
     - Instance or chain
     - Size
     - Result
   * - MBIST_FAIL[0]
     - ``u_lane0.u_txbank0``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[1]
     - ``u_lane0.u_txbank1``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[2]
     - ``u_lane0.u_rxcopy0``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[3]
     - ``u_lane0.u_rxcopy1``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[4]
     - ``u_lane0.u_table``
     - 256x64
     - March C- pass
   * - MBIST_FAIL[5]
     - ``u_lane0.u_profile``
     - 64x28
     - March C- pass
   * - MBIST_FAIL[6]
     - ``u_lane1.u_txbank0``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[7]
     - ``u_lane1.u_txbank1``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[8]
     - ``u_lane1.u_rxcopy0``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[9]
     - ``u_lane1.u_rxcopy1``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[10]
     - ``u_lane1.u_table``
     - 256x64
     - March C- pass
   * - MBIST_FAIL[11]
     - ``u_lane1.u_profile``
     - 64x28
     - March C- pass
   * - MBIST_FAIL[12]
     - ``u_lane2.u_txbank0``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[13]
     - ``u_lane2.u_txbank1``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[14]
     - ``u_lane2.u_rxcopy0``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[15]
     - ``u_lane2.u_rxcopy1``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[16]
     - ``u_lane2.u_table``
     - 256x64
     - March C- pass, injected fault caught (test=mbist,fht_fault=dut.u_lane2.u_table.,fault_bit=16)
   * - MBIST_FAIL[17]
     - ``u_lane2.u_profile``
     - 64x28
     - March C- pass
   * - MBIST_FAIL[18]
     - ``u_lane3.u_txbank0``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[19]
     - ``u_lane3.u_txbank1``
     - 256x128
     - March C- pass, injected fault caught (test=mbist,fht_fault=dut.u_lane3.u_txbank1.,fault_bit=19)
   * - MBIST_FAIL[20]
     - ``u_lane3.u_rxcopy0``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[21]
     - ``u_lane3.u_rxcopy1``
     - 256x128
     - March C- pass
   * - MBIST_FAIL[22]
     - ``u_lane3.u_table``
     - 256x64
     - March C- pass
   * - MBIST_FAIL[23]
     - ``u_lane3.u_profile``
     - 64x28
     - March C- pass, injected fault caught (test=mbist,fht_fault=dut.u_lane3.u_profile.,fault_bit=23)
   * - MBIST_FAIL[24]
     - ``u_stats.u_hist0``
     - 128x64 1R1W
     - March C- pass
   * - MBIST_FAIL[25]
     - ``u_stats.u_hist1``
     - 128x64 1R1W
     - March C- pass, injected fault caught (test=mbist,fht_fault=dut.u_stats.u_hist1.,fault_bit=25)
   * - MBIST_FAIL[26]
     - ``u_stats.u_hist2``
     - 128x64 1R1W
     - March C- pass
   * - MBIST_FAIL[27]
     - ``u_stats.u_hist3``
     - 128x64 1R1W
     - March C- pass
   * - MBIST_FAIL[28]
     - ``u_stats.u_flowcnt0``
     - 64x64 1R1W
     - March C- pass
   * - MBIST_FAIL[29]
     - ``u_stats.u_flowcnt1``
     - 64x64 1R1W
     - March C- pass
   * - MBIST_FAIL[30]
     - ``u_stats.u_flowcnt2``
     - 64x64 1R1W
     - March C- pass, injected fault caught (test=mbist,fht_fault=dut.u_stats.u_flowcnt2.,fault_bit=30)
   * - MBIST_FAIL[31]
     - ``u_stats.u_flowcnt3``
     - 64x64 1R1W
     - March C- pass
   * - ``dft_scan_out[0]``
     - ``u_lane0`` chain 0
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[1]``
     - ``u_lane0`` chain 1
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[2]``
     - ``u_lane0`` chain 2
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[3]``
     - ``u_lane0`` chain 3
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[4]``
     - ``u_lane0`` chain 4
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[5]``
     - ``u_lane0`` chain 5
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[6]``
     - ``u_lane0`` chain 6
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[7]``
     - ``u_lane0`` chain 7
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[8]``
     - ``u_lane0`` chain 8
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[9]``
     - ``u_lane0`` chain 9
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[10]``
     - ``u_lane0`` chain 10
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[11]``
     - ``u_lane0`` chain 11
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[12]``
     - ``u_lane0`` chain 12
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[13]``
     - ``u_lane0`` chain 13
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[14]``
     - ``u_lane0`` chain 14
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[15]``
     - ``u_lane0`` chain 15
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[16]``
     - ``u_lane0`` chain 16
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[17]``
     - ``u_lane1`` chain 0
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[18]``
     - ``u_lane1`` chain 1
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[19]``
     - ``u_lane1`` chain 2
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[20]``
     - ``u_lane1`` chain 3
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[21]``
     - ``u_lane1`` chain 4
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[22]``
     - ``u_lane1`` chain 5
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[23]``
     - ``u_lane1`` chain 6
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[24]``
     - ``u_lane1`` chain 7
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[25]``
     - ``u_lane1`` chain 8
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[26]``
     - ``u_lane1`` chain 9
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[27]``
     - ``u_lane1`` chain 10
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[28]``
     - ``u_lane1`` chain 11
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[29]``
     - ``u_lane1`` chain 12
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[30]``
     - ``u_lane1`` chain 13
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[31]``
     - ``u_lane1`` chain 14
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[32]``
     - ``u_lane1`` chain 15
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[33]``
     - ``u_lane1`` chain 16
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[34]``
     - ``u_lane2`` chain 0
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[35]``
     - ``u_lane2`` chain 1
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[36]``
     - ``u_lane2`` chain 2
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[37]``
     - ``u_lane2`` chain 3
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[38]``
     - ``u_lane2`` chain 4
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[39]``
     - ``u_lane2`` chain 5
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[40]``
     - ``u_lane2`` chain 6
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[41]``
     - ``u_lane2`` chain 7
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[42]``
     - ``u_lane2`` chain 8
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[43]``
     - ``u_lane2`` chain 9
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[44]``
     - ``u_lane2`` chain 10
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[45]``
     - ``u_lane2`` chain 11
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[46]``
     - ``u_lane2`` chain 12
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[47]``
     - ``u_lane2`` chain 13
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[48]``
     - ``u_lane2`` chain 14
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[49]``
     - ``u_lane2`` chain 15
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[50]``
     - ``u_lane2`` chain 16
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[51]``
     - ``u_lane3`` chain 0
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[52]``
     - ``u_lane3`` chain 1
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[53]``
     - ``u_lane3`` chain 2
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[54]``
     - ``u_lane3`` chain 3
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[55]``
     - ``u_lane3`` chain 4
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[56]``
     - ``u_lane3`` chain 5
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[57]``
     - ``u_lane3`` chain 6
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[58]``
     - ``u_lane3`` chain 7
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[59]``
     - ``u_lane3`` chain 8
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[60]``
     - ``u_lane3`` chain 9
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[61]``
     - ``u_lane3`` chain 10
     - 698 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[62]``
     - ``u_lane3`` chain 11
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[63]``
     - ``u_lane3`` chain 12
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[64]``
     - ``u_lane3`` chain 13
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[65]``
     - ``u_lane3`` chain 14
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[66]``
     - ``u_lane3`` chain 15
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[67]``
     - ``u_lane3`` chain 16
     - 697 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[68]``
     - ``u_stats`` chain 0
     - 654 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[69]``
     - ``u_stats`` chain 1
     - 654 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[70]``
     - ``u_stats`` chain 2
     - 654 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[71]``
     - ``u_stats`` chain 3
     - 654 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[72]``
     - ``u_stats`` chain 4
     - 654 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[73]``
     - ``u_stats`` chain 5
     - 653 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[74]``
     - top chain 0
     - 708 flops
     - shift pass, true output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[75]``
     - top chain 1
     - 707 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)
   * - ``dft_scan_out[76]``
     - top chain 2
     - 707 flops
     - shift pass, inverted output, 0 in workload (50152 cycles), 0 in mbist (10519 cycles)

2. Reset runs
-------------

The ``reset`` test applies minimum-length resets in mid-traffic and in the
middle of a configuration packet's beats, records and response, each followed
by an access in the first cycle after the reset. The ``bistreset`` test applies
one in each phase of a March C- run. Every run is judged by the testbench's own
verdict, and a run that gives none, crashes or times out fails. Cycles are
those with ``rst_n`` high after the first reset.

The following table gives every reset run.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Test
     - Seed
     - Cycles
     - Result
   * - ``reset``
     - 1
     - 86304
     - pass
   * - ``reset``
     - 2
     - 86467
     - pass
   * - ``bistreset``
     - 1
     - 29062
     - pass
   * - ``bistreset``
     - 2
     - 29043
     - pass
