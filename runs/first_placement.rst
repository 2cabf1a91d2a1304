=============================
First placements of the block
=============================

These were the first two runs of the full RTL through detailed placement, with the scan swap and
stitch, the queue macros in their pairs, the pin plan and the M7 reservation in place. Both ran on 8
threads in the main flow variant, and timing was read after placement with ideal clocks at the slow
corner (``make place-report``).

Synthesis time
==============

The first run used ABC's speed script, which the flow picks when ``ABC_AREA`` is 0. At this size
synthesis took 25.5 minutes, almost all of it in ABC::

    1_2_yosys.log  Elapsed time: 25:32.18
    1_2_yosys.log  Elapsed time: 6:30.55    (second run)

ABC's area script was run alone on the same gate netlist (108,875 nodes). It took 5.5 minutes for
91,247 mapped cells, against about 83,000 from the speed script, with an estimated worst delay of
859 ps and 14% SLVT. The flow now sets ``ABC_AREA = 1``. The area script still maps for delay and
recovers area after, so it costs about 10% more cells, and the SLVT share stays well under the 28%
limit.

Scan stitch time
================

The stitch script took 198 s of the first run's 5.4-minute ``3_1`` step. It looked up the clock and
traced the clock tree for every one of the 11,662 scan registers, and each trace walked the
thousands of pins on a root clock net. It now does both once per clock net, and took 15 s in the
second run.

CI time
=======

With the area script and the faster stitch, the main variant still took 32 minutes to detailed
placement, 11.6 of them in timing- and routability-driven global placement. ``make ci-flow`` now
runs the same scripts in a variant of its own, with those two passes off, and stops after global
placement, where ``check_power_grid`` can't judge cells that are not in rows yet (PSM-0069 on every
unplaced M1 pin), so that check runs on the legalized design only. From a clean build:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis
     - 7.5
   * - floorplan, macros, taps, grid
     - 2.4
   * - global placement without pins, scan stitch, pins
     - 3.0
   * - global placement
     - 2.4
   * - CI checks and the placed-design check
     - 2.5
   * - total
     - 18.2

Placed timing
=============

The RTL changed between the three runs (window, check unit, in-flight table and arbiter), so the
timing differences are not the ABC script's alone.

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - cells at synthesis
     - SLVT
     - placed utilization
     - clk_arb WNS (ns)
     - clk_arb TNS (ns)
     - failing endpoints
   * - first
     - speed
     - 95,014
     - 18.8%
     - 55.0%
     - -0.304
     - -753.7
     - 8,282
   * - second
     - area
     - 103,477
     - 19.9%
     - 54.8%
     - -0.143
     - -136.6
     - 3,193
   * - third
     - area
     - 107,483
     - 19.4%
     - 53.9%
     - -0.123
     - -14.1
     - 679

clk_port, clk_low and hclk met setup in every run. In the third run the worst paths were::

    g_channel[0].u_inflight.id_available -> g_channel[0].u_inflight.free_id[1]     -117.7 ps
    g_channel[0].u_inflight.id_available -> g_channel[0].u_inflight.id_available   -123.0 ps
    g_channel[1].u_arbiter.grant_valid -> g_channel[1].u_arbiter.cmd_data[8]        -115.3 ps
    g_channel[1].u_shadow.bank_busy[11] -> g_channel[1].u_arbiter.cmd_data[0]       -113.5 ps
    g_channel[1].u_arbiter.grant_valid -> g_channel[1].u_arbiter.grant_row_q[4]    -106.5 ps

In the second run the in-flight table still picked a free read id from its 32 valid bits and wrote
the hash store with it in the grant cycle, about 30 cells deep. The third run's RTL registers the
free id, and its TNS fell from -136.6 to -14.1 ns. The worst paths are now the free-id register's own
update and the grant register's feedback through the bank state. These are RTL matters. The
target for this stage is a clk_arb WNS no worse than -0.059 ns, so it is not met yet.

Unchecked
=========

Hold was not read, since clocks are ideal before the tree. The cell count at synthesis is about twice
the planned size, which the window depth and the planned size have to settle.
