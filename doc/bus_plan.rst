==========================================
Distinct Filter Bus Plan
==========================================

Every signal between two levels of the distinct filter travels on one of the
buses below. Each bus is registered at both ends, so one core_clk cycle covers
the register in the sending level, the top wire and the register in the
receiving level. No bus has a station between its ends. Where a
bus has a ready, the FIFO behind the receiving register covers the ready
round trip. Because each ready is registered at both ends, 3 records can
arrive after the res_ready value that lets them go, and 4 rows after a
row_ready value, because the bank also registers the row bus before its FIFO.
The row FIFO in each bank holds 8 rows and the receive FIFO for each bank in
the top holds 5 records for that reason (Distinct Filter Specification, section 4.1), and
every station added later to such a bus adds 2 entries.


1. Buses
========

The buses are listed below. Widths count every wire in the direction given,
and the return wire of a ready is listed with its bus.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 22 28

   * - Bus
     - Width
     - Endpoints
     - Stations
     - Layers
   * - Row bus, one per bank
     - 118 out, 1 back (row_ready)
     - Top row send register in the west block to the row FIFO of u_bank b
     - Top send register, bank row input register, ready registered in the
       bank and in the top
     - Channel on M4 and M6, drop to the bank's channel-edge pins on M5
   * - Result bus, one per bank
     - 122 out, 1 back (res_ready)
     - Result output register of u_bank b to the receive FIFO b in the east
       block
     - Bank output register, top receive register, ready registered in the
       top and in the bank
     - Channel on M4 and M6, rise from the bank's channel-edge pins on M5
   * - Verify request, one per lane
     - 79
     - Request register of u_bank b to the input register of lane b in
       u_verify
     - Bank request register, store input register
     - M4 and M6 straight across the 4 um gap
   * - Verify response, one per lane
     - 68
     - Output register of lane b in u_verify to the result register of
       u_bank b
     - Store output register, bank result register
     - M4 and M6 straight across the 4 um gap
   * - Clock
     - 1 per partition
     - Top core_clk tree to the core_clk pin of each partition
     - Clock buffers only
     - Clock tree in the channels on M4 to M6, M7 for vertical runs
   * - Reset
     - 1 per partition
     - Top reset register to the rst_n pin of each partition
     - Top reset register per partition, and the bank's own reset register
     - Channel on M4 and M6
   * - Control and events, one per bank
     - 1 out (ctl_clear), 4 back (ctl_idle, evt_duplicate, evt_false_match,
       evt_replay)
     - Top control and counters in the west block to u_bank b
     - Registered at both ends
     - Channel on M4 and M6, beside the row bus
   * - Scan
     - 20 per bank, 6 for u_verify, 2 shared (scan_en, test_mode)
     - Top scan ports on the west and south edges to each partition's scan
       pins
     - None, timed in shift mode at 10 ns
     - Channel on M4 and M6

u_bank0 and u_bank1 are reached through the north channel, u_bank2 and
u_bank3 through the south channel. The verify store's clock, reset and scan
pins are on its north and south edges.


2. Pin Placement
================

Each bank places its row, result, control and scan pins on its channel edge,
at the end next to the verify store. The hardened bank is placed mirrored
(R0, MY, MX and R180), and this one position suits every instance, because
each bank's rows arrive from the west block and its results leave towards the
east block on either side of that end. Its verify pins are on the edge that
faces the store, on M4 and M6, level with the matching pins of the store's
lane. The SRAM of each bank sits behind its verify edge.


3. Channel Tracks
=================

The channels run west to east at most 12 um wide. The technology LEF gives a
pitch of 0.048 um on M4 and 0.064 um on M6, both horizontal. The track count
is derived below.

==============================================  ===========  ===========  ========
Item                                            M4           M6           Total
==============================================  ===========  ===========  ========
Tracks in 12 um                                 250          187          437
Tracks in 11 um, 0.5 um kept at each edge       229          171          400
==============================================  ===========  ===========  ========

The top's grid in the channels uses M1 rails and vertical straps only, so M4
and M6 stay free for signals. The bits that cross each part of the north
channel are counted below. The south channel is the same with u_bank2 and
u_bank3.

