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

Third attempt: a trunk for the clock gates
------------------------------------------

The third attempt builds the whole tree above the registers without the stock builder, in ``flow/lane/clock_trunk.tcl``. ``make lane-cts-trial LANE_CTS_TRUNK=flow/lane/clock_trunk.tcl`` sources it, and the builder then runs only on the nets that the script leaves to it, which are none with the script's own settings. Every setting can be changed from the environment (``LANE_TRUNK_*``). With its own settings the tree is built as follows.

#. A ``BUFx16f_ASAP7_75t_SL`` at the clock pin drives an H-tree of the same buffer, with one buffer in the middle of the lane, one at the centre of each half and two at the centre of each 55 x 51 um eighth (the ends).
#. The registers of every clock gate are split into clusters of at most 40 within 60 um (half perimeter), and each cluster gets a gate of its own, an ``ICGx8DC_ASAP7_75t_SL`` at the cluster's median that drives its registers without a buffer. A cluster of fewer than 8 registers joins its nearest neighbour if the two stay within 60 um. The 109 gates become 330.
#. The 915 ungated registers hang on 59 ``BUFx16f`` leaves, in clusters of at most 30 within 40 um.
#. Gates and leaves are grouped by at most 8 within 30 um under 86 tap buffers, and each tap hangs on the nearest end, on the end buffer that faces it.
#. The cells are legalized (at most 7 um of displacement), and ``repair_design`` then buffers the enable nets that the clones stretched across the lane (52 buffers in 18 nets). The repair leaves clock nets alone.

