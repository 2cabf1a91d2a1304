=====================
Daegura-MPA interface
=====================

Daegura-MPA (module ``mpa``) takes memory requests from eight SoC masters and issues them as commands to two LPDDR5X channel back-ends. This document gives everything that is seen at its ports and registers. It is the reference the testbench is written from, so every number that a check needs is given here once.

Clocks and phases
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - what it clocks
   * - ``clk_arb``
     - 1.17647 ns (850 MHz)
     - port ``clk_arb``
     - queue read side, windows, arbiters, channel ports, ``div_`` outputs
   * - ``clk_port``
     - 2.35294 ns
     - ``clk_arb`` gated on every second edge
     - the six fast ports
   * - ``clk_low``
     - 4.70588 ns
     - ``clk_arb`` gated on every fourth edge
     - the two low-rate ports
   * - ``hclk``
     - 5.0 ns or longer (200 MHz or less)
     - port ``hclk``, asynchronous to the others, may stop between transfers
     - AHB-Lite registers
   * - ``scan_clk``
     - 10.0 ns
     - port ``scan_clk``
     - every register while ``scan_mode`` is 1

The divided clocks are pulses of ``clk_arb``: ``clk_port`` is high for the first half of every second ``clk_arb`` cycle and ``clk_low`` for the first half of every fourth. A two-bit phase counter selects the edges. It is reset with ``clk_arb`` and counts 0, 1, 2, 3 from the first edge after the block leaves reset. The outputs show it:

* ``div_low_phase[1:0]`` is the counter value for the ``clk_arb`` cycle that follows each edge. It reads 3 while the block is in reset and in the first cycle after, and 0 after the next edge, which is the first edge after reset.
* ``div_port_phase`` is ``div_low_phase[0]``.
* ``clk_port`` rises on exactly those ``clk_arb`` edges after which ``div_port_phase`` reads 0, and ``clk_low`` on those after which ``div_low_phase`` reads 0. So both divided clocks rise on the first edge after reset.
* While the block is in a ``clk_arb`` reset, both divided clocks pulse on every ``clk_arb`` edge, so that their synchronous resets take effect.

A master on a fast port drives its inputs from its own 425 MHz clock, which the SoC aligns to ``clk_port`` with ``div_port_phase``. In the testbench this means: change fast-port inputs only just after a ``clk_arb`` edge after which ``div_port_phase`` is 0, and sample fast-port outputs at the same edges. Low-rate ports do the same with ``div_low_phase`` equal to 0.

Ports
=====

Port drivers are BUFx4 and loads are 10 fF. Budgets are input and output delays from the named clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget (in, out)
     - meaning
   * - ``clk_arb``
     - in
     - 1
     - 
     - 
     - main clock
   * - ``arb_rst_n``
     - in
     - 1
     - async
     - 
     - reset of the whole block, low active
   * - ``port_rst_n``
     - in
     - 1
     - async
     - 
     - reset of the fast-port domain, low active
   * - ``low_rst_n``
     - in
     - 1
     - async
     - 
     - reset of the low-rate port domain, low active
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - 
     - 
     - register clock and its low-active reset
   * - ``fast_<p>_req_valid``
     - in
     - 1
     - clk_port
     - 1.06, 1.06 ns
     - request present, p = cpu, gpu, npu, isp, vid, dsp
   * - ``fast_<p>_req_ready``
     - out
     - 1
     - clk_port
     - 
     - the port can take a request
   * - ``fast_<p>_req_data``
     - in
     - 64
     - clk_port
     - 
     - request word
   * - ``fast_<p>_credit``
     - out
     - 2
     - clk_port
     - 
     - credit return, bit 1 real-time, bit 0 best-effort
   * - ``low_<p>_*``
     - 
     - 
     - clk_low
     - 2.35, 2.35 ns
     - the same four signals, p = saf, dma
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - hclk
     - 2.5 ns in
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 
     - hclk
     - 2.25 ns out
     - AHB-Lite slave outputs
   * - ``ch<c>_cmd_valid``, ``ch<c>_cmd_data[42:0]``
     - out
     - 
     - clk_arb
     - 0.47 ns out
     - command to channel c = 0, 1
   * - ``ch<c>_cmd_ready``
     - in
     - 1
     - clk_arb
     - 0.53 ns in
     - the back-end takes the command
   * - ``ch<c>_act_valid``, ``ch<c>_act_bank[3:0]``, ``ch<c>_act_row[15:0]``
     - in
     - 
     - clk_arb
     - 
     - the back-end opened a row
   * - ``ch<c>_pre_valid``, ``ch<c>_pre_all``, ``ch<c>_pre_bank[3:0]``
     - in
     - 
     - clk_arb
     - 
     - the back-end closed one bank or all banks
   * - ``ch<c>_rd_done_valid``, ``ch<c>_rd_done_id[4:0]``
     - in
     - 
     - clk_arb
     - 
     - the back-end finished a read
   * - ``div_port_phase``, ``div_low_phase[1:0]``
     - out
     - 
     - clk_arb
     - 0.47 ns out
     - divider phases
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 
     - 
     - scan_clk
     - 3.0, 3.0 ns in shift
     - scan; ``scan_mode`` and ``scan_en`` are 0 in functional use

