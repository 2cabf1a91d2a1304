=================================
Order of arrival (row 43)
=================================

Cause
=====

The stamp counter stopped at the last value of a quarter of its 12-bit range while an entry stamped in the
quarter before still waited in a window or at the head of a queue (rows 41 and 42). One read of a disabled
port, or a backlog behind a stalled channel, was enough to start such a pause, and it lasted as long as that
entry waited. Every request written meanwhile carried the same stamp, so the order among them was not their
order of arrival. The rule for equal stamps (read first unless the read is behind) then let a younger write
pass an older read that sat behind a write of its own queue, and let a younger read of a disabled port hold an
older write until the port was enabled. Both protocol models checked the order by stamps, and the bench
followed the interface's pause rule, so neither saw it.

The bench now judges order by the queue-write cycle. On the RTL of commit 35ed65b it fails three new cases and
run ``hazards`` (``+test=ordering +case=NAME``)::

    case long_wait_read_behind_own_write_disabled: vid:1 presented at 2563, not after the read-done of gpu:2 at 2626
    case long_wait_read_behind_own_write_stalled: vid:1 presented at 2563, not after the read-done of gpu:2 at 2626
    case long_wait_younger_read_of_disabled_port: vid:1 accepted at 2487, presented at 2945, 458 cycles, above 120
    case read_behind_own_write_beside_full_queue: vid:1 presented at 2239, not after the read-done of gpu:2 at 2280
    [hazards] write presented while an older read is in flight: dsp be wr tag 193 ... accepted 36196; read npu be rd tag 100 ... accepted 36136

Fix
===

The counter moves every cycle and the stamp has 16 bits, taken from the spare bits of the SRAM word (commit
bf5c4c0, the plan, section Windows, and the interface, section Ordering). Within one queue no two stamps are
equal, and equal stamps of two queues mean one port-clock edge, where the read goes first. A stamp expires
three blocks of 8,192 cycles after its own block. The prefetch stage, the refill register and each window
slot keep a sticky expired bit, and each queue counts its unread entries at a lap mark every third block, so
an entry read out after a whole lap in its SRAM is known to be expired. An expired entry comes before every
fresh one. Only two expired entries are tied, with the read first unless it is behind.

The exact order of two requests that have both waited past expiry is not kept. A fixed-width stamp cannot
order requests that wait without limit, and the entries in the SRAM cannot be relabelled. Keeping that order
would need, for every queued entry, its place among the entries of each other queue, which is more state than
the block holds. The tie keeps the waits free of cycles, and it is stated in the interface.

A second commit (592a141) takes the read-first rule from the carry into the stamp difference instead of a
16-bit equality per slot and check port. Its first form cast the inverted write bit to the sum's width, which
inverted the whole extended word. Run ``hazards`` failed on it::

    write presented while an older read is in flight: dma be wr tag 103 addr 03114040 (ch 1 bank 5 row 0311 col 0) accepted 33104; read gpu be rd tag 19 ...

Results
=======

.. list-table::
   :header-rows: 1

   * - item
     - commit 35ed65b
     - commit 592a141 (RTL) and 9706fe8 (bench)
   * - bench, twelve runs
     - hazards fails (9 order failures) under the new bench
     - all pass
   * - hazards, odd seeds 1 to 57
     - not run under the new bench
     - 29 of 29 pass
   * - cells at synthesis (report)
     - 119,955
     - 126,809
   * - size item count (buffers and ties aside, limit 120,000)
     - 110,750
     - 117,168
   * - registers
     - not read
     - 14,114
   * - ``signoff --only lock,design,bench,coverage,mutants``
     - at commit c3b2b2f: bench 17 of 17, mutants 26 of 30 and 18 of 20
     - at commit d5bddae: bench 17 of 17, coverage 99.8% of lines and 99.3% of branches, mutants 28 of 30 and 16 of 20

The first draw on this RTL (commit 9706fe8) caught 23 of 30. Five cases were written against its survivors,
each covering every queue or slot (``expired_reads_hold_younger_writes_in_every_slot``,
``rechecked_writes_pass_younger_reads_of_disabled_ports``, ``rechecks_pass_own_younger_reads_on_both_check_ports``,
``pairs_of_writes_follow_reads_in_every_slot``, ``writes_held_at_queue_head_follow_reads_of_their_edge``), and
the same draw then caught 28. The survivors left are queue 15's idle credit term and the pending clk_arb reset
term, as before. The bench's own in-window order check did not fire for the stuck expired bit, since it only
looks at reads whose queue was empty; the case's read-done expectation caught it.

