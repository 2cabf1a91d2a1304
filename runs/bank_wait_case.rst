=============================================
A bank's wait for its activate: a new case
=============================================

The fault
=========

A granted miss or conflict holds its bank until the back-end reports the activate of that bank with the
granted row (the interface, section Row tags and eligibility). In ``mpa_shadow`` the wait ends on

.. code-block:: systemverilog

    wait_done[b] = activated[b] & (bank_event.act_row == row_q[b]);

With the ``&`` turned into ``|`` the wait also ends in any cycle in which the registered activate inputs of
the channel carry the awaited row, whether ``act_valid`` is 1 or not and whatever their bank. That one-line
change passed every test of the bench at commit b0949b0.

Why no test showed it
=====================

The bench has a standing check for it: a command to a bank whose granted miss or conflict still waits for
its activate fails (``command to a bank still waiting for the activate of row ...``). No stimulus reached
it, because the bench's back-end keeps the bank and row of the channel's last activate on the inputs while
``act_valid`` is 0 and activates only the rows of the commands it accepts. So a waiting bank was released
early only if the channel's last activate had carried exactly the awaited row, in another bank, and a
second command to the waiting bank was ready before the activate. With 16-bit rows no random run and no
case made that happen.

The case
========

``tests/cases/bank_waits_for_its_own_activate.case``, the last case of bench run ``ordering``, on channel 0
with an activate delay of 12 cycles:

* a miss to bank 1, row 0x0042 (cpu), whose activate leaves row 0x0042 on the activate inputs;
* 100 cycles later a miss to bank 0, row 0x0042 (gpu), which makes bank 0 wait for its activate;
* one cycle later a miss to bank 0, row 0x0043 (npu), which must not be presented before that activate.

The case expects gpu:2 before npu:3, and the bench's check of waiting banks judges npu:3. The reference
model reads the case too and passes it.

Runs
====

Both benches were built with the command of ``make order-misses`` into a scratch folder, one from ``rtl/``
and one from a scratch copy of ``rtl/`` with the change above at line 70 of ``mpa_shadow.sv`` (the RTL
itself is unchanged). Seed 1, ``+period_ns=1.17647``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL as committed
     - scratch copy with the fault
   * - ``+test=ordering +case=bank_waits_for_its_own_activate``
     - BENCH PASS, worst latency 23
     - BENCH FAIL, 1 failure
   * - ``+test=ordering`` (every case of the run, the new one last)
     - BENCH PASS, 16 s
     - BENCH FAIL, 1 failure, in the new case only

The failure on the scratch copy:

.. code-block:: text

    BENCH FAIL [ordering] cycle 181243: command to a bank still waiting for the activate of row 0042: npu be rd tag 3 addr 00433000 (ch 0 bank 0 row 0043 col 0) accepted 181234

The reference model's tests (``python3 -m pytest -q -p no:cacheprovider model``): 96 passed, 2 expected
failures (the two cases of ``make order-misses``).

Not run
=======

* The other eleven bench runs and other seeds on the scratch copy: the one failing case settles it.
* A bench back-end that drives other values on the bank and row inputs while ``act_valid`` and
  ``pre_valid`` are 0. The interface (section Bank events) gives those inputs a meaning only together
  with their valid bit, and this bench never varies them in other cycles, so the block's use of them
  without their valid bit is judged by this one case only.