In mode shift every port is timed against ``scan_clk`` at 3.0 ns in and out. Until scan insertion the RTL leaves ``scan_in`` and ``scan_en`` unread and drives ``scan_out`` low.

Request ports
=============

Each of the eight ports carries one 64-bit request per transfer. A transfer happens on a rising edge of the port's clock at which ``req_valid`` and ``req_ready`` are both 1.

Request word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - address
     - byte address; bits 5:0 select a byte within a 64-byte atom and are ignored
   * - 32
     - write
     - 1 for a write, 0 for a read
   * - 33
     - class
     - 1 for real-time, 0 for best-effort
   * - 41:34
     - tag
     - the master's tag, returned in the command
   * - 63:42
     - 
     - reserved, ignored

Address map
-----------

Consecutive 64-byte atoms alternate between the channels, and the bank is the low bank bits folded with the low row bits, so that a linear stream spreads over banks (bank interleaving, as in "Design and Optimization on Multi-core Shared DDR Controller Based on Network Processor", section 2.3.2).

.. list-table::
   :header-rows: 1

   * - field
     - from address bits
   * - channel
     - 6
   * - column[4:0]
     - 11:7
   * - bank[3:0]
     - 15:12 XOR 19:16
   * - row[15:0]
     - 31:16

Two requests are to the same address when address bits 31:6 are equal. Example: address 0x0012_3480 is channel 0, column 9, bank 0x3 XOR 0x2 = 1, row 0x0012.

Queues and classes
------------------

Each port has two queues, one per class, of 64 entries each. Queue number q = 2 * port + class, with ports numbered cpu 0, gpu 1, npu 2, isp 3, vid 4, dsp 5, saf 6, dma 7.

Credits and ready
-----------------

A master holds 64 credits per class. It spends one of a class on each transfer of that class and may transfer only while it holds one. The block returns a credit when the request is granted on its channel, as a one-cycle pulse on ``credit[class]`` in the port's clock. At most one credit per class leaves per port-clock cycle. Credits freed faster than that wait in a counter and leave on the following cycles. A credit with no credit of its class waiting ahead of it leaves by the third port-clock edge after its command first shows on ``cmd_valid``. No credit is returned twice or lost.

``req_ready`` is 1 in normal operation. It is 0 while the port's domain or the ``clk_arb`` domain is in reset, and after that until both queues of the port are empty (window entries included) and no credit of the port is waiting to leave. The master restores its 64 credits of each class when ``req_ready`` rises. A transfer while the master holds no credit of its class is a protocol error and its outcome is not defined.

Channel ports
=============

Command word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - bank
     - from the address map
   * - 19:4
     - row
     - 
   * - 24:20
     - column
     - 
   * - 25
     - write
     - 
   * - 28:26
     - port
     - port number, 0 to 7
   * - 29
     - class
     - 1 real-time
   * - 37:30
     - tag
     - the request's tag
   * - 42:38
     - read id
     - for a read, the id that ``rd_done_id`` returns; 0 for a write

A command transfers on a ``clk_arb`` edge at which ``cmd_valid`` and ``cmd_ready`` are both 1. While ``cmd_valid`` is 1 and ``cmd_ready`` is 0, ``cmd_data`` holds. At most one command per channel per cycle is issued.

Bank events
-----------

