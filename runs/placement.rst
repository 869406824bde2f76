=========================================
Run Record: Placement and Routing to Date
=========================================

1. Runs
=======

Every run below used the flow of this repository (``make bank-place`` and so
on), four threads a run, on the RTL at REPLAY_DEPTH 8 with the port-register
changes of commit b5d0a0e. Slack is at the slow corner (SS, 0.63 V, 100 C) in
functional mode with the constraints' 5% derates and uncertainty, and hold at
the fast corner unless stated. Placement and clock-tree figures use wire
estimates from placement; detailed-route figures use extracted parasitics of
the flow's own report. None of these is a sign-off figure.

The runs are listed below.

==================  ==============  =======  ==========  =============  =============  ==========
Level               Stage           Cells    Util.       Setup WNS ps   Hold WNS ps    Overflow
==================  ==============  =======  ==========  =============  =============  ==========
fingerprint_bank    place (d16)     26,654   53.6%       -56.3          not judged     none
fingerprint_bank    place           24,280   53.5%       -17.4          not judged     none
fingerprint_bank    global route    27,859   58.4%       +0.7           +7.5           0
verify_store        place (old)     8,772    53.6%       -1.1           not judged     none
verify_store        place           8,759    53.1%       0.0            not judged     none
verify_store        global route    10,515   54.6%       -22.4          +10.4          0
verify_store        detailed route  11,500   55.3%       +35.0          -20.5          0
distinct_filter     place (stand)   42,070   78.4%       -1,076         +12.8          none
distinct_filter     place           41,174   78.1%       -404.4         +0.9           none
distinct_filter     clock tree      n/r      n/r         -282.9         +9.5           n/a
==================  ==============  =======  ==========  =============  =============  ==========

"d16" is the run at REPLAY_DEPTH 16 before the depth was set to 8. "old" is
the store before its ports were registered and before it stood at the height
of two bank dies. "stand" is the top placed on early views of the placed
partitions, taken before their clock trees, so that its partition paths
carried clock latencies of 0.7 to 3.1 ns and are not meaningful.

2. Port Paths in the Partitions
===============================

The first placements showed every miss on a port-budget path, with
register-to-register paths passing by 268 ps (store) and 95 ps (bank). The
tool's own lines were these.

::

    u_row_fifo.count[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  879.6  921.1  -41.5 (VIOLATED)
    u_lane2.vrsp_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)      880.0  885.0   -5.0 (VIOLATED)

The row bus reached the row FIFO pointers through seven stages after its
703 ps outside delay, and the store's reset fanned out to four lanes. The bank
now registers the row bus at its port (row FIFO 6 to 8 entries, ready at 4
free entries) and each verify lane registers its reset. Afterwards row_valid
had +108 ps and the store's rst_n +71 ps. The remaining bank misses are output
ports driven by flops placed far from their pins (res_way[1] at -17.4 ps),
which the tree-stage repair cleared by global route.

3. Cross-Die Paths at the Top
=============================

The first top placement had a combinational path from spill_ready on the east
edge to s_axis_tready on the west edge.

::

    spill_ready -> u_input.s_axis_tready   arrival 1167 ps   slack -283 ps

The end-of-scan handshakes, the east-block idle and the east-block reset are
now registered at both ends (commit 45e4346). The next
placement, with the store at full height and the west and east blocks fenced,
shows the top's own worst paths in the register block's counter increments.

::

    u_register_block.u_counters.increment[24]$_SDFF_PN0_/D  870.95  1275.32  -404.37 (VIOLATED)
    u_register_block.u_counters.count_low[143]$_SDFF_PN0_/D  885.54   989.04  -103.50 (VIOLATED)
    u_scan_control.wait_count[2]$_SDFF_PP0_/D               879.48   981.87  -102.39 (VIOLATED)

After the top's clock tree, with clock gates clustered near their loads
and each partition's clock pin fed early by its view's insertion delay, the
worst setup slack is -282.9 ps and the fast-corner hold slack +9.5 ps. These
are open. The increment inputs come from the west input stage, the east
block and the banks and meet at the register block at the north end of the
west block; the next step is to read where the placer put their sources.

4. Not Run
==========

No level has had a whole sign-off run. The top has not been taken to
detailed routing on the final partition views, and the bank's detailed route
had not ended when this record was written.