===================================  ======================================================  =====  ==========
Cross-section                        Buses                                                   Bits   With scan
===================================  ======================================================  =====  ==========
Over u_bank0                         Rows to u_bank0 and u_bank1, control of both            248    291
Over u_verify                        Rows to u_bank1, results from u_bank0, control of one   247    270
Over u_bank1                         Results from u_bank0 and u_bank1                        246    246
===================================  ======================================================  =====  ==========

The busiest cross-section carries about 248 functional bits and 291 with the
scan wires against 400 usable tracks, which is 73%. M5 carries only the
vertical drops to the pins. M7 is not needed for any bus, so the third of M7
kept for the chip's ring bus costs these buses nothing, and no bank needs a
feedthrough.


4. Budget Split
===============

Each functional bus is timed in one core_clk cycle of 938 ps, shared as shown
below.

===================================================  ========================================
Share                                                Budget
===================================================  ========================================
Sending end, clock to port                           at most 235 ps (25% of the period)
Receiving end, port to register                      at most 235 ps (25% of the period)
Setup uncertainty                                    30 ps
Top wire between the ports                           at most 438 ps, less the measured skew
===================================================  ========================================

Where an end is a register of the top, the top keeps the same 235 ps for it.
The verify request bus is the exception. It crosses only the 4 um gap
between a bank and the store, so the store keeps 335 ps of it for its lane
inputs, and the bank's register and the gap share the other 603 ps. Each lane
input also carries the hold delay that the minimum input budget of 0 ps asks
for, and with 235 ps those inputs missed setup by 12.8 ps (run store7), while
flat timing read at least 525 ps of setup slack on every request bus (run
top3k).

How the shares are charged. Each share is a port delay in the partition's
own constraints: an output delay at the sending partition's ports and an
input delay at the receiving partition's ports, counted from the ideal clock
edge at the partition's registers (the port reference is the register
nearest the mean clock arrival, so the network latency is inside the port
delay), at the slow corner with the 5% derates. The setup uncertainty of
30 ps is charged once, inside the receiving partition, on top of its input
delay: the store's lane inputs must reach their registers within
938 - 603 - 30 = 305 ps less the library setup time. On the verify request
bus the two shares therefore add up to the period, and the bank's output
delay at its request ports (603 ps) covers the bank's clock to port and the
gap; the bank's own request outputs are driven from registers at the port,
and the 4 um gap has no repeater. The skew between the two registers of a
bus is not a share of its own: flat timing (section 5) reads the assembled
path with the measured clock arrivals at both ends, setup at the slow corner
and hold at the fast corner, and the clock levels check reads the offset of
the two ends' mean arrivals against 30 ps at each corner. These statements
answer the third review's findings F1, F4 and F6 (design review, section 3).
The partition's share is written into its port constraints, and the top
wire's share follows from them. The clock pins of the partitions are driven
early by each partition's own insertion delay, so the skew between the two
registers of a bus stays within about 30 ps. The scan buses are timed only in
shift mode, at 10 ns, with 3.0 ns outside the top.

The longest buses are the rows to u_bank1 and u_bank3 and the results from
u_bank0 and u_bank2, about 260 um each in one channel. If one of them misses
in flat timing, a station is added in the channel and the FIFO behind it
grows by 2 entries, which lengthens the ready round trip but not the verify
round trip.


5. Flat Timing
==============

The worst setup slack of every bus is taken from flat timing with extracted
parasitics across both levels, for each placed bank instance. The table
below holds the results.

===================  ===========  ===========  ===========  ===========
Bus                  u_bank0      u_bank1      u_bank2      u_bank3
===================  ===========  ===========  ===========  ===========
Row bus              not yet run  not yet run  not yet run  not yet run
Row ready            not yet run  not yet run  not yet run  not yet run
Result bus           not yet run  not yet run  not yet run  not yet run
Result ready         not yet run  not yet run  not yet run  not yet run
Verify request       not yet run  not yet run  not yet run  not yet run
Verify response      not yet run  not yet run  not yet run  not yet run
Reset                not yet run  not yet run  not yet run  not yet run
Control and events   not yet run  not yet run  not yet run  not yet run
===================  ===========  ===========  ===========  ===========

The verify round trip must be 8 cycles or less at every bank. Its planned
value is 5 cycles, and its value at each bank is to be measured in the
testbench.
