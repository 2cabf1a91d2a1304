=============================
Check without waits (row 40)
=============================

Cause
=====

After the ordering change of rows 38 and 39, a read that had to hold a younger write still waited in its
refill register when no blocking tracker was free, or when an older entry of its own queue to its address
was in its window. While it waited it held nothing, so the younger write could be granted first and the
read returned the write's data, and the entries behind it waited with it. A write that waited for a
tracker tried again only when a tracker came free. Six directed cases were written from the interface,
each failing on the RTL of commit dab1bf9 (``+test=ordering +case=NAME``)::

    read_waiting_for_tracker_holds_write: vid:1 presented at 353, not after the read-done of gpu:8 at 369
    read_waiting_for_tracker_holds_write_disabled: vid:1 presented at 743, not after the read-done of gpu:8 at 760
    read_waiting_for_tracker_holds_write_disabled: gpu:8 accepted at 193, presented at 750, 557 cycles, above 200
    read_behind_own_write_holds_write: vid:1 presented at 379, not after the read-done of gpu:8 at 393
    read_behind_own_write_holds_write_disabled: vid:1 presented at 745, not after the read-done of gpu:8 at 759
    read_behind_own_write_holds_write_disabled: gpu:9 accepted at 245, presented at 750, 505 cycles, above 200
    write_waiting_for_tracker_after_read_retires: gpu:1 accepted at 287, presented at 762, 475 cycles, above 200
    write_waiting_for_tracker_after_read_retires_disabled: gpu:1 accepted at 287, presented at 852, 565 cycles, above 200

The ``_disabled`` cases print the same latency line for the later requests of gpu as well.

Fix
===

Nothing waits at the check (commit 08c7f83, the plan, section Ordering and the check unit). Every checked
entry enters its window in the next cycle. Without a free tracker a write enters unsettled, and a read
marks the writes it must hold unsettled; unsettled writes are rechecked through the check ports. Holds and
follows compare whole stamps, with the exception for behind reads of row 41.

The first build of the bench on the new RTL failed run ``hazards`` on write-after-read pairs stamped
during one pause, where the read was behind an older entry of its own queue to the same address. The
first form of the exception counted any such entry, whatever its stamp::

    write presented while an older read is in flight: saf be wr tag 219 addr 031050c0 (ch 1 bank 5 row 0310 col 1) accepted 36436; read dsp be rd tag 192 addr 031050c0 (ch 1 bank 5 row 0310 col 1) accepted 36100

Both were stamped 0xbff, the last value of a quarter, while the counter paused. The exception now needs
the same stamp, and the bench's order follows the interface's statement of it.

Synthesis
=========

``make synth`` on copies of the RTL that differ only where the table says, same flow settings:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
   * - commit dab1bf9 (waits at the check, six-bit stamp compares)
     - 112,296
   * - whole-stamp compares, equality taken from the difference
     - 129,399
   * - the same with six-bit compares
     - 117,264
   * - the same without rechecks
     - 123,334
   * - six-bit compares and no rechecks
     - 111,364
   * - whole-stamp compares, equality compared beside the difference (commit 08c7f83)
     - 118,558
   * - the same with the faults below fixed, refill registers compared by hash
     - 120,178
   * - the same, recheck slot decoded from the port's queue and slot instead of registered per slot
     - 119,955
   * - the same, in-flight compare of the entry's channel only
     - 121,524
   * - 119,955's RTL with two compare groups instead of four
     - 119,529

The difference's zero test put a twelve-bit carry chain ahead of the equality, and the timing-driven
mapping sized and buffered the deeper cones. The counts here are those of the synthesis report, with
buffers. The size check leaves buffers and ties out and counts 110,750 cells for commit 35ed65b against
its limit of 120,000; it was not run on the other variants, which were judged against 120,000 on the
report's count, a stricter reading than the check's.

Faults found after the first form
=================================

Run ``hazards`` passes with seed 1, the sign-off run's seed. With more seeds (``+seed=N``, odd N up to 55)
three faults showed, and the RTL was changed for each:

* Seed 13 stopped the block (``shared address drain: block not idle after 3000 cycles``). An unsettled
  write at stamp 0x718 waited in its window while the counter had run to 0xfff, more than half the range
  on, because the pause looked only at the queue heads. Its recheck took a younger read of another queue
  for an older one. The counter now also pauses for window slots (design review row 42).
* With that fixed, seed 13 stopped again. A write's recheck was chosen in the cycle in which a younger read
  of its own queue entered a free slot of the window, and the age matrix still showed that slot as older,
  from its previous entry. The recheck made the write follow the younger read, which waited for the write
  by queue order. The recheck now counts only slots that are live when it is chosen.
* Seeds 27, 29 and 41 each failed one pair: ``write presented ahead of an older read in its window``. The
  write and the read had equal stamps and reached the heads of their queues together, and the write was
  checked a cycle before the read, whose check waited for a port. A write checked or rechecked while a
  read of its address waits at the head of another queue with a free slot in its window now stays
  unsettled (a hash compare with the refill registers, as the earlier check had with a stamp compare).

After these changes all 28 seeds pass, as do the other eleven runs. The RTL's immediate assertions are
checked only when the bench is built with ``--assert``, which the sign-off bench does not pass; a build with
it ran the same runs without an assertion failure.

Layout
======

A new run of the flow from an empty variant ``base`` (commit 35ed65b, 8 threads), read from each repair's
own log, setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - this RTL (35ed65b)
     - the earlier ordering RTL (7803a2a)
   * - synthesis
     - 119,955 cells, 55.9% starting utilization in the frozen outline
     - 112,296 cells, 53.7%
   * - placement, repair after it
     - -104.6 ps before (533 endpoints), +0.8 ps after
     - -61.7 ps before (332 endpoints), +0.8 ps after
   * - global route
     - no overflow; -296.2 ps before the repair, +1.4 ps after it (1,671 endpoints under its 70 ps margin), 48 min
     - no overflow; -124.7 ps before the repair, +39.1 ps after it (494 under the margin)
   * - hold sessions after global route
     - same-domain +13.9 ps (4,833 buffers), divided-clock -14.3 ps (1,176), mode shift +5.8 ps (1,814)
     - +14.3, +12.6 and +12.9 ps

The worst endpoints before and during the global route's repair were window candidate registers, the
windows' ``recheck_q`` and ``trackers_q`` bits and the check ports' compare copies: the paths through the
whole-stamp compares into the check's decision, which decides each slot's tracker and unsettled bit in the
cycle of the check. The divided-clock hold session ended 14.3 ps short, which is left to the ECO.

Detailed routing on 14 threads (``make route NUM_CORES=14``, beside the local CI run for its first 20
minutes) was stopped at the session's end after iteration 2 (``make route-record``)::

    iteration kind               markers    elapsed   memory GB   peak GB
            0 optimization         60745    0:26:57        36.8      39.9
            1 optimization         10628    0:39:21        37.9      44.2
            2 optimization          9332    0:32:14        36.6      44.2

The earlier ordering RTL had 47,913, 7,906 and 5,925 markers after the same iterations and 0 after
iteration 5. The higher starting utilization (55.9% against 53.7%) and the added compares leave more to
route. Not run on this RTL: the rest of the detailed route, ``make finish``, the ECO rounds, the whole
``signoff run``, the own scripts on a routed block and the hand-off views.
