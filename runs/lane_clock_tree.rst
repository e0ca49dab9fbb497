Lane clock tree
===============

The clock tree was built on the reshaped 112 x 208 um placement (first RTL release, 5653b23) with ``make lane-cts``, on 6 threads. The tree is built from ``BUFx12``, ``BUFx8`` and ``BUFx4`` in SLVT, with clock wires estimated on M5. The clock gates (``zfp_clock_gate``, ``ICGx1``) are sinks of the root tree and each gets a subtree of its own. The SRAM clock pins are taken off the net before the tree is built and joined to it afterwards (``flow/lane/pre_cts.tcl``, ``flow/lane/post_cts.tcl``). Timing repair runs after the SDC has been read again against the built tree, at both corners, with a hold margin of 15 ps.

Tree
----

The tree builder splits the root into the clock gates and the ungated registers, and balances the two with delay buffers::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 109 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 915 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 57 delay buffers

Each of the 90 register-file entries has its own gate with 40 registers behind it, which gets two levels of buffers.

SRAM clock pins
---------------

With each SRAM joined to the leaf of the nearest ungated register, all twelve clock pins landed on one leaf net, which spans both SRAM columns. The wire took 340 ps at FF and the write data missed hold by almost 400 ps::

   35.8  245.3 ^ clkbuf_leaf_79_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
  340.6  585.9 ^ u_store/g_sram[5].u_sram/u_sram/wclk (fakeregfile_128x64)
  50.0  643.9   library hold time
       -396.3   slack (VIOLATED)

Every SRAM now gets its own ``BUFx12`` beside its pins. Fed from the net above the leaf buffer, the SRAMs were still clocked with the registers, the write data missed the SRAM's 50 ps hold by 85 ps and hold repair did not move that figure. The buffers are now fed five levels above the nearest ungated leaf (``lane::sram_clock_lift``), on the net behind the delay buffers, so the SRAMs are clocked early. The write paths from the store's registers have more than enough setup margin for that, and the SRAM's 218 ps clock-to-output keeps its read side clear of hold.

Hold repair
-----------

Scan paths between registers on different gated branches start about 90 ps short of hold at FF, at 6,321 endpoints::

   [INFO RSZ-0046] Found 6321 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -92.176 | -23362.375 | u_regfile/g_view[1].g_entry[5].g_viewed.view_slot[0]$_SDFFE_PP0P_/SI

Hold repair brought the total to -226 ps in 13 minutes, and then stalled at -36 ps on the scan inputs of the register file's view slots while it went on adding buffers::

     7240 |       0 |    7116 |            0 |    +5.4% | -35.987 | -225.903 | u_regfile/g_view[0].g_entry[4].g_viewed.view_slot[2]$_SDFFE_PP0P_/SI
     8070 |       0 |    7924 |            0 |    +5.9% | -35.987 | -225.903 | u_regfile/g_view[0].g_entry[4].g_viewed.view_slot[2]$_SDFFE_PP0P_/SI

That run was stopped. Setup is now repaired first, and hold repair runs alone with its buffers capped at ``LANE_HOLD_BUFFER_PERCENT`` (9% of the instances). The cap's error ends the pass and the stage carries on.

Results
-------

The stage took 23.7 minutes, 17 of them in hold repair, which inserted 6,646 buffers before the cap stopped it::

   [INFO RSZ-0032] Inserted 6646 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0932] post_cts: hold repair stopped: RSZ-0060

The figures below are from ``make lane-report LANE_STAGE=4_cts``, with the 5% derates, propagated clocks and placement parasitics. Insertion is counted from the clock's edge at the port, through the SDC's port driver, to the register clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clock
     - After the tree
   * - setup WNS / TNS at SS
     - +17.0 / 0 ps
     - -2.3 / -3.7 ps
   * - hold WNS at SS
     - -8.6 ps
     - -42.1 ps
   * - hold WNS at FF
     - -12.5 ps
     - -46.6 ps
   * - insertion at SS, min / mean / max
     -
     - 322 / 374 / 412 ps
   * - insertion at FF, min / mean / max
     -
     - 225 / 252 / 294 ps
   * - skew at the registers, SS / FF
     -
     - 90 / 69 ps
   * - SRAM clock pins at SS
     -
     - 322 to 357 ps
   * - cells
     - 67,694
     - 77,837
   * - cell area, utilization
     - 9,772 um2, 49.5%
     - 10,707 um2, 53.6%

The worst setup path is still the multiply-accumulate sum into the register file::

   -2.3 ps   34 cells  g_cmac[0].u_cmac/sum_q[2]$_DFF_P_/QN -> u_regfile/g_slot[1].g_entry[20].stored[22]$_DFF_P_/D

The views in ``build/lane/views`` were written from this database (``make lane-views LANE_STAGE=4_cts``, one corner a session). The clock-to-output of ``pre_out_data[0]`` at the smallest load is 464, 361 and 304 ps at slow, typical and fast, against 105, 72 and 53 ps in the placed views.

Open
----

The mean insertion at SS is 374 ps, against at most 200 ps. Most of it is the two trees in series. The gates hang on a root tree of three levels, each gate has a subtree of two more, and the ungated registers get 57 delay buffers to match. A flatter tree, with the gates placed by their registers and the leaves clustered wider, is the next step, and it must also take the 90 ps of skew that drives most of the hold repair.

Hold is not closed. The 6,646 buffers left -42 ps at SS and -47 ps at FF, mostly on the scan inputs of the register file's view slots, and setup is 2.3 ps short. Global and detailed routing, fill, GDS and the final netlist were not run, because detailed routing could not have finished in the time left.
