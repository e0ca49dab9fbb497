Lane clock tree trials
======================

The lane's first tree (runs/lane_clock_tree.rst) reached its registers 374 ps after the clock pin on average, against the plan's 200 ps, and hold repair stalled on shift paths between gated branches. Before the next tree, four settings were tried on the lane placed from the current RTL, with ``make lane-cts-trial`` (``flow/lane/cts_trial.tcl``). Each trial builds the tree on ``3_place.odb`` without repair and reports the late arrival at the 7,539 register clock pins at SS, with the 5% derate, placement parasitics, clock wires estimated on M5 and the SDC's port driver (``BUFx4``) on the clock pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings beyond the first tree's
     - Arrival min / mean / max (ps)
     - Tree cells
     - Delay buffers
   * - base
     - none
     - 327.7 / 359.4 / 388.4
     - 1,617
     - 48
   * - icg4
     - the 109 clock gates sized to ``ICGx4``
     - 324.9 / 356.5 / 386.8
     - 1,617
     - 47
   * - cluster
     - icg4, clusters of 30 within 40 um, ``BUFx16f`` first
     - 285.9 / 314.6 / 344.9
     - 1,257
     - 41
   * - big
     - icg4, clusters of 40 within 60 um, ``BUFx16f`` first
     - 281.9 / 315.9 / 360.5
     - 1,224
     - 41
   * - trunk
     - icg4, ``BUFx24`` root, a buffer every 60 um
     - 294.5 / 333.4 / 357.7
     - 1,594
     - 35
   * - macro
     - cluster, the clock gates clustered by 8 within 30 um, ``BUFx24`` root
     - 270.4 / 322.1 / 357.5
     - 1,218
     - 21
   * - noins
     - cluster, ``-no_insertion_delay``
     - 191.3 / 297.5 / 355.3
     - 1,226
     -

The cluster settings took 45 ps off the mean and a fifth of the tree cells, and are now the lane's (``flow/lane/config.mk``, ``flow/lane/pre_cts.tcl``). ``-no_insertion_delay`` spread the arrivals over 164 ps, setup fell to +8.6 ps and hold to -111.8 ps before repair, so it was dropped.

Cause
-----

A register path in the cluster trial shows where the time goes. The clock pin's driver and its wire take the first 72 ps. The register tree then starts behind a chain of five ``BUFx16f`` delay buffers (72 to 154 ps), which the builder inserts to match it to the gated branches. These pass one clock gate each, and 90 of the 109 gates belong to the register file's entries, with 40 registers behind each::

   delaybuf_36_core_clk            BUFx16f_ASAP7_75t_SL   72.3
   ...
   delaybuf_40_core_clk            BUFx16f_ASAP7_75t_SL  154.3
   clkbuf_regs_0_core_clk          BUFx16f_ASAP7_75t_SL  173.7
   clkbuf_0_core_clk_regs          BUFx16f_ASAP7_75t_SL  193.7
   clkbuf_1_0_0_core_clk_regs      BUFx16f_ASAP7_75t_SL  222.4
   clkbuf_2_0_0_core_clk_regs      BUFx16f_ASAP7_75t_SL  253.9
   clkbuf_leaf_8_core_clk_regs     BUFx16f_ASAP7_75t_SL  299.3
   u_sequencer/load_slot[0]/CLK                          (register)

The gated branches need about 170 ps from the pin to the gates, spread over the whole 110 x 205 um lane from the middle of its north edge, then the gate and two levels below it. No setting of the stock builder tried here brings that under 280 ps. The 200 ps of the plan would need a trunk built for the gates, with the gates placed near it, which was not tried.

Hold after the tree
-------------------

The first tree's hold repair stalled at -36 ps on shift paths between registers of different gated branches. The scan chains now keep the registers of each clock net within a 20 um bin together (``flow/common/scan.tcl``), so far fewer shift paths cross branches. On the placement before scan_en was buffered (see below), the tree stage with the cluster settings found 2,806 hold violations (worst -100.8 ps at FF), repaired them with 3,966 buffers in 9 minutes, and ended at +2.6 ps of setup and +14.4 ps of hold on placement parasitics. The first tree had needed 6,646 buffers and still missed hold by 46.6 ps.

Scan enable
-----------

Global routing of that database warned about one net::

   [WARNING GRT-0281] Net scan_en has a large fanout of 7649 terminals.

The functional SDC held ``scan_en`` at 0 by case analysis, and port buffering and design repair skip a port held so, which left the port driving every scan enable itself. The flow now leaves ``scan_en`` free (``SCAN_EN_FREE``) and untimed, and the lane was synthesized and placed again.

The lane's tree
---------------

On the new placement (setup +122.4 ps at SS and hold -13.0 ps at FF before the tree, 63,996 cells, 49.5% utilization, 23.5% SLVT), ``make lane-cts`` took 8 minutes. Hold repair found 2,768 endpoints (worst -110.9 ps at FF) and inserted 4,553 buffers. The flow's figures at the end of the stage, on placement parasitics, are -3.9 ps of setup at SS and +14.4 ps of hold at FF.

``make clock-tree-lane CHECK_STAGE=cts`` measures the tree from the clock pin, without the SDC's port driver, as the midpoint of early and late arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - SRAM clock pins (ps)
   * - SS
     - 258.7 / 293.6 / 349.7
     - 91.0
     - 238.4 to 257.7
   * - FF
     - 169.7 / 194.3 / 246.2
     - 76.4
     - 166.5 to 185.4

The plan's 200 ps at SS is missed by 150 ps at the latest register. This is the second attempt, after the first tree's 374 ps mean; both used the stock builder. It stays open in signoff/pending.