The back-end reports each activate (``act_valid`` with bank and row) and each precharge (``pre_valid`` with a bank, or with ``pre_all`` for all banks). Events are registered once at the input and applied in the next cycle to the bank shadow and to the row tag of every window entry at once. An activate and a precharge may come in one cycle only for different banks. A precharge closes the bank, an activate opens the row. Each event also makes its bank busy: after an activate for ``ACT_BUSY`` cycles, after a precharge for ``PRE_BUSY`` cycles (register ``BANK_TIMING``). No command to a busy bank is granted. Seen at the ports, when an activate of bank b is presented in cycle e, no command to bank b is first presented in cycles e + 2 to e + ``ACT_BUSY`` + 1 (``PRE_BUSY`` after a precharge). A command already granted when the event arrives can still appear in cycle e + 1. Values of ``ACT_BUSY`` and ``PRE_BUSY`` below 3 act as 3.

Read ids and in-flight reads
----------------------------

Each channel has 32 read ids. A read takes a free id when it is granted and keeps it until the back-end returns it on ``rd_done_valid`` / ``rd_done_id``. With all 32 ids taken (a read waiting in the output register counts), no read is granted on that channel, while writes go on. A read-done for an id that is not taken is ignored. An id counts as taken from the grant, the cycle before its read shows on ``cmd_valid``, so a read-done for it in that cycle retires that read.

Back-end assumptions
--------------------

* The back-end keeps the order of the commands it accepts to one address.
* It returns each read's read-done within 32 cycles of the read's transfer while reads stream at one per cycle, so the 32 ids never limit a read stream.
* It opens the command's row before serving it and reports the precharge and activate that this takes. It may precharge banks at any time (for example for refresh).
* It is reset by ``arb_rst_n`` together with the block, so no read-done arrives for a command issued before a ``clk_arb`` reset, and no event is presented while the block is in reset.

Arbitration
===========

Row tags and eligibility
------------------------

Each window entry is tagged from the bank shadow of its channel: hit (its row is open), conflict (another row is open) or miss (the bank is closed). A request enters its window in arrival order within its queue. An entry is eligible for its channel unless one of these holds:

* its bank is busy, or a miss or conflict granted earlier to its bank still waits for its activate;
* it is a read and all 32 read ids of its channel are taken;
* it is a conflict and some window holds a hit to the same channel and bank, unless the conflict has waited longer than its port's aging limit;
* it is a write and an older read to its address is in a window or in flight (see Ordering);
* it is a write and its order is not yet settled (see Ordering);
* an older entry of its own queue is to the same address and not yet granted;
* its port is disabled in ``PORT_ENABLE``.