The trials were run on the lane's current ``3_place.odb``, placed after ``scan_en`` was freed, with 2 threads. They took 2 to 3 minutes each, against about 9 for the stock builder. The ``cluster`` settings were run again on this placement for comparison, and their mean arrival came out 11.9 ps under the 314.6 ps of the earlier placement. Note that every trial figure includes the SDC's port driver (``BUFx4_ASAP7_75t_R``) on the clock pin, because ``read_sdc`` adds the functional constraints to those of ``3_place.sdc``. The trunk puts 2.5 fF on the pin, and the driver takes 5.6 ps. The stock tree put 24.7 fF there, and the driver took 63.4 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Arrival min / mean / max (ps)
     - Skew (ps)
     - Tree cells
     - Clock gates
     - Setup / hold WNS (ps)
   * - cluster
     - stock builder with the lane's settings, run again
     - 269.0 / 302.7 / 353.0
     - 84.0
     - 1,243
     - 109
     - +80.0 / -72.5
   * - t2
     - ``BUFx24`` H-tree to 4 ends, no buffer at the pin, whole ``ICGx4`` gates at their end, own leaves of 20 within 40 um
     - 203.9 / 314.8 / 644.5
     - 440.6
     - 698
     - 109
     - +94.7 / -377.5
   * - t3
     - ``BUFx24`` at the pin, 4 ends of 4 buffers, ``ICGx8DC`` clusters of 40 within 130 um at their registers
     - 207.8 / 278.0 / 366.8
     - 159.0
     - 77
     - 191
     - -60.1 / -146.7
   * - t4
     - t3 with 16 ends of one buffer
     - 213.6 / 270.8 / 343.3
     - 129.7
     - 81
     - 191
     - -37.1 / -101.5
   * - t5
     - 4 ends of 2, taps of 8 within 30 um, gate clusters within 60 um
     - 212.2 / 248.1 / 281.2
     - 69.0
     - 159
     - 352
     - -208.7 / -73.9
   * - t6
     - 8 ends of one, clusters under 8 registers merged
     - 223.9 / 254.4 / 301.7
     - 77.8
     - 161
     - 279
     - -22.5 / -53.7
   * - t7
     - 8 ends of 2, merges kept within 1.5 spans
     - 224.6 / 250.2 / 275.3
     - 50.7
     - 167
     - 312
     - -164.1 / -61.2
   * - t8
     - t7's trunk, whole gates beside their end, one root an end for the ungated registers, the builder below both with the lane's settings
     - 246.5 / 292.3 / 353.1
     - 106.6
     - 1,259
     - 109
     - +99.8 / -77.1
   * - t9
     - t7, merges kept within the span
     - 223.3 / 251.0 / 271.2
     - 47.9
     - 165
     - 330
     - -186.4 / -58.2
   * - t10
     - t9, enable nets repaired
     - 223.3 / 251.0 / 271.2
     - 47.9
     - 165
     - 330
     - +65.7 / -58.2
   * - t11
     - t10 with ``BUFx16f`` in place of ``BUFx24`` (the script's settings, run again as ``own`` with the same figures)
     - 202.1 / 233.3 / 253.9
     - 51.8
     - 165
     - 330
     - +75.3 / -65.6
   * - t12
     - t11 with gate clusters of 30 within 40 um
     - 201.3 / 232.1 / 252.9
     - 51.6
     - 217
     - 514
     - +48.9 / -60.9

Tree cells are the buffers that the trial counts, the trunk's included. The clock gates are not counted there. The setup and hold figures are from the trial's ``report_worst_slack`` lines, before timing repair, though t10 to t12 include the trunk's ``repair_design``.

``make clock-tree-lane CHECK_STAGE=cts`` with ``LANE_DB`` set to a trial's database measures insertion as the midpoint of early and late arrival, as for the lane's tree above. It reads the functional SDC without ``LANE_TIMING_VIEW``, so its figures include the port driver too.

.. list-table::
   :header-rows: 1

   * - Trial
     - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - cluster
     - SS
     - 250.0 / 281.6 / 328.6
     - 78.5
   * - cluster
     - FF
     - 160.9 / 185.7 / 216.7
     - 55.9
   * - own
     - SS
     - 187.6 / 214.7 / 233.8
     - 46.2
   * - own
     - FF
     - 131.2 / 151.5 / 166.3
     - 35.1

The check fails on the 12 SRAM clock pins, which the trials leave unconnected, as the stage does until ``flow/lane/post_cts.tcl``. The trunk takes 67 ps off the mean and 95 ps off the latest register at SS, but the plan's 200 ps is still missed by 34 ps. The worst late slew at a register's clock pin at SS is 72.9 ps in ``own``, against 88.5 ps in ``cluster``. The trunk's buffers and gates cover 284 um2, against 358 um2 for the stock tree's buffers and gates.

Cause
~~~~~

The latest register of t11 shows where the time goes::

   core_clk (in)                                           5.6
   clkbuf_trunk_root/Y           BUFx16f_ASAP7_75t_SL     27.9
   clkbuf_trunk_0_0_0/Y          BUFx16f_ASAP7_75t_SL     76.9
   clkbuf_trunk_1_1_0/Y          BUFx16f_ASAP7_75t_SL    114.4
   clkbuf_trunk_2_5_0/Y          BUFx16f_ASAP7_75t_SL    163.2
   clkbuf_trunk_tap_76/Y         BUFx16f_ASAP7_75t_SL    201.8
   clkgate_clone_110/GCLK        ICGx8DC_ASAP7_75t_SL    235.1
   u_input/tone_out_data[43]$_DFF_P_/CLK                 253.9

Six cells take 22 to 33 ps each and 175 ps together, the wires take 73 ps and the port's driver 5.6 ps. The longest wires are the 101 um from the pin's buffer to the middle of the lane (19.0 ps), the wire from a half's centre to its ends (15.4 ps) and the net of the gate's 34 registers (18.7 ps). No delay buffer is left in the path, because each gate drives its own registers and the gated and ungated branches have the same depth.

The H-tree's ends are equally far from its middle, so every register waits about as long as those in the bottom corners, 250 um of wire from the pin. Every level that was taken out came back as wire. In t4, ends without taps drove up to 30 gates and leaves, and one end with 183 fF on it took 80 ps to reach its farthest gate. Trial t6, with a level between the middle and the ends and small clusters merged, ended 6 ps later on the mean than t5. Two fifths of t11's latest 5% of registers lie in the top quarter of the lane and a fifth in its bottom left corner, so no part of the lane can be fed earlier to cut the latest register. The ``BUFx16f`` is 2.5 to 4.5 ps faster than the ``BUFx24`` at the 20 to 45 fF of each level, which took 18 ps off the mean in t11. Smaller gate clusters (t12) took 1 ps more off for 184 more gates. The builder below the trunk (t8) gave the gated nets up to four levels of their own, and its mean ended 10 ps under the stock tree's, with the latest register as late (353.1 against 353.0 ps).

Clones share their gate's enable, and without repair the enable nets limit setup. In t7 the worst setup path ended at a gate's enable::

   u_input/_1232_/Y   AND3x1_ASAP7_75t_SL   fanout 11, 69.1 fF, slew 575.3 ps
   u_input/g_user[1].u_user_gate/u_icg/ENA   setup -163.5 ps, slack -164.1 ps

``repair_design`` after the trunk brought setup to +65.7 ps in t10, against -186.4 ps in t9.

Using the trunk in the lane's stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ORFS's ``cts`` step always calls ``clock_tree_synthesis``, which without ``-clk_nets`` buffers a trunk again, so the stage would need a script of its own in ``lane-cts`` that loads ``3_place.odb``, sources ``flow/lane/pre_cts.tcl``, ``flow/lane/clock_trunk.tcl`` and ``flow/lane/post_cts.tcl``, and writes ``4_cts.odb`` and ``4_cts.sdc``.

``post_cts.tcl`` was run on the ``own`` and ``cluster`` databases to see the SRAM clocks and the repair. It hangs each SRAM's clock buffer ``lane::sram_clock_lift`` (5) levels above the nearest ungated leaf, which on the trunk is the pin buffer's net. The buffers stand beside the SRAMs, so that net then runs some 200 um down to them, and every register came 70 ps later. Copies of the script in the build folder tried the ends' nets (a lift of 2), the half centres' nets (3), and a branch of its own, a ``BUFx16f`` beside the bottom half's centre buffer that drives the six SRAM buffers. Figures at SS are from ``make clock-tree-lane``, and slacks from the script's last ``report_worst_slack`` lines:

.. list-table::
   :header-rows: 1

   * - Tree, SRAM clocks from
     - Registers min / mean / max (ps)
     - SRAM clock pins (ps)
     - Hold buffers
     - Setup / hold WNS (ps)
   * - ``cluster``, five levels up (the script as it stands)
     - 246.2 / 282.0 / 328.3
     - 240.4 to 259.7
     - 4,926
     - +19.1 / +10.5
   * - ``own``, five levels up, the pin buffer's net
     - 257.1 / 284.2 / 303.3
     - 186.9 to 204.4
     - 2,207
     - +3.7 / +13.6
   * - ``own``, the half centres' nets
     - 192.8 / 224.5 / 263.3
     - 182.6 to 227.0
     - 3,347
     - +27.5 / +13.8
   * - ``own``, the ends' nets
     - 187.6 / 216.6 / 239.1
     - 222.2 to 247.1
     - 3,995
     - +60.6 / +14.0
   * - ``own``, a branch of their own
     - 188.6 / 215.1 / 233.8
     - 203.5 to 211.0
     - 3,183
     - +52.0 / +13.1

With a branch of their own the SRAMs leave the registers as they were, and the stage ends with 1,743 fewer hold buffers and 33 ps more setup slack than the same script on the stock tree. The SRAM clocks then come 4 to 12 ps ahead of the registers' mean, against 22 to 42 ps on the stock tree. ``post_cts.tcl`` would need the branch in place of the lift.

Not tried and not checked
~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate puts every clock wire on M5 (19 ohm/um). A trunk routed on M6 or with double width was not tried, because the trial cannot estimate it apart from the leaf nets. Inverters in the trunk were not tried, because the clock inverters with the drive of a ``BUFx16f`` have 7 to 12 fF of input, which the 100 um levels would have to charge. A clock pin in the middle of the lane's west edge would shorten the first level, but it belongs to the top's floorplan. The trunk has not been through routing or sign-off, the 221 cloned gates have not been through the function checks, the clock slew limit at TT was not checked, and the SRAM branch's timing was not tuned. The stock tree lost 103 ps at its latest register between the tree stage and routing (349.7 ps above, 452.7 ps in ``runs/final_pass.rst``).

The trials' logs (``cts_trial_NAME.log``), databases and the scripts that read their paths lie under the build folder ``/var/cache/loches-zfp/exp/s9_trunk``, which is not kept.