A sixth case, ``reads_waiting_a_lap_hold_younger_writes`` at the start of run ``aging``, holds four reads in the
SRAM of every queue for about 70,000 cycles behind six writes, so that they are read out after a whole lap of
the counter with stamps that look newer than those of later writes. It covers the lap counts' decrement, which
no test had run, and catches the two control mutants of it. With it the draw of commit 40fb39f catches 28 of 30
and 18 of 20, with 100% of lines and 99.6% of branches covered (local CI from a clean clone, 18 min).

Each new order check of the bench was seen to fail on a bad input: the old RTL, and a scratch copy of the
bench with the arrival order inverted (113 failures), the read-first rule inverted (11) or the exemption bound
cut to 16 cycles (5). A scratch copy of the RTL with expiry turned off fails ``expired_read_holds_younger_write``
three ways.

Layout
======

The RTL of commit 592a141 is laid out once, as a new run of the flow (variant ``base``, flow of commit ff54e9b,
8 threads, detailed route on 14). Synthesis gives 126,809 cells, and the starting utilization in the outline
fixed at RTL freeze is 58.3% against the target of 52% (``check_placed``; 55.9% for commit 35ed65b). The
first placement of this RTL failed ``check_placed`` on its scan chains::

    FAIL scan_chains: 14106 scan registers in 16 chains of 437 to 912: chain 14 ends on u_clocks.u_port_reset.sync_q2$_DFF_P_, which is fed by a register or port

The stitcher looked only at the direct driver of the last register's D pin, which is an inverter behind the
synchronizer's first stage, while the check follows buffers and inverters. The stitcher now follows them too
(commit ff54e9b), and the placement was redone from global placement: ``scan_chains`` passes, all other
placement checks pass, and utilization stays open.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, repair after placement
     - WNS -126.9 ps before, +65 ps after (the repair's log)
   * - clock tree and its repair
     - WNS -66.9 ps before, +64 ps after
   * - global route
     - no overflow after 14 extra iterations (M2 66%, M3 58%)
   * - repair after global route
     - WNS -111.4 ps after the repair, 2,548 endpoints short of its margin (the repair's log); read alone at the
       slow corner, clk_arb WNS -175.7 ps, 1,894 failing endpoints
   * - hold sessions after global route
     - +13.3 ps (same domain), -16.0 ps (divided-clock paths), +11.1 ps (mode shift)

The worst setup paths at global route are not the stamp compares. They run from a window's candidate register
through channel 0's grant logic into ``cmd_data`` and ``grant_row_q``, with two nets of over 30 fF behind
placement buffers (172 and 169 ps) and 62 ps of clock skew against the path (launch 355.6 ps, capture
293.3 ps)::

    g_window[9].u_window.candidate[30] -> g_channel[0].u_arbiter.cmd_data[4]      -175.7 ps
    g_window[9].u_window.candidate[30] -> g_channel[0].u_arbiter.grant_row_q[0]   -152.2 ps

runs/place_arrival.png is the placed block (``scripts/layout_picture.py`` on its DEF).

The detailed route (``make route NUM_CORES=14``) was stopped before the session's end after iteration 2. Its
markers fall more slowly than on the earlier RTLs, and its memory peak leaves almost nothing of the machine's
47 GB (``make route-record``):

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - elapsed
     - peak GB
     - commit 35ed65b
     - commit 7803a2a
   * - 0
     - 73,425
     - 0:33:04
     - 41.6
     - 60,745
     - 47,913
   * - 1
     - 13,485
     - 0:46:25
     - 46.0
     - 10,628
     - 7,906
   * - 2
     - 11,077
     - 0:39:14
     - 46.0
     - 9,332
     - 5,925

After iteration 2, 5,319 of the markers are end-of-line keep-outs (2,856 on M2), 1,947 metal spacing, 1,434
shorts and 1,292 end-of-line, most on M2 to M4.

Not run
=======

The rest of the detailed route, ``make finish``, the ECO rounds, the whole ``signoff run`` and the own scripts
on a routed block. No test reaches the tie of two expired requests with a behind read, since the bench judges
it as the interface allows. Reads in flight carry no stamp, so a write checked after a younger read was
granted also waits for that read's read-done, which the interface now states. Stamps on the 64 in-flight
entries were not tried; by the size of the window compares they would cost about as many cells as the size
limit leaves (an estimate, not synthesized).