A granted miss or conflict marks its bank as waiting for an activate, unless the shadow (with that cycle's event applied) already shows the granted row open. An activate of that bank with that row ends the wait.

Choice within a queue
---------------------

Each window offers one candidate per channel. An entry that has waited in its window longer than its port's aging limit goes first, then hits, then misses and conflicts, oldest first among equals. The wait is counted in ``clk_arb`` cycles from window entry and saturates at 1023.

Choice among queues
-------------------

Per channel and cycle the arbiter grants one candidate:

1. The high level holds every real-time candidate and every best-effort candidate whose entry has waited longer than its port's aging limit. The low level holds the rest. The high level wins.
2. Among the ports with a candidate at the winning level, a deficit-weighted round robin picks the port. Each port has a deficit counter per channel. A port is picked in round-robin order after the last port granted, among those with a nonzero deficit. When no such port has a nonzero deficit, every port's deficit is reloaded with its ``WEIGHT`` (0 counts as 1) and the pick is made afresh. A grant takes one from the picked port's deficit.
3. Within the picked port, the real-time queue goes first when both are at the winning level.

A queue granted in one cycle is not granted on the same channel in the next cycle (its candidate is being refreshed). So one queue can take every other grant of a channel, and two or more eligible queues give one grant per channel per cycle.

No bound is given for the wait of a request under contention.

Ordering
========

Requests are ordered by arrival. Each request carries an arrival stamp, the ``clk_arb`` cycle at which it is written into its queue (the first port-clock edge after the edge that accepted it) modulo 65,536. The stamp counter moves every cycle and never stops. Two requests of different queues with equal stamps were written at the same port-clock edge and arrive together. A read and a write that arrive together are ordered read first.

Stamps compare modulo their range while they are fresh. A stamp expires when the counter has moved three blocks of 8,192 cycles past the block of the stamp, that is after between 16,385 and 24,576 cycles. An expired request counts as older than every request with a fresh stamp. Two expired requests count as arriving together, and the read then goes first unless it is behind, in which case the pair is in free order. A read is behind when it entered its window while an older request of its own queue to the same address was there. So the order below is the order of arrival for every pair except two requests that have both waited more than 16,384 cycles (19 µs at 850 MHz) when the later of them is checked. Without the exception for behind reads the waits of such pairs could form a cycle. The stamp has a fixed width while a request can wait in its queue without limit, and keeping the order of arrival between two such requests of different queues would take more ordering state than the size limit leaves room for (design review row 44).

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - same queue, same address, any read/write pair
     - granted in arrival order; a write after an older read of its own queue also waits for that read's read-done, as in the next row
   * - older read R, younger write W to the same address, other queues
     - W is not granted while R is in its window or in flight, from the cycle after R enters its window. In flight means granted and not yet retired by its read-done. So when R is granted first, W waits for R's read-done. R enters its window in the cycle after its check, whatever the check finds. The check takes R from the head of its queue once its window has a free slot, in the cycle in which R reaches the head or in the next. It comes later only while both check ports serve other queues or while R's queue gives its turn to a recheck (see below), and never more than 32 cycles after R is at the head with a free slot in its window. While R waits there, a write to its address that is checked or rechecked stays unsettled. So W goes first only when it was granted before the cycle after R enters and had settled before R reached the head, for example while R was still in the SRAM behind four older entries of its own queue
   * - older write W, younger read R to the same address, other queues
     - order free; R may be granted first and read the old data, and W never holds R back. Reads in flight carry no stamp, so when R is granted before W is checked, W also waits for R's read-done
   * - two writes or two reads to the same address, other queues
     - order free
   * - two channels granting one queue in one cycle
     - allowed; the two entries are to different channels, so different addresses, and their order is free
   * - a write and a read of one address, other queues, checked in the same cycle
     - the write enters its window unsettled and is checked again, so the outcome is as if the read were checked first
   * - a bank event in the cycle of a refill or a grant
     - the event is applied first: the refill's tag and the grant's busy marking see it
   * - credits at 0
     - the master sends nothing of that class; the other class is unaffected
   * - credits at 64
     - every request of that class from this port has been granted
   * - 32 reads in flight on a channel
     - no read is granted on that channel until a read-done frees an id; writes go on
   * - ``cmd_ready`` low
     - the command in the output holds; the channel grants nothing more until it leaves
   * - two requests in one cycle on different ports
     - both accepted; when they are written at the same port-clock edge their stamps are equal and they arrive together

A write is checked against the reads it must follow when it enters its window, and the reads hold it through one of four blocking trackers, which each read carries until its read-done. A read that must hold younger writes takes a tracker in the same way. When no tracker is free, a write enters its window unsettled, and a read marks the writes it must hold unsettled. A write also stays unsettled while a read of its address from another queue waits at the head of that queue with a free slot in its window, because that read is in no window yet. An unsettled write is not eligible. Its queue offers it to a check port again, in turn with its refills, and a window with several unsettled writes offers them in rotation. The recheck settles the write once no read it must follow is left, or once a tracker is free for those reads. So a shortage of trackers delays only the writes concerned, and never the entries behind them.

Latency
=======

With no other traffic, a request accepted at a fast port is presented on its channel's ``cmd_valid`` 7 ``clk_arb`` cycles after the ``clk_arb`` edge that accepted it, and one from a low-rate port 9 cycles after. The bound is 12 cycles for every port.

Throughput
==========

Each channel grants one command per ``clk_arb`` cycle, sustained while two or more queues have work for it. A queue has work for a channel in cycle t when it holds a request for that channel, not yet presented, that was accepted at least 7 cycles before t (9 for a low-rate port), so requests still in the SRAM or being refilled into the window count. The figure assumes ``cmd_ready`` at 1, the back-end within its assumptions, and work that no other rule holds back (a bank that is not busy, a row hit or a bank that is closed and not busy, an enabled port, free read ids). In every cycle in which two or more queues have such work for a channel, a new command for that channel is presented. The figure is taken in steady state, which starts 32 cycles after a workload's first request, and leaves out the 32 cycles after any change of ``PORT_ENABLE``, because the two check ports need a few cycles to fill every window at a start. The block misses this figure (the integration notes, section Grant rate). A queue's window holds its oldest ``WINDOW_DEPTH`` (4) requests for both channels, so while they are all for one channel the queue offers nothing to the other, and while one channel stalls, the other stops once every window holds only its requests.

Resets
======

Each domain has its own low-active reset, synchronized inside the block on its domain's clock. The internal reset of a port domain or of ``hclk`` is asserted from the second edge of that clock after the pin falls, so registers take their reset values on the third edge. The ``clk_arb`` internal reset is asserted only on a ``clk_low`` edge: the first one after the first ``clk_arb`` edge after ``arb_rst_n`` falls, which is 2 to 5 ``clk_arb`` edges after the fall. Its registers take their reset values on the next ``clk_arb`` edge. Every internal reset is released on the fourth edge of its clock after the pin rises. Everything in the table below happens from the internal assertion on. Until then the domain runs on: credits and ``cmd_valid`` keep their values.

``req_ready`` is 0 at every port-clock edge at which the port's domain or the ``clk_arb`` domain is in reset, so no transfer is taken there. For a port-domain reset, every transfer up to and including the one on the second port-clock edge after the pin falls is written to its queue and granted as usual. For a ``clk_arb`` reset asserted on the ``clk_low`` edge L, ``req_ready`` is 0 at every fast-port edge from L + 2 and every low-rate edge from L + 4, and a transfer on L is taken before the reset and emptied by it.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``arb_rst_n``
     - empties every queue, window, in-flight table and bank shadow (all banks closed, none busy), clears the deficit counters, counters and the ``clk_arb`` copies of the registers (to their reset values), holds both divided domains in reset and lowers ``req_ready`` on all eight ports; ``cmd_valid`` is 0; the divider phase reads 3 and starts at 0 on the first edge after release
   * - ``port_rst_n``
     - drops the six fast ports' waiting credits and lowers their ``req_ready``; the queues keep their entries, which are granted as usual, and the credits those grants free are dropped; ready rises once both queues of the port have drained
   * - ``low_rst_n``
     - the same for the two low-rate ports
   * - ``hresetn``
     - returns the ``hclk`` registers to their reset values; the ``clk_arb`` copies keep their values until the next update

After any reset ends, an access in the first cycle is taken: a request on the first port-clock edge at which ``req_ready`` is 1, an AHB transfer whose address phase is sampled on the fifth ``hclk`` edge after ``hresetn`` rises (the first edge after the internal release), and a bank event or read-done from the first cycle in which the divider phase reads 0. An UPDATE that is under way when ``hresetn`` falls completes with the values written before the reset. An UPDATE under way at a ``clk_arb`` reset completes without a copy, so the arbiter runs on the reset values, and a SNAPSHOT captured during the reset reads 0.

Registers
=========

The registers sit on a 32-bit AHB-Lite slave on ``hclk``. Transfers are word-sized. ``hreadyout`` is 1 except in the first cycle of an ERROR response. An access outside the map, unaligned, or of another size gets the two-cycle ERROR response and changes nothing. Every offset that the table does not list is outside the map. Writes to the read-only counters get OKAY and are ignored. Reads of reserved bits return 0. A read returns every write before it, including the one in the transfer just before.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - bit 0 UPDATE: write 1 to copy PORT_ENABLE, BANK_TIMING and PORT_CONFIG to the ``clk_arb`` side; reads 1 until the copy is made. Bit 1 SNAPSHOT: write 1 to capture the counters; reads 1 until they are captured. Writing 0 does nothing
   * - 0x004
     - PORT_ENABLE
     - RW
     - 0xFF
     - bit p enables port p
   * - 0x008
     - BANK_TIMING
     - RW
     - 0x0404
     - bits 5:0 ACT_BUSY, bits 13:8 PRE_BUSY, in ``clk_arb`` cycles
   * - 0x010 + 4p
     - PORT_CONFIG[p]
     - RW
     - 0x0080_0004
     - bits 7:0 WEIGHT, bits 25:16 AGING_LIMIT in ``clk_arb`` cycles
   * - 0x040 + 4p
     - GRANT_COUNT[p]
     - RO
     - 0
     - bits 15:0, commands of port p on both channels, saturating, as of the last snapshot. A command is counted in the cycle in which it is granted, the cycle before it shows on ``cmd_valid``
   * - 0x060 + 4p
     - WAIT_COUNT[p]
     - RO
     - 0
     - bits 15:0, channel cycles in which port p offered a candidate and another port was granted, saturating, as of the last snapshot. A queue whose candidate is being refreshed after its grant offers none in that cycle

A write to PORT_ENABLE, BANK_TIMING or PORT_CONFIG while UPDATE reads 1 gets an ERROR response and is not taken, so the copy never sees a changing value. The configuration used by the arbiter changes only at an update; after a ``clk_arb`` reset it is the reset values. The counters count from the ``clk_arb`` reset. After ``hresetn``, GRANT_COUNT and WAIT_COUNT read 0. After a ``clk_arb`` reset they keep the last snapshot. Both hold until the next SNAPSHOT.
