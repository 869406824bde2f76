==================================
Run Record: First Top Sign-off Run
==================================

1. Run
======

The top level was taken to GDS once on the partitions' final views (commit
bf63b50 for the flow's figures) and given a whole sign-off run, top1, without
an ECO. Detailed routing ended with no marker after 8,723 s at 8 threads, and
the flow's final report read setup -60.7 ps at the slow corner and hold
-27.1 ps at the fast corner. The DRC and levels checks had not ended when
this record was written. The failed checks are listed below with the lines
that sign-off printed for them.

.. code-block:: text

   FAIL  structure
      fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output": spill_data[123], spill_data[124], spill_data[125], spill_data[126], spill_data[127]
      fail unread_input: 38 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hprot[0], ahb_hprot[1] and 33 more
   FAIL  crossings
      fail unlisted/func: 535 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_reset_control.u_core_sync.stage1 (core_clk), hresetn (asynchronous) to u_reset_control.u_hclk_sync.stage1 (hclk), scan_in[42] (
   FAIL  macros
      fail overlap: 2 overlaps: u_bank0 and u_bank2 at (56.112, 12.024), u_bank1 and u_bank3 at (242.976, 12.024)
      fail lef/fingerprint_bank: 8 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on M1, the obstructions on M2, the obstructions on M3 and 3 more
      fail lef/verify_store: 8 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on M1, the obstructions on M2, the obstructions on M3 and 3 more
   FAIL  electrical
      fail slew/func/SS: 436 pins over; worst _63699_/Y 0.5648 ns (at most 0.32), _63698_/Y 0.5517 ns (at most 0.32)
      fail slew/func/TT: 4 pins over; worst wire12643/A 0.3671 ns (at most 0.32), _63698_/Y 0.3497 ns (at most 0.32)
      fail slew/func/FF: 1 pins over; worst wire12643/A 0.3664 ns (at most 0.32)
      fail slew/shift/SS: 436 pins over; worst _63699_/Y 0.5648 ns (at most 0.32), _63698_/Y 0.5517 ns (at most 0.32)
      fail slew/shift/TT: 4 pins over; worst wire12643/A 0.3671 ns (at most 0.32), _63698_/Y 0.3497 ns (at most 0.32)
      fail slew/shift/FF: 1 pins over; worst wire12643/A 0.3664 ns (at most 0.32)
   FAIL  slack
      fail setup/func/SS: -0.060688 ns (at least 0), u_crossbar.g_bank[3].u_queue.count[1]$_SDFF_PN0_/QN to u_crossbar.g_bank[1].u_queue.g_entry[5].entry_row[90]$_DFF_P_/D; 1259 of 25089 endpoints miss, by 21.59 ns in all
      fail hold/func/TT: -0.015172 ns (at least 0), u_merge.g_lane[1].skid_id[26]$_DFF_P_/QN to g_receive[1].u_receive.head_distinct$_SDFFE_PN0P_/SI; 15 of 25025 endpoints miss, by 0.1118 ns in all
      fail hold/func/FF: -0.027136 ns (at least 0), u_merge.g_lane[1].skid_id[26]$_DFF_P_/QN to g_receive[1].u_receive.head_distinct$_SDFFE_PN0P_/SI; 54 of 25025 endpoints miss, by 0.6555 ns in all
      fail setup/shift/SS: -0.030212 ns (at least 0), core_rst_n to g_receive[1].u_receive.u_fifo.write_pointer[0]$_SDFFE_PN0P_/D; 25 of 25086 endpoints miss, by 0.4785 ns in all
      fail hold/shift/SS: -0.068253 ns (at least 0), scan_in[47] to u_crossbar.g_bank[3].u_queue.g_entry[6].entry_row[18]$_DFF_P_/SI; 17 of 25069 endpoints miss, by 0.32 ns in all
      fail hold/shift/TT: -0.056512 ns (at least 0), scan_in[47] to u_crossbar.g_bank[3].u_queue.g_entry[6].entry_row[18]$_DFF_P_/SI; 40 of 25069 endpoints miss, by 0.5159 ns in all
      fail hold/shift/FF: -0.049018 ns (at least 0), scan_in[47] to u_crossbar.g_bank[3].u_queue.g_entry[6].entry_row[18]$_DFF_P_/SI; 81 of 25069 endpoints miss, by 1.094 ns in all
   FAIL  ir
      fail drop/VDD: 11.488 % (at most 2.25), 80.4 mV at clock_feed_u_bank3_82290 (304.29, 9.99)
      fail drop/VSS: 41.401 % (at most 2.25), 290 mV at clkbuf_regs_0_core_clk (188.136, 178.2)
   FAIL  lvs
      fail shorts: 2 shorts: spill_data[123] to the inside of u_bank3, net1175 to the inside of u_bank1
   FAIL  clocks
      fail port_skew/func/SS/core_clk: 0.05297 ns (at most 0.0469), u_merge.g_lane[1].lane_key[25]$_DFF_P_/CLK at 0.6391, mean 0.5861; 140 of 924 port registers over
      fail slew/func/TT: 291.52 ps (at most 60), u_crossbar.g_bank[1].u_queue.row_valid$_SDFF_PN0_/CLK; 11 of 11947 pins over
      fail slew/shift/TT: 291.52 ps (at most 60), u_crossbar.g_bank[1].u_queue.row_valid$_SDFF_PN0_/CLK; 11 of 11947 pins over

Checks that passed: lock, size, placement, grid, bench, design, equiv,
coverage, parasitics, corners, rtl, gatesim, power, routing, mutants,
exceptions, constrained and sdc.

2. What the Failures Point To
=============================

* macros: the mirrored bank pairs overlap at their shared edge after the
  step that moves each partition onto the top's tracks (fences.tcl). The
  move must keep the gap that the floorplan gave them.
* ir: 41% on VSS at the store's north end and 11% on VDD at a bank's clock
  feed point show supply straps that do not reach their feed points, not a
  weak grid; the top's grid and its sources file need to be read again.
* lvs: two wires run into a partition's obstruction (spill_data[123] into
  u_bank3, one net into u_bank1).
* crossings: the top's [[crossing]] entries (reset synchronizers, the
  register file's handshakes, scan inputs) are not yet written.
* structure: the AHB inputs that the register file does not read (hburst,
  hprot and the upper address bits) and the five spill_data bits tied low
  need [[allow]] entries with their reasons.
* slack, clocks, electrical: the top has had no ECO; hold at the east block,
  setup at the skid queue writes and one leaf of the clock tree (292 ps of
  slew at the typical corner) are open.
