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

We ran ABC's area script by hand on the same gate netlist (108,875 nodes). It took 5.5 minutes for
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

Note that the RTL changed between the two runs (window, check unit and top level), so the timing
difference is not the ABC script's alone.

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - synthesis (min)
     - cells at synthesis
     - SLVT
     - clk_arb WNS (ns)
     - clk_arb TNS (ns)
     - failing endpoints
   * - first
     - speed
     - 25.5
     - 95,014
     - 18.8%
     - -0.304
     - -753.7
     - 8,282
   * - second
     - area
     - 6.5
     - 103,477
     - 19.9%
     - -0.143
     - -136.6
     - 3,193

clk_port, clk_low and hclk met setup in both runs. Placed utilization was 55.0% and 54.8%. In the second run the worst paths were::

    g_channel[0].u_inflight.valid_q[0] -> g_channel[0].u_inflight.hash[373]   -142.9 ps, 30 levels
    u_regs.port_enable[0] -> g_channel[1].u_inflight.hash[103]               -117.8 ps
    g_channel[0].u_inflight.valid -> g_channel[0].u_arbiter.grant             -116.8 ps
    g_channel[1].u_arbiter.grant -> g_window[11].u_window.slots               -88.9 ps
    bank_event -> g_window[9].u_window.candidate                              -88.8 ps

The in-flight table picks a free read id from its 32 valid bits and writes the hash store with it in
the same cycle as the grant, so that chain holds about 30 cells and several repeaters. It is an RTL
matter. The target for this stage is a clk_arb WNS no worse than -0.059 ns, so it is not met yet.

Unchecked
=========

Hold was not read, since clocks are ideal before the tree. The cell count at synthesis is about twice
the planned size, which the window depth and the planned size have to settle.
